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

![Top placed on the row floorplan (r5184h, top-route-7): eight abutting lanes on the south edge with the trunk channel between lanes 3 and 4, tap SRAMs above them, the 256x128 history SRAM in the east column, the top's logic in the strip and column](runs/jitter_canceller_3_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the design review is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The lane is rebuilt at 49.680 x 97.200 um (4,829 um2, within its 4,990
um2 goal) with the forwarded-clock cells one row per output and the
lane_clk root beside its pin. Its full `signoff run` on that build
(flow variant fe1e) ends in `SIGNOFF PASS` (lane-signoff-12, after
lane-signoff-11 had failed only record, whose figures were the previous
lane's). The lane was built at 4 threads; `make signoff` builds it at 8
and has not been run from a fresh clone on this flow. The fe_code window on the lane alone is +3.24 ps setup
and +4.11 ps hold at SS, and an estimate through the lane's Liberty view
gives +10.4 ps and +3.0 ps (runs/lane_fe_1.rst).

The top is not signed off. Its newest full sign-off run (top-signoff-3,
recorded in runs/signoff.csv) is on the routed base of top-route-6, with
the previous lane and RTL: `SIGNOFF FAIL`, every miss listed in
signoff/pending. The top's floorplan is now the row arrangement for the
new lane: lanes abutting but for a 2.16 um trunk channel, a 51.84 um
strip, die 447.12 x 149.04 um (66,639 um2), the smallest strip that
routes without overflow at global route (top-row-1, runs/top_row_1.rst).
With the register file's decode registered a state ahead and the
broadcast registers split by half-row, global route found no setup path
under the repair's 20 ps margin there. Its detailed route has not converged yet:
the first run swung between 17 and 35 violations at the history SRAM's
pins beside an M5 supply pair, and the rerun with the SRAMs clear of the
pairs stopped at 26, again on those pins, whose edge then lay off the M3
tracks (top-route-7). The committed floorplan puts that edge back on the
tracks and has not been routed. The top's die-area goal (59,600 um2) stays a miss: every
attempt at it overflowed at global route (runs/top_outline_1.rst).
The RTL is frozen at commit fc11c3c: after it, every RTL change cites a
report, a review row or a failing test. Each figure comes from the run
named beside it (see [runs/](runs/README.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Codes per lane per cycle | 100% | 100% | lane-signoff-12, top-signoff-3 (bench workload) |
| Ripple latency, pins to code | at most 24 cycles | 16.48 cycles | lane-signoff-12, top-signoff-3 (bench workload) |
| Swap pause | at most 10 cycles | 6 cycles | lane-signoff-12, top-signoff-3 (bench workload) |
| Coverage, lines and branches | 90% | lane 100% and 100%, top 99.5% and 99.2% | lane-signoff-12, top-signoff-3 |
| Mutants caught | 85% all, 70% control | lane 29 of 30 and 18 of 20, top 28 of 30 and 20 of 20 (survivors explained in runs/lane_signoff_6.rst, runs/lane_signoff_8.rst and runs/bench_rtl_1.rst) | lane-signoff-12, top-signoff-3 |
| Lane setup and hold slack, SS and FF, both modes | 0 | +3.24 ps setup, +4.11 ps hold (fe_code window, SS); +5.46 ps setup and +8.04 ps hold at FF | lane-signoff-12 |
| fe_code against pi_fclk | 500 ± 40 ps | lane alone -6.4 to +27.6 ps at SS, -4.5 to +14.9 ps at FF (lane-fe-1); through the lane's view +10.4 ps setup and +3.0 ps hold at SS, an estimate (lane-fe-1); previous lane every lane at the top -2.6 to +34.9 ps at SS, -4.7 to +16.3 ps at FF (checks-6, routed base), common-path credit, no clock uncertainty | lane-fe-1, checks-6 |
| Lane static IR drop | 0.5% per rail | 0.45% (3.15 mV) | lane-signoff-12 |
| Lane clock skew, port skew | 80 ps lane_clk, 50 ps | 61.6 ps, 48.1 ps (SS) | lane-signoff-12 |
| Lane power at the workload | | 8.01 mW (TT) | lane-signoff-12 |
| Lane DRC, LVS, routing | clean | clean | lane-signoff-12 |
| Utilization | lane 58%, top 52% | lane 59.6% (lane-signoff-12); top 36.1% at placement of the row floorplan, a miss by 15.9 points (top-row-1) | lane-signoff-12, top-row-1 |
| SLVT share | at most 25% | lane 0.2%, top 0% | checks-6 |
| Top core_clk skew and insertion, top and lanes, routed | 100 ps, 600 ps | 50.8 ps and 511.8 ps at SS, 44.3 ps and 323.5 ps at FF; lane_clk 7.9 ps (SS) | checks-6 |
| Top clock slew at TT | 60 ps | 58.0 ps | top-signoff-3 |
| Top global route | no overflow | 0 on the row floorplan, no setup path under the repair's 20 ps margin (top-row-1); 0 on top-route-6 | top-row-1 |
| Top detailed route | clean | row floorplan: 17 to 35 violations at the history SRAM's pins, stopped; 26 with the SRAMs clear of the M5 pairs, stopped (top-route-7); top-route-6 base 0, its ECO 0 after 11 passes (top-eco-7) | top-route-7, top-eco-7 |
| Top setup and hold slack, Liberty lanes | 0 | routed base before its ECO: -115.1 ps setup (SS, the register file's decode, 213 endpoints), -8.9 ps fe_code output hold (SS), -6.6 ps hold (FF, 17 SRAM address inputs); the unrouted ECO repair reaches +10.1 ps setup and +4.1 ps hold on the base's extraction | top-signoff-3, top-eco-5 |
| Top flat timing, lanes' netlists and SPEF | 0 | routed base: func setup -115.1 ps (SS), func hold -2.9 ps (SS, fe_code) and -6.6 ps (FF); shift SS passes, shift FF hold -6.6 ps | checks-6 |
| Top static IR drop | 2.5% | VDD 1.95%, VSS 1.74% | top-signoff-3 |
| Top DRC, LVS | clean | DRC deck 0 violations on 135 of 675 windows; both fail on the lane cell, which the GDS holds as drawn before the lane's last ECO | top-signoff-3 |
| Top power at the workload | | 113.4 mW (TT) | top-signoff-3 |
| Scan shift, four-state reset, netlists | pass | lane 5 of 5 chains, top 46 of 46; control outputs known: lane 8 of 8, top 18 of 18 (on the top-eco-3 build; not run again on top-route-6) | netsim-2 |
| CI on a fresh clone | 180 min | 16 min 20 s (commit e8af07f); 19 min 10 s (commit 7ce7d61) beside a top route at 10 threads and a lane sign-off run | |

Open items are listed in signoff/pending with their figures:

- Two rows are the sign-off tool's ('tool:'): the 1,048 nets between a
  die pin and the lane pin it abuts carry no wire, so the parasitics
  check reads them as unrouted, and the port-buffer check does not see
  the lane's own buffers at those pins through its Liberty. The lane's
  electrical check (lane-signoff-7) and the flow's own unrouted-net check
  stand in.
- The top's misses of top-signoff-3 (setup -115.1 ps at SS, slew at 23
  lane pins, hold at FF and at SS and TT, LVS and DRC of a GDS merged
  before the lane's last ECO) stand until the top on the row floorplan is
  routed and signed off. On that floorplan global route read no setup
  path under 20 ps before repair (top-row-1); the base route and its ECO
  have no extraction yet.
- The fe_code window at the top: top-signoff-3 read -8.9 ps of output
  hold through the previous lane's view and flat timing -2.9 ps
  (checks-6). The new lane gives +3.0 ps through its view in an estimate
  (lane-fe-1), which the top's sign-off has not yet read.
- The top's die area: 66,639 um2 against 59,600 um2, as above.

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
levels. On a fresh clone of commit 7ce7d61 with an empty HOME it took 19 min
10 s of wall time, beside a top route and a lane sign-off run on the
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
