Lane bands
==========

The architecture's floorplan puts the lanes in the centre, one band each. The flow holds all three lanes in one region east of the syndrome columns (record of the global-route overflow), and inside it the placer mixes them: each lane keeps to blocks of its own sub-units, but the blocks of the three lanes interleave. We tried one region for each lane, with the same outer boxes cut into three bands of about equal area: lane 2 at the top (y = 79.0 to 132.8 um), lane 1 in the middle and lane 0 at the bottom together with the strip under the reconstruction block (``l3-bands``). Everything else was as in ``l3-scan``.

.. list-table::
   :header-rows: 1

   * - run
     - lanes
     - setup, placed (ps)
     - setup, tree (ps)
     - setup, global route (ps)
     - setup, final (ps)
     - overflow, first and last global route
     - hold cells (tree, global route and ECO)
   * - ``l3-scan``
     - one region
     - +141.5
     - +138.2
     - +158.3
     - +164.4
     - 1, 0
     - 517
   * - ``l3-bands``
     - a band each
     - +152.0
     - +162.7
     - +133.1
     - +147.2
     - 0, 0
     - 673

The final figures are the flow's, on its own extraction. The bands gained 10 to 25 ps before routing, but the routed design came out 17 ps worse, and the routes were equally clean. The lanes share only the descriptor copies and the solver front's select stage, so a band buys little locality. We keep the one region.

This rests on one placement of each; the placer's seed was not varied.
