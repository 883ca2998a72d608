Static IR drop at the memories
==============================

Run ``signoff-1`` failed the static drop limit of 3% on both rails, at the memories:

::

   fail drop/VDD: 6.743 % (at most 3), 47.2 mV at u_erasure.u_ctx_ram.u_macro (94.7, 147.36)
   fail drop/VSS: 6.1803 % (at most 3), 43.3 mV at u_synd_mem.g_bank[0].g_word[4].u_ram.u_macro (57.98, 144.384)

The supply pins are the full-length M9 straps, so all of the drop lies below M9. The memories draw 134 of the 148 mW at the workload, 9 to 10 mA for a syndrome memory and 13.6 mA for the context memory, through M4 rails that run across each memory. In the old grid that current went up through the core's M5 straps (0.12 um at 5.4 um, one or two per 8.36 um wide memory), along them to the M6 straps (0.288 um at 5.4 um), then up to 10.8 um along M6 to the nearest M9 strap (21.6 um apart per net), and there through a via stack of 3, 4 and 3 cuts on V6, V7 and V8. The stack has one column because its M7 landing must fit between two reserved tracks.

Where the drop lies
-------------------

We repeated sign-off's analysis with OpenROAD's static grid solver: the kit's wire values at each layer's minimum width (M8 and M9 at 0.4 ohm a square), the kit's cut resistances, each instance's power from an earlier sign-off power run on a layout of the same RTL plus the memories' 4 and 3 mW, and both nets fed over their M9 pins. Cells renamed since that run (1.9 mW of the 149 mW) were left out. On ``ir-0``, a rebuild of ``signoff-1``'s scripts whose sign-off timing matched it to 0.1 ps, it read 6.72% and 6.15% against sign-off's 6.74% and 6.18%. We then set the resistance of one group of layers to nearly zero at a time:

