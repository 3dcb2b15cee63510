Jitter canceller
================

The jitter canceller removes supply-ripple jitter from the eight
recovered-clock phase codes of an octal 112G PAM4 receiver. A sensor ADC
delivers the supply ripple as 8-bit samples. Each lane predicts the phase
error that the ripple will cause with an adaptive FIR filter over the
latest samples, subtracts the prediction from the CDR base code and sends
the corrected code to its phase interpolator with a forwarded clock. The
taps depend on the interpolator phase, so each lane keeps 64 tap sets, one
for each phase bin, and holds the set of its current bin in registers.

The design has two levels in the ASAP7 kit. The lane partition
``canceller_lane`` is hardened once and placed eight times as ``u_lane0``
to ``u_lane7``. The top ``jitter_canceller`` holds the shared ripple path,
the nine SRAMs, the eight tap-bank controllers and the register ring node.
The core clock and the lane clocks run at 1.0 GHz, rs_clk at 500 MHz and
ring_clk at 100 MHz. What you see at the ports and through the ring is given in the
interface specification, to which this document refers by section title.

Size
----

``TAPS``, the number of taps per bin, sets the size of a lane. It is the
lane's parameter default, never an instance override. You set it at the
first synthesis to the value from 12 to 16 that comes nearest the planned
cell counts.

.. list-table::
   :header-rows: 1

   * - Item
     - Planned
   * - TAPS
     - 16, the nearest to the planned lane size (18,812 cells after synthesis; 15,053 at TAPS = 12)
   * - cells of one lane
     - 23,000 (18,937 after synthesis, 18,551 placed, run lane-fe-1)
   * - cells of the top's own logic
     - 12,000 (17,905 after synthesis, 19,899 placed, run top-route-7)
   * - cells as placed, eight lanes and the top
     - 196,000 (168,307 placed)
   * - SRAMs
     - eight fakeram_256x64 (tap banks), one fakeram_256x128 (history)

Placed counts are standard cells after detailed placement, tap cells left
out. The design as placed is 168,307 cells, 14% under the planned 196,000
(the first placements, lane-place-1 and top-place-1, gave 164,533). The
shortfall comes from the lane. Its FIR and tap logic map to fewer ASAP7
cells than the 0.09 um² average cell that the plan assumed, and no logic
was added to reach a size (run lane-synth-1). The top's own logic is
7,899 cells over its plan, which makes up only part of the 35,592 that
the eight lanes fall short.

The SRAM timing views are typical only (0.7 V, 25 C), so every path
through an SRAM carries a 10% derate and its figures are estimates. The
project's simulation models of both macros overwrite a word on a write,
return read data one cycle after the address and start with unknown
contents. They are named as the macros' models at both levels.

Lane
----

The lane is one core_clk pipeline with a short lane_clk tail. Its edges
``t`` are those at which the port registers capture their inputs, as in
Lane function of the interface specification.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - port registers
     - core_clk
     - capture every lane input: votes, base code, ripple window, history
       word with its load and phase, bank group, configuration and the
       core reset
   * - vote_sum
     - core_clk
     - counts the up and down votes of the 56 ternary votes and forms the
       phase error e (-56 to +56)
   * - ripple_fir
     - core_clk
     - multiplies the window samples by the taps, reduces the products in
       carry-save form, rounds and clamps the sum to the prediction P
   * - tap_adapt
     - core_clk
     - holds the taps and the write-back register, forms the step s and
       updates every tap in one cycle, takes swap loads and live writes
   * - history_window
     - core_clk
     - turns each history word into ternary signs with the dead zone,
       keeps three words (48 signs) and selects the signs of each update
   * - bin_tracker
     - core_clk
     - finds the bin of the base code with hysteresis, requests swaps,
       runs the freeze, copy and loads after the grant, counts swaps
   * - code_path
     - core_clk
     - forms ``c = (B - P) mod 256`` and writes it into the code FIFO
   * - code_fifo
     - core_clk, lane_clk
     - eight-entry asynchronous FIFO with a Gray write pointer, whose read
       side repeats or drops a code at its marks and counts slips
   * - forwarded_clock
     - lane_clk
     - the fe_code flops and the two toggle flops of pi_fclk, in kit cells
   * - reset synchronizers
     - lane_clk, core_clk
     - synchronize lane_rst_n and the crossing resets of the code FIFO

Lane pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Error path
     - Prediction path
   * - t
     - port register captures the votes V[t]
     - port registers capture B[t] and the window X[t]
   * - t + 1
     - partial up and down counts
     - FIR stage 1, the TAPS products of X[t] and W[t]
   * - t + 2
     - phase error e[t]
     - FIR stage 2, carry-save reduction to two vectors
   * - t + 3
     - step ``s[t] = sign(e) * (|e| >> mu)``
     - FIR stage 3, final add, rounding and clamp to P[t]
   * - t + 4
     - every tap updated with s[t]
     - c[t] written into the code FIFO

The two paths are independent. The update uses the step, not the
prediction, so the FIR depth does not enter the adaptation loop. Each tap
updates in one cycle from its register through the adder, the saturation
and the load selector back to its register. At one edge a live write takes
precedence over a swap load, and both over the update.

The FIR is split into three stages of about 12 to 14 gate levels, so that
it closes at 1 GHz at SS with the SLVT share under 25%. With TAPS = 16 a
product of an 8-bit sample and a 16-bit tap fits 24 bits, and the sum of
16 products with the rounding constant 2^15 fits 28 bits. Stage 3 keeps
bits 27 to 16 and clamps them to -128 to 127.

history_window shifts the signs of a loaded word into its buffer at the
edge after the port register captures it. The update two edges after the
load is the first that uses them. For the update at edge ``L + 2 + i``
after a load at L, tap k takes buffer position ``16 + history_phase + i -
k``. For i and k from 0 to 15 this spans positions 1 to 46 of the 48.

Code FIFO and front end
~~~~~~~~~~~~~~~~~~~~~~~

