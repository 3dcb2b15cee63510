Closure, third round: the field select placed and routed, the clean build
=========================================================================

This round placed and routed the top with the register file's
field-select copies of commit be5f7de (flow variant t2, top-route-9),
tried both 'tool:' rows again under signoff 1.6d (tool-retry-1), made the
top ECO keep a base that already meets its limits, and ran ``make
signoff`` from a fresh clone (make-signoff-1).

The 'tool:' rows under signoff 1.6d (tool-retry-1)
--------------------------------------------------

Both rows were run again on the routed base t1 with the machine's
signoff 1.6d::

   signoff run signoff/jitter_canceller.toml -D lane_results=...fe1e
     -D lane_views=build/canceller_lane/views_fe1 -D top_results=...t1
     -j 1 --only parasitics,electrical --out build/signoff/top_t1_tool

Both still read the abutting pin pairs as before::

   fail SS: 1048 of 26819 loaded nets have no or partial parasitics (unrouted or open?): dsp0_code[0], ...
   fail port_buffers: 1040 ports meet logic with no buffer or pad between: dsp0_code[0], ...

so both rows stay, with the same stand-ins: the flow's own unrouted-net
check over the stubs in the pin overlaps, the flat timing check's count
of lane inputs without top-side parasitics, and the lane's own
electrical check with its port buffers. The same run read the five slew
pins of t1 again (place8295/A 323.7 ps against 320), unchanged.

The top ECO keeps a base that meets its limits (commit c4d27f3)
----------------------------------------------------------------

The ECO's view of the routed base is sign-off's: on t1 it read -144.8 ps
of setup, +1.7 ps of hold and the same five slew pins as top-signoff-4.
A repair of any size costs a detailed route of the whole die (the first
passes of top-eco-8 ran over an hour at 8 threads), so flow/scripts/
top_eco.tcl now counts the base's misses first (setup and hold
endpoints, slew and capacitance pins, and nets in the base's route
violations) and keeps the base's route when all are zero. Once a limit
fails, it repairs with margins as before, but repair_design now works at
a 10% slew and capacitance margin instead of the base flow's 20%, which
allows for placement-estimated wires that the ECO does not have. On t1
the ECO then counted::

   ECO: the base misses its limits at 13 setup, 0 hold, 5 slew, 0 capacitance, 1 route
   ECO: 55 cells added, 113 nets to route again

against 222 cells and 453 nets at 20% in top-eco-8. That run was stopped
at its first detailed-route pass; it served only to read the counts. The
kept-route branch was run once on a copy of t1 with the condition forced
true (a scratch copy of the script, not committed): it wrote the loaded
database and exited 0.

The field select placed and routed (top-route-9, flow variant t2)
-----------------------------------------------------------------

Flow variant t2 is the committed flow on the RTL of commit be5f7de, in
which each lane decodes its own copy of the register file's field select,
built from synthesis to the final report at 10 threads with the lane of
lane-signoff-13 (fe1e, views_fe1; build/outline/run_top.sh t2 10, not
committed). Stage times from the ORFS logs, beside a lane build at 4
threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis to placement
     - 6 min
     -
   * - clock tree
     - 3 min 36 s
     - 2,065 hold buffers (2,625 on t1)
   * - global route and its repairs
     - 13 min 16 s
     - 0 overflow on every layer; repair_timing at a 20 ps setup margin
       found no setup violation, 72 hold buffers
   * - detailed route
     - 1 h 27 min 18 s
     - 13,736 violations after the first pass, 0 after pass 27
   * - fill, merge, final report
     - 4 min 18 s
     -

