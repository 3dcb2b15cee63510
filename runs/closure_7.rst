Closure, seventh round: history loads after a core reset, the top's grid at M7, the lane_clk high time (make-signoff-5)
=======================================================================================================================

Four faults of release 1.1 were mended in one new layout of both
levels: the history now sends a word not written since the core reset
as zeros instead of no load, the top's grid and supply pins stop at
M7, the func SDC of both levels and the fe skew check count a lane_clk
high-time tolerance of 2 ps, and a comment of the lane's post-tree
script now says what the flow does. The lane ends in
SIGNOFF PASS and the top in SIGNOFF OPEN, open on the rows of
signoff/pending alone, as in release 1.1.

Causes and changes
------------------

History loads after a core reset
   ``lane_written`` in ripple_history withheld a lane's load until its
   word had been written since the core reset, and history_window counts
   three loads once per core reset. A lane whose DELAY was raised above
   the samples written since the reset kept the last two words it had
   loaded at the old D, and its first two loads at the new D shifted
   them into the slice, so taps 1 to 15 took their signs. Every lane now
   gets a load in its slot of every frame, and a word not written since
   the reset goes out as zeros without an SRAM read (``zero_3``,
   ``zero_4`` beside the read tags). A sample from before the reset has
   sign 0, which the interface specification now states in Lane
   function and History bus. In a frame without a load, which only
   happens before a lane's first load after a core reset, the slice runs
   on past the buffer and reads signs 0.

Top grid and supply pins
   The top's grid ran M8 and M9 straps over the die with its supply pins
   on M9, against the requirements' layer budget (lanes to M6, the top
   to M7). The grid now stops
   at its M7 straps (0.544 um on a 10.8 um pitch, 43 per net), which are
   the supply pins. pdngen also gave the supply pins shapes on the M1
   and M2 rails and the M6 straps where they meet the die's east and
   west edges (599 shapes on each net in a trial floorplan), which
   top_pdn_post.tcl removes. The sign-off configuration drops its own
   ``top_supply_layer`` and the bump feed points, so the drop analysis
   feeds the top at its M7 pins, as it feeds the lane at its M6 pins.
   check_floorplan.py holds both levels' supply pins, every shape of
   them, to the level's top layer.

lane_clk high time
   The code leaves on the lane_clkN rising edge and pi_fclkN rises from
   the falling edge, so the code's lead over the sampling edge is the
   high time of lane_clkN. Both func SDCs set ``lane_clk_high_tolerance``
   (2.0 ps) and add it to the setup and hold uncertainty from each
   lane_clk to its pi_fclk; the fe skew check reads it from the SDC and
   widens its figures by it. A falling-edge source latency range, the
   first try, lost part of itself to path pessimism removal on the
   lane's database after the tree (placement parasitics, SS):

   .. list-table::
      :header-rows: 1

      * - Window slack, lane at 4_cts, SS
        - setup
        - hold
      * - no tolerance
        - +1.56 ps
        - +7.58 ps
      * - source latency -2/+2 ps on the lane_clk falling edge
        - +0.17 ps (reconvergence credit 8.47 to 9.07 ps)
        - +6.19 ps
      * - 2 ps added to the lane_clk to pi_fclk uncertainty
        - -0.44 ps
        - +5.58 ps

Flow comment
   lane post-tree script said it read the SDC "in place of the pre-tree
   false path" and unset the exceptions to fe_code, but the flow SDC
   sets that false path at every read in flow mode. The comment now says
   so and the unset is gone; the lane's flow-mode inputs are otherwise
   unchanged.