.. list-table:: VDD drop with one group made ideal
   :header-rows: 1

   * - group made ideal
     - ``ir-0`` (old grid)
     - ``ir-2`` (new grid)
   * - none
     - 6.72%
     - 1.64%
   * - M6
     - 3.38%
     - 0.80%
   * - V6, V7, V8 (the stacks)
     - 4.07%
     - 0.73%
   * - M5
     - 4.87%
     - 1.37%
   * - M4 (the memories' rails)
     - 6.30%
     - 1.28%
   * - V4
     - 6.25%
     - 1.50%
   * - V5
     - 6.55%
     - 1.58%
   * - M1 to M3 and V1 to V3
     - 6.30%
     - 1.59%
   * - M7 to M9
     - 6.72%
     - 1.64%

M6, the stacks and M5 carry the drop. M7 to M9 carry none of it, because every M9 strap is a pin fed over its whole length and M8 only joins the M9 straps. More M8 straps would therefore change nothing here.

Fix
---

The grid on the same placement, in the same analysis:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - old: M9 every 21.6 um, core M5 only
     - 6.72%
     - 6.15%
   * - M6 straps 0.544 um wide
     - 4.62%
     - 4.06%
   * - M5 straps over the memories at 1.08 um
     - 6.20%
     - 5.55%
   * - M9 every 2.7 um
     - 2.89%
     - 2.64%
   * - M9 every 2.7 um, core M5 at 2.7 um
     - 2.17%
     - 2.03%
   * - M9 every 5.4 um, M5 over the memories at 1.08 um
     - 2.36%
     - 2.35%
   * - M9 every 2.7 um, M5 over the memories at 1.08 um (taken)
     - 1.64%
     - 1.63%
   * - M9 every 2.7 um, M5 over the memories at 0.54 um
     - 1.46%
     - 1.43%

Dense M9 straps give eight times as many stacks, and a memory's current now runs at most 1.35 um along M6 to one. The straps stay centred on free M7 tracks, so each stack still lands in one column between reserved tracks. A macro grid adds M5 straps 0.12 um wide at 1.08 um over each memory and its 0.5 um halo, joined to the M4 rails and to the M6 straps. M5 over the memories carried signals on only 3.0% of its tracks in ``ir-0``, while M6 there is the congested layer (run records, global-route overflow over the syndrome columns), so we left M6 as it was. Denser M5 over the memories gains little more, and core-wide M5 at 2.7 um would cost tracks in the lanes.

The first version (``ir-1``, the grid of ``signoff-2``) had M9 straps 0.8 um wide. The DRC deck wants 1 um between M9 edges longer than 1 um (M9.S.8), more than the LEF's 0.5 um, and ``ir-1`` drew 149 such markers in the sampled windows, in a rule that sign-off does not judge. The straps are now 0.32 um wide (``ir-2``), 1.02 um apart. The width changes neither drop, since the M9 pins are fed over their length.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``ir-0`` (old grid)
     - ``ir-1`` (M9 0.8 um)
     - ``ir-2`` (M9 0.32 um)
   * - IR drop VDD, VSS (sign-off)
     - 6.74%, 6.18% (``signoff-1``)
     - 1.64%, 1.64%
     - 1.64%, 1.64%
   * - setup, hold (sign-off)
     - +131.5, +3.1 ps
     - +91.9, +1.3 ps
     - +103.4, +3.2 ps
   * - setup at the final stage (flow)
     - +125.7 ps
     - +80.6 ps
     - +99.6 ps
   * - global route: M5, M7 capacity
     - 850,680, 519,524
     - 754,688, 516,334
     - 754,688, 516,334
   * - global route: overflow, router violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - routed signal wire
     - 368,853 um
     - 370,678 um
     - 370,490 um
   * - M9.S.8 markers, sampled windows
     - 0
     - 149
     - 0
   * - DRC, judged rules (sign-off)
     - pass
     - pass
     - pass

The worst point of both rails is now the context memory:

::

   drop/VDD 1.6441 % (at most 3), 11.5 mV at u_erasure.u_ctx_ram.u_macro (94.7, 147.36)
   drop/VSS 1.6354 % (at most 3), 11.4 mV at u_erasure.u_ctx_ram.u_macro (94.7, 147.36)

Setup at sign-off fell by 40 ps in ``ir-1`` and by 28 ps in ``ir-2``, but this is the draw of the placement and not the grid's wiring. Every grid change moves the timing-driven global placement. In ``ir-0`` and ``ir-1`` the worst path is the same one inside lane 2's root search, far from the memories, and its clock skew differs by 3 ps while its logic and wires take 44 ps longer. With global placement's seed set to 22 and 33 (a change for this study only), the old grid ended at +139.5 and +163.4 ps at the final stage and ``ir-1``'s grid at +151.6 and +153.2 ps. With seed 11 both failed, the old grid in the ECO stage (a macro clock trim out of range) and ``ir-1``'s grid with one track of global-route overflow in lane 1's root search on M6.

Open points
-----------

- Hold at FF is +3.2 ps after the ECO stage, as thin as in ``signoff-1``, and setup has 28 ps less than there in this draw.
- The stacks' M8 landings draw markers of V7.M8.AUX.2 and M8.W.2, rules that stock blocks break too. With eight times as many stacks these markers rose from 213 and 110 to 1,825 and 934 in the sampled windows of ``ir-2``, and the macro grid's V4 vias raised V4.M5.AUX.2 from 8,572 to 11,184. Sign-off's DRC read 75 of the die's 374 windows and judged none of these rules.
- The grid generator reports 122 M4-to-M5 and 28 M5-to-M6 crossings without a via, all slivers of a few nanometres where one memory's halo overlaps the edge rail of the next or the edge of an M6 strap. The rails keep their vias to their own memory's straps.
- The drop is static and fed over ideal M9 pins. At the top level, the drop along the 0.32 um M9 straps to the bumps comes on top, and the M8 straps then share that current.
