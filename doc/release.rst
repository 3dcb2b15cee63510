Release 1.1
===========

Release 1.1 of the jitter canceller is the design of the clean build
make-signoff-4: one ``make signoff`` from a fresh clone of commit
a6efb6a, with build/ empty, that built both levels, signed them off and
ran the project's own checks in 13,589 s. The lane partition is signed
off. The top is not: its sign-off run ends in SIGNOFF OPEN (25 passed),
with open only the die area against its goal and two rows that the
sign-off tool misreads at the abutting pins.

Changes since release 1.0
-------------------------

Release 1.0 was the build make-signoff-3 of commit 07817a3, with the
design sources of commit 4a9f5e9. Release 1.1 changes one thing in the
design. The register file registers the bank answer, so a tap access
answers one core_clk cycle after its bank's done pulse (Design review,
row R26). The top's routed base now meets setup and hold before its
ECO, which keeps the route, where release 1.0's base missed setup by
14.8 ps and its ECO resized two cells and added 15 hold buffers. The
lane is the same, byte for byte, in its database and views. Hold at FF
at the top reads +5.2 ps, against +9.2 ps in release 1.0, whose ECO had
repaired hold to a 10 ps margin.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off run (--record)
     - Release run (--release)
   * - canceller_lane
     - SIGNOFF PASS, 26 passed (make-signoff-4)
     - SIGNOFF PASS, 27 passed (lane-release-4)
   * - jitter_canceller
     - SIGNOFF OPEN, 25 passed (make-signoff-4)
     - SIGNOFF FAIL, 26 passed; failed parasitics, electrical
       (port_buffers) and goals, the open rows (top-release-4)

The top's delivered database is its flow variant eco1, which in
make-signoff-4 is the routed base as it was, since the ECO found nothing
to repair; runs/closure_6.rst records the run.

Views
-----

``make handoff`` built the views in the clone of make-signoff-4 from the
flow variant eco1 of each level and the lane's views (handoff-5). Each level's manifest (build/handoff/LEVEL/manifest.txt)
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
views (``make handoff-readback``) passed in all 12 cases (OpenROAD and
OpenSTA, both modes, three corners): 25,904 instances each with a
Liberty cell, every SDC object found, no unconstrained endpoint in func
and, in shift, none once the 45 clock gates' SE is held at 0 (4,670
before), and its catches rejected all four bad inputs (handoff-5).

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
     - 37.0% against 52% (make-signoff-4)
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
