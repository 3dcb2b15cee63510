Top outline for the rebuilt lane (top-row-1)
============================================

The row arrangement of top-outline-1 (lanes abutting but for the 2.16 um
trunk channel between lanes 3 and 4, tap SRAMs above their lanes, the
history SRAM in the east column) was built with two taller strips than
ol6, this time through the flow's own global route with its repair. Both
runs used the committed RTL (dcc9722), the lane of lane-route-8 (LEF of
flow variant n49ue, views of its routed database in
build/canceller_lane/views_n49u), synthesis to clock tree at 4 threads,
and the ripple FIFO guide of 0c34f01.

.. list-table::
   :header-rows: 1

   * - Variant
     - Strip (um)
     - Die (um)
     - Area (um²)
     - Top utilization at placement
     - Overflow after global route
   * - ol6 (top-outline-1, judge script)
     - 49.68
     - 440.64 × 146.88
     - 64,721
     - 39.4%
     - 17
   * - r5076
     - 50.76
     - 443.88 × 147.96
     - 65,676
     - 37.8% planned
     - 2 after 20 iterations, 1 after 50
   * - r5184
     - 51.84
     - 447.12 × 149.04
     - 66,639
     - 36.1%
     - 0

r5076 shrank its overflow from 247 GCells after 5 iterations to 23, 4
and 2, and with 50 iterations to one GCell on M2 in the band under tap
SRAM 5, at its pin edge::

   [INFO GRT-0096] Final congestion report:
   M2              544804        117821           21.63%             1 /  0 /  1
   Total          3362753        724992           21.56%             1 /  0 /  1
   [ERROR GRT-0116] Global routing finished with congestion.
   bbox = (255.3600, 100.8900) - (255.9300, 101.4600)
   srcs: ... history_word_east[59] history_word_east[67] u_history.read_word[71] ...

r5184 reached zero overflow within the flow's 20 iterations, and its
repair after global route found no setup path under the 20 ps margin::

   Total          3512836        676595           19.26%             0 /  0 /  0
   repair_timing -setup_margin 20 -hold_margin 10 -repair_tns 100 -verbose
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 111 endpoints with hold violations.

The clock tree put the lane pins at 205.3 ps and the top's registers at
417.8 ps at SS (target 207.8 ps for the lane pins).

Decision
--------

r5184 is the smallest outline in this arrangement that routes at the
flow's own global route, so its files are now the committed top
floorplan (flow/jitter_canceller/floorplan.mk and floorplan.tcl, written
by ``make floorplan-files`` with ``--arrangement row --strip 51.84``). Its
die equals the die as built, 447.12 × 149.04 um, 11.8% over the 59,600
um² goal; the lanes now abut and the east column grows from 22.90 to
47.52 um. The goal stays in signoff/pending.

scripts/check_floorplan.py now accepts abutting lanes (a channel of 0 up
to 12 um) and leaves the cells of the trunk channel out of the keep-out
count, because that channel is narrower than two lane halos by design.
On r5184's placed database every check passes, with one cell (a BUFx2 in
the bottom row) in the trunk channel.

Not checked
-----------

No attempt to clear r5076's last GCell was made. Detailed route and
sign-off of r5184 follow in its own records.
