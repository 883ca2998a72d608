# Sign-off configuration of rsd with the late change, made as an ECO of the frozen routed database
include = "signoff/rsd.limits.toml"
name = "rsd-eco"
design = "build/eco/src/design.json"
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/rsd_eco/1_synth.v"
def = "build/rsd_eco/6_final.def"
gds = "build/rsd_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/rsd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/rsd_shift.sdc"]

# memories
[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/rtl/models/fakeram_256x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement, and the change's flops join their ends"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "the lockup latch between the cfg_clk and core_clk parts of one scan chain"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp*", "s_axil_rresp*"]
reason = "every AXI4-Lite access gets an OKAY response (interface, section Registers)"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "byte address bits 1:0 are ignored, the writable registers hold bits 2:0 only, so only write data bits 2:0 and strobe bit 0 are read (interface, section Registers)"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each sampled by the two-flop synchronizer of its own domain"

# solver lanes at the other accepted sizes
[[extra_bench]]
top = "rsd_tb"
files = ["build/eco/src/tb/rsd_tb.sv"]
defines = ["RSD_LANES=1"]
plusargs = ["+test=decode +short=1"]

[[extra_bench]]
top = "rsd_tb"
files = ["build/eco/src/tb/rsd_tb.sv"]
defines = ["RSD_LANES=2"]
plusargs = ["+test=decode +short=1"]

# every port: a neighbour's flop through a BUFx4, and a BUFx4 input plus about 20 um of wire
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# interrupt, north (the specification's choice)
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.0]

# functional ports in scan shift keep their functional budgets
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 1.0]

# scan, south
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# The frozen routed database before fill, since fill is laid anew over the change. Pins, their order, the outline
# and every frozen cell's place stay. The cells listed go because the change leaves them without loads, as the
# ECO stage's reports of removed cells list them.
[frozen]
start = "build/rsd/5_eco.def"
keep = ["pins", "pin_order", "outline", "placement"]
layers = ["M8", "V8", "M9"]
except = []
reason = "the gates that only fed the rewired inputs, and the buffers between the old chain ends and their successors, which the change leaves without loads"

# the ECO's own targets: no frozen cell moves or changes size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
