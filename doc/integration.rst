Jitter canceller integration
============================

``jitter_canceller`` is a hard block of the receiver of an octal 112G PAM4
link, built in the ASAP7 kit for 1.0 GHz. It sits between the receiver's
DSP and its eight phase interpolators. For each lane it takes the
phase-detector votes and the CDR base code from the DSP, subtracts a
prediction of the jitter that supply ripple causes, and sends the
corrected code to the lane's phase interpolator with a forwarded clock. A
ripple-sensor ADC feeds the block over a 16-bit bus, and the register
ring reaches its configuration and status. The block holds eight
placements of one hardened lane partition, ``canceller_lane``, with the
shared ripple path, nine SRAMs and the ring node around them.

This guide is for you as the owner of the receiver macro who places the
block, connects it and signs off around it. What the ports do and the
register map are given in the Interface specification, and the design
in the Jitter canceller specification. Both are cited below by section.

The lane partition is signed off by the sign-off tool (make-signoff-6,
a build of both levels from an empty build folder whose lane equals
release 1.2's). The top is not. Its delivered database is the top of
that build after its ECO (flow variant eco1), and its sign-off run in
that build ended in SIGNOFF OPEN: timing at every corner and mode, the
front-end window, slew, LVS, routing, DRC as sign-off runs it and IR
drop pass, and what is open is the die-area goal and two rows where the
sign-off tool misreads the abutting pins (see Open items). The
project's metal spacing check, which covers what sign-off's DRC deck
does not, finds M1 spacing markers at both levels at the router's via1
pads (see Open items). Figures of the top below name their runs.

Placing the block
-----------------

Outline and orientation
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 447.12 × 149.04 um (66,639 um²)
   * - standard-cell rows
     - x = 0 to 447.12 um, y = 0.27 to 148.77 um, 0.27 um rows
   * - orientation as built
     - R0, lanes along the south edge
   * - signal routing inside the block
     - M2 to M7
   * - supply straps across the whole die
     - M7 (north and south), the block's supply pins, see Power

Place the block in R0 with its south edge against the DSP and the front
ends. The block was built and checked in R0 only, and it must not be
turned by 90 degrees, because the kit's fins and gates run one way.
Keep the block's origin on your routing grid, so that its pins stay on
your M3 to M6 tracks. The block uses the layers from M1 to M7 for its
signals and its grid. Route nothing of your own on M7 and below over the
block. M8 and above are yours, and your grid feeds the block's M7 straps
from them (see Power).

Lanes and macros
~~~~~~~~~~~~~~~~

The eight lanes (``u_lane0`` to ``u_lane7``) are instances of the same
hardened ``canceller_lane`` and sit side by side on the south edge in
lane order, lane 0 at the west end. They abut but for a 2.16 um trunk
channel between lanes 3 and 4, which carries the core_clk and core_rst_n
pins and the core_clk pin buffer. A tap-bank SRAM sits above the west end
of each lane, and the history SRAM and the ripple receiver fill the east
column. The rest of the top's logic is in the strip above the lanes and
in the east column.

.. list-table::
   :header-rows: 1

   * - Object
     - Lower-left corner (um)
     - Size (um)
     - Orientation
   * - lane N, N = 0 to 3
     - (49.68N, 0)
     - 49.68 × 97.20
     - R0
   * - lane N, N = 4 to 7
     - (49.68N + 2.16, 0)
     - 49.68 × 97.20
     - R0
   * - trunk channel
     - (198.72, 0)
     - 2.16 wide
     -
   * - tap-bank SRAM N (fakeram_256x64), N = 0 to 3
     - (49.68N, 106.944)
     - 16.72 × 42.00
     - MY
   * - tap-bank SRAM N, N = 4 to 7
     - (49.68N + 3.78, 106.944)
     - 16.72 × 42.00
     - MY
   * - history SRAM (fakeram_256x128)
     - (426.924, 64.56)
     - 16.72 × 84.00
     - R0
   * - strip above the lanes
     - (0, 97.20)
     - 51.84 high
     -
   * - east column
     - (399.60, 0)
     - 47.52 wide
     -

A lane blocks M1 to M6 and an SRAM blocks M1 to M4 over its footprint.
The derivation of this floorplan is given in Floorplan of the Jitter
canceller specification.

South-edge neighbours
~~~~~~~~~~~~~~~~~~~~~

The DSP and the front end of lane N abut the block's south edge under
lane N. Each dspN and feN pin, and lane_clkN, lane_rst_nN and pi_fclkN,
lies on the lane pin that it connects to, on the same layer
and track, so the block adds no wire between its pin and the lane's. The
lane buffers these ports itself. A dsp input goes through an input
buffer to a port register, and each feN_code bit and pi_fclkN leaves
through the lane's forwarded-clock cells, a BUFx4 (SLVT) at each pin, in
the south-east corner of the lane.

Ring and scan pins
~~~~~~~~~~~~~~~~~~

The register ring enters on the east edge below the history SRAM, at
y = 20 to 59 um. The scan pins are on the north edge, each lane's chains
over that lane east of its tap SRAM, the top's chains over the east
column and scan_en above the trunk channel. Pin order gives every
position.

Ports
-----

N is the lane number, 0 to 7. An input that belongs to a clock is
sampled on its rising edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - core_clk
     - in
     - 1
     -
     - south, trunk channel
     - 1.0 GHz datapath clock
   * - core_rst_n
     - in
     - 1
     - async
     - south, trunk channel
     - core domain reset, active low
   * - dspN_votes
     - in
     - 112
     - core_clk
     - south, lane N
     - 56 ternary phase-detector votes of lane N
   * - dspN_code
     - in
     - 8
     - core_clk
     - south, lane N
     - CDR base code of lane N
   * - lane_clkN
     - in
     - 1
     -
     - south, lane N
     - 1.0 GHz divided recovered clock of lane N
   * - lane_rst_nN
     - in
     - 1
     - async
     - south, lane N
     - lane N front-end domain reset, active low
   * - feN_code
     - out
     - 8
     - pi_fclkN
     - south, lane N
     - corrected code to the phase interpolator of lane N
   * - pi_fclkN
     - out
     - 1
     -
     - south, lane N
     - forwarded clock of lane N
   * - rs_clk
     - in
     - 1
     -
     - south, east column
     - 500 MHz clock of the ripple-sensor ADC
   * - rs_rst_n
     - in
     - 1
     - async
     - south, east column
     - ripple domain reset, active low
   * - rs_data
     - in
     - 16
     - rs_clk
     - south, east column
     - two ripple samples per rs_clk cycle
   * - ring_clk
     - in
     - 1
     -
     - east
     - 100 MHz register ring clock
   * - ring_rst_n
     - in
     - 1
     - async
     - east
     - ring domain reset, active low
   * - ring_in_data, ring_in_valid
     - in
     - 8, 1
     - ring_clk
     - east
     - request bytes
   * - ring_out_data, ring_out_valid
     - out
     - 8, 1
     - ring_clk
     - east
     - response bytes
   * - scan_en
     - in
     - 1
     -
     - north, above the trunk channel
     - scan shift enable, low in functional mode
   * - scan_in, scan_out
     - in, out
     - 46, 46
     - each chain's clock
     - north
     - scan chains (see Scan)
   * - VDD, VSS
     - inout
     -
     -
     - M7 straps over the die
     - supply (see Power)

The block has 1,181 signal pins.

Pin order
---------

Pins are spread evenly over their section of an edge in the order below.
They alternate between M3 and M5 on the south and north edges and
between M4 and M6 on the east edge. On the south and north edges a pin
whose centre would lie between 0.14 um west of an M5 strap pair and
0.26 um east of it keeps its layer and moves along the edge to the nearest
track outside that band, since the grid's via stacks put an M3 pad under
each strap on the outermost rows' rails, 13 nm from an M3 pin's end; on
the east edge a pin that would land on an M6 strap moves to M4, so a
single pin can break the alternation. Positions are pin centres, read on
the delivered database of make-signoff-6 (``make pin-order``).

South edge, lane by lane
~~~~~~~~~~~~~~~~~~~~~~~~

Under each lane the DSP bits come first from the west, then the
front-end bits at the lane's east end. The front-end group spans 3.7 um,
with pi_fclkN between the two halves of the code. All lanes repeat the
same offsets from their west edge x0 (49.68N um for lanes 0 to 3 and
49.68N + 2.16 um for lanes 4 to 7), on a pitch of about 0.372 um.

.. list-table::
   :header-rows: 1

   * - Pins, west to east
     - Offset from x0 (um)
   * - dspN_votes[0] to dspN_votes[111]
     - 0.69 to 41.92
   * - dspN_code[0] to dspN_code[7]
     - 42.31 to 44.89
   * - lane_rst_nN
     - 45.26
   * - lane_clkN
     - 45.66
   * - feN_code[0] to feN_code[3]
     - 46.02 to 47.15
   * - pi_fclkN
     - 47.49
   * - feN_code[4] to feN_code[7]
     - 47.87 to 49.01

South edge, whole block
~~~~~~~~~~~~~~~~~~~~~~~

The lanes' groups run from lane 0 at the west end to lane 7. The core
clock and reset sit in the trunk channel between lanes 3 and 4, and the
ripple bus takes the east end of the edge, beside the ripple sensor.

.. list-table::
   :header-rows: 1

   * - Pins, west to east
     - x (um)
     - Layer
   * - lanes 0 to 3
     - 0 to 198.72
     - M3, M5
   * - core_rst_n
     - 199.02
     - M5
   * - core_clk
     - 199.26
     - M5
   * - lanes 4 to 7
     - 200.88 to 399.60
     - M3, M5
   * - rs_rst_n
     - 401.88
     - M3
   * - rs_data[0] to rs_data[7]
     - 404.41 to 422.11
     - M3, M5
   * - rs_clk
     - 424.62
     - M5
   * - rs_data[8] to rs_data[15]
     - 427.15 to 444.88
     - M3, M5

East edge
~~~~~~~~~

The ring pins run from south to north below the history SRAM.

.. list-table::
   :header-rows: 1

   * - Pins, south to north
     - y (um)
   * - ring_clk
     - 20.99
   * - ring_rst_n
     - 22.93
   * - ring_in_valid
     - 24.88
   * - ring_in_data[0] to ring_in_data[7]
     - 26.83 to 40.48
   * - ring_out_valid
     - 42.45
   * - ring_out_data[0] to ring_out_data[7]
     - 44.41 to 58.06

North edge
~~~~~~~~~~

Each chain's scan_in and scan_out sit side by side, chain by chain from
the west. Lane N's five chains are over lane N, east of its tap SRAM,
scan_en is above the trunk channel, and the top's six chains are over
the east column.

.. list-table::
   :header-rows: 1

   * - Pins, west to east
     - x (um)
   * - scan_in[5N], scan_out[5N] to scan_in[5N+4], scan_out[5N+4]
     - x0 + 21.39 to x0 + 46.28
   * - scan_en
     - 199.50 (M5)
   * - scan_in[40], scan_out[40] to scan_in[45], scan_out[45]
     - 401.81 to 427.93

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Function period
     - Shift period
   * - core_clk
     - core_clk pin
     - 1.0 ns
     - 10 ns
   * - lane_clkN
     - lane_clkN pin
     - 1.0 ns
     - 10 ns
   * - pi_fclkN
     - generated on the pi_fclkN pin from lane_clkN
     - 1.0 ns
     - 10 ns
   * - rs_clk
     - rs_clk pin
     - 2.0 ns
     - 10 ns
   * - ring_clk
     - ring_clk pin
     - 10 ns
     - 10 ns

The source clocks are asynchronous to each other. The latency and reset
figures of the Jitter canceller specification allow ±200 ppm on each.
pi_fclkN has the frequency of lane_clkN and rises at its falling edge,
so lane_clkN must have a high time of 500 ± 2 ps at its pin (a duty
cycle of 50 ± 0.2%), which Front-end window derives. In
the SDC it is a generated clock on its pin with edges 2, 3 and 4 of
lane_clkN. In functional mode each of those edges is also shifted by half
a period, which Front-end window explains.

Modes and constraints
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - scan_en
     - Timing
   * - func
     - constraints/jitter_canceller_func.sdc
     - held low by case analysis
     - setup and hold at SS, TT and FF
   * - shift
     - constraints/jitter_canceller_shift.sdc
     - held high by case analysis
     - every clock at 10 ns, setup and hold at SS, TT and FF

Both files set the periods and read constraints/jitter_canceller.tcl,
which is arranged by clock and interface. That file also reads the
sign-off tool's SDC helper to find the register that each port budget
counts from. At your level read the hand-off SDC of each mode instead,
in which those references are resolved (see Views).
flow/jitter_canceller/flow.sdc is for the implementation flow only. It
leaves scan_en free and the fe codes untimed, so do not sign off with it.

The corners are those of the kit's libraries: SS (0.63 V, 100 C), TT
(0.7 V, 25 C) and FF (0.77 V, 0 C). Setup uncertainty is 30 ps and hold
uncertainty 8 ps on all clocks in both modes. A 5% on-chip variation
derate applies to all cell and net delays, and the SRAMs carry a
further derate (see Estimates).

Crossings
~~~~~~~~~

The SDC declares no clock groups. Each crossing is bounded instead, so
that the bits of a Gray pointer, a toggle or a held word reach their
synchronizer within one destination period of each other:

- between core_clk and rs_clk, and between core_clk and ring_clk, in both
  directions, a set_max_delay of 1.0 ns with clock latency ignored and a
  false path for hold,
- from each reset pin into its first synchronizer stage, a set_max_delay
  of 1.0 ns and a false path for hold,
- between core_clk and lane_clkN, the same bound inside each lane, in the
  lane's constraints.

Do not add set_clock_groups -asynchronous between these clocks at your
level. It would remove the paths that these bounds check. If you read the
lanes flat from their netlists, add the lane's bounds between core_clk
and each lane_clkN in both directions, as the project's flat timing check
does.

Clock tree
~~~~~~~~~~

core_clk enters in the trunk channel, goes through a BUFx24 pin buffer
and runs north to a balanced spine under the SRAM row, which ends at
every lane's core_clk pin. The top's registers are balanced to the
lanes' registers. lane_clkN drives only a small tree in the south-east
corner of lane N, and rs_clk and ring_clk have small trees in the east
column.

.. list-table::
   :header-rows: 1

   * - Clock
     - Limit
     - Measured
     - Run
   * - core_clk insertion delay, pin to registers, top and lanes
     - 600 ps
     - 467.2 ps at SS, 295.0 ps at FF
     - make-signoff-6
   * - core_clk skew, top and lanes
     - 100 ps
     - 64.1 ps at SS, 51.9 ps at FF
     - make-signoff-6
   * - lane_clk skew in a lane
     - 80 ps
     - 61.6 ps at SS
     - make-signoff-6
   * - clock slew at TT
     - 60 ps
     - 32.1 ps
     - make-signoff-6

Port budgets
~~~~~~~~~~~~

Input and output delays count from the clock's arrival at the block
register nearest its mean arrival, except on rs_data, which counts from
the rs_clk pin. The DSP neighbour's data is therefore timed against the
block's core_clk latency, and your core_clk tree must be balanced to the
block's insertion delay. Each input is driven by a BUFx2_ASAP7_75t_R and
each output is loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in func
   * - dspN_votes, dspN_code
     - core_clk
     - input delay 0 ps (min) to 450 ps (max)
   * - rs_data
     - rs_clk at its pin
     - input delay 600 ps (min) to 1,300 ps (max), which is valid from
       700 ps before to 600 ps after the rs_clk edge
   * - ring_in_data, ring_in_valid
     - ring_clk
     - input delay 0 to 4,000 ps
   * - ring_out_data, ring_out_valid
     - ring_clk
     - output delay 0 to 4,000 ps
   * - feN_code
     - pi_fclkN
     - see Front-end window
   * - pi_fclkN
     - lane_clkN
     - output delay 0 ps, which keeps the forwarded clock within half a
       lane_clk cycle of its edge
   * - reset pins
     - the clock they reach
     - input delay 0 ps, see Crossings
   * - scan_in, scan_out
     - each chain's clock
     - see Scan

In shift mode the dsp, rs_data and ring budgets keep their values
(rs_data then counts from the mean rs_clk arrival), and each feN_code
bit has an output delay of -500 to 0 ps against pi_fclkN, since the
front ends take no code during shift.

Front-end window
----------------

Each feN_code bit changes on a lane_clkN rising edge, and pi_fclkN rises
at the lane_clkN falling edge, so the code leads the pi_fclkN rising
edge, at which the front end samples it, by the high time of lane_clkN.
At the block's pins each code bit changes 500 ps ± 40 ps ahead of its
lane's pi_fclkN rising edge, at SS and at FF. Code and clock leave the
lane through the same kinds of cells, an XOR2 and a BUFx4 each, from
flip-flops on one clock leaf, so that they track each other over the
corners.

The block's func SDC checks this window at its pins. It shifts each
pi_fclkN edge back by half a period, onto the lane_clk rising edge that
launches the code, sets a zero-cycle multicycle path to the fe code
ports and gives them an output delay of -40 ps (max) and +40 ps (min).
Setup then checks that no bit is more than 40 ps late against the clock,
and hold that none is more than 40 ps early, less the uncertainty.

lane_clkN's high time moves pi_fclkN against the code one for one. The
SDC allows it 500 ± 2 ps at the pin: ``lane_clk_high_tolerance`` (2 ps)
is added to the setup and hold uncertainty from each lane_clkN to its
pi_fclkN, and ``make check-fe-skew`` widens its figures by 2 ps each
way. Every figure below includes it.

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
     - Run
   * - lane alone, setup and hold slack of the window (sign-off; the FF
       hold from a timing run on the lane's netlist and SPEF)
     - +1.24 ps, +2.11 ps
     - +3.46 ps, +15.03 ps
     - make-signoff-6; the FF hold make-signoff-5, on the same lane
   * - lane alone, code-to-clock skew with common-path credit
     - -8.4 to +29.6 ps
     - -6.5 to +16.9 ps
     - make-signoff-5, on the same lane
   * - top, through the lane's view, setup and hold slack of the window
     - +8.42 ps, +1.00 ps
     - +7.49 ps, +15.3 ps
     - make-signoff-6
   * - top, flat, setup and hold slack (the window at SS)
     - +1.7 ps, +2.5 ps
     - +3.6 ps, hold passes (+6.7 ps is the worst hold at FF)
     - make-signoff-6
   * - top, flat, every lane's skew with common-path credit
     - -8.0 to +29.2 ps
     - -6.4 to +16.5 ps
     - make-signoff-6

Add the 2 ps back to read how far the high time may stray. The window
leaves it 3.0 ps longer and 3.2 ps shorter than 500 ps at SS (the top's
hold through the lane's view, and the lane's own setup), and 17.0 ps
longer and 5.5 ps shorter at FF (the lane's own hold and setup; the
flat check reports only its worst hold at FF, which is on another path).
The requirement of ±2 ps keeps 1.0 ps of that. It is tighter than a
divided recovered clock can be expected to hold. In this kit at SS, one
buffer stage already moves the falling edge against the rising one by
about 1.5 to 1.7 ps (the lane's BUFx10 clock leaf and the SDC's BUFx2
input driver, mean of the early and late delays in a timing run of the
window on the lane's netlist and SPEF of make-signoff-5), so a clock that
passes two buffers after its divider can be off by more than 2 ps.
Correct the duty cycle of each lane_clkN close to the block's pin, and
time the high time at the pin in your own sign-off.

The top's sign-off run passes the window at every lane
(make-signoff-6), though the top as a whole is not signed off. Through a
Liberty view the clock path that code and pi_fclkN share inside the
lane gets no common-path credit, which costs a few picoseconds of the
window (Design review, row R16).

Checking the window at the receiver
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At your level the check is the phase interpolator's setup and hold
on the pi_fclkN rising edge. To run it:

#. Define pi_fclkN as a generated clock on the block's pi_fclkN pin, with
   lane_clkN as its source and edges 2, 3 and 4, and without an edge
   shift. Propagate it through your wires to the interpolator.
#. Read the block's netlist and SPEF, or its Liberty view of one corner
   at a time, with your netlist and parasitics.
#. Time the interpolator's code inputs at SS and at FF.

Within the window each code bit arrives at the block's pins at least
460 ps before the sampling edge and changes again at least 460 ps after
it. Your wires take
from that margin whatever skew they add between a code bit and its
clock. Route each lane's eight code bits and pi_fclkN as one group of
equal length on the same layers.

Do not reuse the block's pi_fclkN definition for the interpolator's
capture. Its edges are shifted to the launch edge, which puts both of
your checks half a cycle off. The project's measurement of the window
is ``make check-fe-skew``, which reads the code-to-clock skew of every
lane at the block's pins from the lanes' netlists and SPEF, early clock
against late code and the reverse, with credit for the shared clock
path.

Resets
------

Each reset is active low and asynchronous at its pin. It is
synchronized on both edges by a two-flop synchronizer into each clock
that it reaches, and the flip-flops use the result synchronously, so a
reset acts only while the clocks that sample it run. Keep those clocks
running while you hold a reset low, for at least the minimum low time
below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Slowest clock that samples it
     - Minimum low time
     - Effect when asserted alone
   * - core_rst_n
     - ring_clk, behind the core synchronizer
     - 40 ns
     - everything on core_clk: the lanes' datapaths and taps (held bin 0,
       taps 0), the tap-bank controllers and the SRAM clear (256 cycles,
       bank_ready low), the registers to their reset values, the delay
       line and the history (a HIST read of a word not written since the
       reset returns 0), and through the crossings the code FIFO write
       pointers, the ripple FIFO and the ring handshake. A ring access in
       flight is answered with status 0x01.
   * - ring_rst_n
     - ring_clk
     - 30 ns
     - the ring link and the ring side of the handshake. The core side
       abandons an access in flight without a response, and the
       registers keep their values.
   * - rs_rst_n
     - rs_clk
     - 6 ns
     - ripple capture and the ripple FIFO on both sides. The delay line
       receives 0 until new samples arrive.
   * - lane_rst_nN
     - lane_clkN
     - 3 ns
     - lane N's code FIFO on both sides, its slip counters, feN_code (0)
       and pi_fclkN (low). The lane's datapath keeps adapting.

The low times cover two clean edges of the slowest clock that samples
each reset. Resets released together are safe in any order, because at
every crossing the core_clk side waits until the other side has been
released (Jitter canceller specification, section Resets). After
core_rst_n the READY register shows which tap banks have finished their
clear, and a bin swap or a ring access to a tap bank waits for it.

Scan
----

The block has 46 scan chains, 18,447 flip-flops in all (make-signoff-6,
make check-scan-shift). Each chain runs on
one clock and shifts at 100 MHz with scan_en high. scan_in[5N+c] and
scan_out[5N+c] are chain c of lane N. The top connects the lanes' five
chains straight to its pins, and no chain crosses a level.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flip-flops per chain
     - Run
   * - 5N to 5N+3
     - lane N
     - core_clk
     - 441, 442, 441, 442
     - lane-fe-1
   * - 5N+4
     - lane N
     - lane_clkN
     - 52
     - lane-fe-1
   * - 40 to 43
     - top
     - core_clk
     - 927, 927, 927, 928
     - make-signoff-6
   * - 44
     - top
     - rs_clk
     - 138
     - make-signoff-6
   * - 45
     - top
     - ring_clk
     - 56
     - make-signoff-6

The longest chain takes 928 shift cycles to load, 9.28 us at 100 MHz. Run
core_clk, rs_clk, ring_clk and all lane_clkN during shift, because each
chain shifts on its clock. A chain inverts its data once for each
flip-flop whose cell has only an inverted output. The chain order, from
scan_in to scan_out, is in the scan definition that the flow writes for
each build (scan_chains.txt in the level's results folder). The
forwarded-clock flops, the first stage of each synchronizer and the
SRAMs are in no chain.

Each scan_in has an input delay and each scan_out an output delay of 0
to 40% of the chain clock's period (4 ns in shift), against that clock's
mean register arrival. Sign-off holds scan_en constant in each mode and
does not time its changes. The implementation gave scan_en ten
core_clk cycles (10 ns) to the core_clk registers and left its paths to
the rs_clk and ring_clk registers untimed. Change scan_en with the
clocks stopped.

Power
-----

The block has one supply, VDD and VSS at 0.7 V nominal. Its supply pins
are the M7 straps, which run north and south over the whole core height
(y = 0.261 to 148.779 um). Nothing of the grid lies above M7.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch of each net
     - Position
   * - M7, VSS
     - 0.544 um
     - 10.8 um
     - 43 straps, west edges at x = 2.728 + 10.8k um
   * - M7, VDD
     - 0.544 um
     - 10.8 um
     - 43 straps, west edges at x = 3.368 + 10.8k um
   * - M5 and M6
     - 0.12 um and 0.288 um
     - an eighth of the lane pitch (6.21 um) and 10.8 um
     - the top's own rows, and M5 to the SRAMs' M4 supply pins; the M5
       pair's straps 0.078 um apart, the first VDD centre at x = 1.026 um

The lanes' M6 supply pins sit under the M7 straps and are joined to them
by V6 arrays. Sign-off feeds the block over its M7 pins. Feed every M7
strap of the block from your M8 grid, at points along its whole length,
because the drop figures below hold for a feed over the whole pins.

The static drop budget is 3% of the supply per rail, counted from the
block's M7 pins to the cells inside the lanes. The lane takes 0.5% and
the top 2.5%, and the two add. A drop in your grid above the block's M7
pins is outside this budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - lane static IR drop
     - 0.5%
     - 0.45% (3.15 mV)
     - make-signoff-6
   * - top static IR drop, fed over the 43 M7 pins of each net
     - 2.5%
     - 0.75% (5.22 mV) on the worse rail
     - make-signoff-6
   * - lane power at the workload, TT
     -
     - 8.01 mW
     - make-signoff-6
   * - block power at the workload, TT
     -
     - 112.7 mW
     - make-signoff-6

The block's figure counts the SRAMs at 1.5 mW for each 256x64 and 3.0 mW
for the 256x128, on top of the cell power of the workload run.

Views
-----

``make handoff`` builds the views of the block, and those of the lane
that its timing models were made over, each level with a manifest that
lists every file. Take the file names from the manifests.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Made with
   * - GDS
     - layout of the block with the lane merged in, as the flow wrote it
     - OpenROAD-flow-scripts, KLayout 0.30.8
   * - LEF
     - abstract with outline, pins and blockages
     - OpenROAD 26Q2 (write_abstract_lef)
   * - Liberty, SS, TT and FF
     - timing model of the routed block and its SPEF, one corner a
       session
     - OpenROAD 26Q2 (write_timing_model)
   * - netlist
     - gate-level Verilog of the routed block, as the flow wrote it
     - Yosys 0.69 with read_slang for synthesis, OpenROAD 26Q2 for the
       final netlist
   * - SPEF
     - parasitics of the routed block at the flow's one extraction
       corner, used with every Liberty corner
     - OpenROAD 26Q2 (OpenRCX)
   * - SDC, func and shift
     - the constraints of each mode, read on the routed block with the
       SS, TT and FF libraries and written out standalone
     - OpenROAD 26Q2 (write_sdc)

The SRAM cells (fakeram_256x64, fakeram_256x128) are empty in the GDS,
because the kit has LEF, Liberty and Verilog for them but no layout. The
Liberty views, like the lane's, carry pi_fclkN as a data output with no
clock on it and no driving cell on the inputs. Define the forwarded
clocks as in Front-end window and add your drivers.

Estimates
---------

Some figures rest on models rather than on the kit's characterized
views:

- The SRAMs have a typical timing view only (0.7 V, 25 C). The SRAM
  cell delays carry a 10% derate (0.90 early, 1.10 late) at every
  corner, in the mode SDC and again at each flow stage, because the
  stage SDC that the flow writes drops the derates. A path through
  an SRAM is therefore an estimate at SS and FF. The SRAM clock-to-output
  is 218 ps typical and 240 ps with the derate.
- The SRAM clock pins were left out of the clock tree's balance, for the
  same reason, and hung on the register tree beside their controllers
  afterwards.
- The SRAM power is a fixed figure per macro (see Power).

Open items
----------

The top's open items are listed with their figures in the project's
pending list. The one that you will see at your level is the die area
(66,639 um² against a goal of 59,600 um²), and with it the top's
utilization (37.1% against 52%, make-signoff-6). The sign-off tool reads the
1,048 abutting pin pairs on the south edge as unrouted and the 1,040
ports there as unbuffered; the buffers sit inside the lanes at those
pins.

The project's metal spacing check finds M1 spacing markers on the GDS
of both levels (lane 5,068, top 46,813, make-signoff-6), every one at a
via1 pad that the router put on a cell's pin 18 nm from a neighbouring
polygon, where the design rule manual asks 25 nm from the pad's short
edge. They lie inside the block, at its cells; sign-off's DRC deck does
not report them, and a DRC of your own at the receiver's level with
the manual's M1 rules will. They are not mended in this release. On
M2 to M7 the check finds no marker at either level.

The views of release 1.3 come from the top of make-signoff-6
(handoff-7), which is not signed off for these reasons (see the Release
1.3 notes).
