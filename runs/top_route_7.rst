Top detailed route on the row floorplan (top-route-7)
=====================================================

r5184 (top-row-1) went on from its global route to detailed route at 6
threads. The first pass took 27 minutes and left 14,045 violations
(top-route-6 left 11,523 at 8 threads); the next passes left 3,309,
3,017, 242, 47, 36 and 35, and from the eighth pass on the count swung
between 17 and 35 for 19 passes. The run was stopped after 2 h 48 min,
in its 27th pass, as not converging. No routed database was written.

Cause
-----

The router's report after the tenth pass (5_route_drc.rpt-10.rpt) holds
17 violations, 16 of them on the history SRAM's pins at its west edge
(x = 430.38 um)::

   Short  u_history.sram_data[46] u_history.sram_data[47]  (430.368, 78.103) M5
   Short  VDD u_history.u_sram.write_data[97]               (430.357, 131.610) M6
   Metal Spacing  VDD u_history.sram_data[83]               (430.325, 88.352) M6
   Metal Spacing  inst:u_bank5.u_sram.u_macro u_bank5.sram_data[61]  (267.280, 117.792) M2

The M5 supply pitch is an eighth of the lane pitch, so with the 49.68
um lane it fell from 6.696 to 6.210 um, with its offset taken from the
trunk channel. An M5 VDD and VSS pair then ran at x = 429.53 to 429.84
um, 0.5 um west of the history SRAM's pin edge, where top-route-6 had
3.2 um. The pins' way out on M5 was blocked, so the router stacked M5
jogs over the SRAM's edge, where they short each other, and climbed to
M6 between the M6 straps. The same rule put a pair 0.79 um east of the
pin edge of tap SRAMs 4 to 7, whose lanes sit 2.16 um east of the M5
pattern of lanes 0 to 3; the one violation left there is on SRAM 5.

Fix
---

scripts/floorplan.py now keeps each SRAM's pin edge clear of the M5
pairs. The history SRAM's west edge moves to 3 um east of the pair
west of it (x = 426.654 um, its east edge 3.75 um inside the die), and
a tap SRAM whose pins lie less than 2 um from the next pair moves east
until that pair runs 0.5 um inside its pin edge (tap SRAMs 4 to 7 by
1.62 um; the next pair is then 5.4 um from the pins). The die, the
lanes and the strip stay as they are. The rerun is r5184h.

.. list-table::
   :header-rows: 1

   * - Variant
     - History SRAM x (um)
     - Tap SRAM 4 to 7 x (um)
     - M5 pair to pin edge (um)
     - Global route overflow
     - Detailed route
   * - r5184
     - 430.380
     - lane x
     - 0.5 (history), 0.79 (tap 4 to 7)
     - 0
     - 17 to 35 violations from the 8th pass on, stopped
   * - r5184h
     - 426.654
     - lane x + 1.62
     - 3.0 (history), 5.4 (tap 4 to 7)
     - 0
     - 12,627, 2,936, 2,611, 135, 30, 26, 26 violations, stopped
   * - committed, not run
     - 426.708
     - lane x + 1.62
     - 3.05 (history), 5.4 (tap 4 to 7)
     -
     -

Rerun with the SRAMs moved (r5184h)
-----------------------------------

r5184h was built from synthesis with the moved SRAMs (global route 0
overflow, again no setup path under the repair's 20 ps margin) and
routed at 10 threads. Its passes went faster and lower (12,627 after the
first, 2,936, 2,611, 135, 30, 26, 26), and the M5 and M6 shorts were
gone, but 23 of the 26 violations of the fifth pass's report are again
on the history SRAM's pins, now on M4, between each pin's wire and the
SRAM's obstruction or its own M4 supply pins::

   Short  inst:u_history.u_sram.u_macro u_history.sram_data[45]  (426.654, 77.616) - (426.659, 77.640) M4
   Metal Spacing  VDD u_history.sram_data[82]                      (426.659, 88.050) - (426.702, 88.080) M4

The SRAM's west edge at 426.654 um lies half an M3 pitch off the M3
tracks (11,851.5 pitches of 0.036 um), while 430.380 um, where
top-route-6 routed these pins clean, lies on them. The access points at
the pin edge then sit 18 nm inside or outside the pin's end. The run was
stopped after its eighth pass as not converging, at 1 h 20 min.
floorplan.py now snaps the history SRAM to two sites (0.108 um), which
puts its pin edge on the M3 tracks (426.708 um). That database has not
been routed; the two violations at tap SRAMs 5 and 6 and one on scan_en
at the north edge were not looked into.
