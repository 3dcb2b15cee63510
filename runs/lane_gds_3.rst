Lane rebuilt from a clean checkout at 4 threads (lane-gds-3)
============================================================

``make lane-gds NUM_CORES=4`` ran on a fresh clone of commit 26230fc
with an empty build folder (/var/cache/jc-clean1). It built the lane
from synthesis through the ECO and the three timing views in 6,190 s
(1 h 43 min), detailed route taking about 45 minutes of it.

The signed lane (fe1 and its ECO fe1e, lane-signoff-12) had been built
from placement at 4 threads in a development folder. The clean build's
files were compared with it by checksum:

.. list-table::
   :header-rows: 1

   * - File
     - Clean build against fe1 or fe1e
   * - 2_1_floorplan.odb, 3_3_place_gp.odb, 4_1_cts.odb, 5_1_grt.odb
     - identical
   * - 5_route.odb, 6_final.odb of the routed base
     - identical
   * - 6_final.v after the ECO
     - identical
   * - canceller_lane.lef
     - identical
   * - canceller_lane_slow.lib, _typical.lib, _fast.lib
     - identical
   * - 6_final.spef after the ECO
     - identical but for the ``*DATE`` line
   * - 6_final.odb and 6_final.gds after the ECO
     - differ in bytes; their netlist, extraction and abstract are the
       same, and the difference was not traced further

So ``make signoff`` builds the signed lane when it runs the lane at 4
threads, which the Makefile now does (LANE_CORES). The lane's sign-off
was not run again on the clean build.
