# antiparos-rsd

`rsd` is the stripe-level Reed-Solomon erasure-and-error decoder of an SSD controller. Each byte column of a stripe of up to 32 NAND pages is a codeword over GF(2^8) with up to four parity pages. The block rebuilds the pages whose LDPC decode failed and corrects the byte errors that LDPC left in the others, with 2e + f <= P. Stripe segments come in on a 128-bit AXI4-Stream, rebuilt pages leave on a 64-bit AXI4-Stream and residual corrections as 32-bit records, and an AXI4-Lite slave on a half-rate clock holds counters and interrupts. It is one flat block in ASAP7 at 1.0 GHz with three solver lanes, about 58,000 placed cells and 21 SRAM macros.

![Routed rsd](doc/layout.png)

The picture, made by `make layout-image`, shows the routed frozen block of run `signoff-4`: the 16 syndrome macros in four columns (A0, A1, B0, B1) west of centre with the accumulator slices in the channels between them, the context memory at the top of the last column, the three solver lanes in colour in the centre, the four reconstruction macros (R0 to R3) near the east edge with the record queue between them, and the status and register logic at the north edge. M7 signal wiring is drawn in pink. The strip below it is a 10 x 2.5 um window of M7 where the signal nets use it most: wires run on two of every three tracks, and the dim lines are the blockages that keep every third track free for the controller's buses.

## Targets and results

Every figure below comes from a whole sign-off from a clean checkout. Run `signoff-5` is `make signoff` from a clean checkout of commit 90fae2a (frozen RTL of 662bdef): it rebuilt the block from synthesis to GDS and ended in SIGNOFF PASS (29 checks, the recorded figures included), and every own check passed. Its layout is the same, byte for byte, as that of run `signoff-4` (commit d515b72), whose figures are in `runs/signoff.csv`.

| target | limit | frozen design, `signoff-5` |
|---|---|---|
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack >= 0 | +124.3 ps (TT +285.1, FF +338.0) |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +10.3 ps at FF (TT +13.3, SS +22.4) |
| scan shift, 100 MHz | slack >= 0 | setup +4.80 ns, hold +10.3 ps |
| throughput, `segment_cycles` | <= 4,096 | 4,096 (`interface_cycles` 4,097, 15.996 GB/s) |
| records, two residual errors in every column | <= 4,096 cycles a segment | 4,096 |
| column decode latency | <= 18 cycles | 12 cycles (lane 10), `make latency` |
| cells after scan | about 48,000 | 53,041 synthesized, 58,205 placed |
| SLVT share | <= 35% | 0.4%, `make check-vt` |
| outline (locked goal `die_area_um2`) | 211.464 x 162.540 um, 46% at start | 34,371.36 um² (1.301), 46.18% on the floorplan, 47.37% final |
| pin edges | as the architecture | all 402 pins on their edges, `make check-floorplan` |
| scan chains | 16, within 10% | 16 of 407 to 408 flops; every bit shifted as predicted, `make scan-shift` |
| routing layers and M7 reservation | signals M1 to M7, every third M7 track free | no signal above M7, none of 1,102 reserved tracks used, `make check-m7` |
| static IR drop at the workload, fed at the top's bumps | <= 3% per rail | 2.18% (15.2 mV) |
| DRC, LVS, router checks | clean | clean |
| equivalence, gate-level runs | pass | pass |
| coverage (lines, branches) | >= 90% | 100%, 100% |
| mutants (all, control) | >= 85%, >= 70% | 96.7%, 95% |

The frozen design is signed off, with `signoff/pending` empty. Flat timing across levels does not apply to a flat block. The SDC sets no slew limit on clock paths, so no clock-slew script of our own is needed. Figures that involve the memories rest on the kit's typical-only views and are estimates, and sign-off's DRC reads the kit's deck on a sample of 75 of the die's 374 windows.

The block's drop holds only if the top feeds it from flip-chip bumps over it, in the pattern that the specification (section Power grid and routing) and the integration notes give: fed at the ends of its M9 straps alone it drops 9.7%.

Known deviations from the kit's DRC deck, in rules that stock blocks also break and that sign-off does not judge (run record of the grid, sampled windows of `grid-2`): V7.M8.AUX.2 marks every V7 of the grid's M6-to-M9 stacks (3,854 markers), because the deck wants each V7 as wide as its M8 in x while the kit's only V7 is a 32 nm square and a wider one would need an M7 landing wider than the reservation allows. V5.M6.AUX.2 rose from 7,388 to 8,481 markers with the wider memory straps. M8.W.2 and the sliver crossings without a via are gone, and V4.M5.AUX.2 is below the first layout's count.

### Late change

The late change (specification, section Late change) is taken as an ECO on the frozen routed database, with its RTL and test changes as patches in `eco/` and its own sign-off configuration `signoff/rsd_eco.toml`. Its results are being recorded.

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
