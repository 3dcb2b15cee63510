Closure, second round: the top routed on the row floorplan with the delivered lane
==================================================================================

This round built the top on the committed row floorplan with the lane of
lane-signoff-12 (fe1e, views_fe1), routed it, and ran the full sign-off
and the project's own checks on the routed base (flow variant t1,
top-route-8). It also fixed a register-file fault found by the mutant
work (review row R23) and rebuilt the lane from a clean checkout
(lane-gds-3).

Routed base t1: sign-off (top-signoff-4)
----------------------------------------

``signoff run signoff/jitter_canceller.toml -D lane_results=...fe1e -D
lane_views=build/canceller_lane/views_fe1 -D top_results=...t1 -j 6``
(build/signoff/top_t1) ended in SIGNOFF FAIL with 21 checks passed::

   SIGNOFF FAIL jitter_canceller (not signed off): 21 passed; failed: routing, drc, lvs, slack, levels, record; open: parasitics, electrical, goals

Of the failures, drc, lvs and four slack items fail only because pending
rows no longer match anything: LVS passes 7 of 7 on the merged GDS,
DRC's deck runs clean on its 135 windows with the lane cell as drawn,
and hold passes at every corner and mode. Those rows are gone from
signoff/pending. levels failed because the lane's sign-off report
predates the register-file change (lane-signoff-13 runs the lane again
on the same database), and record because runs/signoff.csv still holds
top-signoff-3's figures.

.. list-table::
   :header-rows: 1

   * - Item
     - top-signoff-3 (top-route-6, previous lane)
     - top-signoff-4 (t1)
   * - setup, func, SS
     - -115.1 ps, 213 endpoints
     - -144.9 ps, 13 endpoints, all lane_field
   * - fe_code output setup / hold, SS, through the lane's view
     - / -8.9 ps
     - +10.4 / +3.0 ps
   * - fe_code output setup / hold, FF
     -
     - +9.5 / +17.3 ps
   * - hold, FF / SS / TT
     - -6.6 / -0.3 / -3.6 ps
     - +1.7 / +9.5 / +11.7 ps
   * - slew over limit, SS
     - 23 lane pins
     - 5 pins (323.7 ps against 320, 123.2 ps against 120 at a lane pin)
   * - routing
     - clean
     - 1 M2 spacing at tap SRAM 6
   * - LVS, DRC
     - fail (lane cell older than the lane's ECO)
     - pass
   * - IR drop VDD / VSS
     - 1.95% / 1.74%
     - 1.63% / 1.19%
   * - power at the workload (TT)
     - 113.4 mW
     - 112.5 mW
   * - mutants (all / control)
     - 28 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - coverage (lines / branches)
     - 99.5% / 99.2%
     - 99.5% / 99.3%

The broadcasts into lane 0 no longer appear among the failing endpoints.
The remaining setup miss is one path shape::

   u_ring.u_registers.field_select[4]$_SDFF_PP0_/QN   0.579
   _16944_/Y (INVx4), place8435, wire12999, place8434, place8433, place8432   1.247
   _17316_/Y, _17317_/Y (AO221x1), place7007/Y      1.448
   u_ring.u_registers.lane_field[21]$_DFF_P_/D       1.468 arrival, -0.1449 slack

field_select is one 6-bit register that selects the field of all eight
lanes' status registers, which sit beside their lanes across 400 um, so
bit 4 reaches 128 AND-OR gates through five repair buffers (670 ps).
Global route had read +25 ps there after repair. Each lane now
decodes its own copy of field_select from the captured offset (commit
be5f7de). Yosys merged the eight copies back into one in a first trial,
since a keep attribute on the wire does not stop it; on the always_ff
block it does, and the t2 synthesis holds the 48 flops. The top bench
passes on it; it has not been placed and routed. On t1 the routed ECO
repairs the path by resizing (below).

Own checks on t1 (checks-7)
---------------------------

The flat timing, fe skew and clock skew checks first stopped on the
lanes' lane_clk nets: since lane-fe-1 the lane_clk pin drives two
buffers, and OpenSTA leaves a lane input without parasitics when it
abuts its die pin, as for the dsp inputs with one load each. The check
(scripts/checks/load_timing.tcl) now counts such lane inputs and reports
the count (984 on t1) instead of failing on them; any other net without
parasitics still fails it. Results on t1:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func SS
     - setup -144.8 ps (13 endpoints, the path above), hold +4.5 ps: FAIL
   * - flat timing, func FF / shift SS / shift FF
     - pass (hold +1.7, +26.7, +1.7 ps)
   * - fe_code against pi_fclk, every lane, common path credited
     - SS -6.0 to +27.2 ps, FF -4.4 to +14.5 ps: PASS (limit +-40)
   * - utilization
     - lane 59.6%, top 37.3% against 52%: the top fails by 14.7 points
   * - SLVT share
     - lane 0.2%, top 0.0%: PASS
   * - scan shift (netsim)
     - lane 5 of 5 chains, top 46 of 46 (18,385 scan flops, longest 912): PASS
   * - four-state reset (netsim)
     - top 18 of 18 control outputs known at reset release: PASS

Routed ECO on t1 (top-eco-8)
----------------------------

``make top-eco FLOW_VARIANT=t1 ECO_VARIANT=t1e NUM_CORES=8`` started from
t1's routed database and its extraction. The flow's own report before the
repair read the same setup miss as sign-off (-144.8 ps, TNS -824.3 ps)
and four slew misses. The repair inserted 218 slew buffers, resized 11
cells and added one buffer on the field-select path (+32.5 ps after
repair, on the base's extraction) and 3 hold buffers. With the stubs, the
clock nets with a non-default rule, 16 nets split inside a pin and the
one net of the base's route violation, 1,682 nets were left to route::

   ECO: 222 cells added, 453 nets to route again
   ECO: 1 nets in the base's route violations: net8219
   ECO: 1682 nets to route, abutting pin pairs included

Its detailed route at 8 threads read 7,378, 1,038, 586, 64 and 38
violations after its first five passes, then held at 38 in the guide-tile
passes. The next passes read 8, 8 and 3
violations at 90% of the following pass, when the run was stopped at 2 h
14 min for the end of the working session. No routed ECO database was
written; its repaired database before the route
(t1e/5_4_eco_repaired.odb) is kept, so a later route can start there.
The ECO has no extraction and no sign-off run.

Time of a full build
--------------------

From this round's runs, a ``make signoff`` at its thread counts would
take: the lane to its views 1 h 43 min (lane-gds-3); the top from
synthesis to its routed base and GDS about 2 h 6 min (t1: synthesis to
global route 28 min, detailed route 1 h 40 min, of which the last 40
passes, about 35 minutes, held one violation); the top ECO over 2 hours
so far; the top's sign-off 1 h 8 min at 6 jobs (mutants 53 min and DRC
60 min of it, side by side). That is more than six hours. The ECO's
route is the cost to cut first: it keeps the base's route when its
repair changes no cell, so a base that arrives clean (the field-select
copies of be5f7de aim at its setup miss) takes it off the critical path.

Not checked in this round
-------------------------

The clean ``make signoff`` from a fresh clone was not run. The routed
ECO (top-eco-8) has no sign-off run at the time of this record; its
figures are the flow's own. The scan shift and reset checks ran on t1's
netlist, not on the ECO's.
