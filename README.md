# Jitter canceller

An eight-lane supply-ripple feedforward jitter canceller for a DSP-based
112G PAM4 receiver, in ASAP7 at 1.0 GHz. Each lane predicts the phase error
that supply ripple causes with an adaptive 16-tap FIR over a broadcast
ripple window, subtracts the prediction from the CDR base code and sends
the corrected code to its phase interpolator with a forwarded clock. The
lane partition `canceller_lane` is hardened once and placed eight times in
the top `jitter_canceller`, which holds the ripple receiver and FIFO, the
delay line, the ripple history SRAM, eight tap-bank SRAMs with their
controllers and the register ring node.

![Top routed with its ECO (t2e, top-eco-9): eight abutting lanes on the south edge with the trunk channel between lanes 3 and 4, tap SRAMs above them, the 256x128 history SRAM in the east column, the top's logic in the strip and column](runs/jitter_canceller_6_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the guide for integrating
the block is [doc/integration.rst](doc/integration.rst), and the design
review is in [doc/design_review.rst](doc/design_review.rst).

## Status

Figures below come from the files of commit c4d27f3 (the records of this
round land in the commit after it); each names the run that made it (see
[runs/](runs/README.rst); this round's record is runs/closure_3.rst).

The lane is signed off. `make signoff` on a fresh clone (make-signoff-1)
rebuilt it at 4 threads in 6,155 s into the same routed database,
netlist, SPEF, LEF and Liberty as flow variant fe1e (lane-signoff-12 and
lane-signoff-13), and its sign-off run ended in `SIGNOFF PASS` (26
passed). `signoff run --release` on that lane also ends in `SIGNOFF PASS`
(lane-release-1). The lane is 49.680 x 97.200 um (4,829 um2, within its
4,990 um2 goal).

The top is not signed off. Its best routed database is flow variant t2e:
the register file's per-lane field-select copies (commit be5f7de) placed
and routed at 10 threads (top-route-9, variant t2), then the routed ECO
(top-eco-9). Its full sign-off run (top-signoff-5) ends in `SIGNOFF OPEN`
with 26 checks passed: setup and hold at every corner and mode, the
fe_code window through the lane's view, routing, DRC, LVS, IR drop,
clocks, power, the bench, coverage and mutants pass; what is open is only
what signoff/pending lists: the two 'tool:' rows, 11 lane pins over the
views' 120 ps slew limit (worst 152.8 ps) and the die-area goal. The
project's own checks on t2e pass but the top's utilization (checks-8):
flat timing with the lanes' netlists (func setup +3.7 ps, hold +4.5 ps
at SS), the fe_code window of every lane, clock skew and insertion, the
SLVT share, the scan shift through all 46 chains and the four-state reset
check. The hand-off views of the lane of make-signoff-1 and of t2e are
built and read back (handoff-2).

The clean `make signoff` is not complete: its lane part passed, and its
top was stopped in detailed route after about 3 h of wall time, because
its routed base (t2's) misses its limits and its ECO would have routed
the whole die again: slowed by the ECO of t2e beside it, the run would
have ended about 6 h 15 min after its start, while t2e gave the same top
about 1 h 30 min sooner. From this
round's stage times, run alone, the full build takes about 5 h 50 min
with such an ECO and about 4 h 30 min with a base that needs none. No
release has been made: `signoff run --release` on t2e fails on the open
rows alone (top-release-1). The RTL is frozen at commit fc11c3c: after it,
every RTL change cites a report, a review row or a failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Codes per lane per cycle | 100% | 100% | make-signoff-1 (lane), top-signoff-5 (bench workload) |
| Ripple latency, pins to code | at most 24 cycles | 16.48 cycles | make-signoff-1 (lane), top-signoff-5 (bench workload) |
| Swap pause | at most 10 cycles | 6 cycles | make-signoff-1 (lane), top-signoff-5 (bench workload) |
| Coverage, lines and branches | 90% | lane 100% and 100%, top 99.5% and 99.3% | make-signoff-1 (lane), top-signoff-5 |
| Mutants caught | 85% all, 70% control | lane 30 of 30 and 18 of 20, top 27 of 30 and 20 of 20 (the top's survivors 17, 29 and 30 worked through in runs/bench_mutants_3.rst) | make-signoff-1 (lane), top-signoff-5 |
| Lane setup and hold slack, SS and FF, both modes | 0 | +3.24 ps setup, +4.11 ps hold (fe_code window, SS); +5.46 ps setup and +8.04 ps hold at FF | make-signoff-1 (lane) |
| fe_code against pi_fclk | 500 ± 40 ps | every lane at the top -6.0 to +27.2 ps at SS, -4.4 to +14.5 ps at FF, common-path credit, no clock uncertainty (checks-8); through the lane's view at the top +10.4 ps setup and +3.0 ps hold at SS (top-signoff-5) | checks-8, top-signoff-5 |
| Lane static IR drop | 0.5% per rail | 0.45% (3.15 mV) | make-signoff-1 (lane) |
| Lane clock skew, port skew | 80 ps lane_clk, 50 ps | 61.6 ps, 48.1 ps (SS) | make-signoff-1 (lane) |
| Lane power at the workload | | 8.01 mW (TT) | make-signoff-1 (lane) |
| Lane DRC, LVS, routing | clean | clean | make-signoff-1 (lane) |
| Utilization | lane 58%, top 52% | lane 59.6%; top 37.1% after the tree on t2e, a miss by 14.9 points | checks-8 |
| SLVT share | at most 25% | lane 0.2%, top 0% | checks-8 |
| Top core_clk skew and insertion, top and lanes, routed | 100 ps, 600 ps | 41.9 ps and 464.5 ps at SS, 41.0 ps and 295.0 ps at FF; lane_clk 61.6 ps (SS) | checks-8 |
| Top clock slew at TT | 60 ps | 32.5 ps | top-signoff-5 |
| Top global route | no overflow | 0 on t2; no setup violation at a 20 ps margin after its repair | top-route-9 |
| Top detailed route | clean | 0 violations on t2 (27 passes) and on the ECO t2e (10 passes) | top-route-9, top-eco-9, top-signoff-5 |
| Top setup and hold slack, Liberty lanes | 0 | t2e: setup +10.4 ps (SS), +9.6 ps (TT), +9.5 ps (FF); hold +3.0 ps (SS), +10.7 ps (TT), +5.9 ps (FF) | top-signoff-5 |
| Top slew, lane pins | 120 ps (the lanes' views) | t2e: 11 pins over, worst 152.8 ps (a miss, the ECO's wire buffers); t2 before the ECO: 2 pins, 126.4 ps | top-signoff-5, top-route-9 |
| Top flat timing, lanes' netlists and SPEF | 0 | t2e: func setup +3.7 ps and hold +4.5 ps (SS), +5.6 ps and +5.9 ps (FF); shift passes at SS and FF | checks-8 |
| Top static IR drop | 2.5% | 1.63% (worst rail) | top-signoff-5 |
| Top DRC, LVS | clean | clean | top-signoff-5 |
| Top power at the workload | | 112.4 mW (TT) | top-signoff-5 |
| Scan shift, four-state reset, netlists | pass | lane 5 of 5 chains, top 46 of 46 (18,427 scan flops); control outputs known: lane 8 of 8, top 18 of 18 (lane fe1e, top t2e) | checks-8 |
| Top die area | at most 59,600 um2 (goal) | 66,639 um2, a miss (every smaller outline overflowed, runs/top_outline_1.rst) | top-signoff-5 |
| Full build, `make signoff` | 6 h of wall time | not complete: lane 6,155 s and SIGNOFF PASS; top stopped in detailed route | make-signoff-1 |
| CI on a fresh clone | 180 min | 14 min 13 s (commit a4bf047), beside hand-off runs at 2 threads | |

Open items are listed in signoff/pending with their figures:

- Two rows are the sign-off tool's ('tool:'), both still true on t2e
  (top-signoff-5) and under signoff 1.6d (tool-retry-1): the 1,048 nets
  between a die pin and the lane pin it abuts carry no wire, so the
  parasitics check reads them as unrouted, and the port-buffer check
  does not see the lane's own buffers at those pins through its Liberty.
  The lane's electrical check (make-signoff-1) and the flow's own
  unrouted-net check stand in; the flat timing check counts the lane
  inputs that OpenSTA leaves without top-side parasitics and fails on
  any other net without them.
- Slew on 11 lane pins of t2e, up to 152.8 ps against the views' 120 ps.
  The routed base t2 had 2 (126.4 ps); the ECO made them worse, since
  its repair_design sized new BUFx2 wire buffers on wire-load estimates
  (EST-0027) for nets of about 100 um. Flat timing through the lanes'
  netlists passes with them.
- The top's die area, 66,639 um2 against 59,600 um2, and with it the
  top's utilization of 37.1% against 52%.
- `make signoff` from a fresh clone has not run to its end (see above).
  Its base top misses its limits before the ECO (setup -35.6 ps on
  tap_busy to tap_start, hold -3.4 ps on two scan paths at FF, 2 lane
  pins over their slew limit, top-route-9), so that the ECO routes the
  whole die again.

## Tools

The project needs these installed tools: OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, SymbiYosys,
Verilator, OpenROAD, KLayout with its Python module (`$PYTHON_EXE`) for the layout
pictures, Python 3, and the machine's `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff run` counts as
signed off.

## Test command

    make ci

This runs the reference model's self-test; `signoff run --only
lock,design,bench,coverage,mutants` on both levels; the lane's flow through
placement with its constraint, macro and supply checks; the floorplan and
scan check on the placed lane and the tests that show each check failing
on a bad input; the top's synthesis; and `signoff run --early` on both
levels; and the proof of the register file's busy hold (formal-busy) with
the case that it must reject. On a fresh clone of commit a4bf047 with an empty HOME it took 14 min
13 s of wall time, beside a hand-off build at 2 threads on the same
machine.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL: common wrappers, lane, top |
| sim/ | simulation models of the two SRAM macros |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact reference model in Python and its self-test |
| constraints/ | SDC by level and mode |
| flow/ | ORFS configurations, generated floorplan files and Tcl hooks |
| scripts/ | floorplan generator, floorplan and scan check, layout pictures |
| designs/, signoff/ | sign-off configurations and the locked limits |
| tests/cases/ | bad inputs that the project's checks must reject |
| tests/formal/ | formal harness of the register file's busy hold |
| runs/ | table of runs, run records and layout pictures |

## Make targets

| Target | Work |
|---|---|
| lane-synth, lane-floorplan, lane-place, lane-cts, lane-route, lane-final | lane stages (ORFS, NUM_CORES threads; `make signoff` runs the lane at 4 and the top at 10) |
| lane-eco | on the routed lane, into flow variant eco1: swap the forwarded-clock output buffers, feed and place the clock XOR for the fe_code window, repair setup and hold on the final SPEF |
| lane-views | lane Liberty, one corner a session, and LEF |
| top-eco | on the routed top, into flow variant eco1: keep the base's route when the base meets setup, hold, slew and capacitance on its final extraction and has no route violation; otherwise move stray registers (not clock gates) to a clock leaf, repair slew (10% margin), setup and hold, and route only the nets that changed and those in the base's last route violations |
| top-synth, top-floorplan, top-place, top-cts, top-route, top-final | top stages |
| signoff | both levels from a clean checkout to GDS, `signoff run --record` on each (the top at 10 jobs), and the own checks |
| own-checks, own-checks-catches | flat timing, fe skew, clock skew, utilization, SLVT share, and their bad inputs |
| fe-bits | setup and hold slack of each fe_code bit and edge on the lane, at SS and FF (triage) |
| top-broadcast-slack | setup slack of the top's broadcasts into the lanes and of the register file's reads at one stage, on estimated wires (triage) |
| formal-busy | proof, to any depth, that the register file never starts a busy history or bank and starts each request's unit once (and -catches) |
| check-scan-shift, check-reset-x | scan shift through every chain, four-state reset check (and -catches) |
| floorplan-files | outlines and pin scripts from the synthesized netlists |
| check-floorplan | floorplan and scan targets on the placed levels |
| bench | signoff lock, design and bench at the top |
| pictures | layout pictures of the placed levels into runs/ |
| handoff | hand-off views of both levels from the delivered databases: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode, and a manifest with sizes and checksums |
| handoff-readback | the top's netlist read with the lane's views under each mode's SDC at each corner, in OpenROAD and OpenSTA (and -catches) |
| pin-order | each level's pin table from its placed database, checked against the floorplan generator's order (and -catches) |
| ci | the test command |
