Compact derivative rsd_compact
==============================

The derivative is the late change's RTL at ``RSD_LANES`` = 1, built from synthesis on by rsd's flow with the settings of ``flow/rsd_compact.tcl`` over rsd's and its own floorplan script, ``flow/floorplan_compact.tcl`` (specification, section Compact derivative rsd_compact). Each run below was made by ``make compact-gds`` or ``make compact-route`` in the main build, on 8 threads, and took three to five minutes from synthesis to the final stage. Figures are the flow's own, on OpenROAD's extraction of the routed DEF as sign-off extracts it, unless marked as sign-off's. The outline was fixed in the settings before the first placement and did not change.

Synthesis and outline
---------------------

``compact-synth-1`` (``make compact-synth``) gave 30,424 cells, 4,994 of them registers, 4,343.5 um² of cells and 1.8% SLVT, with the clock met by 4 ps on synthesis's own estimate. That is within a fifth of the 30,000 estimated, so the specification's estimate stands. One lane is 10,376 cells and 1,383.9 um², against 1,367.8 um² for each of rsd's three.

``compact-fp-1`` (``make compact-floorplan``) built the die of 161.568 x 136.620 um with 57.78% utilization as sign-off counts it (cells 4,343.5 um², scan swap 363.8 um², macros 7,537.4 um², taps), against 57.8 +/- 1 in the settings. The lane's 10,376 cells (1,446.6 um² after the swap) had a region of 2,527.9 um² (57.2%).

Floorplans tried
----------------

Every run kept the die, the syndrome columns, the context memory, the reconstruction block in the south-east corner and the lane's region between the columns and the block. They differ in the pins on the east edge, the record queue's place, the lane's padding and the context memory's clock buffer.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route
     - setup at SS (flow)
     - hold at FF (flow)
     - what failed
   * - ``compact-1``
     - first layout: page output pins beside the reconstruction block, record pins north of it, root search padded by one site
     - no overflow
     - +186.4 ps
     - +12.0 ps, 639 delay cells
     - clock slew 64.1 ps at SS at the context memory's clock buffer (own check, limit 60 ps); sign-off: every check but the record (``compact-signoff-1``)
   * - ``compact-2``
     - a BUFx24 clocks the context memory
     - no overflow
     - +171.6 ps
     - +12.0 ps, 707 delay cells
     - views check (``compact-handoff-1``): the abstract's size was held to rsd's die, and ``rec_valid``'s modelled clock-to-output was 4.3% under the layout's report at SS
   * - ``compact-3``
     - page output and record pins on the east edge north of the block
     - 1 track on M2 at (95.8, 66.1) um, in the root search
     - (stopped before detailed routing)
     -
     -
   * - ``compact-4``
     - root search padded by two sites
     - 1 track on M3 at (100.3, 66.1) um, in the root search
     - (stopped before detailed routing)
     -
     -
   * - ``compact-5``
     - three sites, and the lane's north band 16 um wide instead of 12
     - no overflow, tightest gcell 99%
     - +148.5 ps at global route
     - (not finished)
     - views check (``compact-handoff-2``): ``rec_valid`` 3.2% under the report, the record queue 40 to 60 um from its pins
   * - ``compact-6``
     - a region holds the record queue in the north-east corner beside its pins
     - no overflow, tightest gcell 99%
     - +174.5 ps (sign-off +174.6)
     - +12.0 ps, 1,202 delay cells (sign-off +11.4)
     - nothing: every own check passes, the views check passes, and sign-off passes every check but the record (``compact-signoff-3``)

Causes and fixes
----------------

Clock slew (``compact-1``). The buffer that the clock tree stage gives the context memory drove its two clock pins at 64.1 ps at SS, above the 60 ps clock-path limit of the derivative's constraints, while TT read 44.3 ps and sign-off's own TT check passed. The grade had met the same (design review G4), and the same fix serves: a BUFx24 in place of the BUFx12. From ``compact-2`` on our own slew check passes at every corner and mode.

Port buffers behind the pages (``compact-1``, ``compact-2``). Pages 1 and 3 stand flush with the core's east edge, so the page output pins beside the block lay behind them, and their port buffers 22 um away on the block's west side. The record queue sat over the reconstruction channel's mouth, and ``rec_valid``'s port buffer, a delay cell after the repair, 20 um from its pin. OpenROAD's timing model came out 4.3% under the layout's own report for ``rec_valid`` (364.0 ps nominal at SS against 379.9 ps timed nominally on the layout), where rsd's, with its port buffers 1.7 um from the pins at the median, stays within 0.5%. The pins moved north of the block (``compact-3``); ``compact-5`` still read 3.2%, with the record queue 40 to 60 um from its pins and a long wire ahead of the port buffer instead of behind it. In ``compact-6`` a region holds the record queue in the north-east corner beside its pins during global placement.

Root search (``compact-3``, ``compact-4``). The congestion map at global placement (below) shows one hot spot outside the macros, in the lane's strip at about (100, 67) um, where the root search's gates sit. Moving the pins tipped it into one track of overflow after repair. Two sites of padding on the right of each of its cells, as in the grade, moved the overflow to M3; three, with the lane's band north of the reconstruction block 4 um wider so that the region stays at about 60%, left none (tightest gcell 99%).

