Power grid markers and the supply feed
======================================

The dense grid of e0e847f (run ``signoff-3``) raised three rules in sign-off's sampled DRC windows that sign-off does not judge, and left 150 crossings of M4, M5 and M6 without a via. Its drop of 1.64% was read with every M9 strap fed over its whole length, which no top can do. This record covers where the markers come from, the feed that a top can give, and the grid that meets 3% with it.

Where the markers come from
---------------------------

We ran the kit's KLayout deck as sign-off runs it, once on sign-off's windows and once on the whole die with only the rules of M4 to M9 and their vias, on a copy of the GDS flattened to those layers. A small layout of test shapes showed what each rule accepts.

- ``V4.M5.AUX.2``: a V4 must span its M5 strap from edge to edge. The memory grid's 0.12 um M5 straps took two 24 nm cuts each, as do the core's M2-to-M5 stacks. The kit has a wide M4-to-M5 via for 0.216 um straps, with a 216 x 24 nm bar cut, and pdngen picks it for straps of that width. The memory straps are now 0.216 um wide. The core's stacks keep their cuts, as in the first layout.
- ``M8.W.2``: an M8 shape shorter than 400 nm must be 60 nm wide. Each M6-to-M9 stack drew a 54 x 272 nm M8 landing (its 32 nm V7 cuts with 11 nm of enclosure). pdngen drops every stack whose landing comes near an M8 strap, even one of its own net, so the old straps every 21.6 um had cost half of the stacks: only every other M6 strap had any. The VDD and VSS M6 straps now alternate 2.7 um apart, pdn.tcl draws a 1.68 um M8 strap over each after pdngen, and every crossing of an M6 and an M9 strap of one net has its stack, landing inside the strap. No short M8 shape is left.
- ``V7.M8.AUX.2``: a V7 must be exactly as wide as its M8 in x. The kit's only V7 is a 32 nm square (the LEF's V7 width and its M8-to-M7 rule), while M8 is at least 40 nm wide (``M8.W.1``), so every V7 breaks the rule, in stock blocks too. A wider V7 would need an M7 landing wider than one track, which the width table and the reservation do not allow. The count follows the number of stacks, which the drop needs. This is a known deviation.
- The 122 M4-to-M5 and 28 M5-to-M6 crossings without a via (PDN-0110) were strap ends. The memory grids spanned each outline plus a 0.5 um halo, and where two memories abut or stand 0.48 um apart the halos overlapped. pdngen kept each grid 72 nm clear of the other's area, which left strap ends 4 nm over a rail, or 19 nm over an M6 strap. The memory grids now span their supply pins only, and the floorplan log has no PDN-0110.

.. list-table:: Markers of the grid's rules, sampled windows (75 of 374) and whole die
   :header-rows: 1

   * - rule
     - first layout (``ir-0``)
     - e0e847f (``signoff-3``)
     - ``grid-1``
     - ``grid-2``
   * - V4.M5.AUX.2, windows
     - 8,572
     - 11,184
     -
     - 7,880
   * - V4.M5.AUX.2, die
     - 41,792
     - 67,834
     - 34,094
     - 34,094
   * - M8.W.2, windows
     - 110
     - 934
     -
     - 0
   * - M8.W.2, die
     - 600
     - 4,590
     - 4,590
     - 0
   * - V7.M8.AUX.2, windows
     - 213
     - 1,825
     -
     - 3,854
   * - V7.M8.AUX.2, die
     - 1,200
     - 9,180
     - 9,180
     - 18,360
   * - crossings without a via
     - not counted
     - 150
     - 0
     - 0

``grid-1`` is commit d5bb3a4 (the memory grid alone) and ``grid-2`` commit fd4896f with the bump feed of fcc2e43. The window figures of ``grid-2`` come from its whole sign-off, the die figures from our run of the deck. No other rule of M4 to M9 or their vias has a marker on the whole die.

The supply feed
---------------

The top is an ASAP7-like flip-chip die, so it feeds the block from bumps over it: each rail on a 50 um square lattice, VSS 25 um off VDD in x and y, 16 um pads, centred on the block (specification, section Power grid and routing). ``flow/bumps.py`` writes sign-off's ``power.sources`` from the routed DEF, one point every 2 um along each M9 strap under a pad, where the pad's V9 cuts would land. The worst case is a top with no bumps over the block, which can only meet the M9 straps at their ends. Each analysis is ``signoff run ... --only power,ir``.

.. list-table:: Static drop, VDD and VSS
   :header-rows: 1

   * - feed
     - e0e847f grid
     - ``grid-2``
   * - whole M9 straps (no top gives this)
     - 1.64%, 1.64% (``signoff-3``)
     - 0.85%, 0.96% (``ir-8``)
   * - bumps, 18.2 um in from the south-west corner
     - 6.32%, 4.54% (``ir-3``)
     -
   * - bumps, centred, points every 2 um under each pad
     -
     - 2.16%, 1.97% (``grid-2``, ``ir-5``)
   * - bumps, centred, points only where M8 crosses M9
     -
     - 2.67%, 2.07% (``ir-7``)
   * - the ends of the M9 straps only
     - 12.51%, 12.36% (``ir-4``)
     - 9.74%, 9.76% (``ir-6``)

::

   drop/VDD 2.162 % (at most 3), 15.1 mV at rebuffer26 (44.118, 111.51)
   drop/VSS 1.9747 % (at most 3), 13.8 mV at u_erasure.u_ctx_ram.u_macro (94.7, 147.36)