The code register of stage 4 is the code FIFO's storage. Code c[t] is
written into the entry at the write pointer at edge t + 4, and the Gray
write pointer advances at the same edge. The read side on lane_clkN sees
the pointer through a two-flop synchronizer, acts on the fill as in Code
FIFO and slips of the interface specification and loads the chosen code
into the fe_code flops. The write side writes every cycle and never reads
the read pointer, which therefore does not cross.

At its drop mark the read side sees at most 3 codes, and up to 3 more are
written while the pointer crosses. At most 6 of the 8 entries are
therefore in use. The repeat and drop counters count in Gray code on
lane_clk and reach stat_repeats and stat_drops through two-flop
synchronizers.

forwarded_clock holds the eight fe_code flops and the two toggle flops of
pi_fclk, so that code and clock leave through identical cells. Its
structure and timing are given under Clocks and modes.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - core reset
     - core_clk
     - synchronizes core_rst_n once, registers it once for the lanes and
       twice for the top's own units
   * - ripple_receiver
     - rs_clk
     - writes rs_data from the pins into the ripple FIFO storage at the
       capture edge and advances the Gray write pointer
   * - ripple_fifo
     - rs_clk, core_clk
     - eight words of two samples, whose read side sends one sample each
       core_clk cycle, repeats or drops at its marks and counts slips
   * - delay_line
     - core_clk
     - delays the samples by ALIGN cycles (0 to 63) and loads the two
       copies of the window register, one for lanes 0 to 3 and one for
       lanes 4 to 7, which broadcast its TAPS samples
   * - ripple_history
     - core_clk
     - collects aligned samples into 16-sample words, writes them into
       the 256x128 SRAM and reads one word for each lane in its slot of a
       16-cycle frame, serves HIST reads
   * - tap_bank (8)
     - core_clk
     - one 256x64 SRAM and its controller for each lane: the clear after
       reset, bin swaps, flushes, live writes and ring accesses
   * - ring_node
     - ring_clk, core_clk
     - ring link on ring_clk, register file and access sequencer on
       core_clk, toggle handshake between them

Ripple capture and FIFO
~~~~~~~~~~~~~~~~~~~~~~~

The ripple FIFO storage (eight words of 16 bits) sits beside the rs pins
and is written from rs_data at the rs_clk capture edge, which also
advances the Gray write pointer. No receive register stands in front of
it, which saves a stage of latency. The read side sees the write pointer
through a two-flop core_clk synchronizer, counts the fill in samples and
at every edge repeats, sends or drops as in Ripple FIFO and slips of the
interface specification. The chosen sample goes into the FIFO output
register. As in the code FIFO, the read pointer does not cross.

At the drop mark the read side sees at most 5 samples, and up to two more
words (4 samples) arrive while the pointer crosses. At most 9 samples, or
5 of the 8 words, are therefore in use.

Delay line and window
~~~~~~~~~~~~~~~~~~~~~

The delay line is a 63-stage shift register of samples with a selector.
For ALIGN = 0 the selector passes the FIFO output register, and for ALIGN
= a it takes stage a. The window register takes the selected sample d[n]
as its sample 0 and shifts the older samples along, so that it holds the
TAPS newest aligned samples. The path from the FIFO output register
through the selector into the window register is one stage. The history
collector takes the same d[n] at the same edge, so the history and the FIR
window hold the same aligned stream.

The window register is built twice. One copy drives the port registers of
lanes 0 to 3 and the other those of lanes 4 to 7, and each is placed above
its own four lanes, so that no net of the window runs the length of the
row. A single register drives all eight lanes from wherever its inputs
pull it: beside the history SRAM it was 400 um from lane 0 and missed
setup into that lane by up to 53 ps at SS (top-signoff-3). The two copies
always hold the same samples, so synthesis would merge them. The always
block that loads them carries the keep attribute, which Yosys honours on
the flops it makes (a keep on the signals alone does not stop the merge).
The history collector reads
the copy of lanes 4 to 7, which is the nearer one to the history SRAM.

History
~~~~~~~

The history SRAM holds 4,096 aligned samples as 256 words of 16, as in
History bus of the interface specification. The collector gathers the 16
samples of a word as they enter the window. At the edge after the last
one the word moves into the SRAM write register, and the SRAM writes it at
the next edge. The SRAM then serves a frame of 16 edges.

