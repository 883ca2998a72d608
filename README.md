# antiparos-rsd

`rsd` is the stripe-level Reed-Solomon erasure-and-error decoder of an SSD controller. Each byte column of a stripe of up to 32 NAND pages is a codeword over GF(2^8) with up to four parity pages. The block rebuilds the pages whose LDPC decode failed and corrects the byte errors that LDPC left in the others, with 2e + f <= P. Stripe segments come in on a 128-bit AXI4-Stream, rebuilt pages leave on a 64-bit AXI4-Stream and residual corrections as 32-bit records, and an AXI4-Lite slave on a half-rate clock holds counters and interrupts. It is one flat block in ASAP7 at 1.0 GHz with three solver lanes, about 58,000 placed cells and 21 SRAM macros.

![Placed rsd](doc/layout.png)

The picture, made by `make layout-image`, shows the placed block of run `signoff-3`: the 16 syndrome macros in four columns west of centre with the accumulator slices in the channels between them, the context memory at the top of the last column, and the four reconstruction macros near the east edge.

## Targets and results

Figures are from the runs in `runs/runs.rst`. Run `signoff-3` is `make signoff` from a clean checkout of commit e0e847f (frozen RTL of 662bdef): it rebuilt the block from synthesis to GDS and ended in SIGNOFF PASS, and every own check passed.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack >= 0 | +103.4 ps (TT +281.4, FF +333.1) | signoff-3 |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +3.2 ps at FF, +18.8 ps at SS | signoff-3 |
| scan shift, 100 MHz | slack >= 0 | setup +4.82 ns, hold +3.2 ps | signoff-3 |
| throughput, `segment_cycles` | <= 4,096 | 4,096 (`interface_cycles` 4,097, 15.996 GB/s) | signoff-3, bench `workload` |
| records, two residual errors in every column | <= 4,096 cycles a segment | 4,096 | signoff-3, bench `records` |
| column decode latency | <= 18 cycles | 12 cycles (lane 10) | `make latency` in signoff-3 |
| cells after scan | about 48,000 | 52,767 synthesized with `LANES` = 3, 57,719 placed | synth-l3, signoff-3 |
| SLVT share | <= 35% | 0.4% | `make check-vt` in signoff-3 |
| outline | rectangle 1.3, 46% at start | 211.464 x 162.540 um (1.301), 46.18% on the floorplan, 47.28% final | signoff-3 |
| pin edges | as the architecture | all 402 pins on their edges | `make check-floorplan` in signoff-3 |
| scan chains | 16, within 10% | 16 of 407 to 408 flops; every bit shifted as predicted | signoff-3 |
| routing layers and M7 reservation | signals M1 to M7, every third M7 track free | no signal above M7, none on a reserved track | `make check-m7` in signoff-3 |
| static IR drop at the workload | <= 3% per rail | 1.64% (11.5 mV) | signoff-3 |
| DRC, LVS, router checks | clean | clean | signoff-3 |
| equivalence, gate-level runs | pass | pass | signoff-3 |
| coverage (lines, branches) | >= 90% | 100%, 100% | signoff-3 |
| mutants (all, control) | >= 85%, >= 70% | 96.7%, 95% | signoff-3 |

The frozen design is signed off: SIGNOFF PASS in run `signoff-3`, with `signoff/pending` empty. Flat timing across levels does not apply to a flat block. The SDC sets no slew limit on clock paths, so no clock-slew script of our own is needed; sign-off's clock-pin slew at TT is 27.7 ps against its 60 ps limit. Figures that involve the memories rest on the kit's typical-only views and are estimates, and sign-off's DRC reads the kit's deck on a sample of 75 of the die's 374 windows.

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
| `doc/` | specification, interface, design review |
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
