# antiparos-rsd

`rsd` is the stripe-level Reed-Solomon erasure-and-error decoder of an SSD controller. Each byte column of a stripe of up to 32 NAND pages is a codeword over GF(2^8) with up to four parity pages. The block rebuilds the pages whose LDPC decode failed and corrects the byte errors that LDPC left in the others, with 2e + f <= P. Stripe segments come in on a 128-bit AXI4-Stream, rebuilt pages leave on a 64-bit AXI4-Stream and residual corrections as 32-bit records, and an AXI4-Lite slave on a half-rate clock holds counters and interrupts. It is one flat block in ASAP7 at 1.0 GHz with three solver lanes, about 58,000 placed cells and 21 SRAM macros, and comes in a second grade, `rsd_1g25`, at 1.25 GHz, and as `rsd_compact`, a derivative with one solver lane on 64% of the die for a cost-down controller. The derivative's tape-out revision keeps spare cells in its base layers, and `rsd_compact-metal` is a later firmware request, an interrupt when the fail log drops a column, made on it by changing metal alone.

![Routed rsd](doc/layout.png)

The picture, made by `make layout-image`, shows the routed frozen block of runs `signoff-4` to `signoff-9`: the 16 syndrome macros in four columns (A0, A1, B0, B1) west of centre with the accumulator slices in the channels between them, the context memory at the top of the last column, the three solver lanes in colour in the centre, the four reconstruction macros (R0 to R3) near the east edge with the record queue between them, and the status and register logic at the north edge. M7 signal wiring is drawn in pink. The strip below it is a 10 x 2.5 um window of M7 where the signal nets use it most: wires run on two of every three tracks, and the dim lines are the blockages that keep every third track free for the controller's buses.

## Targets and results

Release 1.4.1 of the block is commit d0dd287. It signs off the late change `rsd-eco` and the metal-only change `rsd_compact-metal` on sign-off's equivalence check, the one check that both had left open. Each change's final netlist is now compared with a reference netlist that keeps its base's synthesized gates, as the base levels' own references do: `rsd`'s synthesized netlist for the late change and the tape-out revision's for the metal-only change, with the cones of the points that the change alters taken from the resynthesis of the patched RTL and its new registers added as plain flops (`scripts/reference_netlist.py`; verification notes, section Equivalence of the changes). The equivalence checker proves each reference equal to its patched RTL before sign-off reads it, and the final netlists of the tape-out revision and the metal-only change are proved equal to their RTL as well. No RTL, test patch, constraint, floorplan or layout script changed, and every database is byte for byte as released.

Release 1.4 (commit fc3313d) brought the tape-out revision of `rsd_compact` and the metal-only change on it (specification, sections Spare cells and Metal-only change):

- `rsd_compact` as built from this repository is the tape-out revision: 645 spare cells in 50 groups with their ties (2.03% of the placed cells), placed after global placement and before the chains are stitched, by region in proportion to the logic and twice that in the control band, the record queue and the reconstruction channel, none in the root search or in crowded bins, with hold repaired to 16 ps at FF where a change will land. Die, pins, macros, grid and bumps are release 1.3's. Release 1.3's derivative, without spares, builds from commit 3590e35 (run `rebuild-1.3`: its synthesized netlist, final DEF and final netlist byte for byte those of `signoff-11`).
- `rsd_compact-metal` adds `IRQ_STATUS` bit 3 for the columns that the fail log drops, its enable and `ID` 0x52534403, taken as a metal-only change on the revision's routed database (`flow/metal.mk`): the RTL and test changes are patches in `eco/metal`, the change's cones are synthesized onto the spare types, bound to the nearest free spares (4 flops and 98 gates, 102 spares) and routed with every other net held, so that no cell is added, removed, moved or resized and only M1 to M5 and V1 to V4 change. Sign-off's frozen check on the revision's DEF passes (base layers, clock tree, pins, pin order, outline, V5 to M9).

