# antiparos-rsd

`rsd` is the stripe-level Reed-Solomon erasure-and-error decoder of an SSD controller. Each byte column of a stripe of up to 32 NAND pages is a codeword over GF(2^8) with up to four parity pages. The block rebuilds the pages whose LDPC decode failed and corrects the byte errors that LDPC left in the others, with 2e + f <= P. Stripe segments come in on a 128-bit AXI4-Stream, rebuilt pages leave on a 64-bit AXI4-Stream and residual corrections as 32-bit records, and an AXI4-Lite slave on a half-rate clock holds counters and interrupts. It is one flat block in ASAP7 at 1.0 GHz with three solver lanes, about 58,000 placed cells and 21 SRAM macros, and comes in a second grade, `rsd_1g25`, at 1.25 GHz, and as `rsd_compact`, a derivative with one solver lane on 64% of the die for a cost-down controller.

![Routed rsd](doc/layout.png)

The picture, made by `make layout-image`, shows the routed frozen block of runs `signoff-4` to `signoff-9`: the 16 syndrome macros in four columns (A0, A1, B0, B1) west of centre with the accumulator slices in the channels between them, the context memory at the top of the last column, the three solver lanes in colour in the centre, the four reconstruction macros (R0 to R3) near the east edge with the record queue between them, and the status and register logic at the north edge. M7 signal wiring is drawn in pink. The strip below it is a 10 x 2.5 um window of M7 where the signal nets use it most: wires run on two of every three tracks, and the dim lines are the blockages that keep every third track free for the controller's buses.

## Targets and results

Release 1.3 of the block is commit 3590e35. It adds `rsd_compact`, the compact derivative (specification, section Compact derivative rsd_compact): the late change's function with `LANES` = 1 and all 21 memories, built from synthesis on as a level of its own, on a die of 161.568 x 136.620 um (22,073.4 um², 64.2% of `rsd`'s) at the same 1.0 GHz and 4,096 cycles a segment. It is not a drop-in: its die, pin positions, bump pattern (measured from the die's edges) and abstract are its own, on `rsd`'s edges. `make` builds it into `build/rsd_compact/` from the late change's patched copy, with its own design description (`RSD_LANES` = 1), constraints that read `rsd`'s, settings in `flow/rsd_compact.tcl` and its own floorplan script, and `signoff/rsd_compact.toml` signs it off to its locked limits. In run `signoff-11` it ends in SIGNOFF PASS, with every own check passing, and `signoff run --release` on a clean checkout of 3590e35 with that run's build passes on it (run `release-compact-1.3`: SIGNOFF PASS, 29 checks, the record check among them), as on the grade (`release-grade-1.3`) and the frozen design (`release-rsd-1.3`). `make handoff` on the same build writes the views of all four databases, and the views check passes on each (run `handoff-6`). `rsd`, `rsd-eco` and `rsd_1g25` are unchanged: in the same run their synthesized netlists, final DEFs and final netlists are byte for byte those of `signoff-10`, with release 1.1's and release 1.2's figures.

Which release each database belongs to: the frozen design `rsd` is release 1.0's (commit 4339a02), the late change `rsd-eco` release 1.1's (commit 79dfb61), the grade `rsd_1g25` release 1.2's (commit 0e7d3b6), signed off at its clock in release 1.2.1 (commit 9c0fe4e), and `rsd_compact` release 1.3's. Each release builds from a checkout of its commit with `make signoff`.

Release 1.2.1 (commit 9c0fe4e) signed off `rsd_1g25` at its own clock, after the testbench was made to count `core_clk` rising edges rather than divide the simulation time by the period (verification notes, section Cycle count), and measured the grade's drop with the bumps 3 um off in sign-off's own terms (2.76% at worst, run `ir-moved-1`). Release 1.2 (commit 0e7d3b6) added `rsd_1g25`, the block with the late change at 1.25 GHz, a drop-in for `rsd` at the top with other timing views. Release 1.1 (commit 79dfb61) took the late change to the specification's hold margin, and release 1.0 (commit 4339a02) is the frozen design with the late change as an ECO.

Run `signoff-11` is `make signoff SIGNOFF_ARGS=--record` from a clean checkout of 4e58ae5: it rebuilt all four databases from synthesis to GDS, ran sign-off and every own check on each, and wrote `runs/signoff.csv`. It took two hours on 15 cores, beside a CI run and other runs. The frozen design ended in SIGNOFF PASS, the ECO in SIGNOFF OPEN on its one pending item (212 of 7,056 lane registers undecided, as in every release), the grade in SIGNOFF PASS and the compact derivative in SIGNOFF PASS, 28 checks each besides the record, which the run wrote. Every own check passed on all four. The synthesized netlists, final DEFs and final netlists of `rsd`, `rsd-eco` and `rsd_1g25` are byte for byte those of `signoff-10`, and their sign-off figures and `runs/signoff.csv` rows are unchanged; the compact derivative's databases are byte for byte those of run `compact-6`, on which its hand-off views, region review and moved-bump drop runs were made. The commits after 4e58ae5 change only documents, `runs/`, the tool notes and two targets that build no database (`make compact-signoff-ir-moved` and the congestion picture's width).

