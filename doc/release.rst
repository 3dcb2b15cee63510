Release 1.2
===========

Release 1.2 of the jitter canceller is the design of the build
make-signoff-5: commit 0855894 built from an empty build folder, both
levels signed off and the project's own checks run. The lane partition
is signed off. The top is not: its sign-off run ends in SIGNOFF OPEN
(26 passed), with open only the die area against its goal and two rows
that the sign-off tool misreads at the abutting pins.

Changes since release 1.1
-------------------------

Release 1.1 was the build make-signoff-4 of commit a6efb6a. Release 1.2
changes these things:

- The history sends every lane a load in every frame, and a word not
  written since the core reset goes out as zeros. A sample from before
  the core reset therefore has sign 0 (Interface specification, Lane
  function and History bus). In release 1.1 a lane whose DELAY was
  raised soon after a core reset adapted with the signs of words it had
  loaded at the old D.
- The top's grid and supply pins stop at M7, the top's layer budget. Its
  supply pins are the 43 M7 straps of each net (Integration guide,
  Power), where release 1.1 had M8 and M9 straps and M9 pins.
- lane_clkN must have a high time of 500 ± 2 ps at its pin (Interface
  specification, Front-end output). The func SDC of both levels, and
  with it the hand-off SDC, adds the 2 ps to the setup and hold
  uncertainty from each lane_clkN to its pi_fclkN, and the window
  figures include it.

The lane's recorded cell count, area and wire length equal release
1.1's, and its slacks are the same but for the 2 ps of the window. The top was laid out again and its ECO kept the routed base.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off run (--record)
     - Release run (--release)
   * - canceller_lane
     - SIGNOFF PASS, 27 passed (make-signoff-5)
     - SIGNOFF PASS, 28 passed (lane-release-5)
   * - jitter_canceller
     - SIGNOFF OPEN, 26 passed (make-signoff-5)
     - SIGNOFF FAIL, 27 passed; failed parasitics, electrical
       (port_buffers) and goals, the open rows (top-release-5)

The top's delivered database is its flow variant eco1, which in
make-signoff-5 is the routed base as it was, since the ECO found nothing
to repair; runs/closure_7.rst records the run.

Views
-----

``make handoff`` built the views from the flow variant eco1 of each
level and the lane's views of make-signoff-5 (handoff-6), on commit
f45d22e with the tree clean. Each level's manifest
(build/handoff/LEVEL/manifest.txt) lists every file with its size and
sha256, the commit and the databases they came from. The views stay
under build/ and are not committed.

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
OpenSTA, both modes, three corners): 26,018 instances each with a
Liberty cell, every SDC object found, no unconstrained endpoint in func
and, in shift, none once the 45 clock gates' SE is held at 0 (4,670
before). Setup WNS read +8.4, +7.6 and +7.5 ps and hold WNS +1.0, +10.0
and +2.5 ps in func at SS, TT and FF. Its catches rejected the unknown
port, the unconstrained endpoints in both modes, the unknown cell and
the cut scan input (handoff-6).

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
     - 37.1% against 52% (make-signoff-5)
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
