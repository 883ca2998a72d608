Closing run of the three-lane layout
====================================

Run ``l3-close2`` took the RTL of 066051c from synthesis to the final database in under two minutes with 8 threads. The core came out at 46.18% utilization on the floorplan, as sign-off counts it, with width to height 1.301. The floorplan and M7 checks pass, and the 16 chains hold 407 to 408 flops. The placed netlist, chains stitched, is equivalent to the RTL.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - placement
     - +96.7
     - -10.2
     - hold is mended behind the tree
   * - clock tree
     - +120.2
     - +0.1
     - 569 hold cells
   * - global route
     - +115.5
     - -0.3
     - no overflow at either pass, 12 hold cells
   * - ECO, extracted
     - +125.7
     - +5.0
     - four macro groups and the cfg_clk root resized, 220 hold cells
   * - final, flow's extraction
     - +125.7
     - +5.0
     - no routing violation
   * - final, sign-off
     - +131.5
     - +3.1
     - slack, clocks and electrical pass

Sign-off's figures by corner:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
     - core_clk latency (ps)
     - cfg_clk latency (ps)
   * - SS
     - +131.5
     - +18.3
     - 243.9
     - 247.4
   * - TT
     - +302.5
     - +9.7
     - 180.5
     - 181.9
   * - FF
     - +350.2
     - +3.1
     - 145.2
     - 143.4

The macros' pins lead the register tree by 39.0 to 42.2 ps at SS and 23.8 to 26.7 ps at FF, group by group. Clock-pin slew at TT is 28.4 ps at most, clock skew 23.0 ps and the port registers' spread 7.9 ps. The final netlist holds 57,262 cells (8,119.0 um²) besides taps and fill, 801 of them hold cells, where ``layout-l3`` held 4,632.

The worst setup path runs in lane 1's root search, from ``root_q[11]`` through a chain of 17 AND gates to ``second_q[0]``. On the RTL of 42ae49d the same flow reached +164.4 ps (``l3-scan``), so the one-line change in the reconstruction buffer moved the placement enough to cost 39 ps there.

Open
----

- The ECO holds 5 ps of hold margin (12 ps on paths from input ports) because the flow reads about 2 ps more than sign-off on ordinary paths, and the cause is not found.
- The flow times SS and FF only. TT hold (+9.7 ps) is sign-off's figure alone.
- Sign-off's other groups (routing, DRC, LVS, power, IR and the rest) were not run on these layouts.
- The lane bands were compared on one placement each.
- The trim of a macro group's lead sizes at most two delay cells in every combination, and stops with an error on a group that has more.
