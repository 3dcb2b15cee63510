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

![Top level at placement: eight lanes on the south edge, tap SRAMs above them, history SRAM in the east column](runs/jitter_canceller_3_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the design review is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. Both levels are placed at full size at
1.0 GHz; clock trees, routing, GDS and the full sign-off run are the next
stage. The layout figures below come from commit 588983e and the bench
figures from commit 631aea2, each from the run named beside it and
described in [runs/](runs/README.rst). Between the two, the RTL changed
only in the code FIFO's reset wait (one flip-flop per lane).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Codes per lane per cycle | 100% | 100% | bench-rtl-1 (workload) |
| Ripple latency, pins to code | at most 24 cycles | 16.48 cycles | bench-rtl-1 (workload) |
| Swap pause | at most 10 cycles | 6 cycles | bench-rtl-1 (workload) |
| Lane setup slack at SS, placed | WNS at least -50 ps | +179.7 ps | lane-place-1 |
| Top setup slack at SS, placed | WNS at least -50 ps | -12.8 ps | top-place-1 |
| Lane cells | plan 23,000, ceiling 46,000 | 18,376 placed (TAPS 16) | lane-place-1 |
| Top cells | plan 12,000, ceiling 24,000 | 17,525 placed | top-place-1 |
| SLVT share | at most 25% | 0% at both levels | lane-place-1, top-place-1 |
| Lane utilization | 58% | 50.2% at placement, before tree and repair | lane-place-1 |
| Top utilization | 52% ceiling | 38.0% | top-place-1 |
| fe_code against pi_fclk | ±40 ps at SS and FF | not met in a trial tree (-22.7 ps setup, -18.9 ps hold) | lane-cts-trial |
| Clock skew, insertion, IR drop, DRC, LVS | see plan | not run yet | |

Open items: the front-end window of fe_code against pi_fclk (the clock
tree stage must hang the code and toggle flops on one leaf net, and the
forwarded-clock structure may need to change), the ring read path at the
top (-12.8 ps), the top's grid above M7 and its bump feed points, and
every check after placement.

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
lock,design,bench,mutants` on both levels; the lane's flow through
placement with its constraint, macro and supply checks; the floorplan and
scan check on the placed lane and the tests that show each check failing
on a bad input; the top's synthesis; and `signoff run --early` on both
levels. On a fresh clone of commit 1c1ded5 with an empty HOME it took 12 min
22 s of wall time.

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
| lane-synth, lane-floorplan, lane-place, lane-cts | lane stages (ORFS, 8 threads) |
| lane-views | lane Liberty, one corner a session, and LEF |
| top-synth, top-floorplan, top-place, top-cts | top stages |
| floorplan-files | outlines and pin scripts from the synthesized netlists |
| check-floorplan | floorplan and scan targets on the placed levels |
| bench | signoff lock, design and bench at the top |
| pictures | layout pictures of the placed levels into runs/ |
| ci | the test command |
