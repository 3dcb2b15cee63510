Closure, fourth round: a routed base within its limits
======================================================

The routed base of top-route-9 (flow variant t2) missed its limits at
four places, so the ECO ran and routed the whole die again. This round
fixed each miss upstream and ran ``make signoff`` from a fresh clone on
the result (make-signoff-2). Its routed base met every limit but one
setup path (-14.8 ps), which the ECO repaired. The top's sign-off then
found a hold miss of 0.4 ps at FF that the ECO's view had not seen, so
the ECO was run again on the same base with a wider hold margin
(top-eco-10), and the top's sign-off on that ends in SIGNOFF OPEN on the
pending rows alone (top-signoff-6).

Setup: the busy match in one cycle (commit 8d956e0)
---------------------------------------------------

The two setup misses of t2 at SS (-35.6 and -11.3 ps) end on
u_ring.u_registers.tap_start[0] and [2]. The path, read with
report_checks on t2's 6_final.odb and 6_final.spef, starts at the busy
flag tap_busy[1], runs through the bank-select match (unit_busy) and the
start decode, and fans out to the eight start flops, one beside each
bank. Its cells lie along the strip above the lanes (x in um, y 104)::

   tap_busy[1]   SDFHx1     97.9    place9393  BUFx2   97.9  slew 215.4
   _18264_       OA22x2    183.5    _18267_    AND4x1 255.2  slew 226.5
   _18275_       OR2x2     308.3    (unit_busy, fanout 5)
   place6815     BUFx6f    237.4    wire12037  BUFx12f 176.6
   _23762_       NOR2x1     82.7    tap_start[0] SDFHx1 62.7
   data arrival 1425.0  required 1389.5  slack -35.6

The match goes out to x = 308 um and back to the start flop at 63 um,
985 ps of data delay in one core cycle. The register file now registers
the match every cycle (unit_wait), and DECODE, hist_start and tap_start
read the registered match. FETCH already holds the decoded request, so
the first DECODE cycle reads its own request's match, and no start can
be missed because a new request reaches DECODE three cycles or more
after the previous one left it. A falling busy flag holds DECODE one
cycle longer. Design review row R25 records the change and its review.

The top's bench, coverage and mutants on the change (top-function-1,
``make top-function``)::

   PASS  bench        24 of 24 items passed, 188 s
   PASS  coverage     3 of 3 items passed, 199 s
   PASS  mutants      2 of 2 items passed, 1046 s

with the survivors 17, 29 and 30 of the top draw, the same as in
bench_mutants_3, where each is worked through.

Slew and hold after global route (commit 056c90a)
-------------------------------------------------

On t2, global route's repair brought the broadcast nets to 96 ps at the
lane pins (a 20% margin on 120 ps), and the routed wires read 126.4 ps
(u_lane6/history_word[71]) and 121.7 ps (u_lane5/ripple_window[35]),
31% and 27% more. Two scan shift paths into u_bank0 and u_bank1, which
the same repair had held to 10 ps of hold at FF, ended at -3.4 and
-2.4 ps, 13 ps lower. The repair after global route now works at a 35%
slew margin (78 ps at the lane pins), 40 ps of setup and 16 ps of hold
(GRT_SLEW_MARGIN, GRT_SETUP_SLACK_MARGIN and GRT_HOLD_SLACK_MARGIN in the
top's configuration, set by flow/scripts/top_grt_pre.tcl for that
stage). The repair before global route goes to a 50% margin, above it,
so that global route's own repair still has little to reroute.

The ECO sizes up slew drivers (commit 056c90a)
----------------------------------------------

In top-eco-9, repair_design split 46 broadcast nets with BUFx2 cells
that it sized on wire-load estimates, because it reads no parasitics for
the nets that it makes (EST-0027), and 11 lane pins came out over
their limit. The ECO now sizes each buffer that drives a pin over its
slew limit up to BUFx12f on the base's extraction, and runs
repair_design only if a pin is still over. Run on t2 up to that step (a
scratch copy of the script cut after it, 2 threads)::

   ECO: place8736 (BUFx3_ASAP7_75t_R) drives u_lane5/ripple_window[35] over its slew limit, sized to BUFx12f
   ECO: place7169 (BUFx5_ASAP7_75t_R) drives u_lane6/history_word[71] over its slew limit, sized to BUFx12f
   ECO: 2 slew drivers sized up, 0 pins still over

The wire of each net stays as routed, so the sizes are judged on the
routed parasitics. The rest of that ECO (legalization, route) was not
run on t2.

A proof of the busy hold (commit c070c79)
-----------------------------------------

