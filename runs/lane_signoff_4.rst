Lane ECO and sign-off (lane-signoff-3, lane-eco-1, lane-signoff-4)
==================================================================

lane-signoff-3 ran on the lane built again with the centred M5 straps.
ir passed, and every check but one::

  FAIL  slack   output_hold/func/SS: -0.00053 ns, u_forwarded_clock.u_code_flop_7/QN to fe_code[7]

The fe_code window has about 4 ps of total margin at SS (row R16), so a
new route moved it by a picosecond. Swaps on the routed database, timed
with its SPEF and one corner loaded, showed that the leaf buffer moves
only the setup side, and that an output buffer whose fall is slower than
its rise moves the window towards hold:

.. list-table::
   :header-rows: 1

   * - Output buffers (all nine)
     - SS setup (ps)
     - SS hold (ps)
   * - BUFx6f (routed)
     - +4.3
     - -0.53
   * - BUFx8
     - +3.5
     - -0.17
   * - BUFx10
     - +3.4
     - -0.80
   * - BUFx4
     - +3.6
     - +0.34

The RTL now has BUFx4 (SLVT) output buffers. lane-eco-1 applied the
change to the routed database (make lane-eco, flow/scripts/lane_eco.tcl):
nine cells swapped in place, 18 nets routed again, 0 violations after
detailed routing. Extracted by the flow: SS +3.5 ps setup and +0.4 ps
hold, FF +4.4 / +15.0 ps.

lane-signoff-4 (recorded in runs/signoff.csv) passed 24 checks, slack
(30 of 30), ir (2 of 2), power, gatesim and mutants among them, and
failed two::

  FAIL  lvs   gds/wires: 460817 wires, vias or pins of the database are missing from the GDS
  FAIL  drc   (same GDS)

The ECO variant had been made by copying the flow's folders, and its
layout-tech file still named the LEF of a flow folder that had been
renamed since, so the GDS was streamed without its vias, with warnings
only (Invalid via name). make lane-eco now removes that file so that
the merge writes it again. The GDS was not rebuilt in this session, and
drc and lvs on the ECO database stay open in signoff/pending; the
pre-ECO GDS of lane-signoff-3 passed both.

On the final lane netlist of lane-eco-1, the scan shift passes through 5
of 5 chains (1,818 scan flops, longest 442) and the four-state reset
check finds 8 of 8 control outputs known at reset release (netsim-1).
The own checks on the lane (checks-1, before the ECO): fe skew with
credit for the shared clock path -5.7 to +32.5 ps at SS and -4.7 to
+16.3 ps at FF; utilization 56.2% after the tree and repair (58% would
give a 48.5 x 102.1 um lane); SLVT share 0.2%. Each of those checks was
seen to fail on its bad input (make own-checks-catches, lane parts).