.. list-table::
   :header-rows: 1

   * - Slot
     - SRAM access
   * - 0
     - write of the word just collected (w')
   * - 1 to 8
     - read of one word for lane ``slot - 1``
   * - 9
     - read for a waiting HIST access of the ring
   * - 10 to 15
     - idle

A slot is the SRAM edge at which the access happens. The read address is
registered one edge earlier. The SRAM output register, a repeater register
and the lane's port register follow, so that every lane captures its word
three edges after its slot, with history_load and history_phase through
matching registers.

Like the window register, the repeater register is built twice, for
lanes 0 to 3 and for lanes 4 to 7, each with history_phase beside it and
with its own clock gate, which opens only in the slots of its own four
lanes. history_load is one register for each lane at the same stage as
the repeater, so a lane still captures its load with its word and the
depths below do not change. A single repeater beside the history SRAM
missed setup into lane 0 by up to 60 ps at SS (top-signoff-3).

Two pipeline depths set the schedule:

- ``P_w``, the edges from the window register taking the last sample of a
  word to the SRAM writing it, planned as 2 (write register, SRAM),
- ``P_r``, the edges from the SRAM reading a word to the lane capturing
  it, planned as 3 (output register, repeater, port register).

Number the core_clk edges so that the window register takes sample n at
edge n. A lane's port register holds that sample after edge n + 1, so
``n(t) = t - 1``. For the frame that writes word w', slot 0 is edge ``F =
16w' + 15 + P_w``. Lane N reads at ``R = F + N + 1`` and captures the word
at ``L = R + P_r``. The newest sample of the lane's slice at the update
``L + 2`` is, as in History bus timing of the interface specification::

   m = n(L - 2) - D = 16w' + 13 + P_w + P_r + N - D

and the word loaded at L is ``w = floor(m / 16) + 1``, one word ahead of
m. The word must already be in the SRAM, ``w <= w'``, which holds for ``m
<= 16w' - 1``, that is for ``D >= 14 + P_w + P_r + N``. Lane 7 sets the
bound::

   D_min = 21 + P_w + P_r = 26

The word must also not yet be overwritten, ``w >= w' - 255``, which holds
for ``D <= 4,109 + P_w + P_r + N``. That is above the largest value of the
12-bit DELAY register, so every D from D_min to 4,095 is supported. The
reset value 64 is 38 cycles above D_min.

The history sends every lane a load in every frame. A word not written
since the core reset goes out as zeros, without an SRAM read, so samples
from before the reset have sign 0. A HIST read takes slot 9 of the
next frame. The sample index selects the word and the byte in it.

Tap banks and bin swap
~~~~~~~~~~~~~~~~~~~~~~

Each tap bank is one 256x64 SRAM with its controller beside it in the
strip, above its lane. Bin b holds words 4b to 4b + 3. The controller
registers the SRAM address, control and write data, and registers the
SRAM read data before using it, because the SRAM clock-to-output is 218 ps
typical and 240 ps with the derate. After a core reset it writes zero into
all 256 words, one a cycle, and then raises bank_ready.

A controller does one thing at a time. When idle it takes a waiting ring
access first and a pending swap next, and a swap runs to its last
write-back before anything else starts. The lane keeps adapting until it
captures the grant, so a request that waits behind a ring access adds no
pause. The table gives the swap from both sides. The lane column is that
of Bin swap in the interface specification.

.. list-table::
   :header-rows: 1

   * - Edge
     - Controller registers
     - SRAM
     - Lane
   * - G - 1
     - bank_grant, read of new word 0
     -
     -
   * - G
     - read of word 1
     - reads word 0
     - captures bank_grant, adapts
   * - G + 1
     - word 0 on bank_rdata with bank_rvalid, read of word 2
     - reads word 1
     - copies the taps to the write-back register, frozen
   * - G + 2
     - word 1, read of word 3, bank_wnext
     - reads word 2
     - captures word 0, frozen
   * - G + 3
     - word 2, write of old word 0, bank_wnext
     - reads word 3
     - loads word 0, captures word 1, frozen
   * - G + 4
     - word 3, bank_wnext
     - writes old word 0
     - loads word 1, captures word 2, frozen
   * - G + 5
     - write of old word 1, bank_wnext
     -
     - loads word 2, captures word 3, frozen
   * - G + 6
     - write of old word 2
     - writes old word 1
     - loads word 3, frozen
   * - G + 7
     - write of old word 3
     - writes old word 2
     - adapts with the new taps
   * - G + 8
     -
     - writes old word 3
     -

The controller takes old word 0 from bank_wdata at G + 3, when the SRAM
reads are done, and words 1 to 3 at the edge after the lane shows each of
them. The lane captures the four bank_wnext at G + 3 to G + 6, so its swap
has ended once it has loaded word 3. The swap pause is the six frozen edges G + 1 to G + 6,
four cycles inside the 10-cycle limit, and it does not depend on how long
the request waited. The controller's registers are busy from G - 1 to
G + 7, and it can register the next grant at G + 8 while the SRAM writes
old word 3, so grants to one lane are at least nine edges apart (G and
G + 9).

A live write to the held bin that the controller registers at G - 2 at the
latest reaches its tap at G, so the copy at G + 1 holds it and no
acknowledged write is lost.

.. list-table::
   :header-rows: 1

   * - Ring access
     - Controller sequence
     - Edges
   * - read, bin not held
     - address, SRAM read, read data register
     - 3
   * - write, bin not held
     - read as above, merged word registered, SRAM write
     - 5
   * - read, held bin
     - bank_flush, copy at F + 1, four write-backs as in a swap, tap taken
       from the written word
     - 10
   * - write, held bin
     - live write registered at X - 1, lane captures at X, tap takes the
       value at X + 1, and the next write-back refreshes the SRAM
     - 2

Ring node
~~~~~~~~~

The ring link on ring_clk collects the five request bytes, loads command,
address and write data into held registers and flips the request toggle.
The core side sees the toggle through a two-flop synchronizer, runs the
access, loads status and read data into held registers and flips the
acknowledge toggle. The ring link sees that toggle through its own
synchronizer and sends the three response bytes. A HIST read waits for
slot 9, and a tap access waits until its controller is idle with
bank_ready high. While the core side is in reset the ring link answers a
request with status 0x01 by itself.

The register file runs each access through four states on core_clk.

.. list-table::
   :header-rows: 1

   * - State
     - Edge
     - Action at the end of the state
   * - IDLE
     - A
     - a clock gate, opened by the toggle edge, captures the held command,
       address and write data
   * - SELECT
     - A + 1
     - the address decode is registered on the free-running clock: region,
       one-hot lane, one-hot field and one-hot bank
   * - FETCH
     - A + 2
     - every lane's field register takes the selected field, and a write
       strobe for a configuration register is registered
   * - DECODE
     - A + 3
     - a register write takes effect, the answer is loaded and the
       acknowledge toggle flips, or a HIST or tap access is started

A is the first edge after the synchronized request toggle has changed, and
a register access flips the acknowledge toggle at A + 3. The decode is
registered because the address flops run on the gated clock, which
arrives about 75 ps after the free-running one, and the decoded fields
select registers beside all eight lanes and read them back across the
die. Decoded and used in one cycle, that path missed setup by 115 ps at
SS (top-signoff-3). The extra state delays a response by at most one
ring_clk cycle, because the ring side samples the acknowledge toggle on
ring_clk, ten core_clk cycles apart. A tap access still starts its
controller with one strobe, so an SRAM write and the live write of the
same access stay in one cycle.

A tap access answers one core_clk cycle after its bank's done pulse. The
register file registers the done pulse, masked by the bank select, and
the bank's read value, and WAIT_TAP loads the answer from those
registers. The same match and read multiplexer in one cycle missed setup
by 14.8 ps at SS on the routed base before the ECO (make-signoff-3).

Latency
-------

The bound is 24 core_clk cycles from a ripple sample at the pins to the
first code at the pins that uses it, at ALIGN = 0. The worst case comes
with rs_clk fast and lane_clk slow against core_clk. The ripple FIFO then
settles at its drop mark (fill seen up to 5, drop above 4 samples) and the
code FIFO at its own (fill seen up to 3, drop above 2 codes). The table
counts that case at rs_clk +200 ppm and lane_clk -200 ppm, with the worst
synchronizer phase and a metastable first sample at each crossing.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Total
   * - sample valid at the pins (700 ps ahead of the rs_clk edge) to the
       edge that writes it and advances the write pointer
     - 0.7
     - 0.7
   * - write pointer through the core_clk synchronizer, with phase
     - 3
     - 3.7
   * - read edges until the later sample of its word is sent into the FIFO
       output register, the fourth edge at fill 5 (one dropped, three sent
       before it)
     - 4
     - 7.7
   * - selector at ALIGN = 0 into the window register
     - 1
     - 8.7
   * - lane port register
     - 1
     - 9.7
   * - FIR stages 1 to 3
     - 3
     - 12.7
   * - code subtraction, written into the code FIFO
     - 1
     - 13.7
   * - write pointer through the lane_clk synchronizer, with phase
     - 3
     - 16.7
   * - read edges until the code is loaded into the fe_code flops, the
       second edge at fill 3 (one dropped, one sent before it)
     - 2
     - 18.7
   * - lane_clk insertion (600 ps at most) and clock-to-output through the
       flop, XOR2 and buffer
     - 0.7
     - 19.4

The five lane_clk cycles at -200 ppm add 1 ps. The total is 19.4 cycles, which leaves a reserve of 4.6 cycles. A stage added later is paid
from the reserve, and this table is then recounted. The testbench
measures the latency (FIGURE ripple_latency_cycles) at nominal rates and
at rs_clk +200 ppm with lane_clk -200 ppm, against a sign-off goal of 24.
The measured figure normally stays below the table's, which takes the
worst phase at both crossings at once.

Resets
------

Every reset pin is synchronized on both edges by a two-flop synchronizer
(sync_2ff) into each clock that it reaches, and functional flip-flops use
the result synchronously. Nothing is reset asynchronously, which also
suits the ASAP7 scan flops, since they have no asynchronous reset.

core_rst_n is synchronized once at the top. The top registers it once and
drives the core_rst_n port of every lane, where the port register captures
it. The top's own core_clk units take it after two register stages, so
every core_clk unit leaves reset in the same cycle. lane_rst_nN is
synchronized inside lane N, rs_rst_n and ring_rst_n at the top.

Crossings
~~~~~~~~~

At each crossing core_clk is the waiting side. The leading side is
cleared first, and the waiting side leaves reset only after the leading
side has been released.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Leading side and its crossing reset
     - Waiting side and its crossing reset
   * - ring handshake
     - ring side: ring reset, or core reset synchronized into ring_clk
     - core side: core reset, or the ring crossing reset synchronized
       into core_clk
   * - ripple FIFO
     - write side: rs reset, or core reset synchronized into rs_clk
     - read side: core reset, or the rs crossing reset synchronized into
       core_clk
   * - code FIFO and slip counters of lane N
     - read side and counters: lane reset, or core reset synchronized
       into lane_clkN
     - write side and count synchronizers: core reset, or the lane
       crossing reset synchronized into core_clk

Two rules complete the scheme. First, because flops use resets
synchronously, the reset that a side sends across changes one cycle of its
clock before the pointer or toggle that it clears. A side that sees both
change at the same edge gives the reset precedence and does not act on a
pointer that jumps back to zero. Second, the write pointer of a code FIFO
belongs to the waiting side, and a lane reset of 3 ns can end before the
cleared pointer has come back across. After its own crossing reset the
read side therefore also waits until it has seen the write side's
crossing reset, synchronized into lane_clk, asserted and released. Until
then it holds 0 and counts nothing.

One reset alone
~~~~~~~~~~~~~~~

The effect of each reset alone at the ports is given in Resets of the
interface specification. Inside, it runs as follows.

core_rst_n clears every core_clk unit in the same cycle. Through the
crossing resets it also clears the ring side of the handshake, the write
side of the ripple FIFO and the read side of every code FIFO. The core
sides stay in reset until those sides have been released. Each controller
then clears its SRAM in 256 cycles and raises bank_ready, and each lane
holds bin 0 with zero taps and adapts after its third history load.

ring_rst_n clears the ring link and the ring side of the handshake. The
core side of the handshake follows through the crossing reset and drops
an access in flight. The register file and all other core_clk logic keep
running.

rs_rst_n clears the write side of the ripple FIFO and, through the
crossing reset, its read side, which sends 0 until the first word after
the release arrives. The delay line, the history and the lanes run on.

lane_rst_nN clears the read side of lane N's code FIFO, its slip counters,
fe_code and pi_fclk, and through the crossing reset the FIFO's write side.
The lane's datapath keeps adapting.

Resets released together are safe in either order, because every waiting
side waits for its leading side.

Minimum low times
~~~~~~~~~~~~~~~~~

A reset must be seen low at two clean edges of every clock that samples
it, so that its synchronized copy clears each stage on two edges and no
single metastable sample decides whether a side was reset. A low time of
three periods always holds two edges outside the setup and hold window of
the first synchronizer stage, with most of a period to spare. The spare
also covers the ±200 ppm of the clocks. The waiting core side needs no
extra time, because it is held by the leading side's crossing reset for
as long as that lasts.

.. list-table::
   :header-rows: 1

   * - Reset
     - Slowest clock that samples it
     - Derivation
     - Minimum low time
   * - lane_rst_nN
     - lane_clkN, 1 ns
     - three periods
     - 3 ns
   * - rs_rst_n
     - rs_clk, 2 ns
     - three periods
     - 6 ns
   * - ring_rst_n
     - ring_clk, 10 ns
     - three periods
     - 30 ns
   * - core_rst_n
     - ring_clk, 10 ns, behind the core synchronizer
     - three periods plus one core_clk cycle, 31 ns
     - 40 ns

core_rst_n reaches rs_clk, ring_clk and the lane clocks only as its
core-synchronized copy, which starts and ends on core_clk edges and can be
one core_clk cycle shorter than the pin pulse. For ring_clk that needs 31
ns, and the specified 40 ns keeps about one ring_clk period in hand.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Function period
     - Shift period
     - Logic
   * - core_clk
     - core_clk pin
     - 1.0 ns
     - 10 ns
     - lane datapaths, top datapath, tap banks, ring register file
   * - lane_clkN
     - lane_clkN pin (lane: lane_clk)
     - 1.0 ns
     - 10 ns
     - code FIFO read side, slip counters, forwarded_clock
   * - pi_fclkN
     - generated on the pi_fclkN port from lane_clkN
     - 1.0 ns
     - 10 ns
     - none, it is the forwarded clock
   * - rs_clk
     - rs_clk pin
     - 2.0 ns
     - 10 ns
     - ripple capture, ripple FIFO write side
   * - ring_clk
     - ring_clk pin
     - 10 ns
     - 10 ns
     - ring link

The source clocks are asynchronous to each other. Setup uncertainty is
30 ps and hold uncertainty 8 ps in both modes. The mode ``func`` is timed
at SS (0.63 V, 100 C) with 5% OCV and checked for hold at FF as well. The
mode ``shift`` has scan_en high and every clock at 100 MHz. Each mode has
its own SDC, arranged by clock and interface.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
   * - ripple FIFO
     - rs_clk to core_clk
     - Gray write pointer through two flops, storage held until read
   * - code FIFO of lane N
     - core_clk to lane_clkN
     - Gray write pointer through two flops, storage held until read
   * - slip counters of lane N
     - lane_clkN to core_clk
     - Gray counts through two flops
   * - ring handshake
     - ring_clk to core_clk and back
     - toggle request and acknowledge through two flops each, address
       and data held
   * - resets
     - pins and crossing resets to every clock they reach
     - two-flop synchronizers

Every crossing path has a set_max_delay of 1.0 ns and a false path for
hold, each with its written reason. The bound keeps the bits of a pointer,
count or held word within one destination period of each other.

Forwarded clock
~~~~~~~~~~~~~~~

pi_fclkN has the frequency of lane_clkN and rises at its falling edge.
Two toggle flops on the same lane_clk leaf net as the code flops make it.
The rising-edge toggle is a DFFHQNx2 and the falling-edge toggle a
DFFLQNx1, so no inverter sits in the clock path. The smaller falling
toggle moves the clock edge about 1 ps later against the code, which
centres the window at SS (lane-route-1). An XOR2x1 combines the
two and a BUFx4 drives the port. Every fe_code bit leaves through the
same cell types: its DFFHQNx2, an XOR2x1 whose second input is held high
by a TIEHIx1 and kept by dont_touch, and a BUFx4. The BUFx4 replaced a
BUFx6f after the first routed sign-off run, whose hold check missed by
0.5 ps at SS: its fall is closer to its rise, which moves the window
towards setup (lane-eco-1, runs/lane_signoff_4.rst). All of these cells are
SLVT, because the 5% OCV derate acts on the whole path from the leaf to
the port and a shorter path loses less of the window to it.

The XOR2 arcs set the margin. pi_fclk rises through the non-inverting arc
of its XOR2 on one edge and through the inverting arc on the next, since
the other toggle alternates between 0 and 1. The two arcs differ by about
10 ps at SS. Each code bit always takes the inverting arcs, whose falling
output is fast and whose rising output is slow. With the inputs held high
the code sits nearer the middle of the window than with them held low,
where it would lead the setup check by about 10 ps.

The window leaves little room at SS. The setup check subtracts the 30 ps
setup uncertainty and the hold check the 8 ps hold uncertainty, so
arrival of the code minus arrival of the clock must lie between -32 ps and
+10 ps, with the OCV derate on both paths. At placement the lane reads
+4.0 ps setup and -0.1 ps hold slack at SS, and +8.5 ps and +10.9 ps at
FF (run lane-cts-2). The cells are therefore placed by a script of the
flow, each group in the order of its pins: the nine buffers in the bottom
row beside the pins, the nine XOR2 cells above them, the ten flops in
the next two rows and the tie cells above those. After the tree is
built, one leaf buffer of their own drives the ten flops.

The lane's routed ECO then makes two changes to the clock XOR. It takes
the falling toggle on input A, the input that every code bit uses, whose
two arcs to a rising output differ by 6.8 ps at SS against 8.4 ps from
input B. It also trades places with the code XOR below the falling
toggle, so that the toggle's output no longer runs 2.2 um to it. The
window at SS then reads +3.46 ps setup and +0.89 ps hold, against +2.30
ps and -0.00 ps before (runs/lane_signoff_8.rst). Cell sizes do not widen
it, they only move it between setup and hold.

In the SDC, pi_fclkN is a generated clock on its port with edges 2, 3 and
4 of lane_clkN. The code is timed against the pi_fclk rising edge, 500 ps
after its launch, because the front end samples it there. That check
includes the falling-edge toggle and the duty-cycle distortion of the
tree, which a check against the lane_clk falling edge would miss (Design
review, R1). The output budget holds every bit to 500 ± 40 ps ahead of
that edge at SS and at FF. A script of the project reports the
code-to-clock skew of each lane at SS and FF. lane_clkN's high time
enters the lead one for one, so the func SDC allows it 500 ± 2 ps at the
pin (lane_clk_high_tolerance, added to the setup and hold uncertainty
from lane_clkN to pi_fclkN), and the skew script widens its figures by
the same 2 ps.

Floorplan
---------

Utilization is the area of cells and macros over the area available to
the level, measured on the placed design after the clock tree and repair.
The top's available area is the die less the lane outlines. The targets
are 58% in the lanes and 52% at the top. An outline is sized from the
area of the scan netlist times the growth that placement, the tree and
repair add, plus the hold buffers on the SRAM inputs at the top.

The outlines come from scripts/floorplan.py, which reads the synthesized
netlists of both levels. The table gives the figures of the committed
outlines, from the lane's synthesis that lane-fe-1 was built from and the
top's synthesis of top-route-7.

.. list-table::
   :header-rows: 1

   * - Item
     - Lane
     - Top
   * - synthesized cells
     - 18,937 cells, 2,364 um²
     - 17,905 cells, 2,322 um²
   * - scan netlist (SDFHx1 in place of plain flops)
     - 1,818 scan flops, 2,497 um²
     - 3,832 scan flops, 2,601 um²
   * - growth in placement, tree and repair (the lane at RTL freeze, checks-6)
     - 1.126
     - 1.126
   * - hold buffers on the SRAM inputs
     -
     - 266 um²
   * - placed cells expected
     - 2,811 um²
     - 3,195 um²
   * - SRAMs, 8 × 702.2 um² and 1,404.5 um²
     -
     - 7,022 um²
   * - outline or available area
     - 49.68 × 97.20 um die, 4,692 um² core, 59.9%
     - 28,008 um² of the 447.12 × 149.04 um die, 36.5%

The lane's outline is the shape on its grid within the 4,990 um² area goal
that gives the smallest planned top, which puts it 1.9 points over its
target (lane-fp-2). The top's height is set by the strip that routes, not
by its content, so the top stays far under its target (see Attempts at
the goal below).

Outline
~~~~~~~

The SRAMs are placed upright only (R0, R180, MX or MY), never turned by
90 degrees, because the kit's fins and gates run one way. An upright
fakeram_256x64 is 16.72 um wide and 42.0 um tall with its pins on the
west edge (M4), and it blocks M1 to M4. A lane blocks M1 to M6, so over
the lanes the top has only M7, which runs north and south. Every wire
that runs east or west must therefore pass through the strip above the
lanes, and over a tap SRAM only on M6 or in the band of rows below it.

The die of top-route-6 held lanes of 49.248 × 103.68 um with a 4.32 um
channel after each lane, a 45.36 um strip and a 22.90 um east column. It
was 447.12 × 149.04 um (66,639 um²) with the top at 39.3%. The die now
holds the 49.68 × 97.20 um lane in the row described below.

Smallest outline
^^^^^^^^^^^^^^^^

The outline goal is 59,600 um², the top's placed content (about 3,100
um² of cells and 7,022 um² of SRAM) at 52% with each lane at its own
4,990 um² goal. The lane is now 49.68 × 97.20 um. You find the smallest
3:1 die that holds the eight lanes abutting on the south edge, a tap
SRAM upright above the west end of each lane, and the 256x128 with the
ripple receiver in an east column, as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - eight lanes, abutting
     - 8 × 49.68 = 397.44
     - 97.20
   * - trunk channel between lanes 3 and 4: core_clk and core_rst_n
       pins, the BUFx24 pin buffer (1.62) with its two end caps, the M5
       supply pair 1.12 in from its east side, on the lanes' 0.432 grid
     - 2.16
     -
   * - east column: history SRAM and its pin channel
     - 16.72 + 2.58 = 19.30
     -
   * - tap SRAM above its lane, its top at the die edge
     -
     - 42.00
   * - band between the lanes and the tap SRAMs
     -
     - b

