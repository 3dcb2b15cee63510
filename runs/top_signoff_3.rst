Top with the lane's slew limit: route, quick sign-off and an ECO that did not finish (top-route-6, top-base-q3, flat-3, top-eco-4)
==================================================================================================================================

The top was rebuilt on a new machine (``make top-gds``, 8 threads) against
the lane of lane-gds-3, whose views now give every data input a 120 ps
slew limit (flow/scripts/write_views.tcl). The limit is there because the
views' setup and hold arcs are scalars, taken at a sharp edge: in
top-signoff-2 the history broadcast reached the lane pins at up to 551 ps,
which the Liberty read as a 7.2 ps miss and flat timing as a 170.9 ps one.

Global route
------------

The first global route stopped in its own repair::

    [ERROR GRT-0183] Net _01283_: heap underflow during 3D maze routing.
    Error: global_route.tcl, 121 GRT-0183

The net was a scan segment, not a broadcast net. The repair at global
route had found several hundred lane pins over the new limit and was
rerouting them incrementally when FastRoute stopped. The error is a
fault of FastRoute's 3D maze routing that others have reported in the
OpenROAD issue tracker.
top_grt_pre.tcl now repairs slew on the placement estimate, with a 40%
margin, ahead of global route, so that the later repair has less to
reroute. The second run (top-route-6) passed:

.. list-table::
   :header-rows: 1

   * - Step (top-route-6)
     - Result
   * - repair before global route
     - 386 slew violations, 534 buffers in 382 nets
   * - global route
     - 0 overflow, 411,632 um
   * - repair after global route
     - 190 slew violations, 276 buffers in 187 nets; setup -73.0 to +20.0
       ps, hold +10.0 ps, both on the global route's estimate
   * - detailed route
     - 0 violations

Quick sign-off of the routed base
---------------------------------

``signoff run signoff/jitter_canceller.toml -D top_results=.../base
--only lock,parasitics,slack,electrical`` on the base variant's final
database (top-base-q3, not recorded), and flat timing with the lanes'
netlists and SPEF on the same netlists (flat-3, func mode):

.. list-table::
   :header-rows: 1

   * - Item
     - top-base-q3 (lanes by Liberty)
     - flat-3 (lanes flat)
   * - setup, func SS
     - -115.1 ps, 213 endpoints (the ring's register-write decode)
     - -115.1 ps, 336 endpoints
   * - hold, func FF
     - -6.6 ps, 17 endpoints (an SRAM address input)
     - -6.6 ps, 17 endpoints
   * - fe_code output hold, SS
     - -8.9 ps (64 of 119)
     - -2.9 ps (hold, func SS)
   * - lane pin slew, SS
     - 23 pins over 120 ps, worst 166.6 ps (u_lane0/ripple_window[127])
     -

With the lane pins held to the limit, flat timing and the Liberty now
give the same worst setup slack. The ring's decode path is the one that
extraction reads about 80 ps worse than global route did, which the
routed ECO repaired in top-eco-3.

Routed ECO
----------

``make top-eco`` (top-eco-4, 8 threads) started from -115.1 ps setup and
-6.6 ps hold on the extracted wires. repair_design fixed 154 slew
violations with 142 buffers, and repair_timing ended at -30.9 ps, on
history_word[69] into lane 0, with ``makeBufferedNet failed`` for the
history register's drivers, then inserted 1,319 hold buffers. The
broadcast from the history register in the east column to lane 0 at the
west end does not fit one cycle once its slew at the lane pins is
limited.

Its detailed route did not converge within the session: 21,713
violations after the first pass, 7,533 and 7,192 after the next two, at
about 15 minutes a pass. It was stopped there, so top-eco-4 has no
final database, and no full sign-off run was made on this build. The
recorded top figures in runs/signoff.csv and the README stay those of
top-signoff-2.

Next
----

- Give the history bus a second register stage towards the far lanes,
  which the plan allows since the history read runs ahead (an RTL change
  that cites this record), and check the window bus the same way.
- Find why the ECO's detailed route converges slowly this time (1,462
  cells added and 22,047 signal wires taken off), before spending a
  full route on it.
