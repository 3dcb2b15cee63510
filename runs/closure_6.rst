Closure, sixth round: the bank answer registered (make-signoff-4)
================================================================

The routed base of make-signoff-3 missed setup by 14.8 ps at SS on one
register-file read, from bank_select[1] to answer_data[1], and its ECO
repaired it with two resizes and added 15 hold buffers. The register
file now registers the bank answer (design review row R26), and one
``make signoff`` from a fresh clone of the change, with build/ empty,
routed the top with no violation before its ECO. The ECO found nothing
to repair and kept the base's route. The lane ends in SIGNOFF PASS and
the top in SIGNOFF OPEN, open on the rows of signoff/pending alone, in
13,589 s.

Cause and change
----------------

The path ran from the one-hot bank select through the match of the
eight banks' done pulses and the AND-OR multiplexer of their read
values into the enable and data of answer_data, in one core cycle,
with the register file's cells spread along the strip. The done pulse
and the read value now go into registers every cycle (bank_done,
masked by the select, and bank_value), and WAIT_TAP loads the answer
from them one core cycle later. A tap access therefore answers one
core_clk cycle later than before, which the ring side does not see
within its ring_clk sampling.

The change had one review of its own before its run (Design review,
row R26). The review asked for a check of the answer's data and a bench
case with the abandoned access and the new one in different banks; both
were added before the run.

.. list-table::
   :header-rows: 1

   * - Check on the change (commit a6efb6a)
     - Result
   * - formal-busy, banks' read values free
     - proved to any depth (abc pdr, 305 s); a_tap_answer and a_tap_data
       added
   * - formal-busy-catches
     - the stale busy match, the select mask removed (a_tap_answer) and
       the answer taken a cycle early (a_tap_data) each fail
   * - top bench, 11 runs (top-function-2)
     - 24 of 24 items; ring_reset_tap runs 126 cases (63 with the new
       access in lane 2) in 8 s; the same runs fail 20 checks with the
       select mask removed (a scratch build, not committed)
   * - coverage, mutants (top-function-2)
     - 99.5% lines, 99.3% branches; 27 of 30 (survivors 17, 29 and 30,
       as in bench_mutants_3.rst) and 20 of 20

The run
-------

::

   git clone -b bank-done /work/main /var/cache/jc-clean5    # commit a6efb6a, at 23:44
   cd /var/cache/jc-clean5 && make signoff

A trial of the top's flow on the same change, over the lane of
make-signoff-3, ran beside the lane's stages. It restarted from
synthesis once its routed base was written, since a comment in the
register file changed under it, and was stopped there. Its routed base
was read only by a scratch script, whose figures are not comparable
with sign-off's and are not counted here.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - lane-gds (4 threads)
     - 4,699 s
     - 6_final.odb and the three Liberty views equal those of
       make-signoff-3 byte for byte
   * - lane sign-off (-j 4, --record), beside the top's flow
     - 23 min
     - SIGNOFF PASS, 26 passed
   * - top synthesis to the tree (10 threads)
     - 8 min
     - 3,914 registers in synthesis, 17 more than in make-signoff-3
   * - top global route and its repairs
     - 19 min 14 s
     - 0 overflow, no setup violation at 40 ps; hold repaired to 16 ps
       with 954 buffers
   * - top detailed route
     - 1 h 16 min 40 s
     - 15,471 violations after the first pass, 0 at the end
   * - top ECO (flow variant eco1) to GDS
     - 5 min
     - ``ECO: the base meets every limit, so its route is kept``
   * - top sign-off (-j 10, --record) beside the own checks
     - 27 min (drc at 1,628 s); 35 min with the own checks
     - SIGNOFF OPEN, 25 passed

The lane and its views were ready 4,699 s after the start, the top's
GDS 11,491 s after it, and the sign-off and own checks ended at
13,589 s (3 h 46 min). ``make`` ended with status 1, from the own check
of the top's utilization alone.

Routed base before the ECO
--------------------------

The ECO reads the base's final extraction with both corners loaded::

   ECO before:
   worst slack max 56.2
   worst slack min 5.2
   ECO: the base misses its limits at 0 setup, 0 hold, 0 slew, 0 capacitance, 0 route
   ECO: the base meets every limit, so its route is kept