The width needs W ≥ 418.90 um, so H = W / 3 ≥ 139.63 um, which the
0.27 um rows round to 139.86 um. The height needs H ≥ 139.20 + b. The
smallest die is therefore 419.58 × 139.86 um (58,682 um²) with a band of
0.58 um, and every further row costs about 230 um². The goal allows
H ≤ 140.94 um, so the band can be at most 1.63 um. The band carries
about 47 east-west tracks per um of height after the router's reserve
(M2, M4 and M6), and the M6 over one tap SRAM about 520.

Attempts at the goal
^^^^^^^^^^^^^^^^^^^^

Three arrangements were tried and judged at global route (run
top-outline-1, runs/top_outline_1.rst). You write an attempt's files
with scripts/floorplan.py ``--arrangement row`` or ``columns``,
``--strip`` and ``--top-out``, and pass them to the flow with DIE_AREA,
CORE_AREA and FOOTPRINT_TCL on the make command line. The power grid
and the channel rows follow the placed lanes.

Attempt 1 keeps today's 45.36 um strip with abutting lanes. Attempt 3 cuts
the band below the tap SRAMs to 1.10 um (strip 43.20 um). Both place the
SRAMs as follows (widths in um, not to scale)::

   +---+------+---+------+---+------+---+------+--+---+------+---+------+---+------+---+------+------+
   |T0 |      |T1 |      |T2 |      |T3 |      |  |T4 |      |T5 |      |T6 |      |T7 |      |      |
   |   |      |   |      |   |      |   |      |  |   |      |   |      |   |      |   |      |  H   |
   +---+------+---+------+---+------+---+------+  +---+------+---+------+---+------+---+------+      |
   |  lane 0  |  lane 1  |  lane 2  |  lane 3  |c |  lane 4  |  lane 5  |  lane 6  |  lane 7  +------+
   |  49.68   |          |          |          |  |          |          |          |          |  rs  |
   +----------+----------+----------+----------+--+----------+----------+----------+----------+------+
   T: tap SRAM, 16.72 x 42, MY; H: history SRAM; c: 2.16 trunk channel

