Mutant survivors worked through again (bench-mutants-3)
=======================================================

The mutant draws of both levels were run again on the committed RTL and
bench, and each survivor was applied by hand and tried against the
stimulus that the interface specification allows. Five of the six
survivors change no output under any specified input sequence, for the
reasons below. The sixth (top 27, tap_bank.sv:413) does change
``ring_out_data``, but only in a sequence where the unmutated design
itself returns a wrong tap value, so no test that passes on the RTL can
catch it. That sequence is a fault of the design and is described under
its own heading. The only bench test added is for that fault, after the
register file was changed for it, and the top's draw was then run again
(Bench test of the ring reset, below).

Draws
-----

::

  signoff run signoff/canceller_lane.toml --only lock,design,bench,mutants --out build/mutants_dev/lane_before -j 2
  signoff run signoff/jitter_canceller.toml --only lock,design,bench,mutants --out build/mutants_dev/top_before -j 2

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all
     - Mutants, control
     - Survivors
     - Mutants check
   * - canceller_lane
     - 29 of 30
     - 18 of 20
     - 7, 95, 99
     - PASS, 865 s
   * - jitter_canceller
     - 27 of 30
     - 20 of 20
     - 17, 27, 29
     - PASS, 1,222 s

Neither draw proved a mutant equivalent. signoff's proof of lane mutant 7
stopped at its conflict limit::

  No output failed in 5 frames.  Time =     0.39 sec
  Reached local conflict limit (500).

These figures are on the committed RTL and bench. The top's draw after
the register file's change and the new bench run is given under Bench
test of the ring reset.

How the survivors were tried
----------------------------

