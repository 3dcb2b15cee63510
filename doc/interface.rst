Interface
=========

This document gives what you see at the ports and through the register
ring of ``jitter_canceller`` and of its lane partition ``canceller_lane``.
Every number and rule that a testbench needs is stated here once.
Times are in core_clk cycles unless a unit is given. ``TAPS`` is the
number of taps per bin (16).

Top-level ports
---------------

N is the lane number, 0 to 7. All inputs that belong to a clock are
sampled on its rising edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - 1.0 GHz datapath clock
   * - core_rst_n
     - in
     - 1
     - async
     - core domain reset, active low
   * - dspN_votes
     - in
     - 112
     - core_clk
     - 56 ternary phase-detector votes of lane N
   * - dspN_code
     - in
     - 8
     - core_clk
     - CDR base code of lane N
   * - lane_clkN
     - in
     - 1
     -
     - 1.0 GHz divided recovered clock of lane N
   * - lane_rst_nN
     - in
     - 1
     - async
     - lane N front-end domain reset, active low
   * - feN_code
     - out
     - 8
     - pi_fclkN
     - corrected code to the phase interpolator of lane N
   * - pi_fclkN
     - out
     - 1
     -
     - forwarded clock of lane N
   * - rs_clk
     - in
     - 1
     -
     - 500 MHz clock of the ripple-sensor ADC
   * - rs_rst_n
     - in
     - 1
     - async
     - ripple domain reset, active low
   * - rs_data
     - in
     - 16
     - rs_clk
     - two ripple samples per rs_clk cycle
   * - ring_clk
     - in
     - 1
     -
     - 100 MHz register ring clock
   * - ring_rst_n
     - in
     - 1
     - async
     - ring domain reset, active low
   * - ring_in_data, ring_in_valid
     - in
     - 8, 1
     - ring_clk
     - request bytes
   * - ring_out_data, ring_out_valid
     - out
     - 8, 1
     - ring_clk
     - response bytes
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - scan_in, scan_out
     - in, out
     - 46, 46
     - each chain's clock
     - scan chains (see Scan)

Lane partition ports
--------------------

``canceller_lane`` has on its south edge ``dsp_votes[111:0]``,
``dsp_code[7:0]``, ``lane_clk``, ``lane_rst_n``, ``fe_code[7:0]`` and
``pi_fclk``, with the meaning of the top's ports of its lane. On its north
edge it has ``core_clk``, ``core_rst_n`` (the top's synchronized core
reset, registered on core_clk), ``ripple_window[8*TAPS-1:0]`` (sample k in
bits ``[8k+7:8k]``, sample 0 the newest), the history, bank, configuration
and status groups below, and ``scan_en``, ``scan_in[4:0]`` and
``scan_out[4:0]``. Every lane input is captured in a port register and
every lane output is driven by a register.

Codes and votes
---------------

A vote is two bits, ``dspN_votes[2i+1:2i]`` for vote i (0 to 55). The
value 01 is an up vote (+1), 10 a down vote (-1), and 00 and 11 count as
zero. The phase error of a cycle is ``e = ups - downs``, from -56 to +56.
A positive error means that the prediction subtracted from the code was
too small.

``dspN_code`` is an unsigned 8-bit phase code that wraps modulo 256.
``feN_code`` is ``dspN_code`` minus the lane's ripple prediction, modulo
256. With every tap at zero, ``feN_code`` repeats ``dspN_code`` with a
fixed latency.

Ripple samples
--------------

Each ripple sample is an 8-bit two's-complement value. ``rs_data[7:0]``
is the earlier sample of a pair and ``rs_data[15:8]`` the later one. The
ADC sends a pair on every rs_clk rising edge while ``rs_rst_n`` is high.

Front-end output
----------------

``feN_code`` changes on the lane_clkN rising edge. ``pi_fclkN`` has the
frequency of lane_clkN and rises at the lane_clkN falling edge, so every
code bit changes 500 ps ahead of the pi_fclkN rising edge at which the
front end samples it. That lead is lane_clkN's high time, which must be
500 ± 2 ps at the block's pin. While ``lane_rst_nN`` is low (after its
synchronizer), ``feN_code`` is 0 and ``pi_fclkN`` is low.

Code FIFO and slips
-------------------

