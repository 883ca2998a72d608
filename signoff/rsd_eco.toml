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
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "byte address bits 1:0 are ignored, and the widest register field that a write sets is the 5-bit amount of FAIL_RELEASE, so only write data bits 4:0 and strobe bit 0 are read (interface, sections Registers and Fail log)"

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
plusargs = ["+test=decode +short=1", "+test=faillog"]

[[extra_bench]]
top = "rsd_tb"
files = ["build/eco/src/tb/rsd_tb.sv"]
defines = ["RSD_LANES=2"]
plusargs = ["+test=decode +short=1", "+test=faillog"]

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
# and every frozen cell's place stay. The cells listed go because the change leaves them without loads. The list is
# the layout steps' own record of what they removed, and make eco-check-except holds it to that record.
[frozen]
start = "build/rsd/5_eco.def"
keep = ["pins", "pin_order", "outline", "placement"]
layers = ["M8", "V8", "M9"]
# written by scripts/late_change_except.py from build/rsd_eco/reports/5_1_netlist_removed.rpt build/rsd_eco/reports/5_2_place_removed.rpt
except = [
  # buffer of the old chain end, left without loads
  "load_slew3436", "load_slew3437",
  # dead behind a rewired input
  "rebuffer1", "rebuffer1879", "rebuffer844", "rebuffer845",
  "rebuffer847", "u_regs._263_", "u_regs._277_", "u_regs._280_",
  "u_regs._281_", "u_regs._282_", "u_regs._283_", "u_regs._284_",
  "u_regs._285_", "u_regs._287_", "u_regs._288_", "u_regs._289_",
  "u_regs._290_", "u_regs._291_", "u_regs._292_", "u_regs._293_",
  "u_regs._294_", "u_regs._295_", "u_regs._296_", "u_regs._297_",
  "u_regs._298_", "u_regs._299_", "u_regs._300_", "u_regs._301_",
  "u_regs._302_", "u_regs._303_", "u_regs._304_", "u_regs._305_",
  "u_regs._306_", "u_regs._307_", "u_regs._308_", "u_regs._309_",
  "u_regs._313_", "u_regs._317_", "u_regs._318_", "u_regs._319_",
  "u_regs._320_", "u_regs._321_", "u_regs._322_", "u_regs._323_",
  "u_regs._324_", "u_regs._328_", "u_regs._329_", "u_regs._331_",
  "u_regs._332_", "u_regs._333_", "u_regs._334_", "u_regs._335_",
  "u_regs._336_", "u_regs._337_", "u_regs._338_", "u_regs._339_",
  "u_regs._340_", "u_regs._341_", "u_regs._342_", "u_regs._344_",
  "u_regs._345_", "u_regs._346_", "u_regs._347_", "u_regs._348_",
  "u_regs._349_", "u_regs._351_", "u_regs._352_", "u_regs._353_",
  "u_regs._355_", "u_regs._356_", "u_regs._357_", "u_regs._358_",
  "u_regs._359_", "u_regs._360_", "u_regs._362_", "u_regs._363_",
  "u_regs._365_", "u_regs._366_", "u_regs._367_", "u_regs._368_",
  "u_regs._369_", "u_regs._370_", "u_regs._382_", "u_regs._383_",
  "u_regs._384_", "u_regs._386_", "u_regs._387_", "u_regs._388_",
  "u_regs._389_", "u_regs._390_", "u_regs._391_", "u_regs._392_",
  "u_regs._402_", "u_regs._403_", "u_regs._404_", "u_regs._405_",
  "u_solver.g_lane[0].u_lane._05833_", "u_solver.g_lane[0].u_lane._05980_", "u_solver.g_lane[0].u_lane._05981_", "u_solver.g_lane[0].u_lane._05982_",
  "u_solver.g_lane[0].u_lane._05983_", "u_solver.g_lane[0].u_lane._05984_", "u_solver.g_lane[0].u_lane._05985_", "u_solver.g_lane[0].u_lane._07540_",
  "u_solver.g_lane[0].u_lane._07542_", "u_solver.g_lane[0].u_lane._07547_", "u_solver.g_lane[0].u_lane._07550_", "u_solver.g_lane[0].u_lane._07551_",
  "u_solver.g_lane[0].u_lane._07552_", "u_solver.g_lane[0].u_lane._07553_", "u_solver.g_lane[0].u_lane._07554_", "u_solver.g_lane[0].u_lane._07555_",
  "u_solver.g_lane[0].u_lane._07556_", "u_solver.g_lane[0].u_lane._07557_", "u_solver.g_lane[0].u_lane._07558_", "u_solver.g_lane[0].u_lane._07561_",
  "u_solver.g_lane[0].u_lane._07562_", "u_solver.g_lane[0].u_lane._07563_", "u_solver.g_lane[0].u_lane._08517_", "u_solver.g_lane[0].u_lane._08518_",
  "u_solver.g_lane[0].u_lane._08532_", "u_solver.g_lane[0].u_lane._08567_", "u_solver.g_lane[0].u_lane._08573_", "u_solver.g_lane[0].u_lane._08574_",
  "u_solver.g_lane[0].u_lane._08976_", "u_solver.g_lane[0].u_lane._08977_", "u_solver.g_lane[0].u_lane._08978_", "u_solver.g_lane[0].u_lane._08979_",
  "u_solver.g_lane[0].u_lane._08980_", "u_solver.g_lane[0].u_lane._08981_", "u_solver.g_lane[0].u_lane._09038_", "u_solver.g_lane[0].u_lane._09039_",
  "u_solver.g_lane[0].u_lane._09040_", "u_solver.g_lane[0].u_lane._09041_", "u_solver.g_lane[0].u_lane._09048_", "u_solver.g_lane[0].u_lane._09049_",
  "u_solver.g_lane[0].u_lane._09050_", "u_solver.g_lane[0].u_lane._09097_", "u_solver.g_lane[0].u_lane._09098_", "u_solver.g_lane[0].u_lane._09099_",
  "u_solver.g_lane[0].u_lane._09103_", "u_solver.g_lane[0].u_lane._09104_", "u_solver.g_lane[0].u_lane._09110_", "u_solver.g_lane[0].u_lane._09111_",
  "u_solver.g_lane[0].u_lane._09129_", "u_solver.g_lane[0].u_lane._09130_", "u_solver.g_lane[0].u_lane._09145_", "u_solver.g_lane[0].u_lane._09146_",
  "u_solver.g_lane[0].u_lane._09147_", "u_solver.g_lane[0].u_lane._09148_", "u_solver.g_lane[0].u_lane._09153_", "u_solver.g_lane[0].u_lane._09154_",
  "u_solver.g_lane[0].u_lane._09155_", "u_solver.g_lane[0].u_lane._09156_", "u_solver.g_lane[0].u_lane._09161_", "u_solver.g_lane[0].u_lane._09162_",
  "u_solver.g_lane[0].u_lane._09163_", "u_solver.g_lane[0].u_lane._09164_", "u_solver.g_lane[0].u_lane._09165_", "u_solver.g_lane[0].u_lane._09166_",
  "u_solver.g_lane[0].u_lane._09167_", "u_solver.g_lane[0].u_lane._09168_", "u_solver.g_lane[1].u_lane._05611_", "u_solver.g_lane[1].u_lane._05620_",
  "u_solver.g_lane[1].u_lane._05867_", "u_solver.g_lane[1].u_lane._06998_", "u_solver.g_lane[1].u_lane._07153_", "u_solver.g_lane[1].u_lane._07154_",
  "u_solver.g_lane[1].u_lane._07267_", "u_solver.g_lane[1].u_lane._07268_", "u_solver.g_lane[1].u_lane._07269_", "u_solver.g_lane[1].u_lane._07271_",
  "u_solver.g_lane[1].u_lane._07272_", "u_solver.g_lane[1].u_lane._08315_", "u_solver.g_lane[1].u_lane._08316_", "u_solver.g_lane[1].u_lane._08358_",
  "u_solver.g_lane[1].u_lane._08359_", "u_solver.g_lane[1].u_lane._08360_", "u_solver.g_lane[1].u_lane._08361_", "u_solver.g_lane[1].u_lane._08362_",
  "u_solver.g_lane[1].u_lane._08363_", "u_solver.g_lane[1].u_lane._08364_", "u_solver.g_lane[1].u_lane._08397_", "u_solver.g_lane[1].u_lane._08398_",
  "u_solver.g_lane[1].u_lane._08399_", "u_solver.g_lane[1].u_lane._08400_", "u_solver.g_lane[1].u_lane._08401_", "u_solver.g_lane[1].u_lane._08402_",
  "u_solver.g_lane[1].u_lane._08403_", "u_solver.g_lane[1].u_lane._08404_", "u_solver.g_lane[1].u_lane._08405_", "u_solver.g_lane[1].u_lane._08406_",
  "u_solver.g_lane[1].u_lane._08416_", "u_solver.g_lane[1].u_lane._08417_", "u_solver.g_lane[1].u_lane._08418_", "u_solver.g_lane[1].u_lane._08420_",
  "u_solver.g_lane[1].u_lane._08815_", "u_solver.g_lane[1].u_lane._08816_", "u_solver.g_lane[1].u_lane._08817_", "u_solver.g_lane[1].u_lane._08818_",
  "u_solver.g_lane[1].u_lane._08821_", "u_solver.g_lane[1].u_lane._08847_", "u_solver.g_lane[1].u_lane._08848_", "u_solver.g_lane[1].u_lane._08856_",
  "u_solver.g_lane[1].u_lane._08857_", "u_solver.g_lane[1].u_lane._08858_", "u_solver.g_lane[1].u_lane._08859_", "u_solver.g_lane[1].u_lane._08861_",
  "u_solver.g_lane[1].u_lane._08862_", "u_solver.g_lane[1].u_lane._08863_", "u_solver.g_lane[1].u_lane._08864_", "u_solver.g_lane[1].u_lane._08865_",
  "u_solver.g_lane[1].u_lane._08866_", "u_solver.g_lane[1].u_lane._08871_", "u_solver.g_lane[1].u_lane._08872_", "u_solver.g_lane[1].u_lane._08873_",
  "u_solver.g_lane[1].u_lane._08874_", "u_solver.g_lane[1].u_lane._08875_", "u_solver.g_lane[1].u_lane._08876_", "u_solver.g_lane[1].u_lane._09026_",
  "u_solver.g_lane[1].u_lane._09027_", "u_solver.g_lane[1].u_lane._09028_", "u_solver.g_lane[1].u_lane._09031_", "u_solver.g_lane[1].u_lane._09032_",
  "u_solver.g_lane[1].u_lane._09033_", "u_solver.g_lane[1].u_lane._09034_", "u_solver.g_lane[1].u_lane._09074_", "u_solver.g_lane[2].u_lane._05601_",
  "u_solver.g_lane[2].u_lane._05627_", "u_solver.g_lane[2].u_lane._05628_", "u_solver.g_lane[2].u_lane._05629_", "u_solver.g_lane[2].u_lane._05630_",
  "u_solver.g_lane[2].u_lane._07388_", "u_solver.g_lane[2].u_lane._08679_", "u_solver.g_lane[2].u_lane._08680_", "u_solver.g_lane[2].u_lane._08681_",
  "u_solver.g_lane[2].u_lane._08682_", "u_solver.g_lane[2].u_lane._08683_", "u_solver.g_lane[2].u_lane._08684_", "u_solver.g_lane[2].u_lane._08685_",
  "u_solver.g_lane[2].u_lane._08686_", "u_solver.g_lane[2].u_lane._08687_", "u_solver.g_lane[2].u_lane._08688_", "u_solver.g_lane[2].u_lane._08689_",
  "u_solver.g_lane[2].u_lane._08690_", "u_solver.g_lane[2].u_lane._08741_", "u_solver.g_lane[2].u_lane._08742_", "u_solver.g_lane[2].u_lane._08743_",
  "u_solver.g_lane[2].u_lane._08744_", "u_solver.g_lane[2].u_lane._08745_", "u_solver.g_lane[2].u_lane._08746_", "u_solver.g_lane[2].u_lane._08747_",
  "u_solver.g_lane[2].u_lane._08748_", "u_solver.g_lane[2].u_lane._08749_", "u_solver.g_lane[2].u_lane._08750_", "u_solver.g_lane[2].u_lane._08751_",
  "u_solver.g_lane[2].u_lane._08752_", "u_solver.g_lane[2].u_lane._08753_", "u_solver.g_lane[2].u_lane._08775_", "u_solver.g_lane[2].u_lane._08776_",
  "u_solver.g_lane[2].u_lane._08779_", "u_solver.g_lane[2].u_lane._08905_", "u_solver.g_lane[2].u_lane._08906_", "u_solver.g_lane[2].u_lane._08907_",
  "u_solver.g_lane[2].u_lane._08908_", "u_solver.g_lane[2].u_lane._08909_", "u_solver.g_lane[2].u_lane._09045_", "u_solver.g_lane[2].u_lane._09046_",
  "u_solver.g_lane[2].u_lane._09049_", "u_solver.g_lane[2].u_lane._09050_", "u_solver.g_lane[2].u_lane._09051_", "u_solver.g_lane[2].u_lane._09052_",
  "u_solver.g_lane[2].u_lane._09053_", "u_solver.g_lane[2].u_lane._09054_", "u_solver.g_lane[2].u_lane._09055_", "u_solver.g_lane[2].u_lane._09056_",
  "u_solver.g_lane[2].u_lane._09057_", "u_solver.g_lane[2].u_lane._09058_", "u_solver.g_lane[2].u_lane._09076_", "u_solver.g_lane[2].u_lane._09077_",
  "u_solver.g_lane[2].u_lane._09078_", "u_solver.g_lane[2].u_lane._09079_", "u_solver.g_lane[2].u_lane._09080_", "u_solver.g_lane[2].u_lane._09082_",
  "u_solver.g_lane[2].u_lane._09083_", "u_solver.g_lane[2].u_lane._09116_", "u_solver.g_lane[2].u_lane._09117_", "u_solver.g_lane[2].u_lane._09119_",
  "u_solver.g_lane[2].u_lane._09120_",
]
reason = "the gates that only fed the rewired inputs, and the buffers between the old chain ends and their successors, which the change leaves without loads"

# the ECO's own targets: no frozen cell moves or changes size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