The routed base has no route violation, so the M2 spacing at tap SRAM 6
of t1 is gone. The ECO's first report on the base's extraction (its view
equals sign-off's, see above) read::

   worst slack max -35.6
   worst slack min -3.4
   ECO: the base misses its limits at 2 setup, 2 hold, 2 slew, 0 capacitance, 0 route

The field select's 13 endpoints of t1 are no longer among the worst; the
worst register-file read path is now lane_select[1] to answer_data[6] at
+20.1 ps. What remains, from report_checks on the base (a scratch script
reading 6_final.odb, the flow SDC, the derates and 6_final.spef at both
corners):

- Setup at SS, -35.6 and -11.3 ps: u_ring.u_registers.tap_busy[1] to
  tap_start[0] and tap_start[2]. The path has 985 ps of data delay, most
  of it in three cells with slews of 159 to 227 ps on 17 to 26 fF of
  wire (place9393 BUFx2, _18264_ OA22x2, _18267_ AND4x1). Global route
  had this path above its 20 ps margin; the detailed route's wires are
  longer. tap_busy is the register of review row R23, set by the
  register file's own tap_start and cleared by each bank's tap_done; the
  path is tap_busy, the bank-select match (unit_busy) and the decode of
  the next tap_start, all in one core cycle. Where the placer put these
  flops was not read.
- Hold at FF, -3.4 and -2.4 ps: scan shift paths inside u_bank1 and
  u_bank0 (write_data[42] to sram_write SI, write_data[26] to
  sram_address[2] SI), each from a flop on the gated write-data tree to
  one on the register tree.
- Slew at SS on two lane pins: u_lane6/history_word[71] 126.4 ps and
  u_lane5/ripple_window[35] 121.7 ps against the views' 120 ps. The base
  flow repairs at a 20% margin on estimated wires (96 ps); the routed
  broadcast nets over the tap SRAMs came out 27% and 22% slower.

The routed ECO on t2 (top-eco-9, flow variant t2e)
--------------------------------------------------

``make top-eco FLOW_VARIANT=t2 ECO_VARIANT=t2e LANE_VARIANT=fe1e
LANE_VIEWS=build/canceller_lane/views_fe1 NUM_CORES=10`` with the script
of commit c4d27f3. The base missed its limits, so the ECO repaired::

   ECO: the base misses its limits at 2 setup, 2 hold, 2 slew, 0 capacitance, 0 route
   [INFO RSZ-0034] Found 46 slew violations.
   [INFO RSZ-0038] Inserted 46 buffers in 46 nets.
   [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 5 hold buffers.
   ECO: 51 cells added, 107 nets to route again
   ECO: 1284 nets to route, abutting pin pairs included

The 1,284 nets are the 107 changed ones, the 107 clock nets with a
non-default rule and 18 nets split inside a pin that the script takes
off (see its comments), and the 1,048 abutting pin pairs. Legalization
moved no cell more than 3.1 um. Repair took 10 minutes; the detailed
route ran 1 h 7 min 34 s at 10 threads, beside other runs, and ended
clean after 10 passes (2,114, 392, 211, 13, 12, 10, 10, 1, 1, 0
violations). The final report and the GDS took 9 minutes more.

On the ECO's extraction (the same scratch report_checks script on
t2e's 6_final.odb and 6_final.spef) setup and hold now pass, and slew is
worse::

   u_ring.u_registers.tap_start[0]  setup +15.1 ps (SS)
   worst hold                       +5.9 ps (FF)
   max slew: 11 lane pins over, worst u_lane7/history_word[99] 152.79 ps against 120.00

Cause, read from the database: on the routed base, the history broadcast
net to u_lane6 and u_lane7 history_word[99] was driven by place7250, a
BUFx5 in the strip. repair_design put a new BUFx2 (wire12927) between
that buffer and the two lane pins, and did the same on the other broadcast
nets that it split. repair_design warned first that it read no parasitics
for the nets it made::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

so each new net's wire was estimated by the wire-load model, far shorter
than the 100 um to the lane pins, and the BUFx2 looked strong enough.
The global route's estimate does not show it either: after the ECO's
incremental global route, estimate_parasitics -global_routing and
report_check_types -max_slew -violators (the script's "ECO after global
route" report) listed no slew violator, while the routed wires put 11
lane pins over. On the base t2, too, the broadcast nets that global
route's repair had brought to its 96 ps target came out up to 126 ps
once routed. So a fix in the ECO alone (estimating the new nets' wires
before sizing, or barring the weakest buffers from its wire repair)
would still size against an estimate about 25% short on these nets. The
cause to fix is the margin on the lane pins: the base flow and the ECO
should repair the broadcasts into the lanes against a limit that leaves
room for the routed wires (for example a lane view for the flow with a
lower input slew limit than the views that sign-off reads). None of
these has been run.

make signoff from a fresh clone (make-signoff-1)
------------------------------------------------

::

   git clone /work/main /var/cache/jc-clean2     # commit f331fd5, at 03:51
   cd /var/cache/jc-clean2 && make signoff

The clone was fast-forwarded to commit c4d27f3 at 04:43, during the
lane's detailed route. The two commits differ in flow/scripts/top_eco.tcl
and in the Makefile's signoff-lane and signoff-top recipes and
SIGNOFF_TOP_JOBS; no lane stage reads any of them, and each later stage
is a new make that reads the new Makefile.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - lane-gds (4 threads): synthesis to the lane's ECO and views
     - 6,155 s. The routed database, netlist, SPEF (but for its date
       line), LEF and the three Liberty views equal fe1e's byte for
       byte; the GDS equals fe1e's in KLayout's LayoutDiff (822 bytes of
       time stamps differ)
   * - signoff-lane, -j 4, --record
     - ``SIGNOFF PASS canceller_lane: 26 passed; not applicable: lock,
       frozen, macros, antenna, rebuilt, levels, faults, record``; its
       power figure (8.007 mW) went to runs/signoff.csv
   * - top-gds (10 threads), beside the lane's sign-off
     - synthesis to global route as in t2; detailed route had 13,736
       violations after its first pass, as t2's had; stopped by hand at
       06:50 in its second pass
   * - signoff-top, own checks
     - not reached

The top was stopped because its routed base would be t2's (same inputs,
same thread count, and the same count after the first detailed-route
pass so far), which misses its limits, so its ECO would route the whole
die again as top-eco-9 did. Its detailed route ran beside the ECO of t2e
(20 threads on 15 cores), and from that pace the run would have ended at
about 10:05, about 6 h 15 min after its start, while t2e gave the same
top about 1 h 30 min earlier. The full build therefore has no measured
wall time. From this round's stage times, run alone: the lane 1 h 43
min (this run), the top to its final report 1 h 54 min (t2), the ECO with
its final report and GDS 1 h 30 min (top-eco-9), and the top's sign-off
(27 min at -j 11, top-signoff-5) beside the own checks (45 min at 2
threads, checks-8), in all about 5 h 50 min; with an ECO that keeps the
base's route (about 10 minutes for its final report and GDS), about 4 h
30 min.

The lane's release run on the same lane (lane-release-1)::

   signoff run signoff/canceller_lane.toml --release -j 4 --out build/signoff/canceller_lane_release
   SIGNOFF PASS canceller_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Own checks and netlist simulations on t2e (checks-8)
----------------------------------------------------

``build/outline/checks_t1.sh t2e`` (not committed): ``make own-checks``,
``check-scan-shift`` and ``check-reset-x`` with the netlists, SPEF and
databases of the lane fe1e and the top t2e. Every check passed but the
top's utilization:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, lanes' netlists and SPEF, func
     - SS setup +3.7 ps, hold +4.5 ps; FF setup +5.6 ps, hold +5.9 ps;
       no failing endpoint
   * - flat timing, shift
     - SS setup +392.7 ps, hold +26.8 ps; FF passes
   * - fe_code against pi_fclk, every lane, common-path credit
     - -6.0 to +27.2 ps at SS, -4.4 to +14.5 ps at FF (limit ±40 ps)
   * - core_clk skew and insertion, 17,961 registers
     - 41.9 ps and 464.5 ps at SS, 41.0 ps and 295.0 ps at FF
   * - lane_clk skew
     - 61.6 ps at SS, 49.3 ps at FF (limit 80 ps)
   * - utilization after the tree
     - lane 59.6% (target 58%, within 2 points); top 37.1%, FAIL, 14.9
       points under 52%
   * - SLVT share
     - lane 0.2%, top 0.0%
   * - scan shift through every chain
     - lane 5 of 5 (1,818 flops, longest 442); top 46 of 46 (18,427
       flops, longest 923)
   * - four-state reset
     - lane 8 of 8, top 18 of 18 control outputs known at reset release

Flat timing passes with the 11 lane pins over the views' slew limit,
since it times them through the lanes' own netlists.

Hand-off views (handoff-2)
--------------------------

::

   make handoff-top HANDOFF_DIR=build/handoff
     HANDOFF_LANE_RESULTS=/var/cache/jc-clean2/build/canceller_lane/results/asap7/canceller_lane/eco1
     LANE_VIEWS=/var/cache/jc-clean2/build/canceller_lane/views
     HANDOFF_TOP_RESULTS=build/jitter_canceller/results/asap7/jitter_canceller/t2e
   make handoff-readback-catches HANDOFF_DIR=build/handoff
   make handoff-readback HANDOFF_DIR=build/handoff

The lane is that of make-signoff-1 (lane-release-1), the top is t2e
(top-eco-9), whose GDS merged the fe1e lane, the same layout. The lane's
manifest lists 9 files and the top's 13 (the top's nine and the lane's
LEF and three Liberty views that its models were made over). The first
build's manifests named commit c4d27f3 with the working tree not clean
(this round's records, which no view reads); ``make handoff-top`` was run
again on commit ccb40e7 with a clean tree, and its manifests name that
commit and list every one of the 13 files with the same sha256 as the
first build.

The read-back's catches rejected the unknown port, the unconstrained
endpoints in both modes, the unknown cell and the cut scan input. The
read-back passed in all 12 cases (two tools, two modes, three corners):
23,411 instances each with a Liberty cell, every SDC object found, no
unconstrained endpoint in func, and in shift none once the 45 clock
gates' SE is held at 0 (4,670 before).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func SS
     - +10.4 ps
     - +3.0 ps
   * - func TT
     - +9.6 ps
     - +10.6 ps
   * - func FF
     - +9.5 ps
     - +5.9 ps
   * - shift SS
     - +392.7 ps
     - +14.4 ps
   * - shift TT
     - +574.9 ps
     - +10.6 ps
   * - shift FF
     - +663.4 ps
     - +5.9 ps

OpenROAD and OpenSTA gave the same figures in every case.

Sign-off of t2e (top-signoff-5)
-------------------------------

::

   signoff run signoff/jitter_canceller.toml -D lane_results=build/canceller_lane/results/asap7/canceller_lane/fe1e
     -D lane_views=build/canceller_lane/views_fe1 -D top_results=build/jitter_canceller/results/asap7/jitter_canceller/t2e
     -j 11 --record --out build/signoff/top_t2e

27 minutes, beside the own checks. signoff/pending was brought to t2e
before the run (the setup and M2 spacing rows of t1 taken out, the slew
row's figures and cause replaced)::

   SIGNOFF OPEN jitter_canceller (not signed off): 26 passed; open: parasitics, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - top-signoff-4 (t1)
     - top-signoff-5 (t2e)
   * - setup, SS / TT / FF (the fe_code window at SS)
     - -144.9 / +9.6 / +9.5 ps
     - +10.4 / +9.6 / +9.5 ps
   * - hold, SS / TT / FF
     - +3.0 / +11.7 / +1.7 ps
     - +3.0 / +10.7 / +5.9 ps
   * - slew over limit, SS
     - 5 pins, worst 323.7 ps against 320
     - 11 lane pins, worst 152.8 ps against 120
   * - routing, DRC, LVS
     - 1 M2 spacing; DRC and LVS pass
     - all pass
   * - IR drop, worst rail
     - 1.63%
     - 1.63%
   * - power at the workload (TT)
     - 112.5 mW
     - 112.4 mW
   * - clock slew at TT
     - 42.1 ps
     - 32.5 ps
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30 (survivors 17, 29, 30 as in bench-mutants-3), 20 of 20
   * - coverage, lines and branches
     - 99.5%, 99.3%
     - 99.5%, 99.3%

The figures went to runs/signoff.csv (--record); the lane's rows there
are those of make-signoff-1.

What is still open
------------------

- The slew at the lane pins. The ECO's wire repair must read the new
  nets' wires (EST-0027 above), and the base flow should reach the lane
  pins with room for the routed broadcast wires. Neither is built yet.
- The base's setup miss on tap_busy to tap_start (-35.6 ps after detailed
  route, above its 20 ps margin at global route) and its hold misses on
  two bank scan paths at FF (-3.4 ps): the ECO repairs both, but a base
  without them is what lets the ECO keep its route and the full build
  end in about 4 h 30 min.
- make signoff to its end on one fresh clone.
- The two 'tool:' rows and the die-area goal, as signoff/pending says.
- No release is made from this state. The top's release run on t2e
  (top-release-1, ``signoff run ... --release -j 12 --out
  build/signoff/top_t2e_release``, 29 minutes) fails on exactly the open
  rows::

     SIGNOFF FAIL jitter_canceller (not signed off): 27 passed; failed: parasitics, electrical, goals; not applicable: frozen, antenna, rebuilt, faults