Each lane writes one code into its code FIFO on every core_clk cycle and
reads one on every lane_clkN cycle. The read side sees the fill ``f``
(codes written and not yet read, through its two-stage pointer
synchronizer) and on each lane_clk edge:

.. list-table::
   :header-rows: 1

   * - Fill seen
     - Action
     - Counted as
   * - 0
     - ``feN_code`` keeps the last code
     - repeat
   * - 1 or 2
     - the oldest code goes out
     -
   * - 3 or more
     - the oldest code is dropped and the next one goes out
     - drop

Until the first code has arrived after a reset of either side, the read
side holds 0 and counts nothing. The repeat and drop counts are 8-bit
counters that wrap, readable through the ring.

Ripple FIFO and slips
---------------------

The ripple FIFO holds eight words of two samples. Its read side sends one
sample per core_clk cycle to the delay line. With ``f`` the number of
samples written and not yet read, as seen through the read side's
two-stage synchronizer:

.. list-table::
   :header-rows: 1

   * - Fill seen
     - Action
     - Counted as
   * - 0
     - the last sample is sent again
     - repeat
   * - 1 to 4
     - the oldest sample is sent
     -
   * - 5 or more
     - the oldest sample is dropped and the next one is sent
     - drop

After a reset of either side the read side sends 0 until the first word
arrives, and counts nothing meanwhile. The edge at which the first word
arrives takes the action of the table and is counted.

Delay line, window and sample index
-----------------------------------

The delay line delays the sample stream by ``ALIGN`` cycles (0 to 63).
Its output ``d[n]`` enters the window register, which holds the ``TAPS``
newest aligned samples. The window is broadcast to all eight lanes. The
sample index ``n`` counts samples entering the window register, from 0
for the first one after the core reset ends, modulo 4096.

Lane function
-------------

Each lane works on core_clk. Let ``t`` number the core_clk edges at which
the lane's port registers capture their inputs, and write ``V[t]``,
``B[t]`` and ``X[t]`` for the votes, base code and window captured at edge
``t`` (``X_k[t]`` is window sample k, ``X_0`` the newest, with index
``n(t)``). ``W_k[t]`` is tap k after edge ``t``.

Prediction and code
   ``P[t] = clamp(floor((sum_k W_k[t] * X_k[t] + 2^15) / 2^16), -128, 127)``
   and ``c[t] = (B[t] - P[t]) mod 256``. Code ``c[t]`` is written into the
   code FIFO at edge ``t + 4``.

Error step
   ``s[t] = sign(e[t]) * (|e[t]| >> mu)``, with ``e[t]`` from ``V[t]`` and
   ``mu`` from the lane's configuration. The shift acts on the magnitude,
   so a zero-mean error gives no drift.

Ternary history sign
   ``tern(x) = +1`` if ``x > DEADZONE``, ``-1`` if ``x < -DEADZONE``, and
   ``0`` otherwise.

Tap update
   At every edge ``u`` at which the lane adapts,
   ``W_k[u] = sat16(W_k[u-1] + tern(d[n(u-4) - D - k]) * s[u-4])``, where
   ``sat16`` clamps to -32768 to 32767 and ``D`` is the lane's loop latency.
   A sample from before the last core reset (until 4,096 samples have
   entered the window since it, an index that would be below 0) counts as
   ``d = 0``, so its sign is 0. At other edges the taps keep their value,
   apart from swap loads and ring writes.

The lane adapts at edge ``u`` when all of these hold: ``ADAPT`` is set,
the lane has taken three history loads since its core reset, it has seen
``bank_ready`` high since its core reset, and ``u`` is not a frozen edge
of a bin swap. It adapts from the second edge after it captures
``bank_ready`` high and from the second edge after its third history
load.

Phase bins and hysteresis
-------------------------

Bin ``b`` holds codes ``4b`` to ``4b+3``. After a core reset the lane
holds bin 0 with every tap at zero, which equals the cleared SRAM. The
lane leaves its held bin ``b`` when the captured base code ``c`` is outside
the bin by more than ``HYST`` codes, ``(c - 4b + HYST) mod 256 >= 4 +
2*HYST``, and then requests bin ``c[7:2]``. A lane has one swap in flight.
The swap ends at the edge at which the lane has loaded word 3 and captured
the fourth ``bank_wnext`` since its copy (G + 6), and the base code
captured at that edge is the first one evaluated for a new bin.

