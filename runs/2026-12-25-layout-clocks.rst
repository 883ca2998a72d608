Macro clock lead and the balance of the two clocks
==================================================

The specification (section Timing) clocks the macros' pins about 40 ps ahead of the register tree, so that most of their 50 ps input hold is met by the lead. On sign-off's extraction of ``layout-l3`` the lead came out well short of that, and the context memory was clocked after its registers at FF:

.. list-table::
   :header-rows: 1

   * - macro group
     - lead at SS (ps)
     - lead at FF (ps)
     - clock-pin slew at SS (ps)
   * - syndrome bank 0, 16 macros
     - 29.7
     - 17.0
     - 28.8
   * - syndrome bank 1, 16 macros
     - 35.8
     - 22.8
     - 27.7
   * - context memory
     - 7.0
     - -1.2
     - 96.8
   * - reconstruction pages
     - 28.5
     - 21.4
     - 27.7

Each group hangs on the register tree by one hook, its clock gate's clock pin, and the tree stage could only move that hook up the tree a whole level at a time. The context memory's pins were hung straight on a tree net near the root, with that net's wire to the macro, hence the slew. Each macro clock pin loads 25 fF.

Fixes
-----

The context memory now gets a BUFx12 of its own beside its pins (a BUFx4 there still gave 121 ps of slew at SS). Every hook first moves to the latest tree net that is still early enough, and delay cells in front of it then take up the rest, each of the size among BUFx2, BUFx3, BUFx4 and BUFx6f that brings the group nearest the lead.

That met the lead on the estimates, but on extracted wires the syndrome banks' trees came out 6 to 10 ps slower, and their lead fell to about 26 ps after routing (``l3-close2``, before the ECO). The ECO therefore measures each group again on its own extraction and sizes its delay cells anew in every combination, adding or removing one cell where sizes alone cannot reach the lead. It does the same for the eight delay cells at the cfg_clk root, which had come out 11 ps late after routing.

.. list-table::
   :header-rows: 1

   * - ``l3-close2``, late at SS
     - bank 0
     - bank 1
     - context memory
     - pages
     - cfg_clk minus core_clk
   * - clock tree, estimated
     - 36.8
     - 36.1
     - 36.6
     - 37.5
     - +1.2
   * - routed, before the ECO
     - 25.8
     - 26.1
     - 35.3
     - 37.0
     - +11.2
   * - after the ECO, flow
     - 39.3
     - 40.5
     - 42.1
     - 42.9
     - -1.3
   * - after the ECO, sign-off's extraction
     - 39.0
     - 40.0
     - 41.8
     - 42.2
     - +1.5

At FF the leads are 24 to 27 ps. Within bank 0 the 16 macros spread from 33.8 to 44.3 ps, which comes from the tree that the tree builder grows below the gate and is left as it is. The context memory's clock-pin slew is now 48.7 ps at SS.

Sign-off's clocks check passes on ``l3-close2``: clock-pin slew at TT is 28.4 ps at most (limit 60 ps), and the registers on port paths lie within 7.9 ps of the mean arrival (limit 50 ps for core_clk). In sign-off's own figures, which take the middle of early and late arrival, the cfg_clk registers arrive 3.5 ps after the core_clk ones at SS, 1.4 ps after them at TT and 1.8 ps before them at FF.