signoff writes one mutated netlist per level in which
``+signoff_mutant=N`` switches on mutant N. Each level's netlist was built
with the same Verilator command as signoff's mutant bench, together with a
scratch module bound to the outputs of ``jitter_canceller`` and, at the
lane level, of each of the eight ``canceller_lane`` instances, all of
which carry the mutant. The top's netlist has its lanes flattened, so only
the top's outputs were digested there. The module folds every change of
the outputs, and the time of it, into a 64-bit digest. The ten bench runs
were then run with each survivor and with no mutant, once from all ones
with seed 1 (as signoff's mutant runs start) and once from random state
with seed 2 (``+verilator+rand+reset+2``). A caught lane mutant (0,
forwarded_clock.sv:131) was run the same way in the resets run as a
control. That run failed and all nine of its digests differed.

A second scratch build of the unmutated RTL carried monitors of the
condition that each argument depends on, and ran the ten runs with seed 1.
None of these scratch files is part of the repository.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Runs with the mutant (two seeds)
     - Output digests against no mutant
     - Monitor on the unmutated RTL
   * - lane 7
     - 20 of 20 pass
     - equal in all 20 (9 digests each)
     - proved, see below
   * - lane 95
     - 20 of 20 pass
     - equal in all 20
     - 30,155 extra-write edges in 80 FIFO instances, 0 of them read
   * - lane 99
     - 20 of 20 pass
     - equal in all 20
     - 0 cycles out of reset with ``ready_seen`` high and ``ready`` low
   * - top 17
     - 20 of 20 pass
     - equal in all 20
     - 71 unit resets, the shortest 40 cycles
   * - top 27
     - 20 of 20 pass
     - equal in all 20
     - 0 read answers taken after a load made only by the mutant
   * - top 29
     - 20 of 20 pass
     - equal in all 20
     - as for 17

Lane 7, history_window.sv:67
----------------------------

::

  u_history_window.base[2] stuck at 1 in 'base <= base + 6'd1;', in the logic of
  u_history_window.base (Yosys's $mux, pin A, bit 2 of 6)

Pin A is the hold value, taken only when ``base`` is 48 or more, so the
count stops at 52 instead of 48 until the next load. Both positions give
an all-zero slice of the 48-bit sign buffers, and a load takes its
position from the phase and not from ``base``. A miter of
``history_window`` against a copy with the hold branch written as ``base |
6'd4`` was proved equivalent by SBY (``abc pdr``) in 2 s, with every input
free, reset included, and both copies starting from zeros. The buffer's
clock gate was written as an enable in both copies. The same miter with
the hold value ``base & 6'h2f`` fails at step 3, so the miter does see a
change of ``base`` that reaches the slice.

Lane 95, code_fifo.sv:120
-------------------------

::

  u_code_fifo.core_crossing_reset stuck at 0 in 'memory[write_pointer[2:0]] <= write_code',
  in the logic of u_code_fifo.memory

The mutant writes the FIFO storage on every core_clk edge of the write
side's crossing reset, first the slot at the write pointer and then slot
0. The cases that the specification allows were taken in turn.

- Core reset alone. ``core_crossing_reset`` is registered from
  ``core_reset_n_q``, so the first extra write comes at the second core
  edge after ``core_reset_n_q`` falls, and slot 0 is written from the third
  on. The read side is held in reset after the second lane_clk edge,
  through ``u_core_reset_sync``, and reads nothing from then on. Before
  that it reads only slots that the synchronized write pointer shows written, and
  the slot at the write pointer is not among them.
- Lane reset alone, 3 ns or longer. The read side is in reset from
  ``lane_reset``, before the core side has seen the crossing reset, and
  ``await_core`` holds it there until ``core_crossing_reset_lane`` has
  risen and fallen again, two lane_clk edges after the write side's
  release.
- After either release, both versions write slot 0 at the first core
  edge that moves the pointer to 1, and the read side reads slot 0 only
  once the synchronized pointer shows 1. Every slot that the read side can
  reach has been written again since the reset.

The bench's ``reset_sweep_io`` run takes 3 ns lane resets across 16
lane_clk phases in mid-traffic, and ``reset_sweep_core`` takes 40 ns core
resets across every cycle of a ring access. The monitor marked a slot
when it was written during the crossing reset, cleared it on a normal
write, and counted lane_clk edges out of read reset that read a marked
slot. It counted none.

Lane 99, tap_adapt.sv:51
------------------------

::

  the value after 'ready_seen <= 1'b0;' stuck at 0, in the logic of u_tap_adapt.ready_seen

``ready_seen`` stays 0, so the lane adapts only while its captured
``bank_ready`` is high. The two versions differ only in a cycle out of
reset in which the lane has seen ``bank_ready`` high and now sees it low.
At the lane's own pins such a sequence is possible, but in this top the
lane's ``core_rst_n`` and the controllers' ``unit_rst_n`` are both
registered from ``lane_rst_n`` of ``core_reset`` at the same edge, and a
controller's ``bank_ready`` falls only on its reset (``state`` returns to
CLEAR only there). The lane's reset and the controller's therefore both
start at edge X, the controller clears ``bank_ready`` at X+1, and the lane
captures the low level at X+2, while its reset is still held. After
release ``bank_ready`` stays low through the 256-cycle SRAM clear, and
``ready_seen`` then rises one edge after the captured ``bank_ready``. Only
a unit reset shorter than two core_clk cycles would open a window. The
specified minimum of 40 ns of ``core_rst_n`` gives 40 cycles, and the
monitor found none shorter in the bench runs (71 unit resets).

Top 17, delay_line.sv:42
------------------------

::

  u_ring.u_link.core_rst_n stuck at 1 as the condition of 'if (!core_rst_n) begin',
  in the logic of u_delay.recent_west

The west copy of the window register keeps shifting through a core reset.
From the second reset edge ``align`` and ``filled`` are 0, so it shifts in
the ripple FIFO output, which is 0 from the third reset edge until after
release. After 18 reset edges the copy holds 16 zero samples, as the
reset would have left it, and both versions stay equal from then on. The
shortest reset is 40 cycles, as above.

Top 29, tap_bank.sv:126
-----------------------

::

  u_ring.u_link.core_rst_n stuck at 1 in 'if (!core_rst_n) begin', in the logic of u_bank2.any_read

``any_read`` of bank 2 loses its reset. At the first reset edge it can
take 1 from the state before the reset. From the second, the state is
CLEAR and sets it to 0, and its only load, ``any_read_d``, keeps its own
reset, so the 1 never reaches the read-data clock gates. A ring access
that arrives in the first cycle after release stays pending until
``bank_ready``, and ``any_read`` is 0 by then. Only a unit reset of one
cycle would let the extra capture through.

Top 27, tap_bank.sv:413
-----------------------

::

  bit 2 of a constant inverted in 'FLUSH_6: flush_word = 3'd3;', in the logic of
  u_bank5.flush_word (Yosys's $pmux, pin A, bit 2 of 3)

The default arm becomes 0, so for an access to taps 0 to 3 the mutant
loads ``ring_rdata`` from ``bank_wdata`` in every state other than FLUSH_3
to FLUSH_6. In a normal access the right value is loaded at the edge that
raises ``ring_done`` (by READ_3 or by the flush word of FLUSH_3 to FLUSH_6),
and the register file takes it in the ``ring_done`` cycle, before the
mutant's next load. After a write (live write or MERGE) the register file
answers 0 and does not read ``ring_rdata``. The monitor found no read
answer taken after a load that only the mutant made.

The mutant is nevertheless visible at ``ring_out_data`` in the sequence
below, where the unmutated design also answers wrongly.

Ring reset over a waiting tap access
------------------------------------

A tap access that the register file has started stays pending in the
controller until ``bank_ready``, up to 256 cycles after a core reset. A
ring reset abandons the access in the register file, but the controller
still serves it later. When the next request to the same bank arrives
while the controller is serving the abandoned one, its ``ring_start``
overwrites the access registers in mid-access, and the register file,
already in WAIT_TAP, takes the abandoned access's ``ring_done`` as the
answer. The new request is then served again and its correct answer is
dropped.

A scratch bench drove the top through its ports: a write of tap 1 of bin 2
of lane 5 with 0x5A5A and a read back, a core reset of 50 to 59 ns, an
access sent 20 ns after the release (a write of tap 0 of bin 0, the held
bin, a write of tap 0 of bin 1, or a read of tap 0 of bin 1), a ring reset
of 30 ns from 20 to 130 ns after the access's last byte, and 20 ns after
it a read of tap 2 of bin 1. That tap was cleared by the core reset and
should read 0. Each combination of delays was run once, 120 in all for
each kind of access. With the RTL as written, and with the mutated
netlist with no mutant on::

  shift 1 ns offset 60 ns: status 0x00 data 0x5a5a (expected 0)
  ...
  PROBE wrong answers 5            (MERGE write, bin 1)
  PROBE wrong answers 2            (live write, bin 0)
  PROBE wrong answers 0            (a read of bin 1 in place of the write)

A trace of bank 5 in one failing case shows the new request's start in
MERGE_3 (state 14) and the abandoned write's ``ring_done`` at 0x5A5A, the
answer of the read before the core reset. The second ``ring_done``, with
the correct 0x0000, comes four cycles later and nothing takes it::

  132419000 bank5 state 1 start 0 take 1 done 0 write 1 tap 0 rdata 0x5a5a
  132422000 bank5 state 14 start 1 take 0 done 0 write 1 tap 0 rdata 0x5a5a
  132423000 bank5 state 1 start 0 take 1 done 1 write 0 tap 2 rdata 0x5a5a
  132427000 bank5 state 1 start 0 take 0 done 1 write 0 tap 2 rdata 0x0000

With mutant 27 the same cases answer 0xFFFF (the write-back register,
which has no reset, from the all-ones start) instead of 0x5A5A. Every
sequence found that shows the mutant therefore also shows the design
returning a value other than the one that the interface specification
requires (Ring accesses to tap banks: a read of a bin that the lane does
not hold returns the SRAM word). The abandoned write is also carried out
with the new request's tap and data in the MERGE case. The specification
allows a ring reset at any time (Resets) and a new request once the
abandoned access has been dropped, so the sequence lies within the
specified use. The RTL was not changed in this work. The register file
has since been changed so that a new access to a unit that is still
serving an abandoned access waits until that access has ended, as the
interface specification now states (Resets, ring_rst_n), and the
sequence was added to the bench.

Bench test of the ring reset
----------------------------

The sequence is now the top's bench run ``+test=ring_reset_tap``. Its
expected outcomes are taken from the interface specification (Resets,
the ring_rst_n row, and Ring accesses to tap banks) and are checked at
``ring_out_data`` and the status byte. Each sequence on lane 5 writes
and reads back a marker in tap 1 of bin 2, pulses core_rst_n, sends the
access 20 ns after the release, pulses ring_rst_n for 30 ns and, 20 ns
after that, sends a new access to tap 2 of bin 1. A new read carries
nonzero data bytes, which a read must ignore. The abandoned access is a
read of tap 0 of bin 1, a write to tap 0 of bin 1 (not held), or a write
to tap 0 of bin 0 (held), with these sweeps for each kind:

.. list-table::
   :header-rows: 1

   * - Sweep
     - core_rst_n
     - ring_rst_n after the last byte
     - New access
     - Sequences per kind
   * - ring_clk steps
     - 50 ns
     - 20 to 130 ns, 10 ns steps
     - read and write in turn
     - 12
   * - core_clk steps
     - 51 to 59 ns
     - 60 ns
     - read
     - 9

After each sequence the new access must be answered with status 0x00
and data 0x0000, no response byte may come without an access
outstanding, tap 2 of bin 1 must read the new write's data (0 after a
read), and the abandoned write's tap must read its own data.

The run is the eleventh of the top's bench runs in the design
description (designs/jitter_canceller.json), so sign-off's bench,
coverage and mutants checks all run it. ``signoff run --only
lock,design,bench`` on the changed RTL then passed 24 of 24 items in
117 s (build/signoff/rf_bench2). The draw below was made while the run
was still listed as an extra bench, which counts in the mutants check
as well.

Before the change the run was built as signoff's bench builds the top,
from a scratch copy of the RTL with the committed register file and a
copy of the configuration that lists only this run::

  signoff run build/ringreset_dev/old/jitter_canceller.toml --only design,bench --out build/ringreset_dev/old_bench -j 2

  [  21091.3 ns] check failed: write to bin 1 abandoned, then a read, core_rst_n 50 ns, ring_rst_n 20 ns after the last byte: tap 0 of bin 1 read 0x0000, expected the abandoned write's 0x1115
  [  24901.3 ns] check failed: write to bin 1 abandoned, then a read, core_rst_n 50 ns, ring_rst_n 60 ns after the last byte: answered status 0x00 data 0x5a19, expected 0x00 and 0x0000
  [  33771.3 ns] check failed: write to bin 1 abandoned, then a read, core_rst_n 51 ns, ring_rst_n 60 ns after the last byte: tap 2 of bin 1 read 0x2221, expected 0x0000
  [  56891.3 ns] check failed: write to held bin 0 abandoned, then a read, core_rst_n 52 ns, ring_rst_n 60 ns after the last byte: answered status 0x00 data 0x5a37, expected 0x00 and 0x0000
  BENCH FAIL 31 failed checks

The seven wrong answers are the cases found above: five with the write to
bin 1 (core_rst_n 50 to 53 and 59 ns) and two with the write to the held
bin (52 and 53 ns), all with ring_rst_n at 60 ns, and each answer is the
marker of its own sequence. In three of them tap 2 of bin 1 then held the
new read's data bytes. The read-backs also found the abandoned write
missing in 21 sequences, with ring_rst_n 20 to 60 ns after the last byte,
which the scratch bench above did not look at. No sequence with an
abandoned read failed.

.. list-table::
   :header-rows: 1

   * - Register file
     - Run
     - Failed checks
     - Failing sequences
     - Run time
   * - committed
     - BENCH FAIL
     - 31
     - 25 of 63
     - 3.7 s
   * - changed
     - BENCH PASS
     - 0
     - 0 of 63
     - 3.1 to 3.6 s

On the changed RTL, ``signoff run --only lock,design,bench`` passes at
both levels (out folders ``build/ringreset_dev/top_bench`` and
``lane_bench``), and the new run passes in the mutants check without a
mutant, from all ones and from a random start. The top's draw was then
run again::

  signoff run signoff/jitter_canceller.toml --only lock,design,bench,mutants --out build/ringreset_dev/top_mutants -j 2

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all
     - Mutants, control
     - Survivors
     - Mutants check
   * - jitter_canceller
     - 27 of 30
     - 20 of 20
     - 17, 29, 30
     - PASS, 1,486 s

Mutant 27 (tap_bank.sv:413) was drawn again and was not caught. The new
run passes with it on, which agrees with the argument above that its
extra loads reach no output while the design answers correctly. signoff
set it aside by rule, without proof, as a change of only a RAM's idle
pins, unused reads or word order, and drew mutant 30 in its place::

  rtl/lane/history_window.sv:91: u_lane7.u_history_window.load_count[0] stuck at 1 in 'load_count == 2'd2',
  in the logic of u_lane7.u_history_window.valid (Yosys's $eq, pin A, bit 0 of 2)

Mutant 30 survived and is worked through below. Survivors 17 and 29
are the ones explained above. signoff noted that the ten runs alone reach
90.0% and 100.0%, so the new run caught no mutant that they missed.

Top 30, history_window.sv:91
----------------------------

::

  rtl/lane/history_window.sv:91: u_lane7.u_history_window.load_count[0] stuck at 1 in 'load_count == 2'd2',
  in the logic of u_lane7.u_history_window.valid (Yosys's $eq, pin A, bit 0 of 2)

The comparison with 2 can never be true, so ``valid`` of lane 7 rises one
cycle late: in the cycle after the port register has held the third
history load since the core reset, instead of in that cycle. ``valid``
has a single load, the ``arm`` term of ``tap_adapt``, which also needs
``adapt_q`` and ``ready_seen | ready_q``. The mutant can therefore drop
only the lane's first update, and only if the lane has already seen
``bank_ready`` when its third load arrives. ``load_count`` stops at 3 and
is cleared only by the core reset, so both versions agree from the fourth
load until the next core reset. The cases were taken in turn.

- Load schedule. The history sends lane 7 a word once that word has been
  written since the core reset (``full`` stays low for 4,096 cycles after
  it), and the word depends only on ``window_index``, which counts from
  the release, and on lane 7's DELAY. Ripple data, ALIGN, swaps, ring
  traffic and the ring, rs and lane resets do not move the loads. DELAY
  resets to 64 with the core, and at 64 lane 7 captures its first three
  loads about 65, 81 and 97 ns after core_rst_n rises, while its captured
  ``bank_ready`` rises at 262 ns, after the 256-cycle clear. Both versions
  then start adapting on ``bank_ready``.
- D at its lowest values and every phase of D modulo 16. A lower D only
  brings the loads earlier, and the phase changes the slice, which both
  versions take alike. The third load comes after ``bank_ready`` only if
  DELAY is raised before the third load.
- DELAY raised after a core reset. The register map requires ADAPT to be
  0 while DELAY is written, and both registers reset with the core, so
  two ring accesses must complete after the release. A scratch bench
  sent the LCTRL write of lane 7 (ADAPT 0) and then the DELAY write
  (1,000) at the first ring edge after the last response byte, with core_rst_n released from 20 ns before to 59.5 ns
  after the first byte, in 0.5 ns steps (160 sequences). In the 92 in
  which both accesses were answered 0x00, DELAY changed 160 to 205.5 ns
  after the release, well after the third load (97 to 97.5 ns), and ADAPT
  had already changed to 0 (40 to 85.5 ns). In the other 68 the LCTRL
  write met the reset, was answered 0x01 and left ADAPT at 1, so the
  DELAY write after it is the case below.
- A core reset at the moment of a load clears ``load_count`` and
  ``ready_seen`` together, and the count starts again at the release as
  above.
- A swap at the moment of the load. The controller grants nothing before
  ``bank_ready``, and after it ``loading_next`` masks ``arm`` in both
  versions alike.

The mutant does show when DELAY is written while ADAPT is still 1, which
the register map does not allow. The same scratch bench sent the DELAY
write alone after the release. It was accepted in 92 of the 160
sequences and landed 40 to 85.5 ns after the release, and lane 7 then
took its third load 993 to 1,025.5 ns after the release, with ADAPT set
and ``bank_ready`` seen, so ``arm`` differs there in all 92. The
mutated netlist was not run on this sequence, and no bench test was
written for it, because it lies outside the specified use.

A monitor bound to lane 7 of the unmutated RTL counted, in each of the
eleven bench runs with seed 1, the cycles that hold the third load since
a core reset. All eleven runs passed.

.. list-table::
   :header-rows: 1

   * - Runs
     - Third loads
     - ADAPT set
     - ``bank_ready`` seen
     - Update armed
   * - the eleven bench runs
     - 135
     - 135
     - 0
     - 0

No formal proof was tried. The argument rests on the ring's timing at the
top (two 100 MHz accesses against 97 core_clk cycles), which a miter of
``history_window`` or of the lane with free inputs does not hold, and the
top with its SRAMs, ring link and register file was not set up for SBY.

Bench time
----------

The ten runs of the design's bench did not change. signoff's bench check
read 42 s (lane) and 45 s (top) for the ten runs, with the two levels'
runs sharing the machine with other jobs, and noted that this is over 40
s. Run one after another in the scratch builds, the ten runs took 25.4 s
(lane netlist) and 23.5 s (top netlist) from the all-ones start, and
38.2 s and 29.8 s from the random start.

After the new run was added to the bench file, signoff's bench check
read 40.7 s at the top and flagged it as over 40 s. The lane's check read
40.1 s (flagged) beside this work's mutant draw and 34.8 s when run again
on the final bench file. Every run shared the machine with the
place-and-route runs. The same ten runs read 34.0 s at the top before the
new run was added and 32.6 s in the bench check of the mutant draw. The
new run takes 3.1 to 3.6 s on its own and 5.3 s and 4.2 s without a
mutant in the mutant draw, and it is not part of the 40 s figure.

Not checked
-----------

Only mutant 7 was proved formally. The arguments for 95 and 99 cross
clock domains or rest on the top's reset structure, and those for 17, 27
and 29 involve the 504-stage delay line or the tap SRAM. They rest on
the RTL as read here and on the monitors over the bench runs. The
argument for 30 also rests on ring timing measured by the scratch bench
on the RTL at the specified clock rates only. The ring-reset sequence
was run on lane 5 only, with three kinds of abandoned access, and the
bench run keeps to lane 5. Gate-level simulation was not run. The lane's
mutant draw and the coverage check of either level were not run again.