Bin swap
--------

The lane raises ``bank_swap`` with ``bank_bin`` one edge after it captures
a base code outside its held bin, and holds both until it captures
``bank_grant``. Call ``G`` the edge at which the lane captures
``bank_grant``; ``bank_swap`` falls at G + 1. An idle controller
registers ``bank_grant`` at the first edge at which it sees
``bank_swap``, so G is three edges after the edge at which the lane
captured the code outside its bin. A lane that requests again as its
swap ends captures the next grant at G + 9.

.. list-table::
   :header-rows: 1

   * - Edge
     - Lane
     - Controller and SRAM
   * - G - 1
     -
     - registers ``bank_grant`` and the read of new word 0
   * - G + 1
     - copies the taps ``W[G]`` to the write-back register; no update
     - reads words 1 to 3 on the following edges
   * - G + 2 to G + 5
     - captures ``bank_rvalid`` with words 0 to 3
     -
   * - G + 3 to G + 6
     - loads taps ``4j`` to ``4j+3`` of word j; no update
     -
   * - G + 4 to G + 7
     - adapts again from G + 7
     - writes the old bin's words 0 to 3 from the write-back register

The swap freezes adaptation at edges ``G + 1`` to ``G + 6``, a pause of
six cycles. The FIR keeps running: its taps change word by word at edges
``G + 3`` to ``G + 6``. Word j of bin b is SRAM address ``4b + j``; tap
``4j + i`` is bits ``[16i+15:16i]``. With ``TAPS`` below 16 the unused
taps read as zero.

The controller grants nothing and serves no ring access while it is in
reset and during the SRAM clear that follows; a swap request and a ring
access both wait for ``bank_ready``. After that, the controller grants a
swap at its first idle edge with no ring access waiting. A ring access that arrives while a swap is requested but not
granted is served first, so the request waits at most one access. A
swap's write-back ends before the controller takes anything else.

Ring accesses to tap banks
--------------------------

The controller serves a ring access to its bank only when idle and after
``bank_ready``. The held bin of each lane is known to the controller from
the swaps that it granted.

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome
   * - read of a bin that the lane does not hold
     - the SRAM word, at the time of the read
   * - write to a bin that the lane does not hold
     - the SRAM word is read, the tap merged and the word written back
   * - read of the held bin
     - the lane's live tap as of the edge at which the lane captures
       ``bank_flush``; the controller writes the four live words into the
       SRAM and returns the tap
   * - write to the held bin
     - the lane's tap register takes the value (a ring write wins over the
       update of the same edge); the SRAM word is refreshed by the next
       write-back
   * - access to tap index TAPS or above
     - reads 0, writes are ignored, status OK

Because the controller finishes a ring access before it grants a swap,
a write to the held bin always reaches the tap registers before the
swap copies them, and it is never lost.

Lane bank group
---------------

.. list-table::
   :header-rows: 1

   * - Port (lane)
     - Dir
     - Width
     - Function
   * - bank_ready
     - in
     - 1
     - controller out of reset and SRAM cleared
   * - bank_swap
     - out
     - 1
     - swap request, held until ``bank_grant`` is captured
   * - bank_bin
     - out
     - 6
     - requested bin, valid with ``bank_swap``
   * - bank_grant
     - in
     - 1
     - one-cycle grant of the swap
   * - bank_rvalid
     - in
     - 1
     - ``bank_rdata`` holds the next word of the new bin
   * - bank_rdata
     - in
     - 64
     - word of the new bin; bits [15:0] carry a live-tap write value
   * - bank_wdata
     - out
     - 64
     - current word of the write-back register
   * - bank_wnext
     - in
     - 1
     - advance ``bank_wdata`` to the next word, one edge after capture
   * - bank_flush
     - in
     - 1
     - copy the live taps to the write-back register without a pause
   * - bank_lwrite
     - in
     - 1
     - live-tap write: tap ``bank_ltap`` takes ``bank_rdata[15:0]``
   * - bank_ltap
     - in
     - 4
     - tap index of a live-tap write

``bank_wdata`` shows word 0 after each copy (swap or flush) and advances
to word ``i+1`` one edge after the lane captures ``bank_wnext``.

History bus
-----------

