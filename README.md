# antiparos-rsd

`rsd` is the stripe-level Reed-Solomon erasure-and-error decoder of an SSD controller. It rebuilds the pages of a stripe whose LDPC decode failed and corrects the byte errors left in the others, for up to 32 NAND pages with up to four parity pages (2e + f <= P over GF(2^8)). Stripes come in on a 128-bit AXI4-Stream, rebuilt pages leave on a 64-bit AXI4-Stream and corrections as 32-bit records, and an AXI4-Lite slave holds counters and interrupts. The block runs `core_clk` at 1.0 GHz and `cfg_clk` at 500 MHz, and is one flat block of 211.464 x 162.540 um in ASAP7 with about 58,000 placed cells and 21 SRAM macros. Five levels are delivered:

| level | what sets it apart |
|---|---|
| `rsd` | The frozen design with three solver lanes. |
| `rsd-eco` | The late change, a log of uncorrectable columns, taken as an ECO on the frozen routed database. |
| `rsd_1g25` | The late change's function at 1.25 GHz, a drop-in for `rsd` with its own timing views. |
| `rsd_compact` | The late change's function with one solver lane on 64% of the die, as a tape-out revision with spare cells. |
| `rsd_compact-metal` | An interrupt for the columns that the fail log drops, made on `rsd_compact` by changing metal alone. |

![Routed rsd](doc/layout_small.png)

The routed `rsd`, drawn by `make layout-image` from the database of run `signoff-13`, the same byte for byte since run `signoff-4`. The 16 syndrome memories stand in four columns west of the centre, the three solver lanes are coloured in the centre, and the four reconstruction memories (R0 to R3) lie near the east edge with the record queue between them. M7 signal wires are pink, and the integration notes show the other levels.

## Targets and results

The figures are those of release 1.4.1, commit d0dd287, from its sign-off run `signoff-13` unless a cell names another run, and excerpts of that run's reports are in `runs/signoff-13/`. All five levels ended in SIGNOFF PASS with every own check passing, and `signoff run --release` at d0dd287 passed on each. The final-netlist proofs of the compact levels became own checks after that run and passed on its build in run `post-13`. Release 1.4.2, commit 401abed, changes documents only and keeps those databases and figures, and its release runs passed on all five levels (release notes, section Release 1.4.2). Limits are the specification's.

| target | limit | `rsd` | `rsd-eco` | `rsd_1g25` | `rsd_compact` | `rsd_compact-metal` |
|---|---|---|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0, grade at 1.25 GHz | +124.3 ps (TT +285.1, FF +338.0) | +116.4 ps (TT +214.5, FF +267.7) | +48.9 ps at 800 ps (TT +132.3, FF +175.3) | +161.0 ps (TT +303.1, FF +359.8) | +135.4 ps (TT +303.2, FF +359.7) |
| hold, 8 ps uncertainty | slack >= 0, margin 11 ps | +10.3 ps at FF (TT +13.3, SS +22.4) | +11.4 ps at FF (TT +16.8, SS +25.4) | +12.0 ps at FF (TT +18.4, SS +28.1) | +11.8 ps at FF (TT +19.4, SS +27.0), control band +16.04 ps | +11.8 ps at FF (TT +19.4, SS +27.0), control band +16.03 ps |
| scan shift at 100 MHz | slack >= 0 | setup +4.80 ns, hold +10.3 ps | setup +4.62 ns, hold +11.4 ps | setup +4.79 ns, hold +12.0 ps | setup +4.84 ns, hold +11.8 ps | setup +4.84 ns, hold +11.8 ps |
| throughput, `segment_cycles` | <= 4,096 | 4,096 (`interface_cycles` 4,097, 15.996 GB/s) | 4,096 (4,097) | 4,096 (4,097), 20.0 GB/s | 4,096 (4,097) | 4,096 (4,097) |
| records, two errors in every column | <= 4,096 cycles a segment | 4,096 | 4,096 | 4,096 | 4,096 | 4,096 |
| column latency | <= 18 cycles | 12 cycles (lane 10) | 12 cycles | 12 cycles | 12 cycles | 12 cycles |
| cells | 96,000 planned (twice the estimate of 48,000), compact 60,000 | 53,041 synthesized, 58,205 placed | 56,667 in the reference (54,548 resynthesized in `signoff-12`), 62,061 placed | 55,118 synthesized, 59,758 placed | 30,424 synthesized (goal <= 40,000), 36,163 placed with 695 spare cells and ties | 36,163 placed, none added, removed, moved or resized, 30,520 in the reference |
| SLVT share | <= 35% | 0.4% | 0.7% | 1.0% | 0.5% | 0.5% |
| outline | 211.464 x 162.540 um, compact goal <= 22,341.4 um² | 34,371.36 um² (1.301), 46.18% on the floorplan, 47.37% final | unchanged, 48.82% final | unchanged, 47.44% on the floorplan | 161.568 x 136.620 um, 22,073.4 um² (1.183), 57.78% on the floorplan | the revision's |
| pins, macros, placement | ECO as frozen, grade as `rsd` | 402 pins on their edges | 4,148 cells added, 292 removed, none moved or resized | pins, die, macros and abstract as `rsd`'s | 50 spare groups by the plan | the revision's base layers, clock tree and pins, 102 spares taken |
| scan chains | 16, within 10% | 407 to 408 flops | 440 to 441 flops | 440 to 441 flops | 315 to 316 flops with the spare flops | 315 to 316 flops, four spare flops taken |
| port register skew, clock slew | <= 5% of the period, <= 60 ps at TT | 11.3 ps, 24.1 ps | 32.3 ps, 53.9 ps | 7.1 ps, 32.5 ps (52.35 ps at SS) | 10.0 ps, 30.9 ps | 9.9 ps, 31.6 ps |
| routing layers, M7 reservation | signals on M1 to M7, every third M7 track free | none of 1,102 reserved tracks used | the same | the same | none of 842 reserved tracks used | the same, new wires on M1 to M5 |
| static IR drop at the workload | <= 3% per rail | 2.18% (15.2 mV) | 2.17% | 2.55% (17.8 mV) at 185.7 mW, 2.76% (19.3 mV) with the bumps 3 um off (run `ir-moved-1`) | 2.31% (16.2 mV) at 149.5 mW, 2.865% with the bumps 3 um off (own analysis) | 2.31% (16.2 mV) at 149.5 mW, 2.866% with the bumps 3 um off (own analysis) |
| DRC, LVS, router checks | clean | clean | clean | clean | clean | clean |
| equivalence | pass | pass | pass, 7,056 of 7,056 registers against the reference | pass | pass | pass, 5,048 of 5,048 registers against the reference |
| gate-level runs | pass | pass, 11 runs on each netlist | pass, 12 runs on each netlist | pass at 0.8 ns, 12 runs on each netlist | pass, 12 runs on each netlist | pass, 12 runs on each netlist |
| coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| mutants, all and control | >= 85%, >= 70% | 96.7%, 95% | 96.7%, 95% | 96.7%, 95% | 90%, 95% | 90%, 95% |

