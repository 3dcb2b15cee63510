Lane placement (lane-place-1)
=============================

The lane was taken through placement at full size with scan flops
(SDFHx1 swapped in by odb), clock gates with their test enable, 5% OCV
derates and 30 ps uncertainty, at 1.0 GHz. Before choosing settings, six
variants were placed and read at the worst path. Each differed in one
setting whose effect the closing notes of the kit predicted, and the run
of each is the figure in its row.

.. list-table::
   :header-rows: 1

   * - Settings
     - Cells after synthesis
     - Area (um²)
     - WNS at placement (ps)
     - SLVT share
   * - stock adder map, LVT RVT SLVT
     - 15,139
     - 1,954
     - -64
     - 10.0%
   * - no adder map, LVT RVT SLVT
     - 18,790
     - 2,360
     - +261
     - 26.5%
   * - no adder map, LVT RVT (chosen)
     - 18,812
     - 2,364
     - +169
     - 0%
   * - no adder map, RVT
     - 18,836
     - 2,356
     - +16
     - 0%
   * - no adder map, RVT LVT
     - 18,830
     - 2,365
     - +148
     - 0%
   * - no adder map, LVT RVT, ABC_AREA = 1
     - 19,767
     - 2,367
     - +164
     - 0%

The stock adder map gives full-adder chains that miss 1 GHz in the tap
update and the FIR's final adder. SLVT is not needed once the prefix
adders of the RTL survive synthesis, and the 26.5% SLVT variant breaks the
25% cap, so the lane uses LVT and RVT with LVT first (flops and clock
buffers in LVT).

The chosen run, after detailed placement::

  tns max 0.00
  wns max 0.00
  cells 18376, cell area 2463.3 um2, SLVT 0 (0.0%)
  u_tap_adapt.step[1] -> ... -> u_tap_adapt.g_word[3].g_tap[12].weight[10]
                             761.4   data arrival time
                             941.1   data required time
                             179.7   slack (MET)

The worst path is the one-cycle tap update: the step register fans out to
all taps through two placement buffers, then the 16-bit add and
saturation. lane_clk has +188 ps.

The outline from scripts/floorplan.py is 49.248 x 103.68 um, sized so
that the scan netlist's 2,496 um² times the expected 1.15 growth sits at
57.8%. At placement the lane reads 50.2%; the tree and repair add the
rest.

Trial clock tree
----------------

A trial tree on this database gave core_clk +125.6 ps, and the
front-end window check of fe_code against pi_fclk failed at SS (setup
-22.7 ps, hold -18.9 ps). The tree builder put the code flops and the
toggle flops on different lane_clk leaf buffers, so only 11.5 ps of
common path is credited. Even on one leaf, the 30 ps setup and 8 ps hold
uncertainty leave +10/-32 ps of the ±40 ps window, and the rise of a
code bit through the non-inverting XOR differs from the clock's edge
through the XOR by 26 to 34 ps. This is open: the clock tree stage must
put all of these flops on one leaf net, and the forwarded-clock structure
may have to change. Before the tree, the flow's own SDC leaves the fe_code
window out, because with ideal clocks it reads a false -150 ps; the
sign-off SDC keeps it.
