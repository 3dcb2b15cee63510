Top sign-off after the routed ECO (top-eco-3, top-signoff-2, checks-4, flat-2, netsim-2)
========================================================================================

top-eco-3 is the ECO of runs/top_route_4.rst on top-route-5 (variant
base2, 8 threads), with the clock-sink fix, run at 7 threads: one
register (``u_fifo.u_pointer_sync.stage1[3]``) moved from a branch net
to the nearest core_clk leaf, setup repaired from -69.5 ps to +10.9 ps
on the extracted wires, then global route along the old guides for
untouched nets and detailed route with 0 violations (358,092 um,
269,768 vias). Its build folders were then renamed to the Makefile's
variant names, base (top-route-5) and eco1 (top-eco-3), which
signoff/jitter_canceller.toml reads.

``signoff run signoff/jitter_canceller.toml -j 7 --record`` (top-signoff-2,
recorded in runs/signoff.csv) ended in ``SIGNOFF OPEN jitter_canceller:
26 passed; open: parasitics, slack, electrical``. The pending list was
rewritten while the run was going; the verdict was taken on the new list
at its end, and the run's early lines still quote the old reasons.

.. list-table::
   :header-rows: 1

   * - Check
     - Result (top-signoff-2)
   * - lock, design, bench, coverage, mutants, goals, levels
     - pass; coverage 99.5% of lines, 99.2% of branches; mutants 28 of
       30 and 20 of 20 (survivors tap_bank.sv:413 and tap_bank.sv:126,
       analysed in runs/bench_rtl_1.rst)
   * - equiv, rtl, gatesim, structure, size, placement, macros
     - pass
   * - grid, lvs, routing, drc
     - pass; drc on 135 of 675 windows, 0 violations
   * - ir
     - pass: VDD 1.95% (13.6 mV at tap bank 0's SRAM), VSS 1.72%
   * - clocks
     - pass: clock slew 49.9 ps at TT, core_clk port skew 23.3 ps
   * - crossings, constrained, exceptions, sdc, corners
     - pass
   * - power
     - pass: 112.4 mW at TT on the workload run, 104.4 mW of it the
       SRAMs' Liberty figures
   * - slack (open)
     - setup -7.2 ps at SS (u_history.history_word[80] into lane 0, 1
       endpoint); fe_code output hold -9.9 ps at SS (64 of 119); hold
       -4.1 ps at FF (13 scan-in paths)
   * - electrical (open)
     - slew and capacitance pass; port_buffers: 1,040 ports abut their
       lane pin (tool row)
   * - parasitics (open)
     - the 1,048 abutting nets have no wire (tool row)

The worst setup path is the history broadcast: a BUFx6f drives 85 fF
across several lanes and the lane 0 pin sees 551 ps of slew. The
electrical check passed its slew items all the same; why it leaves this
pin out was not looked into. The lane's Liberty reads far less delay
from that slew than the lane's own netlist does in flat timing.

Own checks on the same final netlists and SPEF (``make check-flat-timing
check-fe-skew check-clock-skew check-utilization check-slvt
check-scan-shift check-reset-x``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (flat-2), func SS
     - FAIL: setup -170.9 ps (208 endpoints, history_word_q in lanes 0 to
       2 the worst), hold -4.0 ps (fe0_code[7] to fe7_code[7])
   * - flat timing, func FF
     - FAIL: setup +3.7 ps, hold -8.5 ps (113 endpoints, the dsp inputs
       into the lanes' base_code_q)
   * - flat timing, shift SS and FF
     - SS pass (+325.3 ps, +9.5 ps); FF FAIL, hold -7.3 ps (74 endpoints)
   * - fe skew, all eight lanes at the top (checks-4)
     - pass: -3.9 to +36.0 ps at SS, -6.0 to +16.9 ps at FF, with credit
       for the shared clock path and without clock uncertainty
   * - clock skew and insertion (checks-4)
     - pass: core_clk 69.6 ps and 554.8 ps at SS (17,614 registers), 49.8
       and 348.6 ps at FF; lane_clk 7.7 ps and 109.9 ps
   * - utilization, SLVT share (checks-4)
     - pass: lane 56.3% (at most 58%), top 39.1% (at most 52%); SLVT lane
       0.2%, top 0%
   * - scan shift (netsim-2)
     - pass: lane 5 of 5 chains (1,818 scan flops), top 46 of 46 (18,080)
   * - four-state reset (netsim-2)
     - pass: lane 8 of 8, top 18 of 18 control outputs known at reset
       release

The flat run excepts only the crossings inside each lane between core_clk
and its lane_clk, bounded as the lane's own constraints bound them. The
fe skew check and the flat hold check disagree in sign because the skew
check leaves out the 8 ps hold uncertainty that the SDC sets.

Next steps read off these reports: repeaters for the history broadcast
in each lane's pin row, or a transition limit on the lane pins in the
top's SDC so that repair buffers them; more fe_code hold margin inside
the lane; a second routed ECO pass for the last few picoseconds of hold.

Threads: top-route-5 ran at 8 (the Makefile's default) and top-eco-3 at
7, so ``make signoff``, which runs both at 8, is not expected to repeat
the ECO's result exactly.

The utilization check also gives the outlines that the targets would
give from these placed areas: lane 48.5 x 102.2 um against the 49.248 x
103.68 um built, top 425.3 x 141.8 um against 447.12 x 149.04 um
(checks-4).
