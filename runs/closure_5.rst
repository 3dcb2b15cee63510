Closure, fifth round: one clean make signoff (make-signoff-3)
=============================================================

One ``make signoff`` from a fresh clone of commit 07817a3, with build/
empty and no fast-forward of the clone, built both levels, ran both
sign-off runs and the project's own checks, and ended in 16,670 s
(4 h 37 min 50 s). The lane ends in SIGNOFF PASS and the top in SIGNOFF
OPEN, open on the rows of signoff/pending alone. The hand-off views,
the release runs and the layout pictures below come from that build.

The run
-------

::

   git clone /work/main /var/cache/jc-clean4        # commit 07817a3, at 17:27
   cd /var/cache/jc-clean4 && make signoff

The clone's tree stayed clean through the run (``git status`` empty at
its end, runs/signoff.csv included). The build ran alone on the machine
until the lane's stages ended; during the top's stages it shared the
machine with the lane's release run (4 jobs), and during the top's
sign-off with ``make handoff`` (2 threads).

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - lane-gds (4 threads): synthesis to the lane's ECO and views
     - 4,831 s (detailed route 36 min 50 s)
     - 6_final.odb, DEF, netlist, LEF and the three Liberty views equal
       those of make-signoff-2 byte for byte; the SPEF differs in its
       date line, the GDS only in the dates of its library header and
       136 structure headers
   * - lane sign-off (-j 4, --record), beside the top's flow
     - 24 min (its last check at 1,436 s)
     - SIGNOFF PASS, 26 passed
   * - top synthesis to placement (10 threads)
     - 6 min
     - 1_2_yosys.v and 3_place.odb equal make-signoff-2's
   * - top clock tree
     - 2 min 53 s
     - 4_cts.odb equal to make-signoff-2's
   * - top global route and its repairs
     - 21 min 05 s
     - log equal to make-signoff-2's but for run times: 0 overflow, no
       setup violation at 40 ps
   * - top detailed route
     - 1 h 21 min 20 s
     - the same passes as make-signoff-2 (15,517 violations after the
       first, 0 at the end); 5_route.odb, 6_final.odb, DEF and netlist
       equal make-signoff-2's base
   * - top ECO (flow variant eco1, hold margin 10 ps) to GDS
     - 41 min
     - 2 cells resized for setup, 15 added for hold, 35 nets routed
       again; detailed route 603, 33, 5, 2, 2 and 0 violations;
       6_final.odb, DEF and netlist equal to eco2 of top-eco-10
   * - top sign-off (-j 10, --record) beside the own checks
     - 32 min (its last check, drc, at 1,930 s); 44 min with the own
       checks
     - SIGNOFF OPEN, 25 passed

The lane and its views were ready 4,831 s after the start, the top's
GDS 14,034 s after it, and the sign-off and own checks ended at
16,670 s (build/signoff/make_signoff.txt). The whole build fits in one
six-hour working session. The lane's stages ran 1,606 s faster than in
make-signoff-2, which shared the machine with a trial top run and CI;
their results are the same.

``make`` ended with status 1, from the own check of the top's
utilization (below); every other stage and check passed or ended as
the pending rows say.

Sign-off verdicts
-----------------

::

   SIGNOFF PASS canceller_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

   OPEN  parasitics   0 of 3 items passed
   OPEN  electrical   12 of 13 items passed
   PASS  slack        36 of 36 items passed
   OPEN  goals        3 of 4 items passed
   SIGNOFF OPEN jitter_canceller (not signed off): 25 passed; open: parasitics, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone has no lock folder beside it, so its lock check is not
applicable there. ``signoff run --only lock`` on each level in the
working checkout, whose signoff/ equals the clone's, passed (2 of 2
items each). Both runs wrote their figures to runs/signoff.csv, which
came out equal to the committed file: the lane's figures equal
make-signoff-2's and the top's equal top-signoff-6's.

.. list-table::
   :header-rows: 1

   * - Figure (top, make-signoff-3)
     - Value
   * - setup, func, SS / TT / FF
     - +10.4 / +9.6 / +9.5 ps; the worst at SS that is not the fe_code
       window is +25.9 ps, bank_select[1] to answer_data[1]
   * - hold, func, SS / TT / FF
     - +3.0 / +12.7 / +9.2 ps; at SS and TT the fe_code output window
   * - lane pins over their 120 ps slew limit
     - 0 at every corner; worst 101.4 ps (u_lane6/ripple_window[119], SS)
   * - clock slew at TT
     - 41.4 ps, 0 of 3,897 pins over 60 ps
   * - static IR drop
     - 1.63% VDD, 1.23% VSS
   * - power at the workload, TT
     - 112.6 mW
   * - coverage, lines and branches
     - 99.5% and 99.3%
   * - mutants, all and control
     - 27 of 30 (survivors 17, 29 and 30, worked through in
       bench_mutants_3.rst), 20 of 20
   * - die area
     - 66,639 um², the goal 59,600 um² missed

