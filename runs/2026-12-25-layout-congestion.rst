Global-route overflow over the syndrome columns
================================================

Run ``layout-l3`` left 52 tracks over capacity at its last global route, all horizontal, at the two pin edges of the double macro column A1 and B0 (x = 45 to 47 um and 59 to 62 um). Over a macro only M5 to M7 are free, so M6 is the one horizontal layer there, and its straps and the 25% adjustment leave it about 10 tracks per um. Two lines of the congestion report:

::

   srcs: net:u_solver._0431_ net:u_solver._0869_ net:u_solver._0885_ ...
   comment: capacity:6 usage:7 congestion:1
   bbox = (59.2800, 83.2200) - (59.8500, 83.7900)

The placed picture showed the cause. The three lanes had spread west into channel B, rows 1 and 2, and pushed slice 5 (1,181 cells) out into channel A (x = 29 to 64 um). Slice 5's sum registers then sat in channel A while their write data went to macros in B0 and B1, and the solver front was split across the column too. We counted the nets whose pins lie on both sides of the double column, by the 10 um band of their middle:

.. list-table::
   :header-rows: 1

   * - band (y, um)
     - 80 to 90
     - 90 to 100
     - 100 to 110
     - 110 to 120
     - all
   * - ``layout-l3``
     - 89
     - 70
     - 146
     - 113
     - 844
   * - ``l3-scan``
     - 67
     - 80
     - 93
     - 111
     - 677

A band of 10 um holds about 103 tracks of M6 at an adjustment of 0.25 and about 117 at 0.15.

Fixes
-----

We first fenced the lanes into the centre (``l3-fence``). Slice 5 went back to channel B and the overflow fell to 13 tracks, but the region also held through legalization, which pushed the lanes' clock and hold buffers out of it. The tree under the lane gate spread from 254 to 386 ps at SS, setup after the tree fell to +11.5 ps, and hold repair took 3,704 cells. The region now guides global placement only and is dropped before the scan chains are stitched (``l3-region``). That left 10 tracks, at the pin edges of B1, where the solver front reaches the lanes, and inside the lanes' root search.

The root search is the densest logic of the block. One free site beside each of its 6,295 cells (``l3-pad``) left 1 track at the first global route and none after repair.

M6 and M7 keep 85% of their capacity instead of 75%. Over the macro columns they carry the long wires and no cell pin needs a track. On ``layout-l3``'s tree this change alone took the first route's overflow from 53 to 3 tracks. On ``l3-scan``'s tree the old adjustment left 1 track at the first route and 3 after the repairs, so the placement fix alone was not enough.

.. list-table::
   :header-rows: 1

   * - run
     - lanes
     - search padding
     - M6, M7 adjustment
     - overflow, first and last global route
     - setup after the tree (ps)
   * - ``layout-l3``
     - free
     - none
     - 0.25
     - 60, 52
     - +90.1
   * - ``l3-fence``
     - fenced to the end
     - none
     - 0.25
     - 16, 13
     - +11.5
   * - ``l3-region``
     - region for global placement
     - none
     - 0.15
     - 6, 10
     - +150.8
   * - ``l3-pad``
     - region for global placement
     - 1 site
     - 0.15
     - 1, 0
     - +151.3

Check
-----

The route stage now reads the overflow from the global router's table and stops when the route before detailed routing leaves any. Run on ``layout-l3``'s tree with the old adjustment, it stopped as it should:

::

   route: first global route leaves 60 tracks of overflow
   Error: route.tcl, 28 global route leaves 46 tracks of overflow, see .../5_route_congestion.rpt

The detailed router finished with no violation in every run, so the overflow never reached the layout. The congestion counts above come from each net's pin box and are a guide only.
