Mutant survivors of the full runs (bench-mutants-2)
===================================================

The full sign-off runs of the lane (build/signoff/canceller_lane) and of
the top (build/signoff/top_base_full) left five mutants alive, three in the
lane's draw and two in the top's. The runs after the register file's
FETCH state and the duplicated window and history registers left one more
in the top, in the new delay line. Each was worked through against the RTL
and the interface specification. None of them can be told apart from the
design at the top's ports by any stimulus that the specification allows,
so no test was added for them. The reasons follow, one section for each,
with the mutant's line from mutants.csv.

The lane is tested where it stands, through the top's bench, so the ports
that count for a lane mutant are the top's. A lane input such as
``bank_ready`` is then driven by the top's own logic and not by the bench.

Lane 7, history_window.sv:67
----------------------------

::

  7,all,survived,,"rtl/lane/history_window.sv:67: u_history_window.base[2] stuck at 1
  in 'base <= base + 6'd1;', in the logic of u_history_window.base (Yosys's $mux, pin A, bit 2 of 6)"

Pin A of that multiplexer is the hold value, taken only when ``base`` is
48 or more. A load sets ``base`` to ``phase + 2`` (2 to 17) and the count
stops at 48, so the hold value is only ever 48, after reset and until the
first load. The mutant turns it into 52, which then holds until the next
load. The slice is ``16'(buffer >> position)`` of a 48-bit buffer, which
is zero for every position of 48 or more, so the taps see an empty slice
in both cases. signoff's proof proved the mutant equivalent in bench_lane_head, and
gave up at its conflict and time limits in the full run and in
bench_lane, which ran on a loaded machine.

Lane 95, code_fifo.sv:120
-------------------------

::

  95,control,survived,,"rtl/lane/code_fifo.sv:120: u_code_fifo.core_crossing_reset stuck at 0
  in 'memory[write_pointer[2:0]] <= write_code', in the logic of u_code_fifo.memory"

The mutant keeps writing the code FIFO storage while the write side is in
its crossing reset: once into the slot at the write pointer, as the
pointer is cleared, and then into slot 0 at every edge. The read side
reads a slot only after its synchronized Gray pointer shows it written,
and the slot at the write pointer has not been. Slot 0 is written again at
the first edge after the release, the edge that moves the pointer to 1,
so every slot that the read side can reach after a reset holds a code
written after it.

The read side is in reset whenever the write side is. A lane reset and
the core side's crossing reset act on the read side at once, and the read
side then waits until it has seen the core side's crossing reset asserted
and released. A core reset reaches the read side through its two-flop
synchronizer within two lane_clk edges of ``core_reset_n_q`` falling. The
first extra write into slot 0 comes three core_clk edges after that, and
the cleared pointer arrives through its own synchronizer later still, so
the read side is already in reset for both. Reading a slot written during
the reset would need a lane_clk period above 1.5 ns.

Lane 99, tap_adapt.sv:51
------------------------

::

  99,control,survived,,"rtl/lane/tap_adapt.sv:51: the value after 'ready_seen <= 1'b0;' stuck at 0,
  in the logic of u_tap_adapt.ready_seen"

The mutant holds ``ready_seen`` at 0, so the lane adapts only while its
registered ``bank_ready`` is high, and no longer once it has seen it high
since its core reset. The two differ only if ``bank_ready`` falls while the
lane is out of reset. signoff's proof, which takes the lane's ports as
free inputs, finds exactly that sequence. At the top, ``bank_ready`` is a
register of the tap bank that goes low only under the top's core reset
(``unit_rst_n``), and it stays low through the 256-cycle SRAM clear. The
lane's port register for ``core_rst_n`` and the register that drives
``unit_rst_n`` both take ``lane_rst_n`` of core_reset.sv at the same edge,
so the lane is in reset from the edge at which the controller is, and its
captured ``bank_ready`` falls one edge after the controller's. After a reset of two
or more core cycles, ``ready_seen`` and the captured ``bank_ready`` rise
together and never fall before the next reset. The specified 40 ns of
``core_rst_n`` gives more than 30 cycles.

Top 27, tap_bank.sv:413
-----------------------

