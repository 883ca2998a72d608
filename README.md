# antiparos-rsd

`rsd` is the stripe-level Reed-Solomon erasure-and-error decoder of an SSD controller. It rebuilds the pages of a stripe whose LDPC decode failed and corrects the byte errors left in the others, for up to 32 NAND pages with up to four parity pages (2e + f <= P over GF(2^8)). Stripes come in on a 128-bit AXI4-Stream, rebuilt pages leave on a 64-bit AXI4-Stream and corrections as 32-bit records, and an AXI4-Lite slave holds counters and interrupts. The block runs `core_clk` at 1.0 GHz and `cfg_clk` at 500 MHz, and is one flat block of 211.464 x 162.540 um in ASAP7 with about 59,000 placed cells and 21 SRAM macros. Five levels are delivered:

| level | what sets it apart |
|---|---|
| `rsd` | The frozen design with three solver lanes. |
| `rsd-eco` | The late change, a log of uncorrectable columns, taken as an ECO on the frozen routed database. |
| `rsd_1g25` | The late change's function at 1.25 GHz, a drop-in for `rsd` with its own timing views. |
| `rsd_compact` | The late change's function with one solver lane on 64% of the die, as a tape-out revision with spare cells. |
| `rsd_compact-metal` | An interrupt for the columns that the fail log drops, made on `rsd_compact` by changing metal alone. |

![Routed rsd](doc/layout_small.png)

The routed `rsd`, drawn by `make layout-image` from the database of run `signoff-14`. The 16 syndrome memories stand in four columns west of the centre, the three solver lanes are coloured in the centre, and the four reconstruction memories (R0 to R3) lie near the east edge with the record queue between them. M7 signal wires are pink, and the integration notes show the other levels.

## Targets and results

The figures are those of release 1.5, commit 3473f21, from its sign-off run `signoff-14` unless a cell names another run, and excerpts of that run's reports are in `runs/signoff-14/`. Release 1.5 mends a bug in the record queue and derates the memories' setup and hold checks, so every level was laid out again from synthesis, the late change again as an ECO on the new `rsd` and the metal-only change again on spare cells of the new `rsd_compact`. All five levels ended in SIGNOFF PASS, and every own check passed, the latency check after a mend of the check and of the back-end bench (run `latency-14b`), and `signoff run --release` at 3473f21 passed on each (release notes, section Release 1.5). Limits are the specification's.

| target | limit | `rsd` | `rsd-eco` | `rsd_1g25` | `rsd_compact` | `rsd_compact-metal` |
|---|---|---|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0, grade at 1.25 GHz | +157.6 ps (TT +258.7, FF +311.5) | +51.9 ps (TT +240.4, FF +294.3) | +35.2 ps at 800 ps (TT +109.2, FF +147.7) | +174.7 ps (TT +279.3, FF +328.9) | +156.4 ps (TT +280.3, FF +329.3) |
| hold, 8 ps uncertainty | slack >= 0, margin 11 ps | +11.4 ps at FF (TT +18.1, SS +28.5) | +11.3 ps at FF (TT +18.1, SS +31.2) | +11.5 ps at FF (TT +18.5, SS +28.5) | +11.9 ps at FF (TT +18.1, SS +29.0), control band +16.01 ps | +12.0 ps at FF (TT +18.1, SS +29.0), control band +16.03 ps |
| scan shift at 100 MHz | slack >= 0 | setup +4.80 ns, hold +11.4 ps | setup +4.65 ns, hold +11.3 ps | setup +4.77 ns, hold +11.5 ps | setup +4.80 ns, hold +11.9 ps | setup +4.80 ns, hold +12.0 ps |
| throughput, `segment_cycles` | <= 4,096 | 4,096 (`interface_cycles` 4,097, 15.996 GB/s) | 4,096 (4,097) | 4,096 (4,097), 20.0 GB/s | 4,096 (4,097) | 4,096 (4,097) |
| records, two errors in every column | <= 4,096 cycles a segment | 4,096 | 4,096 | 4,096 | 4,096 | 4,096 |
| column latency | <= 18 cycles | 12 cycles (lane 10) | 12 cycles | 12 cycles | 12 cycles | 12 cycles |
| cells | 96,000 planned (twice the estimate of 48,000), compact 60,000 | 52,766 synthesized, 59,032 placed | 56,349 in the reference, 62,315 placed | 55,032 synthesized, 60,065 placed | 30,483 synthesized (goal <= 40,000), 36,447 placed with 695 spare cells and ties | 36,447 placed, none added, removed, moved or resized, 30,579 in the reference |
| SLVT share | <= 35% | 0.7% | 0.9% | 4.0% | 0.6% | 0.6% |
| outline | 211.464 x 162.540 um, compact goal <= 22,341.4 um² | 34,371.36 um² (1.301), 46.12% on the floorplan, 47.58% final | unchanged, 48.89% final | unchanged, 47.39% on the floorplan | 161.568 x 136.620 um, 22,073.4 um² (1.183), 57.80% on the floorplan | the revision's |
| pins, macros, placement | ECO as frozen, grade as `rsd` | 402 pins on their edges | 3,570 cells added, 287 removed, none moved or resized | pins, die, macros and abstract as `rsd`'s | 50 spare groups by the plan | the revision's base layers, clock tree and pins, 73 spares taken |
| scan chains | 16, within 10% | 408 to 409 flops | 441 to 442 flops | 441 to 442 flops | 316 to 317 flops with the spare flops | 316 to 317 flops, four spare flops taken |
| port register skew, clock slew | <= 5% of the period, <= 60 ps at TT | 5.1 ps, 23.2 ps | 11.1 ps, 33.3 ps | 9.9 ps, 31.8 ps (53.6 ps at SS) | 6.5 ps, 29.6 ps | 6.5 ps, 29.7 ps |
| routing layers, M7 reservation | signals on M1 to M7, every third M7 track free | none of 1,102 reserved tracks used | the same | the same | none of 842 reserved tracks used | the same, new wires on M1 to M5 |
| static IR drop at the workload | <= 3% per rail | 2.15% (15.0 mV) | 2.15% | 2.55% (17.8 mV) at 185.8 mW, 2.849% with the bumps 3 um off (own analysis) | 2.31% (16.2 mV) at 149.6 mW, 2.869% with the bumps 3 um off (own analysis) | 2.31% (16.2 mV) at 149.7 mW, 2.870% with the bumps 3 um off (own analysis) |
| DRC, LVS, router checks | clean | clean | clean | clean | clean | clean |
| equivalence | pass | pass | pass, 7,068 of 7,068 registers against the reference | pass | pass | pass, 5,059 of 5,059 registers against the reference |
| gate-level runs | pass | pass, 11 runs on each netlist | pass, 12 runs on each netlist | pass at 0.8 ns, 12 runs on each netlist | pass, 12 runs on each netlist | pass, 12 runs on each netlist |
| coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| mutants, all and control | >= 85%, >= 70% | 93.3%, 95% | 96.7%, 95% | 96.7%, 95% | 90%, 95% | 90%, 95% |