On the old grid the bumps fail by far. We repeated the analysis in OpenROAD's grid solver on the frozen placement, with the grid of each try spliced into the routed DEF, and made layers ideal one at a time. M8 and M9 then carried most of the drop: the M8 straps were too sparse to spread a bump's current sideways, and half of the stacks were missing. The M8 strap over every M6 strap fixes both. A wider M9 (1.688 um every 5.376 um) spreads better but halves the stacks, and it read worse than ``grid-2`` for the centred pattern, so M9 stays as it was.

The alignment of the pattern matters, because the die is only 3.25 lattice pitches tall. In our solver, with the grid of ``grid-2`` spliced into the frozen layout, the pattern 18.2 um in from the south-west corner read 3.5% on the worst rail, and the 16 offsets of a 12.5 um step up to 4.0%. On ``grid-2`` itself the centred pattern read 2.6% and 2.0%, about 0.5% above sign-off. Shifted by 3 um in x and y it stayed under 2.7%, and by 6 um it reached 3.3%. The specification therefore asks for the centred pattern within 3 um.

Timing
------

Every grid change moved placement and timing, and the flow ran to the final stage after each (``make final PNR_THREADS=4``).

.. list-table::
   :header-rows: 1

   * - figure
     - e0e847f (``signoff-3``)
     - ``grid-1``
     - ``grid-2``
   * - setup, hold at the final stage (flow)
     - +99.6, +5.0 ps
     - +131.5, +5.0 ps
     - +120.8, +5.0 ps
   * - setup at placement (flow)
     - +98.1 ps
     - +97.9 ps
     - +98.7 ps
   * - setup, hold (sign-off)
     - +103.4, +3.2 ps
     -
     - +124.3, +3.1 ps
   * - global route capacity, M5, M6, M7
     - 754,688, 613,115, 516,334
     - 724,134, 613,115, 516,334
     - 724,219, 597,904, 512,736
   * - overflow, router violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - routed signal wire (sign-off)
     - 370,650 um
     -
     - 369,091 um

Setup gained 21 to 32 ps, which is the draw of the placement and not the grid. Placement ends within 1 ps in all three, and the worst path stays far from the memories: inside lane 1's root search in e0e847f and ``grid-1``, and the 32-bit uncorrectable-column counter of ``rsd_status`` in ``grid-2``. The wider memory straps took 4% of M5's capacity, and the new M6 straps and stacks 2.5% of M6's and 0.7% of M7's, with no overflow.

The whole sign-off of ``grid-2`` passed every check but ``record``, since setup (+124.3 ps) lies 21 ps from the +103.4 ps in ``runs/signoff.csv``. Every own check passed, ``check-m7`` and ``check-floorplan`` included.

The grade's drop with the bumps moved, in sign-off's terms
-----------------------------------------------------------

The speed grade ``rsd_1g25`` draws 185.7 mW on ``rsd``'s M8, M9 and bumps, with denser M5 below them (run record of the speed grade). Our own solver read its drop with the bump pattern moved by 3 um at 2.85% on VDD, close to the 3% budget, and it had read the grid 0.15% below sign-off at the nominal bumps. Run ``ir-moved-1`` (``make grade-signoff-ir-moved``) therefore ran sign-off's own ``ir`` check on the grade's routed database four times side by side, with every bump point moved by 3 um in x and y in each diagonal direction. Each run reads a copy of ``signoff/rsd_1g25.toml`` in the build folder that differs from it only in the lines of its power sources (``flow/bumps.py --moved-copy``) and writes into an output folder of its own; ``scripts/ir_moved.py`` collects the four reports.

.. list-table::
   :header-rows: 1

   * - bumps moved by
     - VDD
     - VSS
   * - (+3, +3) um
     - 2.56% (17.9 mV)
     - 2.49% (17.4 mV)
   * - (+3, −3) um
     - 2.59% (18.1 mV)
     - 2.25% (15.7 mV)
   * - (−3, +3) um
     - 2.57% (18.0 mV)
     - 2.23% (15.6 mV)
   * - (−3, −3) um
     - 2.76% (19.3 mV)
     - 1.96% (13.7 mV)
   * - nominal (``signoff-10``)
     - 2.55% (17.8 mV)
     - 2.31%

The worst is 2.76% on VDD and 2.49% on VSS, both at the context memory, so every rail stays within 3% with the bumps 3 um off, and the 3 um tolerance of the integration notes holds in sign-off's terms; no run at 2 um was needed. Sign-off reads the shifted pattern about 0.1% below our solver (2.76% against 2.85% on VDD at (−3, −3) um), the other way round from the nominal bumps. The grid was not changed for this measurement.

Open points
-----------

- ``V7.M8.AUX.2`` doubled with the stacks (3,854 markers in the windows). It cannot be met with the kit's vias, as above.
- ``V5.M6.AUX.2``, a stock rule of the same kind, rose from 7,388 to 8,481 in the windows, since the wider memory straps take four V5 cuts where they took two.
- The stock rules ``M4.S.5`` and ``M5.S.5`` read 1,622 and 440 in the windows, against 1,414 and 328 in ``signoff-3``. Most of them lie away from the memories, in the signal wiring that each route draws anew.
- The alignment study and the layer study come from our own solver runs, not from sign-off. Current density is not judged.
- The M8 straps reach M9 only through the stacks' three V8 cuts at each crossing. A larger V8 array would lower the drop a little, and pdngen cannot place one on straps that it did not draw.
- The feed points must follow the M9 straps: ``flow/bumps.py`` has to run again after any change of them.