Attempt 2 moves all nine SRAMs into two pairs of columns at the ends of
the row, with lanes of 40.176 × 123.12 um and a 17.82 um strip::

   +------+---+------+---------------------------------------+--+-------------------+------+---+------+
   |      |   |      | strip, 17.82                             |  |                   |      |   |  H   |
   |      |   |      +---------+---------+---------+---------+  +---------+---------+  T6  |   |      |
   |  T1  | c |  T3  | lane 0  | lane 1  | lane 2  | lane 3  |c | lane 4   ...  7   |  T5  | c +------+
   |  T0  |   |  T2  | 40.176  |         |         |         |  |                   |  T4  |   |  T7  |
   +------+---+------+---------+---------+---------+---------+--+-------------------+------+---+------+
   T: tap SRAMs stacked from the south, pins facing the logic channel c between the columns

None of them routed:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Die (um)
     - Area (um²)
     - Top utilization
     - Global route overflow
     - Setup WNS at global route (ps)
   * - 1, abutting lanes, 45.36 um strip
     - 427.68 × 142.56
     - 60,970
     - 45.9%
     - 12,693
     - -192.8
   * - 2, SRAM columns at both ends
     - 422.82 × 140.94
     - 59,592
     - 52.2%
     - 377,680
     - -870.3
   * - 3, 43.20 um strip
     - 421.20 × 140.40
     - 59,136
     - 50.0%
     - 77,801
     - -482.4