Which release each database belongs to: the frozen design `rsd` is release 1.0's (commit 4339a02), the late change `rsd-eco` release 1.1's (commit 79dfb61), the grade `rsd_1g25` release 1.2's (commit 0e7d3b6), signed off at its clock in release 1.2.1 (commit 9c0fe4e), the compact derivative without spares release 1.3's (commit 3590e35), and the compact derivative's tape-out revision and its metal-only change release 1.4's. Release 1.4.1 signs off the late change and the metal-only change with the same databases. Each release builds from a checkout of its commit with `make signoff`.

Release 1.3 (commit 3590e35) added `rsd_compact`, the derivative with the late change's function and one solver lane on a die of 161.568 x 136.620 um (22,073.4 um², 64.2% of `rsd`'s), signed off in run `signoff-11`; its figures are in the run record of the compact derivative.

Release 1.2.1 (commit 9c0fe4e) signed off `rsd_1g25` at its own clock, after the testbench was made to count `core_clk` rising edges rather than divide the simulation time by the period (verification notes, section Cycle count), and measured the grade's drop with the bumps 3 um off in sign-off's own terms (2.76% at worst, run `ir-moved-1`). Release 1.2 (commit 0e7d3b6) added `rsd_1g25`, the block with the late change at 1.25 GHz, a drop-in for `rsd` at the top with other timing views. Release 1.1 (commit 79dfb61) took the late change to the specification's hold margin, and release 1.0 (commit 4339a02) is the frozen design with the late change as an ECO.

