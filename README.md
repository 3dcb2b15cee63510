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

![Top routed on the row floorplan (t1, top-route-8): eight abutting lanes on the south edge with the trunk channel between lanes 3 and 4, tap SRAMs above them, the 256x128 history SRAM in the east column, the top's logic in the strip and column](runs/jitter_canceller_6_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the guide for integrating
the block is [doc/integration.rst](doc/integration.rst), and the design
review is in [doc/design_review.rst](doc/design_review.rst).

## Status

The lane is rebuilt at 49.680 x 97.200 um (4,829 um2, within its 4,990
um2 goal) with the forwarded-clock cells one row per output and the
lane_clk root beside its pin. Its full `signoff run` on that build
(flow variant fe1e) ends in `SIGNOFF PASS` (lane-signoff-12, and again after the register file's fix, lane-signoff-13). A clean
checkout's `make lane-gds` at 4 threads, the thread count that `make
signoff` now uses for the lane, rebuilt the same routed database, netlist,
views and extraction (lane-gds-3).

The top is not signed off. It is now routed on the row floorplan (lanes
abutting but for a 2.16 um trunk channel, a 51.84 um strip, die 447.12 x
149.04 um) with the delivered lane (top-route-8, flow variant t1). Its full
sign-off run (top-signoff-4, built from the files of commit 06583bf) ends in `SIGNOFF
FAIL`: hold at every corner, the fe_code window through the lane's view
(+10.4 ps setup, +3.0 ps hold at SS), LVS, DRC, IR drop and power pass;
setup misses by 144.9 ps at SS on 13 endpoints of the register file's
field select, 5 pins are over their slew limit, and one M2 spacing
violation is left at tap SRAM 6. The routed ECO (top-eco-8) repairs the
setup path and the slew on the base's extraction; its detailed route was
stopped at 8 violations after 2 h 14 min, so it has no routed database
and no sign-off run. The top's die-area goal
(59,600 um2) stays a miss: every attempt at it overflowed at global
route (runs/top_outline_1.rst). A clean `make signoff` from a fresh
clone has not been run. The RTL is frozen at commit fc11c3c: after it,
every RTL change cites a report, a review row or a failing test (the
latest is the register file's fix for review row R23). Each figure comes
from the run named beside it (see [runs/](runs/README.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Codes per lane per cycle | 100% | 100% | lane-signoff-12, top-signoff-4 (bench workload) |
| Ripple latency, pins to code | at most 24 cycles | 16.48 cycles | lane-signoff-12, top-signoff-4 (bench workload) |
| Swap pause | at most 10 cycles | 6 cycles | lane-signoff-12, top-signoff-4 (bench workload) |
| Coverage, lines and branches | 90% | lane 100% and 100%, top 99.5% and 99.3% | lane-signoff-12, top-signoff-4 |
| Mutants caught | 85% all, 70% control | lane 29 of 30 and 18 of 20, top 27 of 30 and 20 of 20 (each survivor worked through in runs/bench_mutants_3.rst) | lane-signoff-12, top-signoff-4 |
| Lane setup and hold slack, SS and FF, both modes | 0 | +3.24 ps setup, +4.11 ps hold (fe_code window, SS); +5.46 ps setup and +8.04 ps hold at FF | lane-signoff-12 |
| fe_code against pi_fclk | 500 ± 40 ps | every lane at the top -6.0 to +27.2 ps at SS, -4.4 to +14.5 ps at FF, common-path credit, no clock uncertainty (checks-7); through the lane's view at the top +10.4 ps setup and +3.0 ps hold at SS, +9.5 and +17.3 ps at FF (top-signoff-4) | checks-7, top-signoff-4 |
| Lane static IR drop | 0.5% per rail | 0.45% (3.15 mV) | lane-signoff-12 |
| Lane clock skew, port skew | 80 ps lane_clk, 50 ps | 61.6 ps, 48.1 ps (SS) | lane-signoff-12 |
| Lane power at the workload | | 8.01 mW (TT) | lane-signoff-12 |
| Lane DRC, LVS, routing | clean | clean | lane-signoff-12 |
| Utilization | lane 58%, top 52% | lane 59.6%; top 37.3% after the tree on t1, a miss by 14.7 points | checks-7 |
| SLVT share | at most 25% | lane 0.2%, top 0% | checks-7 |
| Top core_clk skew and insertion, top and lanes, routed | 100 ps, 600 ps | 50.8 ps and 511.8 ps at SS, 44.3 ps and 323.5 ps at FF; lane_clk 7.9 ps (SS) | checks-6 |
| Top clock slew at TT | 60 ps | 42.1 ps | top-signoff-4 |
| Top global route | no overflow | 0 on t1 with a 10% M6 reserve, 3 setup endpoints repaired to +25.2 ps at 20 ps margin (top-route-8) | top-route-8 |
| Top detailed route | clean | t1: 1 violation after 64 passes (M2 spacing at tap SRAM 6); the history SRAM's pins route once on the M4 grid | top-route-8, top-signoff-4 |
| Top setup and hold slack, Liberty lanes | 0 | routed base t1: setup -144.9 ps at SS (13 endpoints, the register file's field select); hold +9.5 ps (SS), +11.7 ps (TT), +1.7 ps (FF) | top-signoff-4 |
| Top flat timing, lanes' netlists and SPEF | 0 | t1: func setup -144.8 ps (SS), func hold +4.5 ps (SS) and +1.7 ps (FF); shift passes at SS and FF | checks-7 |
| Top static IR drop | 2.5% | VDD 1.63%, VSS 1.19% | top-signoff-4 |
| Top DRC, LVS | clean | LVS 7 of 7; DRC deck 0 violations on 135 of 675 windows | top-signoff-4 |
| Top power at the workload | | 112.5 mW (TT) | top-signoff-4 |
| Scan shift, four-state reset, netlists | pass | lane 5 of 5 chains, top 46 of 46 (18,385 scan flops); control outputs known: lane 8 of 8, top 18 of 18 (lane fe1e, top t1) | checks-7 |
| CI on a fresh clone | 180 min | 22 min 4 s (commit be5f7de) beside a top ECO route at 8 threads and a lane sign-off run; 18 min 50 s (commit af6c7de) beside a top route | |

Open items are listed in signoff/pending with their figures:

- Two rows are the sign-off tool's ('tool:'), both still true on t1
  (top-signoff-4): the 1,048 nets between a die pin and the lane pin it
  abuts carry no wire, so the parasitics check reads them as unrouted,
  and the port-buffer check does not see the lane's own buffers at those
  pins through its Liberty. The lane's electrical check (lane-signoff-12)
  and the flow's own unrouted-net check stand in; the flat timing check
  counts the 984 lane inputs that OpenSTA leaves without top-side
  parasitics and fails on any other net without them.
- Setup at SS on the routed base t1: -144.9 ps on 13 endpoints, from one
  field-select register to the status fields beside all eight lanes. The
  routed ECO repairs it on the base's extraction (its route was not
  finished). The cause, one register
  for 128 gates across the die, is fixed in the RTL since commit be5f7de
  (a copy for each lane), which has not yet been placed and routed.
- Slew over the limit on 5 pins and one M2 spacing violation at tap SRAM
  6 on t1, which the unfinished ECO repairs and routes again.
- `make signoff` from a fresh clone has not been run. From this
  session's runs its stages add up to more than six hours, most of it in
  the top ECO's route (runs/closure_2.rst).
- The top's die area: 66,639 um2 against 59,600 um2, and with it the
  top's utilization of 37.3% against 52%.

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
levels. On a fresh clone of commit be5f7de with an empty HOME it took 22 min
4 s of wall time, beside a top ECO route and a lane sign-off run on the
same machine.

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
| lane-synth, lane-floorplan, lane-place, lane-cts, lane-route, lane-final | lane stages (ORFS, NUM_CORES threads; `make signoff` runs the lane at 4 and the top at 10) |
| lane-eco | on the routed lane, into flow variant eco1: swap the forwarded-clock output buffers, feed and place the clock XOR for the fe_code window, repair setup and hold on the final SPEF |
| lane-views | lane Liberty, one corner a session, and LEF |
| top-eco | on the routed top, into flow variant eco1: move stray registers (not clock gates) to a clock leaf, repair slew, setup and hold on the base's final extraction, and route only the nets that changed and those in the base's last route violations; with no cell changed it keeps the base's route |
| top-synth, top-floorplan, top-place, top-cts, top-route, top-final | top stages |
| signoff | both levels from a clean checkout to GDS, `signoff run` on each, and the own checks |
| own-checks, own-checks-catches | flat timing, fe skew, clock skew, utilization, SLVT share, and their bad inputs |
| fe-bits | setup and hold slack of each fe_code bit and edge on the lane, at SS and FF (triage) |
| top-broadcast-slack | setup slack of the top's broadcasts into the lanes and of the register file's reads at one stage, on estimated wires (triage) |
| check-scan-shift, check-reset-x | scan shift through every chain, four-state reset check (and -catches) |
| floorplan-files | outlines and pin scripts from the synthesized netlists |
| check-floorplan | floorplan and scan targets on the placed levels |
| bench | signoff lock, design and bench at the top |
| pictures | layout pictures of the placed levels into runs/ |
| handoff | hand-off views of both levels from the delivered databases: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode, and a manifest with sizes and checksums |
| handoff-readback | the top's netlist read with the lane's views under each mode's SDC at each corner, in OpenROAD and OpenSTA (and -catches) |
| pin-order | each level's pin table from its placed database, checked against the floorplan generator's order (and -catches) |
| ci | the test command |
