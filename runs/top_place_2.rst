Top placement (top-place-2)
===========================

The top was synthesized again after the ring read multiplexer was split
into two cycles, and placed on the same outline. The lanes enter as a
snapshot of their abstract in ``build/top_inputs``, so that a rebuild of
the lane does not move the top under way. The power grid now reaches M9.

The first attempt stopped in global placement::

  [INFO GPL-0042] Number of overflowed tiles: 119046 (58.18%)
  [INFO GPL-1012] Total routability artificial inflation: 1049.04 (+40.48%)
  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
  resulting in an invalid step length (Inf or NaN).

The placer's congestion estimate reads 58% of all tiles as overflowed
from the first routability iteration on, which is the share of the die
under the lane outlines (61%). The lanes block M1 to M6, so those tiles
have almost no capacity, and inflating the top's cells cannot relieve
them. The placer inflated the cells by 40% and then diverged. Placement
now runs for timing only (``GPL_ROUTABILITY_DRIVEN = 0``), and congestion
is judged at global route, where the lanes' blockages are real.

The snapshot's Liberty views had been written from the lane's placed
database, with an ideal clock, so the lane's core_clk pin carried the
whole clock net (555 fF) and its arcs had no tree latency. The top was
therefore placed again with views written from the lane's clock tree
database (``build/top_inputs/views_4_cts``, same LEF), which the clock
tree of the top needs.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane views
     - Placement
     - Worst slack (ps)
     - TNS (ps)
   * - top-place-1
     - 3_place
     - routability on, grid to M7
     - -12.8
     - -12.8
   * - first attempt
     - 3_place
     - routability on, grid to M9
     - GPL-0305
     -
   * - second attempt
     - 3_place
     - timing only
     - +12.7
     - 0
   * - top-place-2
     - 4_cts
     - timing only
     - +58.9
     - 0
   * - delay line and ring link guided
     - 4_cts
     - timing only
     - -41.9 (ring read multiplexer)
     - -532
   * - ring link guided, channels without rows (current)
     - 4_cts
     - timing only
     - +28.3
     - 0

The last two rows follow from global route (top-route-1). Slack is at
the slow corner with ideal clocks. Hold and congestion were
not judged at this stage.