.. list-table::
   :header-rows: 1

   * - Routed top
     - make-signoff-3
     - make-signoff-4
   * - base, worst setup / hold (ECO's view)
     - -14.8 / +4.3 ps
     - +56.2 / +5.2 ps
   * - ECO
     - 2 resized, 15 hold buffers, 35 nets routed again
     - none
   * - sign-off, worst setup at SS other than the fe_code window
     - +25.9 ps (bank_select[1] to answer_data[1])
     - +56.2 ps (align[2] to u_delay.recent_east[7]); answer_data
       +84.0 ps
   * - sign-off setup, func, SS / TT / FF
     - +10.4 / +9.6 / +9.5 ps
     - +10.4 / +9.6 / +9.5 ps
   * - sign-off hold, func, SS / TT / FF
     - +3.0 / +12.7 / +9.2 ps
     - +3.0 / +9.6 / +5.2 ps
   * - top cell area, placed cells
     - 3,407 um², 25,432
     - 3,442 um², 25,887
   * - top to GDS, whole build
     - 14,034 s, 16,670 s
     - 11,491 s, 13,589 s

The worst setup and hold at every corner are still the fe_code window
through the lane's Liberty, as before. Hold at FF is 4 ps lower than
after the earlier ECO's 10 ps margin, which this ECO applies only once
a limit fails.

Sign-off verdicts
-----------------

::

   SIGNOFF PASS canceller_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

   OPEN  parasitics   0 of 3 items passed, 108 s
   OPEN  electrical   12 of 13 items passed, 109 s
   PASS  slack        36 of 36 items passed, 110 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN jitter_canceller (not signed off): 25 passed; open: parasitics, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone has no lock folder beside it, so its lock check is not
applicable there. ``signoff run --only lock`` on each level in the
working checkout at commit 2dcce83, whose signoff/ limits equal the
clone's, passed (2 of 2 items each). Both runs wrote their figures to
runs/signoff.csv; the lane's are unchanged and the top's changed in cell
area, power, cells, timed endpoints and wire length.

.. list-table::
   :header-rows: 1

   * - Figure (top, make-signoff-4)
     - Value
   * - lane pins over their 120 ps slew limit
     - 0 at every corner; worst 109.2 ps (u_lane4/history_word[85], SS)
   * - clock slew at TT
     - 31.1 ps, 0 of 3,914 pins over 60 ps
   * - static IR drop
     - 1.63% VDD, 1.19% VSS
   * - power at the workload, TT
     - 112.7 mW
   * - coverage, lines and branches
     - 99.5% and 99.3%
   * - mutants, all and control
     - 27 of 30 (survivors 17, 29 and 30), 20 of 20
   * - die area
     - 66,639 um², the goal 59,600 um² missed

Own checks (make signoff-scripts, inside make signoff)
------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, lanes' netlists and SPEF, func
     - SS setup +3.7 ps, hold +4.5 ps; FF setup +5.6 ps, hold +5.2 ps
   * - flat timing, shift
     - SS setup +308.4 ps, hold +30.1 ps; FF setup +625.2 ps, hold
       +6.5 ps
   * - fe_code against pi_fclk, every lane, common-path credit
     - -6.0 to +27.2 ps at SS, -4.4 to +14.5 ps at FF (limit ±40 ps)
   * - core_clk skew and insertion, 17,979 registers
     - 55.5 ps and 487.3 ps at SS, 42.6 ps and 305.1 ps at FF
   * - lane_clk skew
     - 61.6 ps at SS, 49.3 ps at FF (limit 80 ps)
   * - utilization after the tree
     - lane 59.6%; top 37.0%, FAIL, 15.0 points under 52%
   * - SLVT share
     - lane 0.2%, top 0.0%
   * - scan shift through every chain
     - lane 5 of 5 (1,818 flops, longest 442); top 46 of 46 (18,445
       flops, longest 927)
   * - four-state reset
     - lane 8 of 8, top 18 of 18 control outputs known at reset release

Hand-off views (handoff-5)
--------------------------

In the clone, its tree clean at a6efb6a::

   make handoff-lane                        # after the lane's stages, 84 s
   make handoff-top handoff-readback-catches handoff-readback    # 795 s, beside the top's sign-off

The lane's manifest lists 9 files and the top's 13, both naming commit
a6efb6a (clean). The catches rejected the unknown port, the
unconstrained endpoints in both modes, the unknown cell and the cut scan
input. The read-back passed in all 12 cases with 25,904 instances, setup
WNS +10.4, +9.6 and +9.5 ps and hold WNS +3.0, +9.6 and +5.1 ps in func
at SS, TT and FF, and hold +13.8, +9.6 and +5.2 ps in shift.

Release runs (lane-release-4, top-release-4)
--------------------------------------------

In the clone::

   signoff run signoff/canceller_lane.toml --release -j 4 --out build/signoff/canceller_lane_release
   SIGNOFF PASS canceller_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/jitter_canceller.toml --release -j 8 --out build/signoff/jitter_canceller_release
   SIGNOFF FAIL jitter_canceller (not signed off): 26 passed; failed: parasitics, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, faults

The lane's release run took 1,326 s beside the top's route. The top's
took 1,915 s after ``make signoff`` had ended, and fails on exactly the
rows that the sign-off run left open, since the release bars allow no
open item. Its record check (19 of 19) finds each figure within its bar
of the one that make-signoff-4 wrote to runs/signoff.csv.

CI (ci-7)
---------

``.ci/run`` on a fresh clone of commit 2dcce83 (the records of this
round), under ``env -i`` with PATH, FLOW_HOME and PYTHON_EXE and an
empty HOME, passed in 846 s. formal-busy proved the register file to
any depth, and formal-busy-catches caught all three bad variants.

CI of the stop on commit f73631e, and its fix (ci-8)
----------------------------------------------------

The CI run of the stop on commit f73631e failed after 835 s in
formal-busy-catches::

   grep -q "failed assertion register_busy.a_tap_answer" build/formal/busy_unmasked.log
   make[1]: *** [mk/formal.mk:28: formal-busy-catches] Error 1

The proof of the variant with the unmasked done pulse had failed, as it
must, but the target also required the failure to be on a_tap_answer.
Fourteen runs of that variant on this machine ended on a_tap_answer 13
times (at steps 25 to 39) and on a_tap_data once (step 31), and on no
other assertion: the
PDR engine does not give the same trace from run to run. The CI excerpt
does not name the assertion that the stop's run ended on. Both
assertions fail for the same fault (the wait ends on another bank's done
pulse, and the value taken then is not the one the bank gave), so the
target now accepts a failure of either answer assertion and rejects a
failure of any other (commit 814a138). A log whose only failed assertion
is a_flags was tried against the two greps and rejected. The early-answer
variant changes only answer_data, which only a_tap_data reads, and ended
on a_tap_data in all four runs tried.

``.ci/run`` on a fresh clone of commit 814a138, under ``env -i`` with
PATH and PYTHON_EXE and an empty HOME, then passed in 846 s (ci-8).

The 'tool:' rows again (tool-retry-2)
-------------------------------------

signoff is still 1.6d (installed on Dec 23). Both 'tool:' rows were run
again on the build of make-signoff-4::

   signoff run signoff/jitter_canceller.toml -j 2 --only parasitics,electrical
     --out build/signoff/tool_retry_2

and read the abutting pin pairs as before: ``1048 of 28565 loaded nets
have no or partial parasitics`` at SS, TT and FF, and ``1040 ports meet
logic with no buffer or pad between`` (250 s). Both rows stay.

Layout pictures
---------------

``make pictures`` in the clone (3_place of the base variant, 6_final of
eco1) wrote new pictures of the top and lane pictures equal to the
committed ones.

What is still open
------------------

- parasitics ('tool:'): the 1,048 nets from a die pin to the lane pin
  that it lies on have no wire, and the check reads them as unrouted.
  The flow's unrouted-net check over the stubs in the pin overlaps and
  the flat timing check stand in; both ran on this build.
- electrical:port_buffers ('tool:'): the 1,040 dsp and fe ports abut
  their lane pin, and the buffer inside the lane at that pin is not seen
  through the lane's Liberty. The lane's own electrical check, which
  passed in this build, stands in.
- goals:die_area_um2: 66,639 um² against 59,600 um²; the three attempts
  at the goal overflowed at global route (runs/top_outline_1.rst).
- top_utilization (own check): 37.0% against 52%, from the same die.