Checks on the changes before the layout
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench run +test=delay_raise on the previous ripple_history
     - BENCH FAIL, 12 failed checks (lane 5 from about cycle 1,078 after
       the reset, lane 1 from about 4,174); seeds 1 to 13 all fail
   * - the same run on the new ripple_history
     - BENCH PASS, 79,795 fe_code checks and 34 TAP reads; seeds 1 to 13
       pass
   * - the same run with the bench reference still taking samples from
       before the reset as they were
     - fails on the new RTL (lane 5 at pin index 5,850, lane 1 at 6,505)
   * - the other eleven bench runs on the new RTL (bench-fix-1)
     - 24 of 24 items, 57 s
   * - model self-test, new case "delay raised after reset"
     - passes; fails on the previous model ("sign slice 79..94 outside
       the buffer at edge 483")
   * - check_floorplan.py on the lane with an extra VDD shape on M7
       (tests/cases/lane_supply_pin_on_m7.tcl)
     - FAIL  supply pins VDD and VSS on M6 (['M6', 'M7'])
   * - check_floorplan.py on a trial top floorplan, before
       top_pdn_post.tcl
     - FAIL  supply pins VDD and VSS on M7 (['M1', 'M2', 'M6', 'M7'])
   * - the same after it
     - ok    supply pins VDD and VSS on M7 (['M7'])
   * - fe skew check with the previous lane SDC (no tolerance)
     - FAIL  no lane_clk_high_tolerance in the func constraints

The trial top ran synthesis to placement over a lane abstract written
from the lane's placed database, in a scratch folder, only to see the
grid, its pins and the check. A drop estimate with OpenROAD's own
analysis on it gave no usable figure (its power read as NaN) and is
not counted.

The run
-------

In the working checkout, build/ a link to an empty folder::

   make lane-gds        # 17:43:50 to 19:02:23, 4,713 s, lane inputs as at 0855894
   make -k -j 2 --output-sync=recurse signoff-lane top-gds            # commit 0855894, tree clean
   make -k -j 2 --output-sync=recurse signoff-top signoff-scripts

``make lane-gds`` started while the constraint and check changes were
still being written. The lane's flow reads only the flow mode of
constraints/canceller_lane.tcl, which those changes leave as it was,
and its views the views mode, which they also leave alone; the post-tree
comment change was in place from the start. The two later phases are
those of ``make signoff`` and started on commit 0855894 with the tree
clean. Commits a37ba01 (documents), 7c3db3b (the lane's recorded
figures) and f45d22e (the layout picture) landed while they ran and
change no input of the flow, the constraints or the checks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - lane-gds (4 threads)
     - 4,713 s
     - the lane's recorded cells, area and wire length equal
       make-signoff-4's
   * - lane sign-off (-j 4, --record), beside the top's flow
     - 23 min
     - SIGNOFF PASS, 27 passed
   * - top synthesis to the tree (10 threads)
     - 8 min 33 s
     - 3,916 registers in synthesis, 2 more than in make-signoff-4
   * - top global route and its repairs
     - 16 min 54 s
     - 0 overflow, no setup violation at 40 ps; hold repaired to 16 ps
       with 523 buffers
   * - top detailed route
     - 53 min
     - 0 violations at the end (3,143 s in detailed_route)
   * - top ECO (flow variant eco1) to GDS
     - 10 min
     - ``ECO: the base meets every limit, so its route is kept``
   * - top sign-off (-j 10, --record) beside the own checks
     - 30 min; 41 min with the own checks
     - SIGNOFF OPEN, 26 passed

The later phases took 7,790 s, so the whole build took 12,567 s
(3 h 29 min) with the 64 s between the two commands. ``make`` ended
with status 1, from the own check of the top's utilization alone.

The ECO's view of the routed base (both corners, flow SDC, the window
left out)::

   ECO before:
   worst slack max 101.0
   worst slack min 2.5
   ECO: the base misses its limits at 0 setup, 0 hold, 0 slew, 0 capacitance, 0 route
   ECO: the base meets every limit, so its route is kept

Sign-off verdicts
-----------------