In the lane's draw, signoff 1.6d now proves mutant 7 equivalent, where
make-signoff-2 listed it as a survivor; the other 30 are caught (100%).
The control draw keeps survivors 95 and 99 (18 of 20), worked through
in bench_mutants_3.rst.

Own checks (make signoff-scripts, inside make signoff)
------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, lanes' netlists and SPEF, func
     - SS setup +3.7 ps, hold +4.5 ps; FF setup +5.6 ps, hold +9.2 ps
   * - flat timing, shift
     - SS setup +312.8 ps, hold +33.2 ps; FF setup +600.2 ps, hold
       +10.1 ps
   * - fe_code against pi_fclk, every lane, common-path credit
     - -6.0 to +27.2 ps at SS, -4.4 to +14.5 ps at FF (limit ±40 ps)
   * - core_clk skew and insertion, 17,962 registers
     - 49.2 ps and 473.5 ps at SS, 37.7 ps and 294.3 ps at FF
   * - lane_clk skew
     - 61.6 ps at SS, 49.3 ps at FF (limit 80 ps)
   * - utilization after the tree
     - lane 59.6%; top 36.9%, FAIL, 15.1 points under 52%
   * - SLVT share
     - lane 0.2%, top 0.0%
   * - scan shift through every chain
     - lane 5 of 5 (1,818 flops, longest 442); top 46 of 46 (18,428
       flops, longest 923)
   * - four-state reset
     - lane 8 of 8, top 18 of 18 control outputs known at reset release

Hand-off views (handoff-4)
--------------------------

In the clone, after ``make signoff``, its tree clean at 07817a3::

   make handoff-lane                        # after the lane's stages, 1 min 51 s
   make handoff-top handoff-readback-catches handoff-readback    # 1,011 s

The lane's manifest lists 9 files and the top's 13, both naming commit
07817a3 (clean) and the flow variant eco1 of each level. The catches
rejected the unknown port, the unconstrained endpoints in both modes,
the unknown cell and the cut scan input. The read-back passed in all 12
cases (OpenROAD and OpenSTA, func and shift, SS, TT and FF), with setup
WNS +10.4, +9.6 and +9.5 ps and hold WNS +3.0, +12.7 and +9.2 ps in func
at SS, TT and FF, and hold +31.6, +18.2 and +9.2 ps in shift.

Release runs (lane-release-3, top-release-3)
--------------------------------------------

In the clone::

   signoff run signoff/canceller_lane.toml --release -j 4 --out build/signoff/canceller_lane_release
   SIGNOFF PASS canceller_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/jitter_canceller.toml --release -j 8 --out build/signoff/jitter_canceller_release
   SIGNOFF FAIL jitter_canceller (not signed off): 26 passed; failed: parasitics, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, faults

The top's release run took 2,147 s and fails on exactly the rows that the
sign-off run left open, since the release bars allow no open item; its
record check (19 of 19) finds each figure within its bar of the one in
runs/signoff.csv (2% of the figure, or 0.02 for slacks and counts);
power reads 112.57 mW against the 112.575 mW written there, the rest
print equal.

CI (ci-6)
---------

``.ci/run`` on a fresh clone of commit 93aefe1 (the first commit of
these records), under ``env -i`` with PATH, FLOW_HOME and PYTHON_EXE
and an empty HOME, passed in 918 s, beside the top's release run.

Layout pictures
---------------

``make pictures`` in the clone (3_place of the base variant, 6_final of
eco1) wrote runs/jitter_canceller_3_place.png,
runs/jitter_canceller_6_final.png and runs/canceller_lane_6_final.png
equal to the committed files, and a new runs/canceller_lane_3_place.png
in place of the one committed with the first records, which came from
an earlier lane.

What is still open
------------------

- parasitics ('tool:'): the 1,048 nets from a die pin to the lane pin
  that it lies on have no wire, and the check reads them as unrouted.
  The flow's unrouted-net check over the stubs in the pin overlaps and
  the flat timing check (984 lane inputs across an abutting pin) stand
  in; both ran on this build.
- electrical:port_buffers ('tool:'): the 1,040 dsp and fe ports abut
  their lane pin, and the buffer inside the lane at that pin is not seen
  through the lane's Liberty. The lane's own electrical check, which
  passed in this build, stands in.
- goals:die_area_um2: 66,639 um² against 59,600 um²; the three attempts
  at the goal overflowed at global route (runs/top_outline_1.rst).
- top_utilization (own check): 36.9% against 52%, from the same die.
- The routed base misses setup by 14.8 ps on the bank-select to answer
  path before the ECO, which two resizes repair (+25.9 ps at sign-off).
  The path gathers per-bank signals along the strip in one cycle; a
  registered bank-done match, as row R25 did for the busy match, has not
  been reviewed or run.