The grade's bench runs are at its 0.8 ns clock and the compact levels' at one lane. The 11 ps hold margin and the clock slew at every corner are own checks of the grade and the compact levels. Sign-off's antenna check does not apply because the kit has no antenna rules, and its levels check because no macro is a hardened block.

## What is open or weak

- `rsd` reads hold down to +10.3 ps at FF on 38 endpoints, under the 11 ps margin. The ECO database repairs them (integration notes, section The ECO database).
- The ECO's new clock buffers delay the frozen registers' clock by up to 4.4 ps at FF (integration notes, section Open points).
- Only 42 of the ECO's new cells lie in the three squares kept free for it (specification, section Late change).
- The drop holds only with flip-chip bumps over the block in the given pattern (integration notes, section Power).
- The grade keeps 0.24% of the supply with its bumps 3 um off, and its registers are clocked about 120 ps later than `rsd`'s (integration notes, section Speed grade rsd_1g25).
- With the bumps 3 um off, our own analysis leaves 0.135% of the supply on VSS for the tape-out revision and 0.134% for the metal-only change (integration notes, section Compact derivative rsd_compact).
- The compact levels' `m_axis_*` model arcs may read a few percent early (integration notes, section Compact derivative rsd_compact).
- Two mutants of the compact levels survive sign-off's draw and are caught by a unit bench alone (verification notes, section Compact derivative rsd_compact).
- The metal-only change took 98 spare gates, 65 of them from the lane's groups and the rest of the block up to 31 um from the logic, and routes `rdata[3]` through 13 spare gates (specification, section Metal-only change).
- The metal-only change's new wires are not kept apart from the clock nets (specification, section Metal-only change).
- The top bench sees a drop and a clear of `IRQ_STATUS` bit 3 only at `cfg_clk` granularity (verification notes, section Metal-only change rsd_compact-metal).
- The untaken spare flops are declared to our equivalence runner, not to the checker (verification notes, section Equivalence of the changes).
- The timing models carry derates on checks only, and the three SPEF files are one extraction (integration notes, sections Timing views and Open points).
- The memories have typical timing views only, so every figure that involves them is an estimate (integration notes, section Memories).
- Sign-off's DRC reads 75 of the die's 374 windows, and the grid breaks rules of the kit's deck that sign-off does not judge (specification, section Power grid and routing).

## Build and test

The test command is `make ci`. It runs the model's and the checks' tests and the unit benches, sign-off's lock, design, bench, coverage and mutant checks on `rsd` and its testbench runs on the grade, the compact derivative and the metal-only change, and the layout flow of `rsd`, the grade and the compact derivative through global placement with a proof of the placed netlist, early sign-off and the floorplan checks. It took 27 minutes on 401abed in a fresh clone with an empty HOME (`ci: 13 passed, 0 failed`, run `ci-1.4.2`).

`make` rebuilds every result from the committed files into `build/`, `make signoff` runs sign-off and the own checks on all five levels, and `make handoff` writes the views for chip integration. Each make include in `flow/` describes its targets, and the release notes say how to build each release. The commits after release 1.4.1 (d0dd287) change documents only, apart from the small picture's output of `make layout-image` and the script of the run excerpts. No database, lock file or check changed.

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