::

   SIGNOFF PASS canceller_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   OPEN  parasitics   0 of 3 items passed, 112 s
   OPEN  electrical   12 of 13 items passed, 112 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN jitter_canceller (not signed off): 26 passed; open: parasitics, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

   signoff run signoff/canceller_lane.toml --release -j 4      (lane-release-5, 1,719 s beside the top's route)
   SIGNOFF PASS canceller_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/jitter_canceller.toml --release -j 8    (top-release-5, after the sign-off)
   SIGNOFF FAIL jitter_canceller (not signed off): 27 passed; failed: parasitics, electrical, goals; not applicable: frozen, antenna, rebuilt, faults

The top's release run took 2,055 s after the sign-off and fails on
exactly the rows that the sign-off run left open, since the release
bars allow no open item; its record check (19 of 19) finds each figure
within its bar of the ones make-signoff-5 wrote to runs/signoff.csv.

Both 'tool:' rows were tried again by this run and read as before:
1,048 of 28,679 loaded nets without parasitics at SS, TT and FF, and
1,040 ports without a buffer. The lock check passed on both levels
(2 of 2 items each), since the checkout has the lock folder beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-4
     - make-signoff-5
   * - top setup, func, SS / TT / FF
     - +10.4 / +9.6 / +9.5 ps
     - +8.4 / +7.6 / +7.5 ps (the window, 2 ps tolerance)
   * - top hold, func, SS / TT / FF
     - +3.0 / +9.6 / +5.2 ps
     - +1.0 (window) / +10.0 / +2.5 ps
   * - top setup away from the window, SS
     - +56.2 ps
     - +101.0 ps (u_history.history_word_west[61] to u_lane0)
   * - top grid, supply pins
     - M1 to M9, pins on M9
     - M1 to M7, 43 M7 pins on each net
   * - routing layer checks (top_layer, top_supply_layer M7)
     - top_supply_layer set to M9 by the configuration
     - 0 nets above M7, supply included
   * - static IR drop, VDD / VSS
     - 1.63% / 1.19%, fed at bump points on M9
     - 0.74% / 0.75% (5.21 / 5.22 mV), fed over the M7 pins
   * - worst drop at
     -
     - u_bank4 and u_bank3 SRAMs (210.86, 128.11 and 157.4, 127.73 um)
   * - power at the workload, TT
     - 112.7 mW
     - 112.7 mW
   * - clock slew at TT
     - 31.1 ps
     - 30.9 ps
   * - lane pins, worst slew (SS)
     - 109.2 ps
     - 109.7 ps (u_lane6/ripple_window[99])
   * - top placed cells, cell area
     - 25,887, 3,442 um²
     - 26,001, 3,454 um²
   * - coverage, lines and branches
     - 99.5%, 99.3%
     - 99.5%, 99.3%
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30 (17, 29, 30), 20 of 20

The drop fell by half because the feed now reaches every M7 strap
along its length, where the bump points fed the M9 straps only under
each 20 um pad. The figure holds for a parent grid that feeds the
straps as densely, which the integration guide asks for.

The bench's twelve runs took 44 s at the top; signoff notes that over
40 s makes gatesim and mutants slow. Both passed.

The front-end window and the high-time tolerance
------------------------------------------------

Both func SDCs carry the 2 ps tolerance, so each slack below is the
margin that is left with it; adding the 2 ps back gives how far the
high time may stray. The lane's figures are those of release 1.1 less
2.0 ps each, as expected for the same layout.

.. list-table::
   :header-rows: 1

   * - Window, make-signoff-5
     - SS setup / hold
     - FF setup / hold
   * - lane sign-off (window paths; scratch STA on its netlist and SPEF
       for the FF hold of the window)
     - +1.24 / +2.11 ps
     - +3.46 / +15.03 ps
   * - top sign-off, output_setup and output_hold (through the lane's
       Liberty view)
     - +8.42 / +1.00 ps
     - +7.49 / +15.26 ps
   * - top flat timing (own check), func
     - +1.7 / +2.5 ps
     - +3.6 ps / +2.5 ps (worst hold at FF is u_ring.u_registers, not the
       window)
   * - fe skew, lane alone (make check-fe-skew-lane)
     - -8.4 to +29.6 ps
     - -6.5 to +16.9 ps
   * - fe skew, top flat, every lane
     - -8.0 to +29.2 ps
     - -6.4 to +16.5 ps

A longer high time eats the hold side and a shorter one the setup side.
The window leaves 3.0 ps longer (top hold through the view) and 3.2 ps
shorter (lane setup) at SS, and 17.0 ps longer and 5.5 ps shorter at FF
(lane hold and setup). The requirement of ±2 ps keeps 1.0 ps of the
smallest. In the lane's own window report at SS, its BUFx10 leaf delays
the rising edge 30.61 ps late and 25.44 ps early and the falling edge
27.20 ps early and 32.29 ps late, and the input driver 14.14 and 9.97
ps against 8.72 and 12.29 ps: taken as the mean of early and late, each
stage moves the falling edge against the rising one by 1.5 to 1.7 ps.
A divided recovered clock that passes two such stages can be off by
more than the 2 ps, which the integration guide says plainly.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, lanes' netlists and SPEF, func
     - SS setup +1.7 ps, hold +2.5 ps; FF setup +3.6 ps, hold +2.5 ps
   * - flat timing, shift
     - SS setup +418.9 ps, hold +20.2 ps; FF setup +656.0 ps, hold
       +3.5 ps
   * - fe_code against pi_fclk, every lane, common-path credit, 2 ps
       tolerance
     - -8.0 to +29.2 ps at SS, -6.4 to +16.5 ps at FF (limit ±40 ps)
   * - core_clk skew and insertion, 17,981 registers
     - 55.3 ps and 480.2 ps at SS, 37.8 ps and 295.2 ps at FF
   * - lane_clk skew
     - 61.6 ps at SS, 49.3 ps at FF (limit 80 ps)
   * - utilization after the tree
     - lane 59.6%; top 37.1%, FAIL, 14.9 points under 52%
   * - SLVT share
     - lane 0.2%, top 0.0%
   * - scan shift through every chain
     - lane 5 of 5 (1,818 flops, longest 442); top 46 of 46 (18,447
       flops, longest 928)
   * - four-state reset
     - lane 8 of 8, top 18 of 18 control outputs known at reset release
   * - floorplan and scan check (make check-floorplan, run after the
       build; make signoff does not run it)
     - all checks passed on both placed levels; supply pins on M6
       (['M6']) in the lane and on M7 (['M7']) at the top

Hand-off views (handoff-6), on commit f45d22e with the tree clean::

   make handoff-top handoff-readback-catches handoff-readback    # 857 s, beside the top's sign-off

The lane's manifest lists 9 files and the top's 13. The lane's hand-off
SDC carries the tolerance as ``set_clock_uncertainty -rise_from
[get_clocks {lane_clk}] -rise_to [get_clocks {pi_fclk}] -hold 10.0000``
and its three siblings. The read-back passed in all 12 cases with
26,018 instances, setup WNS +8.4, +7.6 and +7.5 ps and hold WNS +1.0,
+10.0 and +2.5 ps in func at SS, TT and FF, and its catches rejected
the unknown port, the unconstrained endpoints in both modes, the
unknown cell and the cut scan input.

Mutants
-------

Top survivors 17 and 29 are the ones that runs/bench_mutants_3.rst
works through; nothing in this round touches their logic. Survivor 30
(history_window.sv:91, lane 7's ``valid`` one cycle late after its third
load) was worked through there under the old load schedule, where the
third load could come after ``bank_ready`` only if DELAY was raised
before it. Every lane now takes a load in every frame from the first
frame after the core reset, so lane 7's third load arrives within about 50
cycles after the release, while ``bank_ready`` rises only after the
256-cycle SRAM clear, and both restart at every core reset. ``valid``
one cycle late can therefore never gate an update, in any sequence of
inputs; the same reasoning holds for a DELAY write with ADAPT set,
which revealed the mutant before. No bench test can catch it. signoff
did not prove it equivalent (0 others proved equivalent at the top), so
it stays a counted survivor, and the top's 27 of 30 (90%) stands.

The lane's survivors are those of release 1.1 (95 and 99 in control),
and its mutant 7 was again proved equivalent by signoff.

CI (ci-9, ci-10)
----------------

``.ci/run`` on a fresh clone under env -i with an empty HOME passed on
commit 0855894 in 14 min 46 s (ci-9) and on the records commit a8dfa59
in 14 min 22 s (ci-10). The new check-floorplan catch reported "the
misplaced pin and the M7 supply pin were caught".

What was not run or is still open
---------------------------------

- The top's die area (66,639 um² against the 59,600 um² goal) and its
  utilization (37.1% against 52%), and the two 'tool:' rows, as in
  signoff/pending.
- lane_clkN's high-time tolerance of ±2 ps is tighter than a divided
  recovered clock can be expected to hold without duty-cycle correction;
  the integration guide says so. Nothing in the block corrects it.
- Top survivor 30 is unobservable under the new load schedule, by the
  reasoning above; no tool proved it.
- The drop estimate on the trial top with OpenROAD's own analysis gave
  NaN power and was dropped; only sign-off's figure counts.
- The FF hold of the window in the flat check was not read on its own;
  the flat check reports only its worst hold at FF, on another path.
- The run was not one ``make signoff`` from a fresh clone; see The run.
- +test=delay_raise starts lane 5's writes (ADAPT 0, DELAY 1003, ADAPT 1)
  about 400 cycles after the core reset, and the lane adapts from cycle
  913; lane 1's writes (DELAY 4095) follow lane 5's tap reads, and it
  adapts from cycle 1,733, since three ring writes take about 530
  cycles. Lane 1 still adapts on zero signs until about cycle 4,100,
  but its raise comes later than 400 cycles after the reset.