The review's formal harness of the register file is now the project's
check formal-busy (tests/formal/register_busy.sv, SymbiYosys with abc
pdr). The history and the eight banks are stand-ins that take a start
only when idle and answer it with one done pulse after any latency, and
the resets, the ring-side request and the done timing are free. Its
assertions say that no start reaches a unit that serves an access, that
each start goes once to the unit and bank of the captured request with
its fields, that WAIT_HIST and WAIT_TAP see only their own access, that
DECODE holds at most two cycles on an idle unit, and that the busy flags
follow the units::

   make formal-busy           formal-busy: PASS, proved to any depth       2 min 57 s
   make formal-busy-catches   Assert failed in register_busy: a_hist_idle  12 s

The catch case is the register file with DECODE, hist_start and
tap_start reading no busy match, the fault that row R23 fixed. Both run
in CI. The stand-ins are not the real ripple_history and tap_bank, and
scan_en is held at 0.

The repaired base at global route (top-route-10, flow variant t3)
-----------------------------------------------------------------

The committed flow on commit 056c90a, synthesis to detailed route at 10
threads with the lane fe1e (build/outline/run_top.sh t3 10, not
committed), judged at global route:

.. list-table::
   :header-rows: 1

   * - Step
     - t2 (top-route-9)
     - t3 (top-route-10)
   * - hold buffers after the tree
     - 2,065
     - 1,395
   * - repair before global route, slew margin
     - 40%: 411 nets, 512 buffers
     - 50%: 1,484 nets, 2,072 buffers
   * - global route overflow
     - 0
     - 0 (14 extra iterations)
   * - repair after global route, slew
     - 20%: 175 nets, 269 buffers
     - 35%: 283 nets, 458 buffers
   * - setup after global route
     - no violation at 20 ps
     - no violation at 40 ps
   * - hold after global route
     - 72 buffers to 10 ps
     - 1,056 buffers; worst +13.5 ps against the 16 ps margin
       (RSZ-0064, on a synchronizer's second stage)
   * - global route and repair, wall time
     - 13 min 16 s
     - 24 min 45 s

Its detailed route was stopped in its third pass (15,517 violations
after the first and 4,669 after the second, against 13,736 and 2,942 on
t2) once the clean build below was
seen to reproduce it: that build's 3_place.odb and 4_cts.odb equal t3's
byte for byte, and its global-route log equals t3's but for the lane's
view paths. So t3 gives no routed figure of its own.

make signoff from a fresh clone (make-signoff-2)
------------------------------------------------

::

   git clone /work/main /var/cache/jc-clean3     # commit 09609a6, at 09:34
   cd /var/cache/jc-clean3 && make signoff

The clone was fast-forwarded to commit 056c90a at 10:03 and to c070c79
at 10:46, both during the lane's stages. The commits between 09609a6 and
c070c79 change the top's RTL, the top's flow and ECO scripts, the
formal check, CI and documents; no lane stage reads any of them, and the
top's stages started at 11:21 on c070c79. The build ran beside t3 until
11:41, the lane's release run and CI.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - lane-gds (4 threads): synthesis to the lane's ECO and views
     - 6,437 s
     - the lane's DEF, netlist, LEF and three Liberty views equal fe1e's
       byte for byte (its odb, SPEF and GDS differ in bytes)
   * - lane sign-off (-j 4, --record)
     - 35 min, beside the top's flow
     - SIGNOFF PASS, 26 passed
   * - top synthesis to placement (10 threads)
     - 12 min
     - 3_place.odb equal to t3's
   * - top clock tree
     - 5 min 13 s
     - 1,395 hold buffers; 4_cts.odb equal to t3's
   * - top global route and its repairs
     - 27 min 51 s
     - as t3 (log equal but for the lane's view paths): 0 overflow, no
       setup violation at 40 ps
   * - top detailed route
     - 1 h 40 min 55 s
     - 15,517 violations after the first pass, 0 after pass 25
   * - top fill, final report
     - 4 min
     -
   * - top ECO (flow variant eco1) to GDS
     - 32 min
     - see below
   * - top sign-off (-j 10, --record) beside the own checks
     - 31 min
     - SIGNOFF FAIL, 24 passed, see below

The lane, its views and its GDS were ready 6,437 s after the start, and
the top's GDS 17,432 s (4 h 50 min) after it (build/signoff/
make_signoff.txt).

The routed base missed one limit. The ECO's report on its extraction::

   worst slack max -14.8
   worst slack min 4.3
   ECO: the base misses its limits at 1 setup, 0 hold, 0 slew, 0 capacitance, 0 route

The path (report_checks on base's 6_final.odb and 6_final.spef, a
scratch script) runs from u_ring.u_registers.bank_select[1] through the
bank-done match to the answer register's load enable, fanned out to the
16 answer_data flops. Like the tap_start path of t2 it wanders along the
strip (x = 248, 168, 131, 147, 248, 296 and 278 um) with two weak cells
on long wires::

   place8514  BUFx3   27.9 fF  slew 155.6  delay  81.6
   _18239_    AND4x1  14.4 fF  slew 186.6  delay 152.5
   answer_data[1] D   arrival 1390.9  required 1376.1  slack -14.8

Global route had read it above its 40 ps margin. The ECO resized two
cells (one up, one Vt), which took the path to +27.0 ps on the
extraction, and found no slew or hold miss to repair. Its route took 23
minutes at 10 threads: 1,184 nets (5 changed, 107 clock nets with a
non-default rule, 24 nets split inside a pin and the 1,048 abutting
pairs), 555, 50, 6, 2, 2 and 0 violations.

The top's sign-off run on eco1 (make-signoff-2)::

   FAIL  electrical   12 of 14 items passed
         fail pending/slew/*/*: nothing fails under the pending row jitter_canceller:electrical:slew/*/*: remove the row
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.000375 ns (at least 0), scan_in[43] to u_bank6.write_data[3]$_SDFF_PN0_/SI; 1 of 12302 endpoints miss
         fail hold/shift/FF: -0.000375 ns (at least 0), scan_in[43] to u_bank6.write_data[3]$_SDFF_PN0_/SI; 1 of 12302 endpoints miss
   SIGNOFF FAIL jitter_canceller (not signed off): 24 passed; failed: slack, electrical; open: parasitics, goals

No lane pin is over its slew limit any more, so the pending row for them
goes. The hold miss is on a scan input port. The ECO had read this
endpoint at +4.3 ps, its worst hold, above its 4 ps margin, so it
repaired no hold. Its session loads both corners, and the constraints
take each port budget from the register nearest the clock's mean arrival
over the corners loaded, while sign-off loads one corner at a time and
picks that register for FF alone. The budgets of the scan ports
therefore differ by a few picoseconds between the two views. The ECO now
repairs hold to 10 ps (commit f24a5b6).

The own checks on eco1 all passed but the top's utilization (36.9%
against 52%): flat timing func setup +3.7 ps and hold +4.5 ps at SS,
+5.6 ps and +6.0 ps at FF, shift +312.7 ps and +33.2 ps at SS; fe_code
against pi_fclk -6.0 to +27.2 ps at SS and -4.4 to +14.5 ps at FF in
every lane; core_clk skew 49.2 ps and insertion 473.5 ps at SS, 37.7 ps
and 294.3 ps at FF; SLVT 0.0% at the top and 0.2% in the lane.

