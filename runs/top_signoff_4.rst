Top: held broadcast registers tried and dropped, routed ECO on the extraction (top-place-7, ecot-1, top-eco-5, top-signoff-3)
=============================================================================================================================

The routed top of top-route-6 (runs/top_signoff_3.rst, variant base, 8
threads) missed setup by 115.1 ps at SS, on the register file's decode
and on the broadcasts from the east column to lane 0. This session tried
to move the broadcast drivers to the middle of the strip, and rewrote the
top ECO so that it routes only what it changes.

Where the broadcasts start
--------------------------

On top-route-6 the 128 history bus registers lay at x = 365 to 428 um
(median 403 um) and the 128 window registers at 360 to 425 um (median
416 um), beside the history SRAM, with lane 0's pins 400 um away. A net
from one driver to eight lanes in a row is as long wherever the driver
lies within the row, so global placement had no reason to move it west.

top-place-7 held these registers, and in one variant the register file's
registers as well, in the gaps between the tap SRAMs above the channel
between lanes 3 and 4 (set out evenly, FIRM through global placement,
released for legalization). A region guide for the same cells stopped
the timing-driven placer in its rebuffering (``[CRITICAL RSZ-2008]
buffering pin input35/Y: wire step options empty``), and holding them at
the floorplan stopped macro placement (``MPL-0050``), so they were set out
after the tap cells. ``make top-broadcast-slack`` (placement-estimated
wires, after the tree, SS):

.. list-table::
   :header-rows: 1

   * - Worst setup slack (ps)
     - top-route-6 base
     - broadcasts held
     - broadcasts and register file held
   * - design
     - -10.4
     - -29.8 (ripple FIFO read into sample_out)
     - +58.4
   * - lane 0 history_word
     - -10.4
     - +96.7
     - +103.6
   * - lane 7 history_word
     - +389.3
     - +111.4
     - +132.8
   * - lane 0 ripple_window
     - +15.3
     - +239.7
     - +255.5
   * - register file read fields
     - +74.9
     - +55.2
     - +58.4
   * - global route overflow after two rounds
     -
     - 4,720
     - 22,461

Neither held variant routed. With the register file held, global route
ran its 20 rounds, turned off the wide rule of two clock nets and was
stopped after 47 minutes. With only the broadcasts held, it was in its
second set of 20 rounds, one clock net's wide rule off, when it was
stopped after 33 minutes. 3,398 of the 4,720 overflows after two rounds
were horizontal, in the strip between x = 250 and 350 um: from the
middle, the bus from the history SRAM in (128 bits), the window bus to
the history write register (128) and the broadcasts themselves all cross
the east half of the strip, whose 45 um the tap SRAMs fill but for 3 um.
The top keeps the placement of top-route-6.

The routed ECO
--------------

The ECO used to extract the routed wires itself and then take every
signal wire off, so that detailed route started again from the guides;
in top-eco-4 that route had 7,192 violations left after three passes of
15 minutes. It now reads the base variant's final extraction, as the
lane ECO does, and routes only the nets whose pins, cells or places the
repair changed, keeping every other wire.

The first run of the new script (ecot-1, on top-route-6) showed why the
earlier ECOs added over a thousand hold buffers: the step that hangs
registers left on a distant branch onto a leaf also moved two clock
gates, among them the history bus gate, whose registers then ran late:
hold repair started from -130.1 ps on history_word and inserted 1,137
buffers. Its global route of the 2,959 touched nets spent more than 35
minutes in maze routing and was stopped. Clock gates now
stay where the tree put them.

The same script was first run on top-route-6 as variant eco6, at 4
threads, and stopped in detailed route to restart it at 12 (top-eco-5,
``make top-eco NUM_CORES=12``, top-route-6's folders back in the variant
base; named ecot-2 in commit bce9ae6). Both runs repaired alike:

.. list-table::
   :header-rows: 1

   * - Step (top-eco-5)
     - Result
   * - before, on the base's extraction
     - setup -115.1 ps (TNS -5,397.3 ps), hold -6.6 ps
   * - repair_design
     - 142 buffers in 153 nets
   * - repair_timing -setup (margin 10 ps)
     - +10.1 ps, 316 cells resized
   * - repair_timing -hold (margin 4 ps)
     - 54 buffers, +4.1 ps
   * - changed
     - 197 cells added, 486 nets routed again
   * - detailed route
     - 9,739 violations after the first pass, 1,333 after the second;
       stopped in the third with ``[ERROR DRT-1231] Pin
       u_bank4.rdata_high\[36\]$_DFF_P_/D does not have access point``

The detailed route in the ECO's session did not keep the old wires as
intended: its first pass took 2 h 28 min of CPU time, as the base's full
route's first pass did (2 h 25 min), and found as many violations. Why it
routes everything again was not found. The script now writes the
repaired database before the route, so that a failed route can start
again from it.