Run `signoff-13` is `make signoff SIGNOFF_ARGS=--record` from a clean checkout of 4ae7215: it rebuilt all five databases from synthesis to GDS and the two changes' reference netlists, ran sign-off and every own check on each, and wrote `runs/signoff.csv`. It took 129 minutes on 15 cores. All five ended in SIGNOFF PASS, with every own check passing: `rsd`, `rsd_1g25` and `rsd_compact` with 28 checks besides the record, which the run wrote, and `rsd-eco` and `rsd_compact-metal` with 29, their frozen checks among them. Sign-off's equivalence check proved all 7,056 registers of the late change and all 5,048 of the metal-only change equal to their references. The synthesized netlists, final DEFs, final netlists and GDS files of all five are byte for byte those of `signoff-12` (the metal-only change's those of `signoff-12b`), so the figures below are theirs. The commits after 4ae7215 add the final-netlist proofs of the tape-out revision and the metal-only change as own checks, which ran on the same build in run `post-13`, and change documents; none touches a database. `signoff run --release` on the checkout of `signoff-13` updated to d0dd287, with that run's build, passes on all five: runs `release-rsd-1.4.1` (29 checks), `release-eco-1.4.1` (30), `release-grade-1.4.1` (29), `release-compact-1.4.1` (29) and `release-metal-1.4.1` (30), the record check among them.

| target | limit (`rsd` and ECO; grade and compact where they differ) | frozen design (release 1.0) | late change, ECO (release 1.1) | 1.25 GHz grade `rsd_1g25` (release 1.2.1) | compact tape-out revision `rsd_compact` (release 1.4, run `signoff-13`) | metal-only change `rsd_compact-metal` (release 1.4, run `signoff-13`) |
|---|---|---|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 1.0 GHz; grade at 1.25 GHz | +124.3 ps (TT +285.1, FF +338.0) | +116.4 ps (TT +214.5, FF +267.7) | +48.9 ps at 800 ps (TT +132.3, FF +175.3) | +161.0 ps (TT +303.1, FF +359.8) | +135.4 ps (TT +303.2, FF +359.7) |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 (11 ps margin in the specification; an own check for the grade) | +10.3 ps at FF (TT +13.3, SS +22.4) | +11.4 ps at FF (TT +16.8, SS +25.4) | +12.0 ps at FF (TT +18.4, SS +28.1) | +11.8 ps at FF (TT +19.4, SS +27.0); 11 ps own check passes, 16 ps in the control band and record queue | +11.8 ps at FF (TT +19.4, SS +27.0); 11 ps own check passes, control band +16.03 ps |
| scan shift, 100 MHz | slack >= 0 | setup +4.80 ns, hold +10.3 ps | setup +4.62 ns, hold +11.4 ps | setup +4.79 ns, hold +12.0 ps | setup +4.84 ns, hold +11.8 ps | setup +4.84 ns, hold +11.8 ps |
| throughput, `segment_cycles` | <= 4,096 | 4,096 (`interface_cycles` 4,097, 15.996 GB/s) | 4,096 (4,097) | 4,096 (4,097), 20.0 GB/s at 1.25 GHz | 4,096 (4,097) at one lane | 4,096 (4,097) at one lane |
| records, two residual errors in every column | <= 4,096 cycles a segment | 4,096 | 4,096 | 4,096 | 4,096 | 4,096 |
| column decode latency | <= 18 cycles | 12 cycles (lane 10) | 12 cycles | 12 cycles | 12 cycles | 12 cycles |
| cells after scan | about 48,000; grade at most 96,000 | 53,041 synthesized, 58,205 placed | 54,548 resynthesized, 56,667 in sign-off's reference netlist, 62,061 placed | 55,118 synthesized, 59,758 placed | 30,424 synthesized (goal <= 40,000), 36,163 placed with 695 spare cells and ties (limit 60,000) | the revision's 36,163: none added, removed, moved or resized (sign-off); 30,520 in sign-off's reference netlist |
| SLVT share | <= 35% | 0.4% | 0.7% | 1.0% | 0.5% | 0.5% |
| outline (locked goal `die_area_um2`) | 211.464 x 162.540 um | 34,371.36 um² (1.301), 46.18% on the floorplan, 47.37% final | unchanged, 48.82% final | unchanged, 47.44% on the floorplan | release 1.3's: 161.568 x 136.620 um, 22,073.4 um² (goal <= 22,341.4), 1.183, 57.78% on the floorplan | the revision's (sign-off's frozen outline) |
| pins, pin order, macros, placement | ECO: as frozen; grade: as `rsd` | all 402 pins on their edges | unchanged; 4,148 cells added, 292 removed, none moved or resized | every pin, the die, the 21 macros and the abstract as `rsd`'s (`make grade-check-drop-in`) | release 1.3's pins, macros and bumps; 50 spare groups by the plan (`make compact-check-floorplan`, which fails with `rsd`'s settings and without the control band's spares) | the revision's base layers, clock tree, pins and pin order, and V5 to M9 (sign-off's frozen check); 102 spares taken |
| scan chains | 16, within 10% | 407 to 408 flops, every bit shifted as predicted | 440 to 441 flops, every bit shifted as predicted | 440 to 441 flops, every bit shifted as predicted | 315 to 316 flops with the spare flops, every bit shifted as predicted | the revision's chains, four spare flops taken, every bit shifted as predicted |
| clock skew at port registers, clock slew | <= 5% of the period, <= 60 ps at TT; grade: <= 60 ps at every corner (own check) | 11.3 ps, 24.1 ps | 32.3 ps, 53.9 ps | 7.1 ps, 32.5 ps; 52.4 ps at SS on any clock pin | 10.0 ps, 30.9 ps; 60 ps at every corner (own check) | 9.9 ps, 31.6 ps; 60 ps at every corner (own check) |
| routing layers and M7 reservation | signals M1 to M7, every third M7 track free | no signal above M7, none of 1,102 reserved tracks used | the same | the same | no signal above M7, none of 842 reserved tracks used | the same; new wires on M1 to M5 only |
| static IR drop at the workload, fed at the top's bumps | <= 3% per rail; grade also with the bumps 3 um off | 2.18% (15.2 mV) | 2.17% | 2.55% (17.8 mV) at 185.7 mW; 2.76% (19.3 mV) with the bumps 3 um off, worst of four directions (`ir-moved-1`) | 2.31% (16.2 mV) at 149.5 mW; 2.87% with the bumps 3 um off (own analysis) | 2.31% (16.2 mV) at 149.5 mW; 2.87% with the bumps 3 um off (own analysis) |
| DRC, LVS, router checks | clean | clean | clean | clean | clean | clean |
| equivalence | pass | pass | pass against the reference netlist, 7,056 of 7,056 registers (release 1.4.1); to the RTL: sign-off's `rtl` and `make eco-equiv` | pass | pass; final netlist to the RTL: `make compact-equiv-final` | pass against the reference netlist, 5,048 of 5,048 registers (release 1.4.1); to the RTL: sign-off's `rtl` and `make metal-equiv` |
| gate-level runs | pass | pass | pass | pass at 0.8 ns, 12 runs on each netlist | pass, 12 runs on each netlist | pass, 12 runs on each netlist |
| coverage (lines, branches) | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% at 0.8 ns | 100%, 100% at one lane | 100%, 100% at one lane |
| mutants (all, control) | >= 85%, >= 70% | 96.7%, 95% | 96.7%, 95% | 96.7%, 95% at 0.8 ns | 90%, 95% at one lane | 90%, 95% at one lane |

All five databases are signed off: the frozen design, the late change, the grade, the compact tape-out revision and its metal-only change (run `signoff-13`, and `signoff run --release` on each). Until release 1.4 sign-off compared each change's final netlist with a resynthesis of its patched RTL, which builds the unchanged GF multiply trees of the lanes in other shapes than the layout keeps, and the check's solver left 212 registers of the late change and 6 of the metal-only change undecided; those two pending rows are gone. The grade is signed off at 0.8 ns: sign-off runs the testbench, its coverage, mutants and gate-level runs at the grade's first clock, and all of them pass with the edge count. Flat timing across levels does not apply to a flat block. Figures that involve the memories rest on the kit's typical-only views and are estimates, and sign-off's DRC reads the kit's deck on a sample of 75 of the die's 374 windows.

What is open or weak:

- The metal-only change took 98 spare gates where the plan expected about twenty, because synthesis onto five gate types rebuilt the read multiplexer's cones; 65 of them come from the lane's groups and the rest of the block, up to 31 um from the logic, and the read path of `rdata[3]` runs through 13 of them (setup +135.4 ps at SS). The control band's groups are nearly used up: a second change of this size there would have to reach further.
- The top bench checks that a drop wins over a clear of bit 3 in the same cycle only as far as it can see from `cfg_clk`; the status unit bench checks the rule cycle by cycle (verification notes, section Metal-only change rsd_compact-metal).
- The new wires of the metal-only change are not kept at a distance from the clock nets, which were held and routed as they were; the hold check passes at 11.8 ps on both databases.
- The compact derivative keeps 0.13% of the supply on VSS with its bumps 3 um off in the worst direction in our own analysis (2.87%, `make compact-check-ir-shift` in runs `signoff-12` and `signoff-13`, the same on the metal-only change); sign-off's own check of the same shift read 2.51% on release 1.3's layout (run `compact-ir-moved-1`).
- On the compact derivative sign-off's mutant check leaves two survivors besides `rsd`'s two, in the syndrome memory's read enables. Neither changes an output at one, two or three lanes; the locked testbench cannot be extended, and the unit bench `synd_mem` catches both (verification notes, section Compact derivative rsd_compact).
- The compact derivative's page output drain logic lies in the reconstruction channel, 10 to 45 um from its pins, and the views check compares only `rec_valid`'s clock-to-output with the block's own report, so the models' `m_axis_*` arcs may read a few percent early at the top (integration notes, section Compact derivative rsd_compact).
- The untaken spare flops of the tape-out revision and the metal-only change are declared to the equivalence runner, which checks that each loads its tie; the checker itself takes no such list, and its own list of registers without a partner is not read back (verification notes, section Equivalence of the changes).
- The grade's drop with the bumps 3 um off reads 2.76% on VDD in sign-off's own check at the worst of the four diagonal directions (run `ir-moved-1`; 2.85% in our own analysis), so the top keeps the 3 um tolerance with 0.24% of the supply to spare (integration notes, section Speed grade rsd_1g25).
- The grade's timing models put its registers about 120 ps later than `rsd`'s at SS, because three delay cells ahead of its register tree give the memories the clock lead that holds their write pins. The port budgets count from that arrival, but a top that balances its clock to the block must use the grade's own models.
- The frozen design's own sign-off reads hold down to +10.3 ps at FF on 38 endpoints, most of them memory write pins, where its flow read the 11 ps margin. The ECO database, which the controller carries, repairs those endpoints too.
- The ECO's new clock buffers delay the frozen registers' clock by 1.3 to 1.9 ps on average at FF and up to 4.4 ps, partly through coupling to new wires. The hold repair covers it, with 343 delay cells.
- Only 42 of the ECO's new cells lie in the three squares kept free for it: the legalizer put them beside the logic they join, and pulling them into the squares cost 75 ps of setup in release 1.0's trial (run record of the late change).
- The block's drop holds only if the top feeds it from flip-chip bumps over it, in the pattern that the specification (section Power grid and routing) and the integration notes give. Fed at the ends of its M9 straps alone it drops 9.7%.
- The hand-off timing models carry the block's derates on checks only and are nominal on clock-to-output arcs, and the three SPEF files are one extraction, because the kit has one set of rules (integration notes).

Known deviations from the kit's DRC deck, in rules that stock blocks also break and that sign-off does not judge (run record of the grid, sampled windows of `grid-2`): V7.M8.AUX.2 marks every V7 of the grid's M6-to-M9 stacks (3,854 markers), because the deck wants each V7 as wide as its M8 in x while the kit's only V7 is a 32 nm square, and a wider one would need an M7 landing wider than the reservation allows. V5.M6.AUX.2 rose from 7,388 to 8,481 markers with the wider memory straps. M8.W.2 and the sliver crossings without a via are gone, and V4.M5.AUX.2 is below the first layout's count.

### Late change

A column whose root search finds fewer distinct roots below n than L + f is reported uncorrectable, and its address goes into a 16-entry fail log read over AXI4-Lite (specification, section Late change; interface, section Fail log). It is taken as an ECO on the frozen routed database: the RTL and test changes are patches in `eco/` that make applies to a copy, the stage in `flow/late_change.mk` copies the changed logic into the database with every frozen cell locked, and `signoff/rsd_eco.toml` signs it off to the same locked limits with a `[frozen]` table on the frozen layout. Sign-off's equivalence check compares the final netlist with `build/rsd_eco/reference.v`, the frozen synthesized netlist with the changed cones of the resynthesis, which `make eco-reference` proves equal to the patched RTL.

### Speed grade rsd_1g25

![Routed rsd_1g25](doc/layout_rsd_1g25.png)

The routed grade of run `signoff-9` (`make grade-layout-image`), with the same floorplan as `rsd`. What the grade changes over `rsd`'s flow, each with its run, is in `flow/rsd_1g25.tcl` and the run record of the speed grade: hold repaired to 12 ps with a 40 ps setup floor, the memories' write pins held by an 85 ps clock lead from three delay cells ahead of the register tree and a buffer of its own for each memory hook, the pins copied from `rsd`'s floorplan, more padding in the root search, and M5 straps at 0.576 um over the memories and a second set of core M5 straps from x 12 to 126 um for the drop with the bumps 3 um off. M8, M9 and the bumps are `rsd`'s.

### Compact derivative rsd_compact

![Routed rsd_compact](doc/layout_rsd_compact.png)

The routed tape-out revision of run `signoff-12` (`make compact-layout-image`): the syndrome columns as in `rsd` but filling the core's height, the context memory at the top of the last column, the one lane in yellow in the strip east of the columns and in a band north of the reconstruction block, the reconstruction macros (R0 to R3) in the south-east corner against the east edge, the record queue in the north-east corner beside its pins, and the status and register logic north of the reconstruction block. What the derivative changes over `rsd`'s flow, each with its run, is in `flow/rsd_compact.tcl`, `flow/floorplan_compact.tcl` and the run record of the compact derivative: the fixed die and its derivation, the reconstruction block in the corner, the lane's region, the page output and record pins north of the block, the record queue's region, three sites of padding in the root search, a BUFx24 for the context memory's clock, hold repaired to 12 ps, and the bumps measured from the die's edges. The small grey clusters are the spare groups (`flow/spares.tcl`, settings in `flow/rsd_compact.tcl`). `make compact-review` gives the regions' densities at global placement, a congestion map and the bin under each spare.

### Metal-only change rsd_compact-metal

![rsd_compact-metal](doc/layout_rsd_compact_metal.png)

The change of run `signoff-12` (`make metal-layout-image`): the spare groups left in red, the spares taken in grey, and the 181 nets routed in magenta, north of the reconstruction block. The RTL and test changes are patches in `eco/metal` (described in `eco/README.rst`), and `flow/metal.mk` takes the change from the revision's final database through synthesis onto the spare types, binding, routing in a scratch design with every other net held and blockages over the free M6 and M7 tracks, and a hold step with spare delay cells; `signoff/rsd_compact_metal.toml` signs it off to the derivative's locked limits with a `[frozen]` table on the revision's DEF. Its reference for sign-off's equivalence check is the revision's synthesized netlist with the changed cones (`make metal-reference`). The run record of the metal-only change gives the spares taken by type and region and the routing runs that failed, and the run record of the changes' reference netlists how the equivalence check was closed.

## Build and test

The test command is `make ci`. It runs the reference model's and the checks' tests, the unit benches, the sign-off groups lock, design, bench and mutants, sign-off's testbench runs of the grade at 0.8 ns, of the compact derivative at one lane (with its extra runs at two and three lanes) and of the metal-only change with both test patches, the change's register, status and fail-log unit benches, the layout flow through global placement, a proof that the placed netlist with its scan chains equals the RTL, the early sign-off on the placed design, the floorplan and scan checks, the grade's early sign-off on its placed design, and the compact derivative's early sign-off and floorplan check on its placed design, with the same check required to fail on `rsd`'s settings and without the control band's spare cells. It took 22 minutes on d0dd287 in a fresh clone with an empty HOME, beside four release sign-off runs (`ci: 13 passed, 0 failed`, run `ci-1.4.1`).

`make` rebuilds every result from the committed files into `build/`: the five databases (`build/rsd`, `build/rsd_eco`, `build/rsd_1g25`, `build/rsd_compact`, `build/rsd_compact_metal`), their hand-off views and the pictures. `make final` runs `rsd`'s layout to the extracted database, `make eco-gds` the ECO's, `make grade-final` the grade's, `make compact-gds` the compact tape-out revision's and `make metal-gds` the metal-only change's, and `make signoff` runs the whole sign-off and the project's own checks on all five; `make metal-check-abstract` after `make handoff` compares the change's abstract with the revision's. `make eco-reference` and `make metal-reference` write and prove the changes' reference netlists, and `make eco-equiv`, `make compact-equiv-final` and `make metal-equiv` prove the final netlists equal to their RTL; `make eco-reference-stale`, `metal-reference-stale`, `compact-equiv-final-changed-gate`, `compact-equiv-final-spare-undeclared` and `metal-equiv-final-wrong-spare` must see those rules fail on a bad input. Release 1.3 builds from a checkout of 3590e35, release 1.2.1 from 9c0fe4e, release 1.2 from 0e7d3b6, release 1.1 from 79dfb61 and release 1.0 from 4339a02, each with `make signoff`; `make bench-edge-count` compares the testbench's cycle count with release 1.2's. The top make runs its targets one at a time, also under `-j`.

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
| `eco/` | the late change's RTL and test patches, and in `eco/metal/` the metal-only change's |
| `constraints/` | SDC per mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, final and GDS scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and locked limits |
| `tools/` | tool-specific make include, synthesis script and notes |
| `runs/` | run table and records |
