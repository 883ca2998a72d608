# antiparos-rsd

`rsd` is the stripe-level Reed-Solomon erasure-and-error decoder of an SSD controller. Each byte column of a stripe of up to 32 NAND pages is a codeword over GF(2^8) with up to four parity pages. The block rebuilds the pages whose LDPC decode failed and corrects the byte errors that LDPC left in the others, with 2e + f <= P. Stripe segments come in on a 128-bit AXI4-Stream, rebuilt pages leave on a 64-bit AXI4-Stream and residual corrections as 32-bit records, and an AXI4-Lite slave on a half-rate clock holds counters and interrupts. It is one flat block in ASAP7 at 1.0 GHz with three solver lanes, about 58,000 placed cells and 21 SRAM macros.

![Routed rsd](doc/layout.png)

The picture, made by `make layout-image`, shows the routed frozen block of runs `signoff-4` to `signoff-8`: the 16 syndrome macros in four columns (A0, A1, B0, B1) west of centre with the accumulator slices in the channels between them, the context memory at the top of the last column, the three solver lanes in colour in the centre, the four reconstruction macros (R0 to R3) near the east edge with the record queue between them, and the status and register logic at the north edge. M7 signal wiring is drawn in pink. The strip below it is a 10 x 2.5 um window of M7 where the signal nets use it most: wires run on two of every three tracks, and the dim lines are the blockages that keep every third track free for the controller's buses.

## Targets and results

Release 1.1 of the block is commit 79dfb61. It changes the late change's ECO stage only, so that the ECO database keeps the specification's hold margin: each frozen clock net that the new registers need keeps one new clock buffer at its driver, hold is repaired to 12 ps on every endpoint, frozen ones included, and the stage times both modes at SS, TT and FF on sign-off's extraction (run record of the late change at the hold margin). Both sign-off configurations now take their bump points from `make bumps`, and `make check-bumps` holds them to the routed straps. The frozen RTL, scripts and database are those of release 1.0 (commit 4339a02), which builds from its own checkout with `make signoff` as in run `signoff-6`.

