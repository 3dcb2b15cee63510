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

![Top at GDS (top-route-6, before its ECO): eight lanes on the south edge, tap SRAMs above them, the 256x128 history SRAM in the east column, the top's logic in the strip and column](runs/jitter_canceller_6_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the design review is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The lane is signed off: rebuilt from a clean checkout, with its routed
ECO for the fe_code window and for setup, its full `signoff run`
(lane-signoff-9) ends in `SIGNOFF PASS`. The top is not signed off. Its
newest full sign-off run (top-signoff-3, recorded in runs/signoff.csv)
is on the routed base of top-route-6 before any ECO: `SIGNOFF FAIL`,
with slack, electrical, LVS and DRC failing and parasitics open, every
miss listed in signoff/pending. Setup misses by 115.1 ps there; the
top's routed ECO, rewritten to repair on the base's extraction and route
only what it changes, repairs setup to +10.1 ps and hold to +4.1 ps, but
its detailed route stopped twice on a pin without access point
(top-eco-5, top-eco-6), so no ECO database of this build exists yet. The
LVS and DRC misses are of the build's order: the top's GDS holds the
lane as drawn before the lane's last ECO (runs/top_signoff_4.rst).
The top's figures come from top-route-6, built with the flow of commit
de6f358, and from ECO runs of the script of commit 348ea7a; the lane's
from lane-eco-3 (commit a916a88).
Since then the limits hold die-area goals (lane at most 4,990 um2, top at
most 59,600 um2). Of the 213 endpoints that failed setup at SS, 42 are in
the register file and 171 are the history and window broadcasts into
lanes 0 and 1; the register file now registers its decode a state ahead
and each broadcast register has one copy per half-row, which gives every
such path at least +137 ps at the tree (top-rtl-1, not routed yet). The
lane is rebuilt at 49.680 x 97.200 um with its forwarded-clock leaf driven
from the lane_clk pin and routed without violations (lane-route-8), but
the delivered lane and the top are still those of top-route-6 and
lane-eco-3: the top's floorplan is not yet regenerated for the new lane,
because every attempt at the 59,600 um2 goal so far overflowed at global
route (runs/closure_1.rst, runs/closure_1.rst).
The RTL is frozen at commit fc11c3c: after it, every RTL change cites a
report, a review row or a failing test. Each figure comes from the run
named beside it (see [runs/](runs/README.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Codes per lane per cycle | 100% | 100% | lane-signoff-9, top-signoff-3 (bench workload) |
| Ripple latency, pins to code | at most 24 cycles | 16.48 cycles | lane-signoff-9, top-signoff-3 (bench workload) |
| Swap pause | at most 10 cycles | 6 cycles | lane-signoff-9, top-signoff-3 (bench workload) |
| Coverage, lines and branches | 90% | lane 100% and 100%, top 99.5% and 99.2% | lane-signoff-9, top-signoff-3 |
| Mutants caught | 85% all, 70% control | lane 29 of 30 and 18 of 20, top 28 of 30 and 20 of 20 (survivors explained in runs/lane_signoff_6.rst, runs/lane_signoff_8.rst and runs/bench_rtl_1.rst) | lane-signoff-9, top-signoff-3 |
| Lane setup and hold slack, SS and FF, both modes | 0 | +3.46 ps setup, +0.89 ps hold (fe_code window, SS); hold +10.6 ps at FF | lane-signoff-9 |
| fe_code against pi_fclk | 500 ± 40 ps | lane alone -6.5 to +31.1 ps at SS, -4.6 to +16.5 ps at FF (checks-5); every lane at the top -2.6 to +34.9 ps at SS, -4.7 to +16.3 ps at FF (checks-6, routed base), common-path credit, no clock uncertainty | checks-5, checks-6 |
| Lane static IR drop | 0.5% per rail | 0.42% (2.97 mV) | lane-signoff-9 |
| Lane core_clk latency, port skew | 600 ps, 50 ps | 230 ps mean, 10.1 ps (SS) | lane-signoff-9 |
| Lane power at the workload | | 8.09 mW (TT) | lane-signoff-9 |
| Lane DRC, LVS, routing | clean | clean | lane-signoff-9 |
| Utilization | lane 58%, top 52% | lane 56.6%; top 39.7%, a miss by 12.3 points, after the tree and repair | checks-6 |
| SLVT share | at most 25% | lane 0.2%, top 0% | checks-6 |
| Top core_clk skew and insertion, top and lanes, routed | 100 ps, 600 ps | 50.8 ps and 511.8 ps at SS, 44.3 ps and 323.5 ps at FF; lane_clk 7.9 ps (SS) | checks-6 |
| Top clock slew at TT | 60 ps | 58.0 ps | top-signoff-3 |
| Top global route | no overflow | 0; after repair -73.0 to +20.0 ps setup and +10.0 ps hold on its own estimate | top-route-6 |
| Top detailed route | clean | base 0 violations (top-route-6); the ECO's route stopped on DRT-1231 with 1,333 violations after two passes (top-eco-5, top-eco-6) | top-route-6, top-eco-5 |
| Top setup and hold slack, Liberty lanes | 0 | routed base before its ECO: -115.1 ps setup (SS, the register file's decode, 213 endpoints), -8.9 ps fe_code output hold (SS), -6.6 ps hold (FF, 17 SRAM address inputs); the unrouted ECO repair reaches +10.1 ps setup and +4.1 ps hold on the base's extraction | top-signoff-3, top-eco-5 |
| Top flat timing, lanes' netlists and SPEF | 0 | routed base: func setup -115.1 ps (SS), func hold -2.9 ps (SS, fe_code) and -6.6 ps (FF); shift SS passes, shift FF hold -6.6 ps | checks-6 |
| Top static IR drop | 2.5% | VDD 1.95%, VSS 1.74% | top-signoff-3 |
| Top DRC, LVS | clean | DRC deck 0 violations on 135 of 675 windows; both fail on the lane cell, which the GDS holds as drawn before the lane's last ECO | top-signoff-3 |
| Top power at the workload | | 113.4 mW (TT) | top-signoff-3 |
| Scan shift, four-state reset, netlists | pass | lane 5 of 5 chains, top 46 of 46; control outputs known: lane 8 of 8, top 18 of 18 (on the top-eco-3 build; not run again on top-route-6) | netsim-2 |
| CI on a fresh clone | 180 min | 16 min 3 s (commit 24885d8, beside outline runs on the same machine) | |

Open items are listed in signoff/pending with their figures:

- Two rows are the sign-off tool's ('tool:'): the 1,048 nets between a
  die pin and the lane pin it abuts carry no wire, so the parasitics
  check reads them as unrouted, and the port-buffer check does not see
  the lane's own buffers at those pins through its Liberty. The lane's
  electrical check (lane-signoff-7) and the flow's own unrouted-net check
  stand in.
- Setup at the top: -115.1 ps at SS on the routed base, on the register
  file's decode, and up to -60 ps on the history and window broadcasts
  into lane 0 (top-signoff-3). Holding the broadcast registers in the
  middle of the strip cured the broadcasts at the tree but left global
  route unconverged (top-place-7). The routed ECO repairs all of it on
  the base's extraction (+10.1 ps), but its detailed route has not
  finished: it stopped on DRT-1231 in the third pass at 12 and at 8
  threads (top-eco-5, top-eco-6).
- Slew at 23 lane pins over the views' 120 ps limit at SS, hold at FF
  (-6.6 ps, 17 SRAM address inputs) and at SS and TT (one scan input) on
  the same base; the ECO's repair of these is not routed either.
- LVS and DRC of the top: its GDS was merged before the lane's last ECO
  rewrote the lane's GDS (top-signoff-3). A copy merged again with the
  current lane passes `signoff run --only lvs` (top-lvs-1); DRC was not
  run again on it.
- The fe_code window: the lane alone keeps +3.46 ps of setup and +0.89 ps
  of output hold at SS (lane-signoff-9); at the top the window missed by
  2.9 ps in flat timing (checks-6) and by 8.9 ps through the lane's
  Liberty, which cannot credit the clock path that code and pi_fclk share
  inside the lane (review row R16).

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
levels. On a fresh clone of commit 24885d8 with an empty HOME it took 16 min
3 s of wall time, beside outline runs on the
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
| lane-synth, lane-floorplan, lane-place, lane-cts, lane-route, lane-final | lane stages (ORFS, 8 threads) |
| lane-eco | on the routed lane, into flow variant eco1: swap the forwarded-clock output buffers, feed and place the clock XOR for the fe_code window, repair setup and hold on the final SPEF |
| lane-views | lane Liberty, one corner a session, and LEF |
| top-eco | on the routed top, into flow variant eco1: move stray registers (not clock gates) to a clock leaf, repair slew, setup and hold on the base's final extraction, and route only the nets that changed |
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
| ci | the test command |