Region densities and congestion at global placement
---------------------------------------------------

``make compact-review`` measures the cells where global placement put them (``3_global_place.def``, written by the place stage's hook before repair and legalization) in each region of the floorplan, and routes the placed layout globally in OpenROAD for a congestion map (``reports/3_place_congestion.png`` and ``.csv``).

Run ``compact-review-2`` on the layout of ``compact-6``:

.. list-table::
   :header-rows: 1

   * - region
     - cells' area over free area
   * - input strip, west of column A0 (its north third)
     - 10.1% (9.2%)
   * - channel A, slices 0 to 3
     - 41.8%
   * - channel B, slices 4 to 7
     - 37.5%
   * - strip east of the columns, under the context memory
     - 52.7%
   * - lane's region (that strip and the 16 um band north of the reconstruction block)
     - 54.8% of the cells' own area, 62.4% with the root search's padding (4,723 cells, 206.6 um²); 99.9% of the lane's area inside it
   * - record queue's region, north-east corner
     - 34.3%
   * - band north of the reconstruction block
     - 44.5%
   * - reconstruction channel
     - 15.9%
   * - core outside the macros
     - 35.5%

The lane's region guides global placement only; after repair and legalization the lane keeps its place (``reports/3_place_regions.rpt``). The control logic (solver front, erasure unit, fail log, status and registers) went to the band north of the reconstruction block, which it fills to 44.5%, not the 90% that the plan feared with the lane in it (design review C2); the input strip kept only the input registers.

The global route of the placed layout (``reports/3_place_congestion.log``) leaves no overflow and uses 16.9% of the routing resources, 31.3% of M3 at most; M7 carries 0.8%. Of its 44,295 bins outside the macros, 1,421 reach 80% of their capacity and 7 reach 100%, the worst at (45.3, 108.0) um in channel A. The map (``runs/2026-12-26-compact-congestion.png``, made by ``make compact-review`` through ``flow/congestion_map.tcl`` and committed from run ``compact-review-2``) shows the macros in red, since they block the lower layers, the channels and the lane's strip at 50 to 80%, and the root search's spot at the south end of the lane's strip, where ``compact-3`` and ``compact-4`` overflowed by one track, now under 100%.

The accumulator's read-modify-write paths, the bank read and the east outputs keep their margin: setup at SS after routing is +174.6 ps at worst in sign-off (the block's worst path, in the lane), the page output's worst endpoint +273.7 ps and the records' +338.8 ps in the final stage's table.

Sign-off and own checks
-----------------------

``compact-signoff-1`` to ``-3`` are ``signoff run signoff/rsd_compact.toml`` on the layouts of ``compact-1``, ``compact-2`` and ``compact-6``. Each passed 28 checks and failed only the record check, because ``runs/signoff.csv`` had no row for the level yet; ``make signoff SIGNOFF_ARGS=--record`` writes it. On ``compact-6`` (``compact-signoff-3``): setup +174.6 ps at SS (TT +312.5, FF +367.0), hold +11.4 ps at FF (TT +19.3, SS +31.3), scan shift setup +4.82 ns, port-register skew 3.4 ps, clock slew 30.2 ps at TT, 149.2 mW at the workload (134.7 mW in the memories), drop 2.23% on VDD (15.6 mV) and 2.31% on VSS (16.1 mV) at the nominal bumps, bench 16 of 16 with ``segment_cycles`` 4,096, coverage 100% of lines and branches, mutants 27 of 30 and 19 of 20 in control logic, gate-level runs 24 of 24, DRC, LVS and equivalence clean, goals ``synth_cells`` 30,424, ``die_area_um2`` 22,073.4 and ``bench_segment_cycles`` 4,096 met.

Own checks on ``compact-6`` (``compact-own-6``): floorplan and scan targets (57.78% on the floorplan, die and ratio as set, no rooms, 16 chains of 311 to 312 flops), the same check with rsd's settings failing on utilization, outline, die and keep-outs, M7 reservation, bumps with no band over 31.3 um, SLVT 0.6%, four-state run, column latency 12 cycles, hold 11 ps or more at FF in both modes, clock slew at every corner and mode, a shift through every chain (6,034 bits as predicted), and our own drop with the bumps 3 um off: 2.34% on VDD and 2.86% on VSS at worst (2.24% and 2.56% at the nominal bumps). The views check passed on ``compact-handoff-3``. Sign-off's own drop check with the bumps moved by 3 um in each diagonal direction (``make compact-signoff-ir-moved``, run ``compact-ir-moved-1``) read at worst 2.22% on VDD and 2.51% on VSS, both moved by (+3, −3) um.

The mutant check's survivors on the derivative are the two that survive on ``rsd`` (verification notes, section Coverage and mutants) and two in the syndrome memory's read enables that change no output at one, two or three lanes; the unit bench ``synd_mem`` catches both (verification notes, section Compact derivative rsd_compact).
