Top global route (top-route-1)
==============================

Global route of the top did not converge at first. Each attempt was read
in its congestion report (``reports/.../congestion-N.rpt``, grouped by
20 um tiles) before the next change, and each change was placed and built
again before the router ran.

The first attempt (placement as in top-place-2) still showed about 1,000
overflowed tiles after 30 extra iterations::

  ('Horizontal', 260, 100) 159     strip above lane 5: recent[], history_word[]
  ('Horizontal', 380, 20) 35       over lane 7: ring_out_data[0], ring_clk tree
  ring_out_data0: output36 (319.9, 45.1)

The ring link's cells had been drawn from the east column toward the
register file, with its port buffers in the channel between lanes 5 and
6, so the ring nets crossed lanes 6 and 7, where M2 to M6 are blocked.
The ring link is now guided into the east column beside the ring pins
during global placement (``top_floorplan_post.tcl``, released after it in
``top_place_post.tcl`` because legalization would treat the guide as a
fence).

The delay line was guided as well, into the gap between the two middle
SRAMs. The second attempt then read 11,103 and 9,097 violations at
iterations 5 and 10, in the strip beside that gap and over lanes 3, 4 and
7 (``capacity:0``). Repair buffers and logic sat in the channels between
the lanes (``place3737`` at 212, 91 um), and their nets crossed the
lanes. The rows in the channels above the pin rows were removed
(``top_tapcell_post.tcl``, 2,604 row segments). With the middle guide kept,
the third attempt still read 8,630 at iteration 5, almost all beside the
two middle SRAMs: the window bus then passes an SRAM column at once on
both sides. That guide was dropped.

The fourth attempt (ring guide, empty channels, delay line free) read 791,
309, 62 and 43 violations at iterations 5 to 20, every one of them on M6
over the SRAM above lane 6 (``capacity:6 usage:7``). Over an SRAM the lower
layers are blocked, so M6 carries the east-west buses there without pin
access or vias from below. The router now keeps 5% of M6 in reserve over
the SRAMs instead of the platform's 25% (``top_grt_pre.tcl``).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Violations (iteration)
     - Where
   * - 1
     - top-place-2
     - about 1,000 (30)
     - strip above lanes 5 and 6, over lanes 6 and 7
   * - 2
     - ring and delay line guided
     - 9,097 (10)
     - beside the middle SRAMs, over lanes 3, 4, 7
   * - 3
     - channels emptied
     - 8,630 (5)
     - beside the middle SRAMs, over lanes 3 and 4
   * - 4
     - delay line free
     - 43 (20)
     - M6 over the SRAM above lane 6
   * - 5
     - 5% M6 region adjustment over SRAMs
     - 5,256 (5)
     - every SRAM column, capacity down to 5
   * - 6
     - 15% M6 reserve on the die
     - 2 (15, 20)
     - one over the SRAM above lane 6, one pin jog at the south edge
