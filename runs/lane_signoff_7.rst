Lane rebuilt from a clean checkout (lane-gds-2, lane-signoff-7, checks-3)
=========================================================================

The build folder was empty on a new machine, so ``make lane-gds`` (8
threads, the Makefile's default) rebuilt the lane from synthesis to the
ECO and its three views, in about 40 minutes. The RTL, constraints and
flow settings of the lane are those of lane-signoff-6; the run was not
the same at every step (18,937 cells at synthesis against the 18,812 of
lane-synth-1 at TAPS 16, and the figures below differ from
lane-signoff-6), and the cause was not looked for.

``signoff run signoff/canceller_lane.toml -j 4 --record`` (lane-signoff-7,
recorded in runs/signoff.csv) ended in
``SIGNOFF PASS canceller_lane: 26 passed``.

.. list-table::
   :header-rows: 1

   * - Item (lane-signoff-7)
     - Figure
   * - setup, SS
     - +8.2 ps (history_word[84] to its port register)
   * - fe_code window, SS
     - +1.8 ps setup (fe_code[1]), +0.02 ps hold (fe_code[7])
   * - fe_code window, FF
     - +3.7 ps setup, +14.7 ps hold
   * - hold, SS and FF
     - +20.9 ps and +9.7 ps (a scan path into tap_adapt)
   * - core_clk port skew, SS
     - 9.5 ps (mean latency 229.8 ps)
   * - lane_clk port skew, SS
     - 1.6 ps (mean latency 124.9 ps)
   * - clock slew, TT
     - 24.7 ps
   * - static IR drop
     - 0.424% VDD, 0.361% VSS (2.97 mV)
   * - power, TT, workload run
     - 8.00 mW
   * - coverage
     - 100% of lines (230), 100% of branches (73)
   * - mutants
     - 30 of 30 (all, 1 more proved equivalent), 18 of 20 (control)
   * - drc
     - 258 rules, 0 violations (12,252 markers in the stock rules that
       the tool does not judge)

The fe_code hold margin at SS is now 0.02 ps, against 0.4 ps in
lane-signoff-6: it passes, but the window has almost no margin left at
SS (review row R16).

``make check-fe-skew-lane`` (checks-3) on the same lane: code against
pi_fclk with credit for the shared clock path -8.1 to +31.9 ps at SS and
-6.0 to +17.0 ps at FF, within ±40 ps (without credit -27.9 to +51.6 ps
at SS and -17.2 to +28.2 ps at FF).

The two control mutants that survived, 95 (code_fifo.sv:120) and 99
(tap_adapt.sv:51), are the ones analysed in runs/lane_signoff_6.rst;
mutant 7 was proved equivalent in this run.
