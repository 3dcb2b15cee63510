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

![Lane at GDS (lane-signoff-4): forwarded-clock cells in the south-east corner, code FIFO on the east edge](runs/canceller_lane_6_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the design review is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The lane is routed to GDS, and its full
`signoff run` (lane-signoff-4) is recorded in runs/signoff.csv; every
miss stands in signoff/pending. The top
has its clock tree and one global route with 43 overflows; it has no
routed database, GDS or sign-off run yet. The RTL is frozen at commit
fc11c3c: after it, every RTL change cites a report, a review row or a
failing test. Figures come from that commit, each from the run named
beside it (see [runs/](runs/README.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Codes per lane per cycle | 100% | 100% | lane-signoff-4 (bench workload) |
| Ripple latency, pins to code | at most 24 cycles | 16.48 cycles | lane-signoff-4 (bench workload) |
| Swap pause | at most 10 cycles | 6 cycles | lane-signoff-4 (bench workload) |
| Coverage, lines and branches | 90% | lane 100%, top 99.5% and 99.2% | lane-signoff-4, cov-top-1 |
| Lane setup and hold slack, SS and FF, both modes | 0 | +3.5 ps setup, +0.4 ps hold (fe_code, SS) | lane-signoff-4 |
| CI on a fresh clone | 180 min | 17 min 9 s (commit fc11c3c) | |
| fe_code against pi_fclk, lane | 500 ± 40 ps | -5.7 to +32.5 ps at SS, -4.7 to +16.3 ps at FF (before the ECO) | checks-1 |
| Lane static IR drop | 0.5% per rail | 0.385% (2.69 mV) | lane-signoff-4 |
| Lane utilization | 58% | 56.2% after the tree and repair | checks-1 |
| SLVT share | at most 25% | lane 0.2%, top 0% | checks-1 |
| Lane core_clk insertion, skew | 600 ps, 100 ps | 229 ps, 22 ps (SS) | lane-signoff-4 |
| Lane power at the workload | | 7.96 mW | lane-signoff-4 |
| Lane DRC, LVS, routing | clean | routing clean; DRC and LVS fail on the ECO GDS, which lost its vias to a stale layout-tech file; the pre-ECO GDS passed both | lane-signoff-4, lane-signoff-3 |
| Top setup slack at SS, placed | | +28.3 ps | top-place-2 |
| Top core_clk spread, top and lanes | 100 ps | 131 ps at SS, 73 ps at FF (tree stage) | top-cts-1 |
| Top global route | no overflow | 43 overflows (M4 23, M6 20) | top-route-1 |
| Top utilization | 52% | 38.6% after the tree | checks-1 |
| Top timing, IR drop, DRC, LVS, sign-off | | not run | |

Open items: the top's detailed route, GDS and sign-off; its core_clk
spread (one balance step overshoots on the final placement); its global
route overflow at one pin that sits a track off its lane pin
(dsp5_votes[37]) and on M6 over an SRAM; the fe_code window, whose total
margin at SS is about 4 ps (review row R16); and the flat timing, skew
and reset checks at the top, which need the top's final netlist. The
scan shift and four-state reset checks pass on the placed netlists only.

## Tools

The project needs these installed tools: OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
OpenROAD, KLayout with its Python module (`$PYTHON_EXE`) for the layout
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
levels. On a fresh clone of commit fc11c3c with an empty HOME it took 17 min
9 s of wall time.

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
| runs/ | table of runs, run records and layout pictures |

## Make targets

| Target | Work |
|---|---|
| lane-synth, lane-floorplan, lane-place, lane-cts, lane-route, lane-final | lane stages (ORFS, 8 threads) |
| lane-eco | swap the forwarded-clock output buffers on the routed lane, into flow variant eco1 |
| lane-views | lane Liberty, one corner a session, and LEF |
| top-synth, top-floorplan, top-place, top-cts, top-route, top-final | top stages |
| signoff | both levels from a clean checkout to GDS, `signoff run` on each, and the own checks |
| own-checks, own-checks-catches | flat timing, fe skew, clock skew, utilization, SLVT share, and their bad inputs |
| check-scan-shift, check-reset-x | scan shift through every chain, four-state reset check (and -catches) |
| floorplan-files | outlines and pin scripts from the synthesized netlists |
| check-floorplan | floorplan and scan targets on the placed levels |
| bench | signoff lock, design and bench at the top |
| pictures | layout pictures of the placed levels into runs/ |
| ci | the test command |
