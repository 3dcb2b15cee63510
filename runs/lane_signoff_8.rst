Lane rebuilt with the view slew limit, and its window ECO (lane-gds-3, lane-signoff-8, lane-eco-3, lane-signoff-9)
==================================================================================================================

lane-gds-3 is ``make lane-gds`` (8 threads) on a new machine, with two
changes since lane-signoff-7: the flow repairs the DSP inputs' hold 20 ps
beyond the budget (flat timing at the top had read them 8.5 ps short at
FF, flat-2), and the views carry a 120 ps slew limit on every data input
(see runs/top_signoff_3.rst).

``signoff run signoff/canceller_lane.toml -j 4 --record`` on it
(lane-signoff-8) ended in ``SIGNOFF FAIL canceller_lane: 25 passed;
failed: slack``::

    fail setup/func/SS: -0.004934 ns (at least 0), history_word[90] to history_word_q[90]$_DFF_P_/D; 1 of 3676 endpoints miss
    fail output_hold/func/SS: -2e-06 ns (at least 0), u_forwarded_clock.u_code_flop_7/QN to fe_code[7]; 1 of 122 endpoints miss

Setup miss
----------

The input path of history_word[90] holds six BUFx2, five of them hold
buffers from the tree step and global route, and at FF it keeps 87.6 ps
of hold slack (sta on the final netlist and SPEF, and 77.5 ps in the
flow's own two-corner session on 5_route.odb). Hold repair on estimated
wires padded it far beyond its need; why the estimate read a hold miss
there was not found. The ECO below repairs setup on the base variant's
final SPEF, which swapped two cells to LVT and read +10.7 ps after it
(-0.6 ps before, in the flow's view).

fe_code window
--------------

``make fe-bits`` (scripts/triage/fe_bits.tcl) gives each bit's slack by
edge. On lane-gds-3 at SS the worst setup was fe_code[3] rising (+2.30
ps) and the worst hold fe_code[7] falling (-0.00 ps). Two causes were
read off the paths:

- pi_fclk rises through one of two XOR2 arcs, chosen by the rising
  toggle's state. With the falling toggle on input B these arcs took
  12.5 and 20.8 ps at SS; from input A they take 13.4 and 20.2 ps, and A
  is the input that every code bit uses.
- The falling toggle's output ran 2.2 um west to the clock XOR (2.6 fF),
  against 1.6 to 2.1 fF on the code flops' outputs, so pi_fclk came late
  against the codes, which costs hold.

Sizes were tried in copies of the routed netlist, each in a fresh sta
session on the same SPEF (an earlier set of trials that swapped cells
inside one session gave results that depended on the order of the swaps,
and was dropped). No size set widened the window: setup plus hold stayed
between -7 and +2.5 ps, and sizes only moved it between the two sides.

.. list-table::
   :header-rows: 1

   * - Netlist copy (SS)
     - Setup (ps)
     - Hold (ps)
   * - lane-gds-3 as built
     - +2.30
     - -0.00
   * - falling toggle on XOR input A
     - +5.19
     - -0.72
   * - the same, leaf buffer BUFx2, BUFx3, BUFx6f
     - +3.54, +4.65, +5.66
     - -0.91, -0.80, -0.74
   * - as built, code flops DFFHQNx1, DFFHQNx3
     - +5.31, -6.90
     - -2.72, +5.67
   * - as built, XOR2xp5, XOR2x2 (code and clock)
     - +0.81, -9.03
     - -1.25, +1.89

The ECO (flow/scripts/lane_eco.tcl) therefore feeds the clock XOR from the
falling toggle on input A and exchanges it with the code XOR that lies
below the toggle (u_code_xor_6), both XOR2x1, so no cell moves out of its
row. A trial of these two edits alone (lane-eco-2) routed with 0
violations and read +3.46 ps setup and +0.89 ps hold at SS, +5.11 and
+15.30 ps at FF.

ECO runs
--------

The first two runs with the setup repair stopped in the detailed route
with 531 nets reported broken (``checkConnectivity break``, then a
segmentation fault). They had extracted the routed wires inside the ECO
session. Reading the base variant's 6_final.spef instead, and leaving the
Vt-swapped cells' nets on their wires, routed with 0 violations
(lane-eco-3, 6 threads). Its folders were then renamed to the Makefile's
variant eco1, and the views were written again from it.

On lane-eco-3 (``make fe-bits``) the window is +3.46 ps setup (fe_code[3]
rising) and +0.89 ps hold (fe_code[7] falling) at SS, +5.11 ps and +15.30
ps at FF.

lane-signoff-9
--------------

``signoff run signoff/canceller_lane.toml -j 4 --record`` on lane-eco-3
(lane-signoff-9, recorded in runs/signoff.csv) ended in ``SIGNOFF PASS
canceller_lane: 26 passed``.

.. list-table::
   :header-rows: 1

   * - Item
     - lane-signoff-8 (lane-gds-3)
     - lane-signoff-9 (lane-eco-3)
   * - setup, func SS
     - -4.9 ps (history_word[90])
     - +3.46 ps (fe_code[3], the window's setup side)
   * - fe_code output hold, SS
     - -0.002 ps (fe_code[7])
     - +0.89 ps (fe_code[7])
   * - hold, func FF
     - not read
     - +10.6 ps
   * - setup and hold, shift SS
     - not read
     - +464.7 ps, +22.2 ps
   * - static IR drop
     - not read
     - 0.42% (2.97 mV)
   * - power, TT, workload
     - 8.09 mW
     - 8.09 mW
   * - core_clk latency, port skew, clock slew
     - not read
     - 230 ps, 10.1 ps, 26.0 ps
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - drc
     - not read
     - 0 (36 of 55 windows)

Mutant 7 (history_window.sv:67) survived in both runs, where
lane-signoff-7 had proved it equivalent. It is the mutant that runs/lane_signoff_6.rst
shows to be equivalent (bit 2 of base held at 52 instead of 48, both of
which give an all-zero slice); both runs report 0 mutants proved
equivalent, and why the proof did not close this time was not looked into. Survivors 95 and
99 are those analysed there.

The lane's window is still narrow: the sum of its setup and hold slack at
SS is 4.35 ps, and the top reads the same window through the lane's
Liberty and in flat timing (runs/top_signoff_3.rst).
