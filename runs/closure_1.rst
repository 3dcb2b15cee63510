Closure after RTL freeze, first round
=====================================

The limits now hold a goal on each level's die area: at most 4,990 um2
for the lane and 59,600 um2 for the top. This round rebuilt the lane at
an outline within its goal, changed the register file and the
broadcasts at the cause of the top's setup misses, drove the
forwarded-clock leaf from the lane_clk pin, and kept the top's repair off
the front-end nets. The outline attempts at the top's goal are in
closure_1.rst.

Register file and broadcasts (top-rtl-1)
----------------------------------------

OpenSTA on the routed base of top-route-6 (6_final.odb with its SPEF, the
flow's SDC and derates) reproduces sign-off's list of 213 failing setup
endpoints at SS exactly. Only 42 are in the register file:

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst (ps)
     - Start
   * - lane_field (field select beside each lane)
     - 23
     - -115.1
     - address[3]
   * - answer_data (lane mux, region decode, tap_rdata[bank])
     - 16
     - -74.3
     - address[4], [10], [11]
   * - answer_toggle (tap_done[bank])
     - 1
     - -35.2
     - address[12]
   * - write_deadzone (write decode)
     - 2
     - -13.2
     - address[3]
   * - history_word into lanes 0 and 1
     - 85, 27
     - -60.4, -50.7
     - u_history.history_word
   * - ripple_window into lanes 0 and 1
     - 56, 2
     - -52.9, -9.7
     - u_delay.recent
   * - u_history.delay_1 (DELAY select)
     - 1
     - -51.1
     - window_index

Every register-file path starts at the captured address, whose flops
launch about 75 ps late on the gated capture clock. The decode (region,
lane, bank and field one-hots, the write flag) is now registered once in
SELECT on the free-running clock beside the address flops, and a new
FETCH state samples the lane fields and forms the write strobes, so a
register access answers at A + 3 instead of A + 2 core edges after its
capture. The DELAY select is registered an edge ahead.

Each broadcast register drove all eight lanes, so wirelength-driven
placement left it at the east end of its output net, beside the history
SRAM. The window register and the history repeater now have one copy for
lanes 0-3 and one for lanes 4-7, at the same stage, so latency and D_min
are unchanged. A keep attribute on the signals did not stop Yosys from
merging the equal registers of the flat top; keep on the always_ff block
did, and the synthesized netlist holds 128 + 128 flops of each. Each
history copy has a clock gate of its own.

Placed and clocked with the base's floorplan (variant rtlfix, setup at SS
on estimated wires after the tree):

.. list-table::
   :header-rows: 1

   * - Path
     - top-route-6 at the tree
     - top-rtl-1
   * - history_word into lane 0
     - -10.4
     - +159.1
   * - ripple_window into lane 0
     - +15.3
     - +199.9
   * - lane_field
     - +74.9
     - +137.5
   * - answer_data
     - 0.0
     - +201.0
   * - write strobes
     - +95.9
     - +316.8
   * - delay_1
     - +40.4
     - +456.4

The worst path of top-rtl-1, +3.5 ps (+118 ps before), is the ripple
FIFO's output register, which followed the delay line west to x = 295 um,
130 um from the FIFO. The floorplan now guides the FIFO into the east
column below the history SRAM for global placement, so the long wire
falls on the path into the delay line, which has no logic. Routed timing
of this RTL has not been run yet.

The bench passes every run on the new RTL (bench-top-2, bench-lane-2):
throughput 100%, ripple latency 16.48 cycles, swap pause 6 cycles. Two
bench checks had assumed that a ring read right after the core reset is
answered before the tap SRAM clear ends; the specification gives no
access latency, so both now judge by when the answer arrives.
Mutants: top 27 of 30 and 20 of 20, lane 29 of 30 and 18 of 20; every
survivor is argued equivalent in bench_mutants_2.rst.

Lane outline (lane-fp-1 to lane-fp-3)
-------------------------------------

The floorplan generator now takes the lane's content at freeze (2,810
um2 placed against 2,496 um2 of scan netlist, a growth of 1.126) and
keeps, among the lane shapes on its grid within 4,990 um2, the one that
gives the smallest planned top: 49.680 x 97.200 um (4,828.9 um2, 59.9%
of its core), for a planned die of 421.2 x 140.4 um with the lanes
abutting.