top-eco-6 is the same ECO at 8 threads (``make top-eco NUM_CORES=8``).
It repaired exactly as top-eco-5 did, its route had the same 9,739
violations after the first pass, and it stopped on the same pin in the
third pass (stopped by hand after the error, as the run went on without
result). The flop ``u_bank4.rdata_high[36]`` and every cell within 2 um
of it are where the base put them, unresized: the ECO did not touch them.
The likely cause, not proven: the session's router computes pin access
with the base's wires in place, one of them over this D pin, and finds
no access point once it has ripped the pin's own net up. The next try
takes every signal wire off before the route again, as top-eco-4 did,
since the router routes everything in any case.

Full sign-off of the routed base (top-signoff-3)
------------------------------------------------

``signoff run signoff/jitter_canceller.toml -j 6 -D
top_results=build/jitter_canceller/results/asap7/jitter_canceller/base
--record`` on top-route-6, recorded in runs/signoff.csv, ended in
``SIGNOFF FAIL jitter_canceller (not signed off): 24 passed; failed: drc,
lvs, slack, electrical; open: parasitics``; signoff/pending was then
brought to these figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Result (top-signoff-3)
   * - lock, design, bench, coverage, mutants, goals, levels
     - pass; coverage 99.47% of lines, 99.24% of branches; mutants 28 of
       30 and 20 of 20 (survivors tap_bank.sv:413 and tap_bank.sv:126,
       as in top-signoff-2)
   * - equiv, rtl, gatesim, structure, size, placement, macros, grid,
       routing, crossings, constrained, exceptions, sdc, corners
     - pass; routing 362,815 um, 0 opens, 0 shorts
   * - ir
     - pass: VDD 1.95% (13.7 mV at tap bank 0's SRAM), VSS 1.74%
   * - clocks
     - pass: clock slew 58.0 ps at TT (at most 60), core_clk port skew
       15.5 ps at SS
   * - power
     - pass: 113.4 mW at TT on the workload run
   * - slack
     - setup -115.1 ps at SS (213 endpoints, the register file's decode);
       fe_code output hold -8.9 ps at SS (64 of 119); hold -6.6 ps at FF
       (17 SRAM address inputs), -0.3 ps at SS and -3.6 ps at TT (one
       scan input in tap bank 7)
   * - electrical
     - 23 lane pins over 120 ps of slew at SS (166.6 ps the worst), 2 at
       TT and FF; port_buffers (tool row)
   * - lvs, drc
     - the lane cell in the top's GDS differs from the lane's library; the
       DRC deck itself found 0 violations on 135 of 675 windows
   * - parasitics
     - the 1,048 abutting nets have no wire (tool row)

The LVS and DRC misses come from the build's order, not from the
layout: the top base merged the lane's GDS at 23:28, and lane-eco-3
rewrote it at 23:52, after which the lane's views were written and the
top was never finished again. The top's finishing steps must follow the
lane's last ECO, as ``make signoff`` orders them. A copy of the base
merged again with the current lane GDS (variant basem, ``do-gds``) was
given to ``signoff run --only lvs`` (top-lvs-1): ``PASS  lvs  7 of 7
items passed``, the lane traced to its pins and not inside. DRC was not
run again on that copy (the deck took an hour in top-signoff-3).

Own checks on the routed base (checks-6)
----------------------------------------

``make own-checks TOP_FINAL_RESULTS=build/jitter_canceller/results/asap7/jitter_canceller/base
CHECKS_THREADS=4``, on top-route-6's final netlist and SPEF with the lane
of lane-eco-3:

.. list-table::
   :header-rows: 1

   * - Check
     - Result (checks-6)
   * - flat timing
     - fail: func SS setup -115.1 ps (336 endpoints), hold -2.9 ps (65,
       the fe_code window); func FF hold -6.6 ps (17); shift SS passes;
       shift FF hold -6.6 ps (7)
   * - fe skew
     - pass: every lane -2.6 to +34.9 ps at SS and -4.7 to +16.3 ps at FF
       with common-path credit (-19.7 to +51.9 ps at SS without it)
   * - clock skew
     - pass: core_clk 50.8 ps, insertion 511.8 ps at SS; 44.3 ps and
       323.5 ps at FF; lane_clk 7.9 ps at SS, 3.9 ps at FF
   * - utilization
     - pass: lane 56.6% (58% would give 48.7 x 102.4 um against 49.248 x
       103.68 um built), top 39.7% (52% would give 426.3 x 142.1 um against
       447.12 x 149.04 um)
   * - SLVT share
     - pass: lane 0.2%, top 0%

The scan shift and four-state reset simulations (netsim) were not run
again on this build.

Next
----

- Make the ECO's route finish: take every signal wire off before it, as
  its router routes everything in any case, or find why pin access fails
  on ``u_bank4.rdata_high[36]/D`` with the old wires in place.
- Run the top's finishing steps after the lane's last ECO, so that the
  top's GDS holds the lane as drawn now (top-lvs-1 shows LVS then
  passes), and sign the ECO database off in full.
