Runs
====

Each row is one run of the flow or of sign-off that decided something.
The record beside it gives the tool's own lines, the cause and what
followed. Slack is setup slack at SS (0.63 V, 100 C) with 5% OCV and
30 ps uncertainty, ideal clocks before the tree. Area is standard-cell
area without fill, taps or macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um²)
     - Record
   * - lane-synth-1
     - canceller_lane
     - synthesis, TAPS 16 and 12
     -
     -
     -
     -
     -
     - 18,812 (TAPS 16), 15,053 (TAPS 12)
     - 2,364
     - taps_choice.rst
   * - lane-place-1
     - canceller_lane
     - placement
     - +179.7
     - 0
     - not run
     - not run
     - not run
     - 18,376
     - 2,463
     - lane_place_1.rst
   * - lane-cts-trial
     - canceller_lane
     - clock tree (trial)
     - +125.6 (core_clk); fe_code window -22.7
     - not recorded
     - fe_code window -18.9
     - not run
     - not run
     - not recorded
     - not recorded
     - lane_place_1.rst
   * - top-place-1
     - jitter_canceller
     - placement
     - -12.8
     - -12.8
     - not run
     - not run
     - not run
     - 17,525
     - 2,492
     - top_place_1.rst
   * - bench-rtl-1
     - jitter_canceller
     - signoff lock, design, bench, mutants
     -
     -
     -
     -
     -
     -
     -
     - bench_rtl_1.rst