The grade's bench runs are at its 0.8 ns clock and the compact levels' at one lane. The 11 ps hold margin and the clock slew at every corner are own checks of the grade and the compact levels. Sign-off's antenna check does not apply because the kit has no antenna rules, and its levels check because no macro is a hardened block.

## What is open or weak

- The ECO's new clock buffers delay the frozen registers' clock by a few ps at FF, up to 4.4 ps on release 1.1's layout, and the hold repair covers it (integration notes, section Open points).
- The ECO's new cells lie beside the logic they join, not in the three squares kept free for it: 11 of 3,570 are in them (specification, section Late change).
- The drop holds only with flip-chip bumps over the block in the given pattern (integration notes, section Power).
- The grade keeps 0.151% of the supply with its bumps 3 um off in our own analysis, and sign-off's own run with the bumps moved was not repeated on the new layout (2.76% on release 1.2.1's, run `ir-moved-1`). Its registers are clocked about 120 ps later than `rsd`'s (integration notes, section Speed grade rsd_1g25).
- With the bumps 3 um off, our own analysis leaves 0.131% of the supply on VSS for the tape-out revision and 0.130% for the metal-only change (integration notes, section Compact derivative rsd_compact).
- The compact levels' `m_axis_*` model arcs may read a few percent early (integration notes, section Compact derivative rsd_compact).
- Two mutants of the compact levels survive sign-off's draw and are caught by a unit bench alone, and one of `rsd`'s draw sits on a guard that the descriptor check makes unreachable (verification notes, sections Coverage and mutants and Compact derivative rsd_compact).
- The segment-done cases run in a bench of their own, which sign-off counts for coverage and mutants but not at a release run, since the top-level bench is locked (verification notes, section Benches).
- The metal-only change took 68 spare gates, 27 of them from the lane's and the north groups up to 40.5 um from the logic (specification, section Metal-only change).
- The metal-only change's new wires are not kept apart from the clock nets (specification, section Metal-only change).
- The top bench sees a drop and a clear of `IRQ_STATUS` bit 3 only at `cfg_clk` granularity (verification notes, section Metal-only change rsd_compact-metal).
- The untaken spare flops are declared to our equivalence runner, not to the checker (verification notes, section Equivalence of the changes).
- The two clock pins must stay within 12 ps of each other, which the block's timing models cannot show the top (integration notes, section Clocks and resets).
- The timing models carry derates on checks only, and the three SPEF files are one extraction (integration notes, sections Timing views and Open points).
- The memories have typical timing views only, so every figure that involves them is an estimate (integration notes, section Memories).
- Sign-off's DRC reads 75 of the die's 374 windows, and the grid breaks rules of the kit's deck that sign-off does not judge (specification, section Power grid and routing).

## Build and test

The test command is `make ci`. It runs the model's and the checks' tests and the unit benches, sign-off's lock, design, bench, coverage and mutant checks on `rsd` and its testbench runs on the grade, the compact derivative and the metal-only change, and the layout flow of `rsd`, the grade and the compact derivative through global placement with a proof of the placed netlist, early sign-off and the floorplan checks. It took 20 minutes on 3473f21 in a fresh clone with an empty HOME (`ci: 13 passed, 0 failed`, run `ci-1.5`).

`make` rebuilds every result from the committed files into `build/`, `make signoff` runs sign-off and the own checks on all five levels, and `make handoff` writes the views for chip integration. Each make include in `flow/` describes its targets, and the release notes say how to build each release.

The project needs:

- the `signoff` command, which is the project's sign-off;
- the synthesis, router, simulator and equivalence tools described in `tools/README.rst`, which also says which tool runs each step;
- OpenROAD (pictures), KLayout (GDS), Verilator 5 and Python 3 with pytest;
- the ASAP7 kit with its OpenROAD-flow-scripts platform.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, verification, integration notes, release notes |
| `rtl/` | SystemVerilog, one module per file, and the memories' behavioural models in `rtl/models/` |
| `tb/` | the top-level testbench |
| `model/` | the Python reference model and its tests |
| `tests/` | the case generator and cases, unit benches and the checks' tests |
| `eco/` | the late change's RTL and test patches, and the metal-only change's in `eco/metal/` |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, changes, hand-off and picture scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and locked limits |
| `tools/` | tool-specific make include, synthesis script and notes |
| `runs/` | run table, run records and sign-off excerpts |
