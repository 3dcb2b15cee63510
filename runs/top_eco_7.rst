Top: why the routed ECO's detailed route ran as long as a full route and stopped on DRT-1231 (top-eco-7)
========================================================================================================

The routed ECO of top-eco-5 and top-eco-6 (runs/top_signoff_4.rst) keeps
the base's wires except on the nets that it changes. Its detailed route
took as much CPU time in its first pass as the base's full route and
stopped in its third pass on an untouched flop. This session read the
eco1 database that was written just before that route
(5_4_eco_repaired.odb), ran the router on it and on the base, and changed
flow/scripts/top_eco.tcl. Every route here ran at 5 threads on the shared
machine, in the flow variant ecotest.

What the router was given
-------------------------

Nothing in the ECO takes off more wires than it should, apart from the
global route. In 5_4_eco_repaired.odb, 23,385 of the 25,378 nets with two
or more pins still carried wires, each with the same length and shape
count as in base/5_route.odb, and with the same guides. Filler removal and
remove_abutting_stubs touch no other net. The nets without wires were
these:

.. list-table::
   :header-rows: 1

   * - Nets without wires
     - Count
     - Taken off by
   * - abutting port and lane pin pairs
     - 1,048
     - remove_abutting_stubs
   * - new nets
     - 197
     - the repair (new buffers)
   * - pins changed
     - 202
     - the ECO's list
   * - cells moved or resized
     - 87
     - the ECO's list
   * - cells only swapped to another Vt
     - 459
     - ``global_route -end_incremental``

The incremental global route takes the wire off every net that its
callbacks mark, and a master swap marks a net even where every pin stays
in place. It kept those nets' guides.

Diagnosis
---------

The router did not route the whole design again. With wires present it
runs its first three passes in incremental mode, in which only nets
without wires are routed and no net with wires is ripped up. Such a pass
still costs as much as a pass of a full route here, however few nets it
routes. top-eco-7a took the routed base, removed the fill and the stubs
and took the wires off 29 two-pin nets:

::

   [INFO DRT-0199]   Number of violations = 219.
   [INFO DRT-0267] cpu time = 01:26:46, elapsed time = 00:22:26, memory = 11672.64 (MB)
   Total wire length = 362816 um.

The base's own first pass took 20 min 53 s (2 h 25 min of CPU), and its
route ended at 362,815 um. In top-eco-7a, 207 violations stayed after
three passes (83 Metal Spacing on M1, 124 on M2), and every one of them
names one of the 80 clock nets that carry a non-default rule (111 in
all). A new router session reads the base's wires of those nets as too
close, though the base's own route ended clean. eco1 started from the
same 83 on M1.

DRT-1231 comes from wires that the base's router split on a tile edge
inside a pin. The D pin of ``u_bank4.rdata_high[36]`` spans x = 232.538
to 232.690 um on M2, and its net ``u_bank4.sram_data[52]`` arrives from
the west as two M2 segments that meet at x = 232.560 um, a GCell line
(408 x 0.57 um). The third pass shifts its tiles by five GCells, so one
tile ends on that line. That tile finds the wire's end on the pin but no
access point of the pin inside it (the access point lies at 232.569), and
the router stops. Ten nets in the database have such a split. A rerun
with only the clock nets' wires taken off (top-eco-7b) stopped on the same
pin in the same pass.

The fix
-------

After ``global_route -end_incremental``, top_eco.tcl now takes off the
wires of every net with a non-default rule and of every net whose wire
has a point on a GCell line strictly inside one of its standard-cell pins.
The guides stay. It reports both lists and the number of nets that
detailed route will route. The comment that claimed a Vt swap keeps its
nets' wires now says that global route takes them off. On the eco1
database the new steps took 74 s and found 111 and 10 nets:

::

   ECO: 111 clock nets with a non-default rule and 10 nets split inside a pin taken off:
     _00348_ _00370_ _00576_ _00813_ {recent\[93\]} {u_bank4.sram_data\[52\]} net9278 net9269 net9734 net10325
   ECO: 2114 nets to route, abutting pin pairs included

Verification (top-eco-7)
------------------------

top-eco-7 ran those steps of top_eco.tcl on eco1's 5_4_eco_repaired.odb
in a session of its own, then the ECO's own route, antenna repair, stubs
and fill. It wrote ecotest/5_route.odb.

.. list-table::
   :header-rows: 1

   * - Pass
     - eco1 (top-eco-6)
     - top-eco-7
     - top-eco-7 elapsed
   * - 0
     - 9,739
     - 9,761
     - 29 min 32 s
   * - 1
     - 1,333
     - 1,194
     - 28 min 47 s
   * - 2
     - DRT-1231
     - 754
     - 9 min 56 s
   * - 3 to 5
     -
     - 178, 140, 87
     - 12 min 33 s
   * - 6, 7 (guide tiles)
     -
     - 83, 83
     - 45 min 40 s
   * - 8 (stubborn tiles)
     -
     - 11
     - 28 min 4 s
   * - 9, 10, 11
     -
     - 9, 9, 0
     - 5 min 51 s

The route finished with 0 violations after 2 h 40 min 28 s (9 h 42 min of
CPU time; pin access another 4 min 27 s), at 359,870 um and 307,252 vias.
``design_is_routed`` returned 1 once the 1,048 stubs were back, and
check_antennas found 0 net and 0 pin violations. repair_antennas inserted
nothing, as ASAP7 has no cell of class CORE ANTENNACELL (GRT-0246).
Filling placed 53,864 cells and check_placement passed.

What stays open
---------------

- The route still misses its time target. The three incremental passes
  cost about 68 minutes whatever the size of the change, and passes 6 to
  8 sat near 83 violations for 74 minutes. The guide-tile passes 6 and 7
  ran on about one thread. At this size the ECO's route takes
  longer than the base's full route (1 h 11 min at 8 threads).
- The run was not stopped when passes 6 and 7 held at 83 violations. It
  converged in pass 11.
- ``make top-eco`` was not run end to end into eco2. top-eco-7 ran the
  new steps from eco1's database, so the repair before them was not
  repeated.
- Timing after the route was not checked: no extraction, no report. The
  111 clock nets with a non-default rule were routed again inside their
  old guides, and their latency and skew on the new wires are unknown.
- The 459 nets of Vt-swapped cells lose their wires in the incremental
  global route. The ECO would be smaller if the Vt swaps happened outside
  it, but that was not tried.
