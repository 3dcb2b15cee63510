Forwarded-clock window on the rebuilt lane (lane-signoff-10, lane-fe-1, lane-signoff-11)
========================================================================================

The rebuilt lane n49ue (lane-route-8), whose forwarded-clock leaf hangs
from the lane_clk pin's net, was signed off in full first
(lane-signoff-10, build/signoff/lane_n49ue)::

   FAIL  slack  29 of 30 items passed
     fail output_setup/func/SS: -0.004257 ns (at least 0), u_forwarded_clock.u_code_flop_3/QN to fe_code[3]; 8 of 122 endpoints miss

Output hold at SS was +7.4 ps. An estimate through the lane's Liberty
view (one lane instance in OpenSTA with the top's lane_clk, pi_fclk and
fe constraints and 5% OCV, not a sign-off check) gave +0.7 ps setup and
+6.4 ps hold at SS on this view, and -8.95 ps hold on the view of the
delivered lane, as top-signoff-3 read (-8.9 ps).

Cause
-----

The code bits differed in their own wires: the flop output nets ranged
from 0.08 to 0.50 fF and the XOR output nets from 0.06 to 0.40 fF, and
the XOR's delay rises about 4 ps per fF, so the bits' setup spread was
4.1 ps at SS. The lane_clk pin's net ran 42 um north to the root of the
rest of the tree (7.4 fF), and the pin's driver rises more slowly than
it falls, so the rising edge that launches the code came late against
the falling edge that makes pi_fclk.

Fix
---

- forwarded_clock_place.tcl gives each of the nine outputs a row of its
  own in the south-east corner, its cells abutting in signal order (tie
  or rising toggle, flop, XOR, buffer), and drives the clock XOR from the
  falling toggle on input A, as every code bit is driven.
- forwarded_clock_leaf.tcl makes the leaf a BUFx10 west of the flops,
  level with their middle row (it falls 1.5 ps later than it rises, which
  moves the window towards its setup side), and moves the root of the
  rest of the lane_clk tree beside the pin (pin net about 3.6 fF).
- lane_eco.tcl swaps the clock XOR with a code XOR only when a code XOR
  lies nearer the falling toggle; on fe1e it did not.

Hanging the ten flops on the pin's net with no leaf was tried on
placement parasitics: +2.8 ps through the view, but -16 ps on the lane
alone, whose common path then ends at the pin. It was dropped.

Figures
-------

fe1 was built from placement with the new scripts at 4 threads and
routed with 0 violations; its ECO (fe1e) repaired nothing and routed
with 0 violations. Sign-off figures are from build/signoff/lane_n49ue
and build/signoff/lane_fe1e; the through-view figures are estimates.

.. list-table::
   :header-rows: 1

   * - Window (ps)
     - n49ue
     - fe1e
   * - lane alone, output setup / hold, SS (sign-off)
     - -4.26 / +7.41
     - +3.24 / +4.11
   * - lane alone, setup / hold, FF (sign-off, whole lane)
     - +3.75 / +10.59
     - +5.46 / +8.04
   * - through the view, setup / hold, SS (estimate)
     - +0.73 / +6.38
     - +10.42 / +3.00
   * - through the view, setup / hold, FF (estimate)
     - +6.38 / +17.23
     - +9.49 / +17.26
   * - fe skew with common-path credit, SS (make check-fe-skew-lane)
     - -13.8 to +24.1
     - -6.4 to +27.6
   * - code bits' setup, SS
     - -4.26 to -0.11
     - +3.24 to +3.97
   * - lane_clk skew, SS / FF (limit 80)
     - 55.6 / 38.6
     - 61.6 / 49.2

The full sign-off run of fe1e (lane-signoff-11) passed every check but
record, whose die and core area still held the previous lane's figures;
runs/signoff.csv now holds this run's figures, and the rerun
(lane-signoff-12, build/signoff/lane_fe1e_2) ends in SIGNOFF PASS. IR drop is 0.45% (3.15
mV), power 8.01 mW, coverage 100% and 100%, mutants 29 of 30 and 18 of
20.

Not checked
-----------

The window through the view is an estimate until the top's sign-off
reads it. Hold at SS keeps about 3 ps through the view and 4.1 ps on the
lane alone, so a later change that slows the code bits eats into it. fe1
and fe1e were built at 4 threads; make signoff builds the lane at 8, so
its lane is not this exact database.