The ECO again with a 10 ps hold margin (top-eco-10, flow variant eco2)
-----------------------------------------------------------------------

In the clone of make-signoff-2, at commit f24a5b6::

   make top-eco FLOW_VARIANT=base ECO_VARIANT=eco2 NUM_CORES=10

It starts from the same routed base as eco1 and made the same setup
repair; hold repair now found 16 endpoints under 10 ps, the worst the
scan input of u_bank6.write_data[3] at +4.3 ps::

   [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0046] Found 16 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |   4.286 |   0.000 | u_bank6.write_data[3]$_SDFF_PN0_/SI
      final |       0 |       2 |            0 |    +0.0% |  10.040 |   0.000 | u_history.history_word_west[0]$_DFF_P_/SI
   ECO: 15 cells added, 35 nets to route again
   ECO: 1215 nets to route, abutting pin pairs included

Its detailed route took 6 passes (603, 33, 5, 2, 2 and 0 violations);
the ECO, the final report and the GDS took 41 minutes. The top's views,
sign-off and own checks below are on eco2, with the lane of
make-signoff-2. The pending list of commit 17c8913 drops the slew row.

The top's sign-off on eco2 (top-signoff-6)
------------------------------------------

In the clone, at commit 17c8913::

   signoff run signoff/jitter_canceller.toml -D top_results=build/jitter_canceller/results/asap7/jitter_canceller/eco2
     -j 11 --record --out build/signoff/jitter_canceller_eco2

::

   OPEN  parasitics   0 of 3 items passed
   OPEN  electrical   12 of 13 items passed     (port_buffers, 'tool:')
   PASS  slack        36 of 36 items passed
   OPEN  goals        3 of 4 items passed       (die_area_um2 66639, at most 59600)
   SIGNOFF OPEN jitter_canceller (not signed off): 25 passed; open: parasitics, electrical, goals

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1 (make-signoff-2)
     - eco2 (top-signoff-6)
   * - setup, func, SS / TT / FF
     - +10.4 / +9.6 / +9.5 ps
     - +10.4 / +9.6 / +9.5 ps
   * - hold, func, SS / TT / FF
     - +3.0 / +2.6 / -0.4 ps
     - +3.0 / +12.7 / +9.2 ps
   * - hold, shift, SS / TT / FF
     - +13.9 / +2.6 / -0.4 ps
     - +31.6 / +18.2 / +9.2 ps
   * - lane pins over their slew limit
     - 0
     - 0
   * - placed cells
     - 25,417
     - 25,432
   * - clock slew at TT, IR drop, power at TT
     - 41.4 ps, 1.63%, 112.6 mW
     - 41.4 ps, 1.63%, 112.6 mW