| target | limit (`rsd` and ECO; grade and compact where they differ) | frozen design (release 1.0) | late change, ECO (release 1.1) | 1.25 GHz grade `rsd_1g25` (release 1.2.1) | compact `rsd_compact` (release 1.3, run `signoff-11` on 4e58ae5) |
|---|---|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 1.0 GHz; grade at 1.25 GHz | +124.3 ps (TT +285.1, FF +338.0) | +116.4 ps (TT +214.5, FF +267.7) | +48.9 ps at 800 ps (TT +132.3, FF +175.3) | +174.6 ps (TT +312.5, FF +367.0) |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 (11 ps margin in the specification; an own check for the grade) | +10.3 ps at FF (TT +13.3, SS +22.4) | +11.4 ps at FF (TT +16.8, SS +25.4) | +12.0 ps at FF (TT +18.4, SS +28.1) | +11.4 ps at FF (TT +19.3, SS +31.3); 11 ps own check passes |
| scan shift, 100 MHz | slack >= 0 | setup +4.80 ns, hold +10.3 ps | setup +4.62 ns, hold +11.4 ps | setup +4.79 ns, hold +12.0 ps | setup +4.82 ns, hold +11.4 ps |
| throughput, `segment_cycles` | <= 4,096 | 4,096 (`interface_cycles` 4,097, 15.996 GB/s) | 4,096 (4,097) | 4,096 (4,097), 20.0 GB/s at 1.25 GHz | 4,096 (4,097) at one lane |
| records, two residual errors in every column | <= 4,096 cycles a segment | 4,096 | 4,096 | 4,096 | 4,096 |
| column decode latency | <= 18 cycles | 12 cycles (lane 10) | 12 cycles | 12 cycles | 12 cycles |
| cells after scan | about 48,000; grade at most 96,000 | 53,041 synthesized, 58,205 placed | 54,548 synthesized, 62,061 placed | 55,118 synthesized, 59,758 placed | 30,424 synthesized (goal <= 40,000), 34,745 placed (limit 60,000) |
| SLVT share | <= 35% | 0.4% | 0.7% | 1.0% | 0.6% |
| outline (locked goal `die_area_um2`) | 211.464 x 162.540 um | 34,371.36 um² (1.301), 46.18% on the floorplan, 47.37% final | unchanged, 48.82% final | unchanged, 47.44% on the floorplan | 161.568 x 136.620 um, 22,073.4 um² (goal <= 22,341.4), 1.183 (1.0 to 1.2), 57.78% on the floorplan |
| pins, pin order, macros, placement | ECO: as frozen; grade: as `rsd` | all 402 pins on their edges | unchanged; 4,148 cells added, 292 removed, none moved or resized | every pin, the die, the 21 macros and the abstract as `rsd`'s (`make grade-check-drop-in`) | own positions on `rsd`'s edges; no rooms (`make compact-check-floorplan`, which fails with `rsd`'s settings) |
| scan chains | 16, within 10% | 407 to 408 flops, every bit shifted as predicted | 440 to 441 flops, every bit shifted as predicted | 440 to 441 flops, every bit shifted as predicted | 311 to 312 flops, every bit shifted as predicted |
| clock skew at port registers, clock slew | <= 5% of the period, <= 60 ps at TT; grade: <= 60 ps at every corner (own check) | 11.3 ps, 24.1 ps | 32.3 ps, 53.9 ps | 7.1 ps, 32.5 ps; 52.4 ps at SS on any clock pin | 3.4 ps, 30.2 ps; 60 ps at every corner (own check) |
| routing layers and M7 reservation | signals M1 to M7, every third M7 track free | no signal above M7, none of 1,102 reserved tracks used | the same | the same | no signal above M7, none of 842 reserved tracks used |
| static IR drop at the workload, fed at the top's bumps | <= 3% per rail; grade also with the bumps 3 um off | 2.18% (15.2 mV) | 2.17% | 2.55% (17.8 mV) at 185.7 mW; 2.76% (19.3 mV) with the bumps 3 um off, worst of four directions (`ir-moved-1`) | 2.31% (16.1 mV) at 149.2 mW; 2.86% with the bumps 3 um off (own analysis) |
| DRC, LVS, router checks | clean | clean | clean | clean | clean |
| equivalence | pass | pass | to the RTL: pass (sign-off's `rtl`, `make eco-equiv`); to the resynthesized netlist: open, see below | pass | pass |
| gate-level runs | pass | pass | pass | pass at 0.8 ns, 12 runs on each netlist | pass, 12 runs on each netlist |
| coverage (lines, branches) | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% at 0.8 ns | 100%, 100% at one lane |
| mutants (all, control) | >= 85%, >= 70% | 96.7%, 95% | 96.7%, 95% | 96.7%, 95% at 0.8 ns | 90%, 95% at one lane (survivors: verification notes) |

The frozen design, the grade and the compact derivative are signed off. The ECO is not: sign-off's equivalence check of the final netlist with the resynthesized one leaves registers of the lanes undecided (212 of 7,056 at the default time-outs in `signoff-11`, as in every release since 1.0, and again when the check was tried alone in run `equiv-retry-1`). The final netlist keeps the frozen gates of the lanes' unchanged cones, which resynthesis built in other shapes, and the check's solver stops at its conflict limit on the GF multiply trees between them. It stands in `signoff/pending` as a fault of the tool; sign-off's own `rtl` check of the final netlist against the patched RTL passes, and `make eco-equiv` proves the two equal. `signoff run --release` on the ECO therefore fails on that open item (run `release-eco-1.1`), and neither release 1.2.1 nor 1.3 signs the ECO off. The grade is signed off at 0.8 ns: sign-off runs the testbench, its coverage, mutants and gate-level runs at the grade's first clock, and all of them pass with the edge count. Flat timing across levels does not apply to a flat block. Figures that involve the memories rest on the kit's typical-only views and are estimates, and sign-off's DRC reads the kit's deck on a sample of 75 of the die's 374 windows.

What is open or weak:

- The compact derivative keeps 0.14% of the supply on VSS with its bumps 3 um off in the worst direction in our own analysis (2.86%, `make compact-check-ir-shift` in run `signoff-11`); sign-off's own check of the same shift reads 2.51% (run `compact-ir-moved-1`).
- On the compact derivative sign-off's mutant check leaves two survivors besides `rsd`'s two, in the syndrome memory's read enables. Neither changes an output at one, two or three lanes; the locked testbench cannot be extended, and the unit bench `synd_mem` catches both (verification notes, section Compact derivative rsd_compact).
- The compact derivative's page output drain logic lies in the reconstruction channel, 10 to 45 um from its pins, and the views check compares only `rec_valid`'s clock-to-output with the block's own report, so the models' `m_axis_*` arcs may read a few percent early at the top (integration notes, section Compact derivative rsd_compact).
- The ECO's equivalence check, above.
- The grade's drop with the bumps 3 um off reads 2.76% on VDD in sign-off's own check at the worst of the four diagonal directions (run `ir-moved-1`; 2.85% in our own analysis), so the top keeps the 3 um tolerance with 0.24% of the supply to spare (integration notes, section Speed grade rsd_1g25).
- The grade's timing models put its registers about 120 ps later than `rsd`'s at SS, because three delay cells ahead of its register tree give the memories the clock lead that holds their write pins. The port budgets count from that arrival, but a top that balances its clock to the block must use the grade's own models.
- The frozen design's own sign-off reads hold down to +10.3 ps at FF on 38 endpoints, most of them memory write pins, where its flow read the 11 ps margin. The ECO database, which the controller carries, repairs those endpoints too.
- The ECO's new clock buffers delay the frozen registers' clock by 1.3 to 1.9 ps on average at FF and up to 4.4 ps, partly through coupling to new wires. The hold repair covers it, with 343 delay cells.
- Only 42 of the ECO's new cells lie in the three squares kept free for it: the legalizer put them beside the logic they join, and pulling them into the squares cost 75 ps of setup in release 1.0's trial (run record of the late change).
- The block's drop holds only if the top feeds it from flip-chip bumps over it, in the pattern that the specification (section Power grid and routing) and the integration notes give. Fed at the ends of its M9 straps alone it drops 9.7%.
- The hand-off timing models carry the block's derates on checks only and are nominal on clock-to-output arcs, and the three SPEF files are one extraction, because the kit has one set of rules (integration notes).

Known deviations from the kit's DRC deck, in rules that stock blocks also break and that sign-off does not judge (run record of the grid, sampled windows of `grid-2`): V7.M8.AUX.2 marks every V7 of the grid's M6-to-M9 stacks (3,854 markers), because the deck wants each V7 as wide as its M8 in x while the kit's only V7 is a 32 nm square, and a wider one would need an M7 landing wider than the reservation allows. V5.M6.AUX.2 rose from 7,388 to 8,481 markers with the wider memory straps. M8.W.2 and the sliver crossings without a via are gone, and V4.M5.AUX.2 is below the first layout's count.

### Late change

A column whose root search finds fewer distinct roots below n than L + f is reported uncorrectable, and its address goes into a 16-entry fail log read over AXI4-Lite (specification, section Late change; interface, section Fail log). It is taken as an ECO on the frozen routed database: the RTL and test changes are patches in `eco/` that make applies to a copy, the stage in `flow/late_change.mk` copies the changed logic into the database with every frozen cell locked, and `signoff/rsd_eco.toml` signs it off to the same locked limits with a `[frozen]` table on the frozen layout.

### Speed grade rsd_1g25

![Routed rsd_1g25](doc/layout_rsd_1g25.png)

The routed grade of run `signoff-9` (`make grade-layout-image`), with the same floorplan as `rsd`. What the grade changes over `rsd`'s flow, each with its run, is in `flow/rsd_1g25.tcl` and the run record of the speed grade: hold repaired to 12 ps with a 40 ps setup floor, the memories' write pins held by an 85 ps clock lead from three delay cells ahead of the register tree and a buffer of its own for each memory hook, the pins copied from `rsd`'s floorplan, more padding in the root search, and M5 straps at 0.576 um over the memories and a second set of core M5 straps from x 12 to 126 um for the drop with the bumps 3 um off. M8, M9 and the bumps are `rsd`'s.

### Compact derivative rsd_compact

![Routed rsd_compact](doc/layout_rsd_compact.png)

The routed derivative of run `signoff-11` (`make compact-layout-image`): the syndrome columns as in `rsd` but filling the core's height, the context memory at the top of the last column, the one lane in yellow in the strip east of the columns and in a band north of the reconstruction block, the reconstruction macros (R0 to R3) in the south-east corner against the east edge, the record queue in the north-east corner beside its pins, and the status and register logic north of the reconstruction block. What the derivative changes over `rsd`'s flow, each with its run, is in `flow/rsd_compact.tcl`, `flow/floorplan_compact.tcl` and the run record of the compact derivative: the fixed die and its derivation, the reconstruction block in the corner, the lane's region, the page output and record pins north of the block, the record queue's region, three sites of padding in the root search, a BUFx24 for the context memory's clock, hold repaired to 12 ps, and the bumps measured from the die's edges. `make compact-review` gives the regions' densities at global placement and a congestion map.

## Build and test

The test command is `make ci`. It runs the reference model's and the checks' tests, the unit benches, the sign-off groups lock, design, bench and mutants, sign-off's testbench runs of the grade at 0.8 ns and of the compact derivative at one lane (with its extra runs at two and three lanes), the layout flow through global placement, a proof that the placed netlist with its scan chains equals the RTL, the early sign-off on the placed design, the floorplan and scan checks, the grade's early sign-off on its placed design, and the compact derivative's early sign-off and floorplan check on its placed design, with the same check required to fail on `rsd`'s settings. It took 18 minutes on 1597cd6 in a fresh clone with an empty HOME, beside a whole sign-off run (`ci: 11 passed, 0 failed`).

`make` rebuilds every result from the committed files into `build/`: the four databases (`build/rsd`, `build/rsd_eco`, `build/rsd_1g25`, `build/rsd_compact`), their hand-off views and the pictures. `make final` runs `rsd`'s layout to the extracted database, `make eco-gds` the ECO's, `make grade-final` the grade's and `make compact-gds` the compact derivative's, and `make signoff` runs the whole sign-off and the project's own checks on all four. Release 1.2.1 builds from a checkout of 9c0fe4e, release 1.2 from 0e7d3b6, release 1.1 from 79dfb61 and release 1.0 from 4339a02, each with `make signoff`; `make bench-edge-count` compares the testbench's cycle count with release 1.2's. The top make runs its targets one at a time, also under `-j`.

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