.. list-table::
   :header-rows: 1

   * - Run
     - North pins
     - Global route overflow (M2 / M3 / M4 / M5 / M6)
   * - lane-fp-1 (n49)
     - all between x = 18.3 um and the east end
     - 276 (29 / 99 / 31 / 102 / 15), under the pins at x 30-50 um
   * - lane-fp-2 (n49u)
     - M5 over the whole edge, M3 only east of 18.3 um
     - 0
   * - lane-fp-3 (n49f)
     - both layers over the whole edge
     - 0

Crowding all 470 north pins east of the tap SRAM's footprint overflowed
the lane's global route below them. lane-fp-2 keeps the M3 pins clear of
the SRAM, which blocks M1 to M4 over the lane's west end, and spreads the
M5 pins, which the top reaches over the SRAM, along the whole edge; it
routes at global route without overflow and no setup miss, and is the
lane being built.

The lane of lane-fp-2 was then built to GDS with its ECO and views
(lane-route-8, flow variants n49u and n49ue): detailed route ended with 0
violations (5,259, 604, 433, 17 and 0 after each pass), and the ECO read
+20.7 ps of setup and +10.5 ps of hold on the routed lane's extraction,
so it repaired nothing. Its sign-off run and the front-end window on this
build have not been run yet. The forwarded-clock leaf now hangs from the
lane_clk pin's net; the review of that change shows that it alone leaves
about 38 ps of shared clock path at SS, which the lane's Liberty cannot
credit, so the window through the view is expected to stay near 0 ps and
needs a further cut of the shared or derated path.

The 3.8 ps between the lane alone (+0.89 ps fe_code hold at SS,
lane-signoff-9) and flat timing at the top (-2.9 ps, checks-6) is on the
lane_clk pin's net. The lane alone drives it from a BUFx2 into the lane's
extracted net (764 ohm to the first node, 4.6 fF in all): 23.5 ps and a
53.8 ps slew at the pin. Flat timing annotates that net from the top's
extraction only, where the pins abut and the lane's wire is missing:
5.9 ps and 18.5 ps into 1.7 fF. The lane_clk edge then reaches the
tree 17.6 ps earlier, the common path shrinks, its credit falls from
19.6 to 17.0 ps, and the rise-to-fall difference moves 1.3 ps.

Top outline attempts (top-outline-1)
------------------------------------

The three attempts were placed, clocked and globally routed with the
abstract of the lane's clock tree stage (variant n49, whose north pins all
lie east of 18.3 um) and the RTL of top-rtl-1. runs/top_outline_1.rst
gives each attempt's derivation, maps and figures; the main ones:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Die (um)
     - Area (um2)
     - Overflow after global route
   * - ol1, lanes abutting but for a 2.16 um trunk channel, strip 45.36 um
     - 427.68 x 142.56
     - 60,970
     - 12,693 (M2 2,869, M3 1,472, M4 2,993, M5 276, M6 4,948, M7 135); setup -192.8 ps
   * - ol2, the nine SRAMs in columns at the ends of the row, lanes 40.176 x 123.12 um, strip 17.82 um
     - 422.82 x 140.94
     - 59,592
     - 377,680
   * - ol3, as ol1 with one row under the tap SRAMs, strip 43.2 um
     - 421.20 x 140.40
     - 59,136
     - 77,801 (judged at global route with congestion allowed); setup -482.4 ps

In ol1 the overflow lies in the bottom rows of the strip above the lanes
on M2 and M4, where the lanes' north pins arrive, and on M6 over the
whole strip, the only horizontal layer over the SRAMs. Two further row runs with taller strips
came closest: 48.60 um (437.40 x 145.80 um, 63,773 um2) left 37 gcells
over and 49.68 um (440.64 x 146.88 um, 64,721 um2) left 17. None of the
three attempts routes, so the top keeps the die of top-route-6 (447.12 x 149.04 um,
66,639 um2) and its goal stays a listed miss. ol1 and ol3 have not been
tried with the lane of lane-fp-2, whose M5 pins spread over the whole
edge again; that and a strip between 45 and 50 um are the next runs.