The history SRAM holds 4,096 aligned samples as 256 words of 16. Word
``w`` holds samples ``16w`` to ``16w+15``, sample ``16w+j`` in bits
``[8j+7:8j]``. The top runs a 16-cycle frame: slot 0 writes the word
just collected, slots 1 to 8 read one word each for lanes 0 to 7, slot 9
serves a ring read, and slots 10 to 15 are idle.

.. list-table::
   :header-rows: 1

   * - Port (lane)
     - Dir
     - Width
     - Function
   * - history_word
     - in
     - 128
     - history word, valid in the cycle of ``history_load``
   * - history_phase
     - in
     - 4
     - position in the word of the lane's next update sample, valid in
       the cycle of ``history_load``
   * - history_load
     - in
     - 1
     - the word on the bus is this lane's

The lane keeps the ternary signs of three words (48 samples). When it
captures ``history_load``, it shifts the oldest word out and the new word
in, converting samples to signs with its dead zone. Lanes 0 to 3 and
lanes 4 to 7 are driven from separate copies of the bus, each of which
changes only in its own lanes' slots, so a lane must not use the word or
the phase in any other cycle. The word and phase
sent to lane N in its slot are those that make the lane's sign slice at
each update equal ``tern(d[n(u-4) - D - k])``. The top sends every lane
a load in its slot of every frame. A word not written since the core
reset is sent as zeros, as a HIST read of it returns 0, so unknown SRAM
contents never reach a lane and samples from before the core reset have
sign 0. In a frame without a load, which happens only before the lane's
first load after a core reset, the slice runs on past the end of the
buffer and reads signs 0. The smallest D that the
schedule allows is given in the plan; D below it is not supported.

Lane configuration and status
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port (lane)
     - Dir
     - Width
     - Function
   * - cfg_adapt
     - in
     - 1
     - adaptation enable
   * - cfg_mu
     - in
     - 3
     - step shift mu
   * - cfg_deadzone
     - in
     - 7
     - dead zone of the history sign
   * - cfg_hyst
     - in
     - 2
     - bin hysteresis in codes
   * - stat_bin
     - out
     - 6
     - held bin
   * - stat_swaps
     - out
     - 16
     - completed swaps, wraps
   * - stat_repeats
     - out
     - 8
     - code FIFO repeats, wraps
   * - stat_drops
     - out
     - 8
     - code FIFO drops, wraps

``cfg_adapt`` captured at edge ``u - 2`` enables the update at ``u``,
``s[t]`` takes the ``cfg_mu`` captured at ``t + 2``, the base code
captured at ``t`` is judged with the ``cfg_hyst`` captured at ``t - 1``,
and a history word is converted with the ``cfg_deadzone`` captured at the
same edge.

``stat_repeats`` and ``stat_drops`` are counted on lane_clk and reach
core_clk as Gray codes through two-stage synchronizers, so a read can
lag the count by a few cycles.

Register ring
-------------

Packets
~~~~~~~

A request is five bytes on five consecutive ring_clk cycles with
``ring_in_valid`` high: a command byte (bit 7 set for a write, other bits
zero), the address high and low bytes, and the write data high and low
bytes (ignored in a read). A cycle with ``ring_in_valid`` low inside a
request discards it. The node answers with three bytes on three
consecutive cycles with ``ring_out_valid`` high: a status byte, then the
read data high and low bytes (zero for a write and for status 0x01 or
0x02).

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0x00
     - done
   * - 0x01
     - the core side was in reset; nothing was done
   * - 0x02
     - no register at this address; nothing was done

Start the first request after ``ring_rst_n`` rises at the fourth ring_clk
edge or later; an earlier one may be ignored. Send the next request only
after the last byte of the response. A request that starts before that
is ignored and gets no response. While
the ring side is in reset the node ignores ``ring_in_*`` and keeps
``ring_out_valid`` low. An access whose core side is reset while it is
in flight is answered with status 0x01, and a write in it may or may not
have taken effect before the reset cleared it.

Register map
~~~~~~~~~~~~

