# antiparos-rsd: the specification's limits for rsd_compact, the block with one solver lane on a smaller outline
kind = "block"
kit = "asap7"
cells = 60000                      # ceiling: twice the estimate of 30,000 at one lane with the late change

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # power on M8 and M9

[power]
macro_mw.fakeregfile_128x64 = 4.0  # two-port syndrome memory
macro_mw.fakeregfile_64x64 = 4.0   # two-port context memory
macro_mw.fakeram_256x64 = 3.0      # single-port reconstruction buffer

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# stripe input, west
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# page output, east
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# correction records, east
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# AXI4-Lite on cfg_clk, north
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# one lane: about 30,000 cells synthesized; two lanes would give about 42,000
[[goal]]
figure = "synth_cells"
max = 40000

# one 32-page segment every 4,096 cycles with one lane
[[goal]]
figure = "bench_segment_cycles"
max = 4096

# outline: at most 65% of rsd's die of 34,371.36 um²
[[goal]]
figure = "die_area_um2"
max = 22341.4