The cause is the east-west traffic over the tap SRAMs of lanes 5 and 6.
The broadcast registers, split by half-row, sit near the middle of the
strip, so the 128-bit read word runs from the history SRAM in the east
column to the middle and the copy for lanes 4 to 7 runs back east. About
700 nets cross each of those SRAMs, against about 490 before the split,
while the SRAM and a band of 1.10 to 3.26 um offer about 560 to 660
tracks. In attempt 2 no SRAM blocks the strip, but 840 to 1,040 nets
cross each cut of a 17.82 um strip, whose three east-west layers hold
about 1,100 tracks before the cells take their share.

Guides that hold each bank controller beside its SRAM do not lower the
count, and the same arrangement with the largest band that the goal
allows (1.63 um) left 71,939 over. Strips of 48.60 um and 49.68 um
(63,773 and 64,721 um²) left 37 and 17 gcells over SRAM 6. The die_area
goal therefore stays a listed miss.

The flow's own global route, with its repair, then took the same row at
two taller strips (top-row-1, runs/top_row_1.rst). A 50.76 um strip
(443.88 × 147.96 um, 65,676 um²) left one GCell over on M2 under tap
SRAM 5 after 50 iterations, and a 51.84 um strip routed without
overflow. The die is therefore 447.12 × 149.04 um (66,639 um²), the
same outline as before with the lanes abutting, the 2.16 um trunk
channel and a 47.52 um east column, and the top is at 36.1% after
placement. You write its files with ``make floorplan-files``, which
passes ``--arrangement row --strip 51.84``.