The worst setup at every corner is the fe_code window through the lane's
Liberty view. DRC (on 135 of the die's 675 windows that the tool drew,
the SRAMs as their LEF pins, 104,919 markers in 19 rules that stock
blocks break too left unjudged by the tool), LVS, routing, clocks, mutants
(27 of 30, 20 of 20), coverage and the bench pass. runs/signoff.csv
holds this run's top figures and the lane's from make-signoff-2.

Own checks on eco2 (checks-9)
-----------------------------

``make signoff-scripts TOP_FINAL_RESULTS=build/jitter_canceller/results/asap7/jitter_canceller/eco2``
in the clone (own checks, scan shift and four-state reset, 2 threads):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, lanes' netlists and SPEF, func
     - SS setup +3.7 ps, hold +4.5 ps; FF setup +5.6 ps, hold +9.2 ps
   * - flat timing, shift
     - SS setup +312.8 ps, hold +33.2 ps; FF setup +600.2 ps, hold
       +10.1 ps
   * - fe_code against pi_fclk, every lane, common-path credit
     - -6.0 to +27.2 ps at SS, -4.4 to +14.5 ps at FF (limit ±40 ps)
   * - core_clk skew and insertion, 17,962 registers
     - 49.2 ps and 473.5 ps at SS, 37.7 ps and 294.3 ps at FF
   * - lane_clk skew
     - 61.6 ps at SS, 49.3 ps at FF (limit 80 ps)
   * - utilization after the tree
     - lane 59.6%; top 36.9%, FAIL, 15.1 points under 52%
   * - SLVT share
     - lane 0.2%, top 0.0%
   * - scan shift through every chain
     - lane 5 of 5 (1,818 flops, longest 442); top 46 of 46 (18,428
       flops, longest 923)
   * - four-state reset
     - lane 8 of 8, top 18 of 18 control outputs known at reset release

Hand-off views (handoff-3)
--------------------------

In the clone, with its tree clean at commit 17c8913::

   make handoff HANDOFF_TOP_RESULTS=build/jitter_canceller/results/asap7/jitter_canceller/eco2
   make handoff-readback-catches
   make handoff-readback

Both manifests name commit 17c8913 (clean); the lane's lists 9 files and
the top's 13. The catches rejected the unknown port, the unconstrained
endpoints in both modes, the unknown cell and the cut scan input. The
read-back passed in all 12 cases, with 25,449 instances each with a
Liberty cell:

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
     - +12.7 ps
   * - func FF
     - +9.5 ps
     - +9.2 ps
   * - shift SS
     - +312.8 ps
     - +31.6 ps
   * - shift TT
     - +495.9 ps
     - +18.2 ps
   * - shift FF
     - +600.2 ps
     - +9.2 ps

Release runs (lane-release-2, top-release-2)
--------------------------------------------

::

   signoff run signoff/canceller_lane.toml --release -j 4 --out build/signoff/canceller_lane_release
   SIGNOFF PASS canceller_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/jitter_canceller.toml -D top_results=...eco2 --release -j 11 --out build/signoff/jitter_canceller_release
   SIGNOFF FAIL jitter_canceller (not signed off): 26 passed; failed: parasitics, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, faults

The top's release run fails on exactly the rows that top-signoff-6 left
open, since the release bars allow no open item; its record check (19 of
19) finds its figures within 2% of top-signoff-6's.

CI
--

CI on a fresh clone of commit c070c79 with an empty HOME (``env -i``,
``.ci/run``) passed in 1,080 s, beside the clean build; it now runs
formal-busy and formal-busy-catches.

What is still open
------------------

- The two 'tool:' rows and the die-area goal, with the top's
  utilization, as signoff/pending lists them.
- ``make signoff`` itself ended with the top in SIGNOFF FAIL on eco1.
  The signed-off top figures come from the ECO run again with the new
  hold margin on the same routed base, not from one uninterrupted
  ``make signoff``; a new one on the current commit has not been run.
- The base still misses setup by 14.8 ps on the bank-select to answer
  path, which the ECO repairs. Like the tap_start path of R25 it is a
  one-cycle path that gathers per-bank signals along the strip, and
  global route read it above its 40 ps margin. Registering the bank-done
  match, as R25 did for the busy match, has not been reviewed or run.
