# antiparos-rsd

`rsd` is the stripe-level Reed-Solomon erasure-and-error decoder of an SSD controller. Each byte column of a stripe of up to 32 NAND pages is a codeword over GF(2^8) with up to four parity pages. The block rebuilds the pages whose LDPC decode failed and corrects the byte errors that LDPC left in the others, with 2e + f <= P. Stripe segments come in on a 128-bit AXI4-Stream, rebuilt pages leave on a 64-bit AXI4-Stream and residual corrections as 32-bit records, and an AXI4-Lite slave on a half-rate clock holds counters and interrupts. It is one flat block in ASAP7 at 1.0 GHz with three solver lanes, about 56,000 placed cells and 21 SRAM macros.

![Placed rsd](doc/layout.png)

The picture shows the placed block (run `layout-l3`): the 16 syndrome macros in four columns west of centre with the accumulator slices in the channels between them, the context memory at the top of the last column, and the four reconstruction macros near the east edge.

## Targets and results

Figures are from the runs named in `runs/runs.rst`; sign-off means the `signoff` command on that layout.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 1.0 ns | +130.5 ps (sign-off) | layout-l3, 74ffbfd |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +8.7 ps (sign-off) | layout-l3, 74ffbfd |
| throughput, `segment_cycles` | <= 4,096 | 4,096 (`interface_cycles` 4,097) | bench `workload`, e1d90d3 |
| worst-case records, two errors in every column | <= 4,096 | 4,096 | bench `records`, e1d90d3 |
| column decode latency | <= 18 cycles | 12 cycles (lane 10) | `make latency`, e207809 |
| cells after scan | about 48,000 | 52,767 synthesized, 55,818 placed | synth-l3, layout-l3 |
| SLVT share | <= 35% | 1.4% | layout-l3 |
| starting utilization, width to height | 46%, 1.3 | 46.44% placed (45.84% on the floorplan), 1.300 | layout-l3 |
| scan chains | 16, within 10% | 16 chains, within 0.3% | layout-l2 |
| M7 reservation | no signal on every third track | clean | layout-l2 |
| static IR drop | <= 3% per rail | not measured yet | |
| coverage (lines, branches) | >= 90% | 100%, 100% | sign-off coverage, 61e4ec6 |
| mutants (all, control) | >= 85%, >= 70% | 90%, 95% | sign-off mutants, 61e4ec6 |

The design is not signed off. What is open is listed in `signoff/pending` and below.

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