The tap SRAMs sit flush with the north edge, 9.74 um above the lanes. The
first detailed route of this die stopped on the history SRAM's pins,
whose way out was blocked by an M5 supply pair 0.5 um west of them
(top-route-7). The generator therefore keeps every SRAM's pin edge clear
of the M5 pairs. It moves the history SRAM west until its pins lie at
least 3 um east of the pair west of them, in steps of two sites until an
M5 track is centred on the pin edge, and puts its y on the M4 grid, so
that each 24 nm pin lies on an M4 track (top-route-8: off that grid,
detailed route found no path to 120 of its pins). Tap SRAMs 4 to 7,
whose pins lay 0.79 um from a pair, move 1.62 um east of their lanes'
west ends.

Placement
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Object
     - Place (lower-left corner, um)
     - Orientation
   * - lane N
     - (49.68N, 0) for lanes 0 to 3 and (49.68N + 2.16, 0) for lanes 4 to
       7, touching the south edge
     - R0
   * - tap-bank SRAM N
     - (x of lane N, 106.944) for lanes 0 to 3 and (x of lane N + 1.62,
       106.944) for lanes 4 to 7, flush with the north edge, above the
       west end of lane N with its pins facing east
     - MY
   * - tap-bank controller N
     - strip, east of SRAM N beside its pins, above lane N
     -
   * - delay line
     - strip, above lanes 4 and 5
     -
   * - window register, copy for lanes 0 to 3
     - strip, above lanes 2 and 3
     -
   * - window register, copy for lanes 4 to 7
     - strip, above lanes 4 and 5
     -
   * - history repeater copies
     - strip, both at the middle of the row, each at the inner end of
       its own four lanes
     -
   * - ring register file
     - strip, above lanes 6 and 7
     -
   * - history SRAM
     - (426.924, 64.56), flush with the north edge of the east column,
       its east edge 3.48 um inside the die
     - R0
   * - history collector, write and output registers
     - the east column west of the history SRAM's pins (x = 399.6 to
       426.9) and the strip above lane 7
     -
   * - ripple receiver and FIFO
     - east column, south end, beside the rs pins
     -
   * - ring link
     - east column, under the history SRAM, beside the ring pins
     -

Both SRAM macros have their pins on the west edge, with the read data at
the south end. MY turns the pins of a tap-bank SRAM to the east, towards
its controller in the strip, and keeps its read data at the south end,
nearest its lane. The history SRAM in R0 faces west, towards the east
column's logic. The lanes sit in lane order in orientation R0, so their
south pins are already in the neighbors' order. Inside a lane the votes enter
from the south and the window, history and bank words from the north. The
FIR and the taps sit in the middle, and the code path and the lane_clk
logic in the south-east corner beside the front-end pins.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and layer
     - Order
   * - dspN_votes, dspN_code, lane_rst_nN, lane_clkN, feN_code, pi_fclkN
     - south, under lane N, on the layer and track of the lane pin (M3
       and M5)
     - west to east: votes 0 to 111, code 0 to 7, lane_rst_n, lane_clk,
       fe_code 0 to 3, pi_fclk, fe_code 4 to 7
   * - core_rst_n, core_clk
     - south, channel between lanes 3 and 4, M5
     - core_rst_n at x = 199.02 um, core_clk at 199.26 um
   * - rs_rst_n, rs_data, rs_clk
     - south, east column (x = 400.6 to 446.1 um), M3 and M5
     - rs_rst_n, rs_data 0 to 7, rs_clk, rs_data 8 to 15
   * - ring_*
     - east, under the history SRAM (y = 20.0 to 59.0 um), M4 and M6
     - south to north: ring_clk, ring_rst_n, ring_in_valid, ring_in_data
       0 to 7, ring_out_valid, ring_out_data 0 to 7
   * - scan_in, scan_out
     - north, M3 and M5
     - scan_in and scan_out of each chain side by side, the chains of
       lane N over lane N east of its tap SRAM, chains 40 to 45 over the
       east column
   * - scan_en
     - north, above the trunk channel, M5
     -

