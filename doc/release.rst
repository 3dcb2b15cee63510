Release 1.0
===========

Release 1.0 of the jitter canceller is the design of the clean build
make-signoff-3: one ``make signoff`` from a fresh clone of commit
07817a3, with build/ empty, that built both levels, signed them off and
ran the project's own checks in 16,670 s. The design's sources are those
of the first release commit 4a9f5e9; the commits since then change
records only. The lane partition is signed off. The top is not: its
sign-off run ends in SIGNOFF OPEN (25 passed), with open only the die
area against its goal and two rows that the sign-off tool misreads at
the abutting pins.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off run (--record)
     - Release run (--release)
   * - canceller_lane
     - SIGNOFF PASS, 26 passed (make-signoff-3)
     - SIGNOFF PASS, 27 passed (lane-release-3)
   * - jitter_canceller
     - SIGNOFF OPEN, 25 passed (make-signoff-3)
     - SIGNOFF FAIL, 26 passed; failed parasitics, electrical
       (port_buffers) and goals, the open rows (top-release-3)

The top's database of make-signoff-3 (its ECO, flow variant eco1, with
a 10 ps hold margin) equals, in its odb, DEF and netlist, the eco2 of
top-eco-10 that the earlier records of this release signed off
(top-signoff-6, top-release-2); runs/closure_5.rst records the
comparison.

Views
-----

``make handoff`` built the views in the clone of make-signoff-3 from the
flow variant eco1 of each level and the lane's views (handoff-4). Each level's manifest (build/handoff/LEVEL/manifest.txt)
lists every file with its size and sha256, the commit and the databases
they came from. The views stay under build/ and are not committed.

.. list-table::
   :header-rows: 1

   * - View
     - canceller_lane
     - jitter_canceller
   * - layout
     - canceller_lane.gds
     - jitter_canceller.gds (the lane's layout merged)
   * - abstract
     - canceller_lane.lef
     - jitter_canceller.lef
   * - timing model, SS, TT and FF
     - canceller_lane_slow.lib, canceller_lane_typical.lib,
       canceller_lane_fast.lib
     - jitter_canceller_slow.lib, jitter_canceller_typical.lib,
       jitter_canceller_fast.lib
   * - netlist
     - canceller_lane.v
     - jitter_canceller.v (the lanes as instances)
   * - parasitics
     - canceller_lane.spef
     - jitter_canceller.spef
   * - constraints, func and shift
     - canceller_lane_func.sdc, canceller_lane_shift.sdc
     - jitter_canceller_func.sdc, jitter_canceller_shift.sdc

The top's manifest also lists the lane's LEF and three Liberty views,
over which its timing models were written. The read-back of the top's
views (``make handoff-readback``) passed in all 12 cases (OpenROAD and OpenSTA, both modes, three corners): 25,449 instances each with a Liberty cell, every SDC object found, no unconstrained endpoint in func and, in shift, none once the 45 clock gates' SE is held at 0 (4,670 before), and its catches rejected all four bad inputs (handoff-4).

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - die area of the top (goal)
     - 66,639 um² against 59,600 um²
     - Every smaller outline overflowed at global route, limited by
       about 700 east-west nets over the tap SRAMs of lanes 5 and 6
       (runs/top_outline_1.rst).
   * - top utilization (own check)
     - 36.9% against 52% (make-signoff-3)
     - The cells and SRAMs outside the lanes are as planned, on the
       larger die.
   * - parasitics at the abutting pins ('tool:')
     - 1,048 nets read as unrouted
     - Each die pin lies on the lane pin it feeds, so the net has no
       wire. The flow's unrouted-net check over the stubs in the pin
       overlaps and the flat timing check stand in.
   * - port buffers at the abutting pins ('tool:')
     - 1,040 ports read as unbuffered
     - The buffers sit inside the lanes at those pins, which the check
       does not see through the lane's Liberty. The lane's own
       electrical check passes with them.
