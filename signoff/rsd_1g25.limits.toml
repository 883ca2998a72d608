# antiparos-rsd: the specification's limits for rsd_1g25, the block's 1.25 GHz grade
kind = "block"
kit = "asap7"
cells = 96000                      # ceiling: twice the estimate of 48,000 after scan

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # power on M8 and M9

# the macros' analysis power at 1.0 GHz (4, 4 and 3 mW), scaled with the clock
[power]
macro_mw.fakeregfile_128x64 = 5.0  # two-port syndrome memory
macro_mw.fakeregfile_64x64 = 5.0   # two-port context memory
macro_mw.fakeram_256x64 = 3.75     # single-port reconstruction buffer

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.030]

# clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets: the top's paths to the pins are those of release 1.0, so the external delays stay in ns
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

# one 32-page segment every 4,096 cycles (20 GB/s at 1.25 GHz)
[[goal]]
figure = "bench_segment_cycles"
max = 4096

# the outline of release 1.0: die 211.464 x 162.540 um
[[goal]]
figure = "die_area_um2"
min = 34371.3
max = 34371.4
