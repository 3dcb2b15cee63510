TAPS choice (lane-synth-1)
==========================

The lane was synthesized with the flow's settings of lane-place-1 (no
adder map, LVT and RVT, flat) at TAPS 16 and at TAPS 12, the ends of the
accepted range.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells after synthesis
     - Cells placed
   * - 16
     - 18,812
     - 18,376
   * - 12
     - 15,053
     - not placed

The plan sizes the lane at 23,000 cells. Both ends fall short of it, and
TAPS 16 comes nearest, so TAPS stays at 16, its planned value. The whole
design as placed is then 8 x 18,376 + 17,525 = 164,533 cells against the
planned 196,000. The shortfall comes from the lane: its FIR and tap logic
map to fewer ASAP7 cells than the plan's 0.09 um² average assumed. No
logic was added to reach a size.
