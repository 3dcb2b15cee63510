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

![Top of the build, routed (make-signoff-6, flow variant eco1): eight abutting lanes on the south edge with the trunk channel between lanes 3 and 4, tap SRAMs above them, the 256x128 history SRAM in the east column, the top's logic in the strip and column](runs/jitter_canceller_6_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the guide for integrating
the block is [doc/integration.rst](doc/integration.rst), and the design
review is in [doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.3 ([doc/release.rst](doc/release.rst)) is the design of the
build below, with its hand-off views. Figures come from that build;
each names the run that made it (see [runs/](runs/README.rst); this
round's record is runs/closure_8.rst).

make-signoff-6 built both levels from an empty build folder in the
working checkout, in parts: `make lane-gds` (3,130 s), the lane's
sign-off beside a first top build that was stopped once the metal
spacing check had read its routed base (top-pins-1), then `make
top-gds` again on the new grid (3,350 s to the base's GDS), `make
top-eco` twice as its script was mended (1,323 s and 1,376 s), the
new via-pad step with the finishing steps (about 3 min), and the top's
sign-off beside the own checks. It was not one uninterrupted `make
signoff`; the last one from a fresh clone is make-signoff-4 (13,589 s).

The lane is signed off by the sign-off tool: its sign-off run ends in
`SIGNOFF PASS` (27 passed), and `signoff run --release` on it in
`SIGNOFF PASS` (28 passed, lane-release-6). Its recorded figures equal
release 1.2's: the lane did not change. The project's metal spacing
check finds 5,068 M1 markers on the lane's GDS (see below), which
sign-off's DRC does not see. The lane is 49.680 x 97.200 um (4,829 um2,
within its 4,990 um2 goal).

The top is not signed off. Its sign-off run ends in `SIGNOFF OPEN` (26
passed): setup, hold and slew pass at every corner and mode, DRC as
sign-off runs it, LVS, routing and IR drop pass, and what is open is
what signoff/pending lists, the two 'tool:' rows of the abutting pins
and the die-area goal. `signoff run --release` on the top
(top-release-6) ends in `SIGNOFF FAIL` on those open rows, since the
release bars allow none. The hand-off views of both levels come from
this build (handoff-7).

Sign-off's DRC runs the flow's deck, which drops spacing markers at
short edges, reads no pin shapes and, on the top, covers a fifth of the
die's windows. The project's check-metal-spacing measures those gaps on
the whole GDS of both levels and stands in for it (signoff/pending,
'tool:' row metal_spacing_deck): on make-signoff-6 it finds no marker on
M2 to M7 at either level. It finds M1 markers at both levels (lane 5,068,
top 46,813), every one at a via1 pad that the router placed on a cell's
pin 18 nm from a neighbour where the design rule manual asks 25 nm; the
platform's technology LEF allows 18. They are not mended, and are
listed as a miss (metal_spacing_m1).

The top's grid and supply pins stop at M7, the top's layer budget, and
the drop analysis feeds it at those pins. The func SDC of both levels
allows lane_clkN a high time of 500 ± 2 ps at the pin, which the
integration guide derives; every window figure below includes it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Codes per lane per cycle | 100% | 100% | make-signoff-6 (lane and top, bench workload) |
| Ripple latency, pins to code | at most 24 cycles | 16.48 cycles | make-signoff-6 (lane and top, bench workload) |
| Swap pause | at most 10 cycles | 6 cycles | make-signoff-6 (lane and top, bench workload) |
| Coverage, lines and branches | 90% | lane 100% and 100%, top 99.5% and 99.3% | make-signoff-6 |
| Mutants caught | 85% all, 70% control | lane 30 of 30 (a 31st, mutant 7, proved equivalent by signoff 1.6d) and 18 of 20 (survivors 95 and 99), top 27 of 30 and 20 of 20 (survivors 17, 29 and 30; runs/bench_mutants_3.rst works through 17 and 29, runs/closure_7.rst 30 under the new history loads) | make-signoff-6 |
| Register file busy hold and tap answer | proved | proved to any depth; fails on the register file without the busy match, with the bank select unmasked, and with the answer taken a cycle early | formal-busy (CI) |
| Lane setup and hold slack, SS and FF, both modes | 0 | +1.24 ps setup, +2.11 ps hold (fe_code window, SS); +3.46 ps setup (window) and +8.04 ps hold at FF | make-signoff-6 (lane) |
| fe_code against pi_fclk, lane_clk high time 500 ± 2 ps | 500 ± 40 ps | every lane at the top -8.0 to +29.2 ps at SS, -6.4 to +16.5 ps at FF, common-path credit, no clock uncertainty; through the lane's view at the top +8.4 ps setup and +1.0 ps hold at SS | make-signoff-6 |
| Lane static IR drop | 0.5% per rail | 0.45% (3.15 mV), fed at its M6 pins | make-signoff-6 (lane) |
| Lane clock skew, port skew | 80 ps lane_clk, 50 ps | 61.6 ps, 48.1 ps (SS) | make-signoff-6 (lane) |
| Lane power at the workload | | 8.01 mW (TT) | make-signoff-6 (lane) |
| Lane DRC (sign-off's deck, 36 of 50 windows), LVS, routing | clean | clean | make-signoff-6 (lane) |
| Layers, signals and supply | lane M6, top M7 | lane M6; top M7, grid and supply pins included | make-signoff-6 |
| Utilization | lane 58%, top 52% | lane 59.6%; top 37.1% after the tree, a miss by 14.9 points | make-signoff-6 |
| SLVT share | at most 25% | lane 0.2%, top 0% | make-signoff-6 |
| Top core_clk skew and insertion, top and lanes, routed | 100 ps, 600 ps | 64.1 ps and 467.2 ps at SS, 51.9 ps and 295.0 ps at FF; lane_clk 61.6 ps (SS) | make-signoff-6 |
| Top clock slew at TT | 60 ps | 32.1 ps | make-signoff-6 |
| Top global route | no overflow | 0; no setup violation at a 40 ps margin after its repair (one endpoint at +32.3 ps before it) | make-signoff-6 |
| Top detailed route | clean | the base ended on 1 violation (an M2 via pad of write_data[50] 15 nm from tap SRAM 6); after the ECO's route and its via-pad step, 0 in sign-off's router check | make-signoff-6 |
| Top setup and hold slack, Liberty lanes | 0 | setup +8.4 ps (SS), +7.6 ps (TT), +7.5 ps (FF); hold +1.0 ps (SS), +10.7 ps (TT), +6.7 ps (FF); shift passes; worst setup away from the fe_code window +60.0 ps in the ECO's view of the routed base | make-signoff-6 |
| Top slew, lane pins | 120 ps (the lanes' views) | no pin over; worst 101.7 ps (SS) | make-signoff-6 |
| Top flat timing, lanes' netlists and SPEF | 0 | func setup +1.7 ps and hold +2.5 ps (SS), +3.6 ps and +6.7 ps (FF); shift passes at SS and FF | make-signoff-6 |
| Top static IR drop | 2.5% | 0.75% (worst rail, 5.22 mV), fed over its 43 M7 pins of each net | make-signoff-6 |
| Top DRC (sign-off's deck, a fifth of the windows), LVS | clean | clean | make-signoff-6 |
| Metal spacing at short edges (M1 to M3) and pin shapes (M4 to M7), whole GDS, own check | no marker | M2 to M7: none at either level; M1: lane 5,068, top 46,813, all at the router's via1 pads, a miss | make-signoff-6 |
| Top power at the workload | | 112.7 mW (TT) | make-signoff-6 |
| Scan shift, four-state reset, netlists | pass | lane 5 of 5 chains, top 46 of 46 (18,447 scan flops); control outputs known: lane 8 of 8, top 18 of 18 | make-signoff-6 |
| Top die area | at most 59,600 um2 (goal) | 66,639 um2, a miss (every smaller outline overflowed, runs/top_outline_1.rst) | make-signoff-6 |
| Full build, `make signoff` | 6 h of wall time | make-signoff-4: 3 h 46 min (13,589 s), one run from a fresh clone of release 1.1; make-signoff-6 in parts (above): lane 3,130 s, top to the base's GDS 3,350 s, ECO 1,376 s, sign-off and own checks 1,876 s | make-signoff-4, make-signoff-6 |
| CI on a fresh clone | 180 min | 11 min 16 s (commit bf4bdac) | ci-11 |

Open items are listed in signoff/pending with their figures:

- Two rows are the sign-off tool's ('tool:') at the abutting pins, both
  still true on the build of make-signoff-6, under signoff 1.6d: the
  1,048 nets between a die pin and the lane pin it abuts carry no wire,
  so the parasitics check reads them as unrouted, and the port-buffer
  check does not see the lane's own buffers at those pins through its
  Liberty. The lane's electrical check and the flow's own unrouted-net
  check stand in, both run in make-signoff-6; the flat timing check
  counts the 984 lane inputs that OpenSTA leaves without top-side
  parasitics and fails on any other net without them.
- A third 'tool:' row: sign-off's DRC deck drops spacing markers at
  short edges, reads no pin shapes and samples a large die's windows;
  make check-metal-spacing stands in on the whole GDS of both levels.
- M1 spacing at the router's via1 pads: lane 5,068 markers, top 46,813
  (make-signoff-6), a miss; mending it needs a technology LEF with the
  design rule manual's M1 rules and a new route of both levels.
- The top's die area, 66,639 um2 against 59,600 um2, and with it the
  top's utilization of 37.1% against 52%.

## Tools

The project needs these installed tools: OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, SymbiYosys,
Verilator, OpenROAD, KLayout for the metal spacing check and, through its
Python module (`$PYTHON_EXE`), the layout pictures, Python 3, and the machine's `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff run` counts as
signed off.

## Test command

    make ci

This runs the reference model's self-test; `signoff run --only
lock,design,bench,coverage,mutants` on both levels; the lane's flow through
placement with its constraint, macro and supply checks; the floorplan and
scan check on the placed lane (supply pins on the lane's top layer
among them) and the tests that show each check failing
on a bad input; the top's synthesis; and `signoff run --early` on both
levels; the proof of the register file's busy hold and tap answer
(formal-busy) with the three cases that it must reject; and the metal
spacing check on a legal layout and on one with four gaps
(check-metal-spacing-catches). On a fresh
clone of commit bf4bdac with an empty HOME it took 11 min 16 s of wall
time (ci-11).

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
| own-checks, own-checks-catches | flat timing, fe skew, clock skew, utilization, SLVT share, metal spacing, and their bad inputs |
| check-metal-spacing | M1 to M3 spacing at short edges by the design rule manual's edge-length classes, and M4 to M7 spacing at pin shapes, on the whole final GDS of each level (and -catches, in CI: a legal layout passes and four gaps that the flow's deck passes fail) |
| fe-bits | setup and hold slack of each fe_code bit and edge on the lane, at SS and FF (triage) |
| top-broadcast-slack | setup slack of the top's broadcasts into the lanes and of the register file's reads at one stage, on estimated wires (triage) |
| formal-busy | proof, to any depth, that the register file never starts a busy history or bank, starts each request's unit once, and answers a tap access with its own bank's value (and -catches) |
| check-scan-shift, check-reset-x | scan shift through every chain, four-state reset check (and -catches) |
| floorplan-files | outlines and pin scripts from the synthesized netlists |
| check-floorplan | floorplan and scan targets on the placed levels |
| bench | signoff lock, design and bench at the top |
| pictures | layout pictures of the placed levels into runs/ |
| handoff | hand-off views of both levels from the delivered databases: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode, and a manifest with sizes and checksums |
| handoff-readback | the top's netlist read with the lane's views under each mode's SDC at each corner, in OpenROAD and OpenSTA (and -catches) |
| pin-order | each level's pin table from its placed database, checked against the floorplan generator's order (and -catches) |
| ci | the test command |