Addresses and data are 16 bits. Registers reset with the core domain,
and RSLIP also with rs_rst_n.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - R
     - 0x4A43
     - block identifier
   * - 0x0001
     - ALIGN
     - RW
     - 0
     - [5:0] alignment delay in cycles
   * - 0x0002
     - READY
     - R
     -
     - [7:0] ``bank_ready`` of controllers 0 to 7
   * - 0x0003
     - RSLIP
     - R
     - 0
     - [7:0] ripple FIFO repeats, [15:8] ripple FIFO drops
   * - 0x0100 + 16N
     - LCTRL
     - RW
     - 0x0019
     - [0] ADAPT, [3:1] MU, [5:4] HYST
   * - 0x0101 + 16N
     - DEADZONE
     - RW
     - 2
     - [6:0] dead zone
   * - 0x0102 + 16N
     - DELAY
     - RW
     - 64
     - [11:0] loop latency D
   * - 0x0103 + 16N
     - LSTAT
     - R
     -
     - [5:0] held bin
   * - 0x0104 + 16N
     - SWAPS
     - R
     - 0
     - [15:0] completed swaps
   * - 0x0105 + 16N
     - CSLIP
     - R
     -
     - [7:0] code FIFO repeats, [15:8] code FIFO drops
   * - 0x4000 + i
     - HIST
     - R
     -
     - history sample i (0 to 4095), sign-extended
   * - 0x8000 + 1024N + 16b + k
     - TAP
     - RW
     - 0
     - tap k of bin b of lane N

A write to a read-only register changes nothing and is answered 0x00.
Bits outside the fields read 0 and ignore writes.

LCTRL resets to ADAPT = 1, MU = 4 and HYST = 1. Write DELAY while ADAPT is
0, and allow four frames (64 cycles) before setting ADAPT again, so that
the lane's sign buffer is refilled at the new D. A HIST read returns the
sample last written with that index, through slot 9 of the frame.

Resets
------

Each domain has an active-low reset. Every reset is synchronized on both
edges into each clock that it reaches, by two flip-flop stages; its
functional flip-flops use the result synchronously. The core reset is
synchronized once at the top and reaches the controllers and all eight
lanes through the same number of register stages, so that every core_clk
unit leaves reset in the same cycle.

Each crossing has a waiting side and a leading side: core_clk waits on
ring_clk, rs_clk and lane_clkN. The leading side's crossing logic is
reset by its own reset or by the waiting side's reset synchronized into
it. The waiting side's crossing logic is reset by its own reset or by the
leading side's crossing reset synchronized back. So the waiting side
leaves reset only after the leading side has been cleared, and no stale
request or pointer survives a reset of one side.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
     - Minimum low time
   * - core_rst_n
     - everything on core_clk: lanes' datapaths and taps (held bin 0,
       taps 0), controllers, SRAM clear (256 cycles, ``bank_ready`` low),
       registers to their reset values, delay line, history (a HIST
       read of a word not written since the reset returns 0); the core
       sides of all crossings and, through them, the code FIFO write
       pointers, the ripple FIFO and the ring handshake. An access in
       flight is answered with status 0x01.
     - 40 ns
   * - ring_rst_n
     - the ring link and the ring side of the handshake; the core side of
       the handshake abandons an access in flight without a response.
       A history read or tap access that has already been started still
       runs to its end in its unit, and the next access to that unit
       waits until it has ended. Registers keep their values.
     - 30 ns
   * - rs_rst_n
     - ripple capture, the ripple FIFO on both sides and RSLIP; the delay
       line receives 0 until new samples arrive
     - 6 ns
   * - lane_rst_nN
     - lane N's code FIFO on both sides, its slip counters, ``feN_code``
       (0) and ``pi_fclkN`` (low); the lane's datapath keeps adapting
     - 3 ns

The minimum low time covers the two synchronizer stages and the clearing
edge of the slowest clock that samples the reset: ring_clk for core_rst_n
and ring_rst_n, rs_clk for rs_rst_n, and lane_clkN for lane_rst_nN.

Scan
----

``scan_en`` selects shift. Each chain is clocked by one clock and shifts
at 100 MHz. ``scan_in[5N+c]`` and ``scan_out[5N+c]`` are chain c of lane
N: chains 0 to 3 on core_clk and chain 4 on lane_clkN. Chains 40 to 43 are
the top's core_clk chains, 44 its rs_clk chain and 45 its ring_clk chain.
A chain shifts in at ``scan_in`` and out at ``scan_out`` with an inversion
for each flip-flop whose cell has only an inverted output; the chain
order is given in the scan definition of each build. The lane partition
has ``scan_en``, ``scan_in[4:0]`` and ``scan_out[4:0]``.
