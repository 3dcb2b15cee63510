Lane clock tree and the front-end window (lane-cts-2)
=====================================================

The trial tree of lane-place-1 missed the fe_code window against the
pi_fclk rising edge at SS by -22.7 ps (setup) and -18.9 ps (hold). The
paths showed three causes::

  launch  u_code_flop_1/CLK   on clkbuf_3_0__f_lane_clk   161.7
  capture u_fall_toggle/CLK   on clkbuf_3_2__f_lane_clk   144.9
  u_code_xor_1/Y   XOR2x1_R   47.2   (non-inverting arc, B held low)
  u_clock_xor/Y    XOR2x1_R   22.0   (inverting arc, A = 1)

The code flops and the toggles sat on different leaves, the global placer
spread the 38 cells over 10 um with the code XOR2 up to 10 um from its
buffer, and every code bit took the slow non-inverting arc of its XOR2
while pi_fclk alternates between the two arcs from edge to edge.

Each candidate was tried on the trial database by swapping masters,
placing the cells and hanging the flops on one leaf, then timed with only
the slow or only the fast corner loaded (scratch runs, placement
parasitics). Slack is the worst over the eight bits.

.. list-table::
   :header-rows: 1

   * - Cells (all SLVT unless noted)
     - Placement
     - SS setup (ps)
     - SS hold (ps)
   * - trial tree, RVT, XOR2 input low
     - global placer, two leaves
     - -22.7
     - -18.9
   * - XOR2 input high, one leaf
     - global placer
     - -2.5
     - +1.4
   * - XOR2 input low, one leaf
     - global placer
     - -12.6
     - +12.4
   * - XOR2 input high, LVT, one leaf
     - global placer
     - -7.5
     - -6.1
   * - XOR2 input high, DFF x1, BUFx4f
     - fixed rows
     - +5.4
     - -2.4
   * - XOR2 input high, DFF x2, BUFx4f
     - fixed rows
     - +3.8
     - -0.5
   * - XOR2 input high, DFF x2, BUFx6f
     - fixed rows
     - +4.0
     - +0.2
   * - XOR2x2 input high, DFF x1, BUFx4f
     - fixed rows
     - -3.8
     - -2.1
   * - XOR2xp5 input high, DFF x1, BUFx4f
     - fixed rows
     - +6.4
     - -4.1

The sum of setup and hold slack stays near 3 to 4 ps in every variant,
so the window is set by the XOR2 arcs and the OCV derate, not by one
cell. The leaf buffer's type moves only the setup side (BUFx2 to BUFx8
leaf: +2.8 to +4.5 ps). FF passes with +8.5 / +11.2 ps.

The chosen structure is the last but two: SLVT DFFHQNx2 and DFFLQNx2,
XOR2x1 with the code inputs tied high, BUFx6f, fixed in rows beside the
pins by flow/scripts/forwarded_clock_place.tcl and hung on their own leaf
by flow/scripts/forwarded_clock_leaf.tcl. The 20 SLVT cells are 0.1% of
the lane.

The flow then ran again from synthesis. With one corner loaded at 4_cts::

  SS  fe_code setup  +4.0 ps   hold  -0.1 ps   wns 0.00
  FF  fe_code setup  +8.5 ps   hold +10.9 ps   worst hold elsewhere +4.1 ps

In the flow's own session, with the slow and fast corners loaded
together, the same paths read -111.5 ps setup and -110.3 ps hold, because
the latency of the generated pi_fclk mixes the two corners. The flow SDC
therefore leaves fe_code out of repair; the window is judged one corner at
a time by sign-off and by the project's fe skew check.

Hold repair after the tree inserted 2,825 buffers (+8% area) with a 15 ps
margin, mostly on scan shift paths. The window at SS is still within a
picosecond of its edge and will be judged again on the routed database.

Routed (lane-route-1)
---------------------

Routed and extracted by the flow (6_final.spef, one corner loaded), the
window read +4.6 ps setup and -0.3 ps hold at SS, +5.8 / +14.0 ps at FF.
Every other path met (setup WNS 0, worst hold +9.4 ps at FF). The
falling toggle was then swapped on that database to find the centre:

.. list-table::
   :header-rows: 1

   * - Falling toggle or clock XOR2
     - SS setup (ps)
     - SS hold (ps)
   * - DFFLQNx2 (routed)
     - +4.6
     - -0.3
   * - DFFLQNx1
     - +2.7
     - +0.65
   * - DFFLQNx3
     - +11.5
     - -7.0
   * - clock XOR2x2
     - +8.7
     - -12.7

The RTL now has a DFFLQNx1 falling toggle, and the lane was built again
from synthesis.