Run `signoff-8` is `make signoff` from a clean checkout of e2d59a7: it rebuilt both databases from synthesis to GDS and ran sign-off and every own check on each, and wrote `runs/signoff.csv`. The frozen design ended in SIGNOFF PASS with the figures of release 1.0, and `signoff run --release` on it passed (run `release-rsd-1.1`, on a clean checkout of 79dfb61 with the build of `signoff-8`, whose databases 79dfb61 builds, since it adds only documents, the pending row's figures and `runs/signoff.csv`). The ECO ended in SIGNOFF OPEN with one item on `signoff/pending` (below). Every own check passed on both. The commits after 79dfb61 change the README and the run records, and put two repeated steps of the late change's routing stage into one procedure, after which the stage wrote the same DEF, byte for byte.

| target | limit | frozen design | late change (ECO) |
|---|---|---|---|
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack >= 0 | +124.3 ps (TT +285.1, FF +338.0) | +116.4 ps (TT +214.5, FF +267.7) |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 (11 ps margin in the specification) | +10.3 ps at FF (TT +13.3, SS +22.4) | +11.4 ps at FF (TT +16.8, SS +25.4) |
| scan shift, 100 MHz | slack >= 0 | setup +4.80 ns, hold +10.3 ps | setup +4.62 ns, hold +11.4 ps |
| throughput, `segment_cycles` | <= 4,096 | 4,096 (`interface_cycles` 4,097, 15.996 GB/s) | 4,096 (4,097) |
| records, two residual errors in every column | <= 4,096 cycles a segment | 4,096 | 4,096 |
| column decode latency | <= 18 cycles | 12 cycles (lane 10) | 12 cycles |
| cells after scan | about 48,000 | 53,041 synthesized, 58,205 placed | 54,548 synthesized, 62,061 placed |
| SLVT share | <= 35% | 0.4% | 0.7% |
| outline (locked goal `die_area_um2`) | 211.464 x 162.540 um, 46% at start | 34,371.36 um² (1.301), 46.18% on the floorplan, 47.37% final | unchanged, 48.82% final |
| pins, pin order, macros, placement | ECO: as frozen | all 402 pins on their edges | unchanged; 4,148 cells added, 292 removed, none moved or resized |
| scan chains | 16, within 10% | 407 to 408 flops, every bit shifted as predicted | 440 to 441 flops, every bit shifted as predicted |
| clock skew at port registers, clock slew | <= 50 ps, <= 60 ps | 11.3 ps, 24.1 ps | 32.3 ps, 53.9 ps |
| routing layers and M7 reservation | signals M1 to M7, every third M7 track free | no signal above M7, none of 1,102 reserved tracks used | the same |
| static IR drop at the workload, fed at the top's bumps | <= 3% per rail | 2.18% (15.2 mV) | 2.17% |
| DRC, LVS, router checks | clean | clean | clean |
| equivalence | pass | pass | to the RTL: pass (sign-off's `rtl`, `make eco-equiv`); to the resynthesized netlist: open, see below |
| gate-level runs | pass | pass | pass |
| coverage (lines, branches) | >= 90% | 100%, 100% | 100%, 100% |
| mutants (all, control) | >= 85%, >= 70% | 96.7%, 95% | 96.7%, 95% |

The frozen design is signed off. The ECO is not: sign-off's equivalence check of the final netlist with the resynthesized one leaves registers of the lanes undecided (212 of 7,056 at the default time-outs in `signoff-8`, as in release 1.0). The final netlist keeps the frozen gates of the lanes' unchanged cones, which resynthesis built in other shapes, and the check's solver stops at its conflict limit on the GF multiply trees between them. It stands in `signoff/pending` as a fault of the tool; sign-off's own `rtl` check of the final netlist against the patched RTL passes, and `make eco-equiv` proves the two equal. `signoff run --release` on the ECO therefore fails on that open item (run `release-eco-1.1`). Flat timing across levels does not apply to a flat block. Figures that involve the memories rest on the kit's typical-only views and are estimates, and sign-off's DRC reads the kit's deck on a sample of 75 of the die's 374 windows.

What is open or weak:

- The ECO's equivalence check, above.
- The frozen design's own sign-off reads hold down to +10.3 ps at FF on 38 endpoints, most of them memory write pins, where its flow read the 11 ps margin. The ECO database, which the controller carries, repairs those endpoints too.
- The ECO's new clock buffers delay the frozen registers' clock by 1.3 to 1.9 ps on average at FF and up to 4.4 ps, partly through coupling to new wires. The hold repair covers it, with 343 delay cells.
- Only 42 of the ECO's new cells lie in the three squares kept free for it: the legalizer put them beside the logic they join, and pulling them into the squares cost 75 ps of setup in release 1.0's trial (run record of the late change).
- The block's drop holds only if the top feeds it from flip-chip bumps over it, in the pattern that the specification (section Power grid and routing) and the integration notes give. Fed at the ends of its M9 straps alone it drops 9.7%.
- The hand-off timing models carry the block's derates on checks only and are nominal on clock-to-output arcs, and the three SPEF files are one extraction, because the kit has one set of rules (integration notes).

Known deviations from the kit's DRC deck, in rules that stock blocks also break and that sign-off does not judge (run record of the grid, sampled windows of `grid-2`): V7.M8.AUX.2 marks every V7 of the grid's M6-to-M9 stacks (3,854 markers), because the deck wants each V7 as wide as its M8 in x while the kit's only V7 is a 32 nm square, and a wider one would need an M7 landing wider than the reservation allows. V5.M6.AUX.2 rose from 7,388 to 8,481 markers with the wider memory straps. M8.W.2 and the sliver crossings without a via are gone, and V4.M5.AUX.2 is below the first layout's count.

### Late change

A column whose root search finds fewer distinct roots below n than L + f is reported uncorrectable, and its address goes into a 16-entry fail log read over AXI4-Lite (specification, section Late change; interface, section Fail log). It is taken as an ECO on the frozen routed database: the RTL and test changes are patches in `eco/` that make applies to a copy, the stage in `flow/late_change.mk` copies the changed logic into the database with every frozen cell locked, and `signoff/rsd_eco.toml` signs it off to the same locked limits with a `[frozen]` table on the frozen layout.

## Build and test

The test command is `make ci`. It runs the reference model's and the checks' tests, the unit benches, the sign-off groups lock, design, bench and mutants, the layout flow through global placement, a proof that the placed netlist with its scan chains equals the RTL, the early sign-off on the placed design, and the floorplan and scan checks.

`make` rebuilds every result from the committed files into `build/`. `make final` runs the layout to the extracted database, and `make signoff` runs the whole sign-off and the project's own checks.

The project needs:

- the `signoff` command, which is the project's sign-off;
- the synthesis, router, simulator and equivalence tools described in `tools/README.rst`, which also says which tool runs each step;
- OpenROAD (pictures), KLayout (GDS), Verilator 5 and Python 3 with pytest;
- the ASAP7 kit with its OpenROAD-flow-scripts platform.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, verification, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the memories' behavioural models |
| `tb/` | the top-level testbench |
| `model/` | the Python reference model and its tests |
| `tests/` | the case generator and cases, unit benches (`lane`, `front`, `back`), the checks' tests |
| `constraints/` | SDC per mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, final and GDS scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and locked limits |
| `tools/` | tool-specific make include, synthesis script and notes |
| `runs/` | run table and records |
