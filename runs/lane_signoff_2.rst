Lane sign-off, first two full runs (lane-signoff-1, lane-signoff-2)
===================================================================

Both runs were ``signoff run signoff/canceller_lane.toml`` on a routed
lane with GDS, every check at every corner.

lane-signoff-1 ran on the lane routed with the DFFLQNx2 falling toggle
(lane-route-1). It failed six checks::

  FAIL  crossings    152 crossings with no [[crossing]] entry
  FAIL  parasitics   20 of 22060 loaded nets have no or partial parasitics
  FAIL  slack        output_hold/func/SS: -0.000315 ns, u_code_flop_7/QN to fe_code[7]
                     output_hold/shift/SS: -0.54031 ns, u_code_flop_7/QN to fe_code[7]
  ERROR power, ir    the parasitics do not fit the layout
                     (instance scan_out\[4\]_buffer:A not found)
  ERROR record       runs/signoff.csv has no row for canceller_lane

The scan stitcher had named the port buffers after the ports, brackets
included, and the SPEF escapes a bracket where the netlist does not, so
their nets lost their parasitics. They are now named scan_in_N_buffer and
scan_out_N_buffer. In shift mode the pi_fclk edge shift of the functional
SDC put the capture edge on the launch edge, so the loose shift-mode
budget became a -540 ps hold check; pi_fclk keeps its real edges in shift
mode now. The crossings are listed in the configuration. The lane was
then built again with the DFFLQNx1 falling toggle (lane-cts-2).

lane-signoff-2 (recorded in runs/signoff.csv) passed 25 checks and failed
one::

  PASS  slack        30 of 30 items passed
  FAIL  ir           drop/VDD: 0.57057 % (at most 0.5), 3.99 mV at clkbuf_leaf_30_core_clk_regs (47.898, 62.37)
                     drop/VSS: 0.647 % (at most 0.5), 4.53 mV at clkbuf_3_3__f_lane_clk (47.898, 19.44)

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-signoff-1
     - lane-signoff-2
   * - setup slack, worst (ps)
     - +4.6
     - +2.7 (fe_code, func SS)
   * - hold slack, worst (ps)
     - -540 (shift), -0.3 (func SS)
     - +0.6 (fe_code, func SS)
   * - static drop, worst rail
     - not run
     - 0.647% (VSS)
   * - power at the workload
     - not run
     - 7.96 mW
   * - cells placed, utilization
     - 21,617
     - 21,673, 56.3%
   * - core_clk latency, skew
     - 
     - 228 ps, 24 ps
   * - DRC, LVS, routing
     - pass
     - pass (12173 stock markers in 14 rules not judged)

The drop is worst in the east 5 um of the lane, where the stock grid has
no M5 strap: its nine strap pairs start 0.3 um from the west edge of the
core, so the last pair stands 4.9 um short of the east edge and those
rows are fed along their M2 rails. Elsewhere the drop stays between 1.5
and 2.7 mV. The lane now has a grid of its own (flow/canceller_lane/pdn.tcl)
with the M5 pairs centred, 2.4 um in from the west and 2.8 um from the
east, and is built again from the floorplan.