::

  27,all,survived,,"rtl/top/tap_bank.sv:413: bit 2 of a constant inverted in 'FLUSH_6: flush_word = 3'd3;',
  in the logic of u_bank5.flush_word (Yosys's $pmux, pin A, bit 2 of 3)"

Pin A of the case multiplexer is its default arm, so the mutant gives
``flush_word`` the value 0 instead of 4 in every state other than FLUSH_3
to FLUSH_6. For an access to taps 0 to 3 ``answer_flush`` is then true in
those states, and ``ring_rdata`` follows ``bank_wdata`` whenever no read
answer is being loaded. Every path still loads the right value at the
edge that raises ``ring_done`` (READ_3 by ``answer_read``, FLUSH_3 to
FLUSH_6 by the flush word, which the default arm does not match), and the
register file takes ``tap_rdata`` only in the ``ring_done`` cycle
(``WAIT_TAP`` with ``bank_done``). The overwrite comes at the end of that
cycle at the earliest, after the value has been taken. The register file
with the added FETCH state takes the tap answer in the same cycle, so this
holds for it as well. The record bench_rtl_1.rst reached the same
conclusion.

Top 29, tap_bank.sv:126
-----------------------

::

  29,all,survived,,"rtl/top/tap_bank.sv:126: u_ring.u_link.core_rst_n stuck at 1
  in 'if (!core_rst_n) begin', in the logic of u_bank2.any_read"

Only the reset of ``any_read`` in bank 2 is lost. At the first reset edge
``any_read`` may take 1 from the state before the reset (a swap read or a
ring read starting), and from the next edge on the state is CLEAR, which
sets it to 0. Its only load is ``any_read_d``, which keeps its own reset
and is cleared at that next edge, so the 1 never reaches the read data
clock gates. A reset of one core cycle would let one extra capture of the
SRAM output into ``bank_rdata``, which nothing takes before the next read
overwrites it. The top's core reset lasts more than 30 cycles at the
specified 40 ns.

Top 17, delay_line.sv:42
------------------------

::

  17,all,survived,,"rtl/top/delay_line.sv:42: u_ring.u_link.core_rst_n stuck at 1 as the condition
  of 'if (!core_rst_n) begin', in the logic of u_delay.recent_west"

The copy of the window register for lanes 0 to 3 loses its core reset and
keeps shifting through the reset. From the first reset edge ALIGN and
``filled`` are 0, so it shifts in the ripple FIFO output, which its read
side clears one edge later (``cross_rst_n`` is registered from
``core_rst_n``) and holds at 0 until after the core reset has ended. After
at most 18 reset edges the copy holds 16 zero samples, which is what the
reset gives it, and the two stay equal from then on. While the copy still
differs, lanes 0 to 3 are in reset with their taps at 0, and their code
FIFOs take no code, so nothing of it reaches fe_code. The specified 40 ns
of ``core_rst_n`` keeps the top's units in reset for more than 30 cycles.
The copy for lanes 4 to 7, which also feeds the history, keeps its reset.

Bench changes
-------------

The register file gets one more state (FETCH) before a register answer,
and the specification leaves the number of core cycles of a ring access
open. Two checks of the edges and bins_reset runs assumed that a read
sent right after ``core_rst_n`` is sampled before the tap SRAMs have been
cleared. They now judge READY and LSTAT by the time at which each answer
starts: READY must read 0 for lane 0 when its answer starts within 256
core cycles of the release, and LSTAT is checked when its answer starts
within that time or when READY read after it still shows 0. With the
current RTL the LSTAT answer starts 93.5 ns and the READY answer 233.5 ns
after the release, so both checks still act. The model does not time ring
accesses and needed no change.

Runs
----

Each level ran ``signoff run ... --only lock,design,bench,coverage,mutants
-j 2`` twice with the changed bench. The first pair ran on a copy of the
committed RTL (bench_lane_head, bench_top_head), the second on the RTL
with the FETCH state and the duplicated window and history registers
(bench_lane, bench_top). All five checks passed in each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Mutants, all
     - Mutants, control
     - Survivors
     - Lines
     - Branches
   * - bench_lane_head
     - 30 of 30 (1 proved equivalent)
     - 18 of 20
     - 95, 99
     - 100% (230 of 230)
     - 100% (73 of 73)
   * - bench_top_head
     - 28 of 30
     - 20 of 20
     - 27, 29
     - 99.47% (752 of 756)
     - 99.24% (262 of 264)
   * - bench_lane
     - 29 of 30
     - 18 of 20
     - 7, 95, 99
     - 100% (230 of 230)
     - 100% (73 of 73)
   * - bench_top
     - 27 of 30
     - 20 of 20
     - 17, 27, 29
     - 99.49% (783 of 787)
     - 99.25% (263 of 265)

The lines and branches not covered at the top are the default arms of the
state cases in ring_link.sv (178) and tap_bank.sv (324), which no input
reaches. The figures were the same in all four runs::

  FIGURE code_throughput_pct 100.00
  FIGURE ripple_latency_cycles 16.48
  FIGURE swap_pause_cycles 6

The latency figure is the worst at rs_clk +200 ppm and lane_clk -200 ppm
(13.95 to 16.48 cycles); at nominal rates the workload measured 12.00 to
13.50 cycles. The ten runs took 26 to 27 s together in signoff's build on
an idle machine. In bench_lane, with the machine's load near 14, they took
42 s, and the bench check noted that this is over 40 s.

Not checked here: gate-level simulation and the four-state reset check,
which these runs leave out.
