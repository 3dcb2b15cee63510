Top: history SRAM pins off the M4 tracks, routed on the committed floorplan (top-route-8)
=========================================================================================

The committed floorplan of top-route-7 (history SRAM at x = 426.708 um)
was built from synthesis to global route with the delivered lane (flow
variant t1, lane fe1e, views_fe1, 10 threads). Global route left no
overflow and repair found no setup path under its 20 ps margin (65 hold
buffers). Detailed route then stopped in its first pass, six minutes in::

   [ERROR DRT-0255] Maze Route cannot find path of net u_history.sram_data\[58\] in worker of routeBox ( 422940 79800 ) ( 426930 83790 ).
   Failed to find a path between pin u_history.u_sram.u_macro/rd_out[58] and source aps:
   ( 309 510 3 ) (Idx) / ( 422940 81324 ) (coords)
   Error: detail_route.tcl, 54 DRT-0255

Cause
-----

Every failing net ends on a history SRAM pin. A query of the global
route database (5_1_grt.odb) shows the pins as 24 x 24 nm squares on M4
at the SRAM's west edge, with nothing on M4 between the box's edge and
the pins::

   origin 426708 64530 orient R0
   rd_out[58] M4 426708 81282 426732 81306

The pin's centre lies at y = 81.294 um, 18 nm off the M4 track at 81.276
um (tracks at 0.012 + n x 0.048 um), and the track's wire overlaps the
pin by 6 nm only. In top-route-6, where these pins routed clean, the SRAM
stood at y = 64.560 um, a multiple of the M4 pitch, and each pin was
reached by an M4 wire on its track (``M4 pt 430392 64620`` on rd_out[0]).
The row arrangement of scripts/floorplan.py placed the history SRAM at
the highest row below the core's top (64.530 um) without the M4 snap
that the tap SRAMs get (sram_below), so its pins were off the M4 tracks
in r5184, r5184h and t1 alike. The earlier diagnoses (the M5 pair beside
the pins in r5184, the M3 phase of the pin edge in r5184h) named real
differences from top-route-6 but not this one. In x, 426.708 um also put
the pin edge between two M5 tracks (426.684 and 426.732 um), where
top-route-6 had an M5 track centred on the edge (430.380 um).

Fix
---

scripts/floorplan.py places the history SRAM with sram_below, which
puts its y on the M4 grid (64.560 um), and steps its x east in two-site
steps until an M5 track is centred on the pin edge as well (426.924 um,
the same phase as 430.380 um in every grid: sites, M3 and M5). The pins
then lie 3.35 um east of the M5 pair west of them. Only the history
SRAM's line of flow/jitter_canceller/floorplan.tcl changes. A query of
the new floorplan database shows rd_out[58] at y = 81.312 to 81.336 um,
centred on the track at 81.324 um.

Rerun: one M6 track short below tap SRAM 5 (t1, second build)
-------------------------------------------------------------

The database was built again from the floorplan with the SRAM moved.
Global route then failed with 4 overflow after its 20 extra iterations
(M2 1, M6 3)::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   violation type: Horizontal congestion
   	comment: capacity:20 usage:21 overflow:1
   	bbox = (255.3600, 102.0300) - (255.9300, 102.6000) on Layer -

All four GCells lie in one column at x = 255.4 to 255.9 um, y = 102.0
to 104.9 um: in the band between lane 5's north edge (97.2 um) and tap
SRAM 5 (106.944 um), on an M5 VDD and VSS pair (x = 255.59 to 255.90
um) whose via stacks down to the rails at every row take M2 and M4 there.
Among the nets crossing it are the history bus halves and the history
read word (history_word_west, u_history.read_word). The first build of
t1 had routed the same band without overflow, so the band is at its
limit, not over it by a fixed amount. M6 keeps a reserve of 12% at global
route (TOP_M6_ADJUSTMENT), which leaves 7 of 9 M6 tracks in a 0.57 um
GCell. The reserve is now 10%, which leaves 8, and M6 stayed at 30% use
overall.

The change to config.mk made the flow synthesize the top again, and the
register file's fix of that hour (runs/bench_mutants_3.rst, review row
R23) came in with it, so the third build (t1, from synthesis, 10 threads)
carries both.

.. list-table::
   :header-rows: 1

   * - Build of t1
     - History SRAM
     - M6 reserve
     - Hold buffers (tree)
     - Global route overflow
     - Setup at global route (20 ps margin)
     - Detailed route
   * - first
     - (426.708, 64.530)
     - 12%
     - not kept
     - 0
     - no violation
     - DRT-0255 in the first pass
   * - second
     - (426.924, 64.560)
     - 12%
     - not kept
     - 4 (M2 1, M6 3)
     - not reached
     - not run
   * - third, with the register file fix
     - (426.924, 64.560)
     - 10%
     - 2,625
     - 0
     - 3 endpoints repaired, +25.2 ps after
     -

Detailed route of the third build
---------------------------------

The history SRAM's pins routed from the first pass on: no DRT-0255, and
none of the later reports names them. The route ran all 64 passes in
1 h 40 min at 10 threads (the 5_2_route log reads 7.5 cores busy)::

   13808 3704 3507 173 24 9 4 4 2 (15 passes) 1 (28 passes)

One violation stayed from the 24th pass to the end, an M2 wire of
net8219 15 nm from tap SRAM 6's obstruction at its pin edge::

   violation type: Metal Spacing
   	srcs: inst:u_bank6.u_sram.u_macro net:net8219
   	bbox = (318.5800, 132.5160) - (318.5950, 132.5340) on Layer M2

net8219 joins a repair buffer 2 um east of the SRAM to its pin wd_in[38]
(M4, at the east edge of the MY macro). The earlier violations at this
edge (scan_en beside a VSS via stack at the north edge, a short on M6 at
the same SRAM) cleared by the 24th pass. The last 40 passes, about 35
minutes, changed nothing. The top ECO now routes again every net that
the base's last report names (flow/scripts/top_eco.tcl), so one net
costs no further pass of the base route. Why the tap SRAMs' pin edges
collect these violations was not traced: their x puts the pin edge off
the M5 track phase that the history SRAM now has, which is the first
thing to try.

Also seen
---------

Hold repair after the tree inserted 2,625 buffers (1,628 on r5184h). The
worst endpoints were the write data inputs of tap SRAMs 3 and 4 (-83.8
ps at FF before repair). A report on 4_cts.odb shows why: tap SRAM 4's
clock hangs on a leaf of the register tree (clkbuf_leaf_47_core_clk_regs,
357.6 ps at FF), while the registers that drive its write data sit
behind the bank's clock gate on the lane tree (278.0 ps). top_cts_post.tcl
takes the leaf of the nearest register among all that drive the SRAM's
inputs, not of the registers with the earliest arrival. Choosing the leaf
by arrival would save most of those buffers; it was not tried.