Because the lanes abut the south edge, a die pin sits directly below its
lane pin. flow/scripts/pins.tcl writes the order. Pins are spread evenly
over their section of an edge, alternating between M3 and M5 on the north
and south edges and between M4 and M6 on the east and west edges, and a
pin that would land on a supply strap moves two layers down. Where an
edge's outer rail lies within 0.1 um of a pin's inner end, as on the
top's south and north edges (the core starts 0.27 um inside the die), the
grid's M2-to-M5 via stacks put an M3 pad under each M5 strap on that rail:
there a pin within an M5 strap's band keeps its layer, M3 pins too, and
moves along the edge to the nearest track clear of the band (scan_en this
way goes to M5 at x = 199.50 um). A lane's 131 south pins and 470 north pins then
have at least two tracks each on its 49.68 um edges. From west to east
the lane's north pins are the history group and ripple_window, core_clk
(x = 27.6 um), then core_rst_n, the bank group, configuration, status and
scan. North pins on M3 are meant to stay east of x = 18.3 um, clear of
the tap SRAM that covers M1 to M4 over the lane's west end, and those on
M5 run along the whole edge (lane-fp-2). West of that line 21 pins
(history_word 1 to 5, 53 to 58 and 106 to 110, ripple_window 26 to 30)
land on an M5 strap and move to M3 all the same, and so does the lane's
core_clk pin; the top reaches them under the SRAM's south edge.

Clock structure
---------------

core_clk enters at the south edge in the channel between lanes 3 and 4,
which is the middle of the lane row (x = 198.8 um). A trunk runs north
through that channel to the band under the SRAM row, 94.8 um. A balanced
spine runs along the band and splits three times, at the channels between
lanes 1 and 2 and between lanes 5 and 6, then at the channels between
lanes 0 and 1, 2 and 3, 4 and 5, and 6 and 7. It ends at each lane's
core_clk pin, 175.7 um from the trunk on every branch. The top's own
register clusters hang on the spine beside them.

.. list-table::
   :header-rows: 1

   * - Budget
     - core_clk
     - lane_clkN
   * - insertion delay from the block pin, limit
     - 600 ps
     - 600 ps
   * - top, pin to lane pin
     - 250 ps
     - a few ps, the pins abut
   * - lane, pin to registers
     - 300 ps
     - about 100 ps
   * - margin
     - 50 ps
     - about 500 ps
   * - skew, limit
     - 100 ps across top and lanes
     - 80 ps in each lane
   * - skew, split
     - 50 ps in the lane tree, 50 ps for the spine and the top
     - all in the lane

The top balances its own registers to 550 ps, the spine's 250 ps plus the
lane's 300 ps, so that a top register and a lane register see the same
clock within the limit. The SRAM clock pins are left out while the tree
is built and balanced on registers, because their timing views are
typical only. Each is then connected to the register tree at a node
beside its controller. The SRAM then sees about the clock of the
registers that drive it and take its data. Hold on the SRAM inputs is fixed with
the hold buffers counted in the top's area.

Each lane_clk tree is small and sits in the lane's south-east corner
beside the front-end pins. It drives the code FIFO read side, the slip
counters, the reset synchronizers and the flops of forwarded_clock, a few
dozen flops. The code flops and both toggle flops hang on one leaf net,
so the insertion delay cancels between code and clock. A deeper tree
would add rise and fall asymmetry, which moves the falling edge against
the rising one and so moves pi_fclk against the code. rs_clk and ring_clk
have small trees in the east column.

Power grid
----------

The lane has M1 and M2 rails along its rows, M5 straps 0.12 um wide and
M6 straps 0.288 um wide, each in VDD and VSS pairs on a 5.4 um pitch. The
M6 straps cross the whole lane and are its supply pins. The lane routes
signals on M2 to M6.

The top repeats the rails in its own rows. Its M5 straps (0.12 um, the
two of a pair 0.078 um apart) run in pairs at an eighth of the lane pitch
and connect to the SRAMs' M4 supply pins, which cross each macro. Each
strap's centre lies 0 or 18 nm past a multiple of 36 nm, so that the M3
tracks beside the 90 nm M3 pads of its via stacks down to the rails stay
27 nm from them (the manual's tip-to-side rule asks 25 nm from the pad's
34 nm edge, M1-M3 Design Rules), but for the VDD strap of the pair that
pdngen adds east of the history SRAM (x = 445.836 um), where an M3
routing blockage closes the one track that would lie 18 to 25 nm from
its pads. Its M6 straps (0.288 um, 10.8 um
pitch) cover its own area and end at the lanes. M7
straps (0.544 um, 10.8 um pitch) run north and south over the whole core
height, over the lanes as well, and connect to the lanes' M6 pins. The
M7 straps are the top's supply pins. The grid and the signals stay on M7
and below, so the layers above it are left to the parent's grid.

The static drops of the two levels add, and the 3% per rail is shared
between them. The lane takes 0.5%. Its cells sit at most 2.7 um of M2
rail from an M5 strap, and its current reaches its pins over short
straps. The top takes 2.5%, because it carries the current of all eight
lanes and its own from its M7 pins down to the lane pins. Sign-off feeds
each level at its own supply pins, the lane at M6 and the top at M7. The
SRAMs count 1.5 mW for each 256x64 and 3.0 mW for the 256x128, 15 mW in
all, on top of the cell power of the workload run.

Scan
----

Each chain runs on one clock, and scan_en selects shift. The numbering is
that of Scan in the interface specification.

.. list-table::
   :header-rows: 1

   * - Level
     - core_clk chains
     - Other chains
   * - lane
     - 0 to 3, equal lengths
     - 4 on lane_clk
   * - top
     - 40 to 43
     - 44 on rs_clk, 45 on ring_clk

The top connects the five chains of each lane straight to its pins, and
no chain crosses a level, and the flow stitches the top's six chains.
No chain ends on the first stage of a synchronizer, because that flop can
capture a metastable value and would drive scan_out directly. The flops
of forwarded_clock are plain kit flip-flops without scan and stay out of
the chains, which keeps the code and clock paths identical. The SRAMs are
not scanned. In shift mode every clock_gate is open through its
test_enable (scan_en), and every clock runs at 100 MHz.
