Top placement (top-place-1)
===========================

The top was placed with eight copies of the lane's abstract (LEF from the
placed lane, Liberty written one corner per session from an SDC without
set_driving_cell) and the nine SRAMs upright, on the generated outline of
447.12 x 149.04 um (3:1). Settings as for the lane.

::

  tns max -12.81
  wns max -12.81
  cells 17525, cell area 2491.9 um2, SLVT 0 (0.0%)
  u_ring.u_registers.address[5] -> 6 buffers -> OA211, OA21, OR4, AO32
                             -> u_ring.u_registers.answer_data[7]
                             959.7   data arrival time
                             946.9   data required time
                             -12.8   slack (VIOLATED)

One endpoint misses. The ring register file's read multiplexer gathers
the status buses of all eight lanes across the 447 um die in one core
cycle, so most of the path is wire buffers. It is within the 50 ps that
this stage allows. The fix, kept for the next RTL change, is to register a
per-lane selection first and multiplex in a second cycle, which the ring's
100 MHz link absorbs.

The top's own cells take 38.0% of the area outside the lane outlines,
under the 52% ceiling. Upright SRAMs need a 45.36 um strip above the
lanes, and the row of lanes, channels and east column then sets the die
width, so the top cannot reach 52% in a 3:1 outline. The delay line and
window register were placed near lanes 6 and 7 rather than in the middle
of the strip; no placement guide holds them yet.

Not yet run at this stage: hold, global route, the M8 and M9 grid and the
bump feed points.
