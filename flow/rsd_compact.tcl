# Layout settings of rsd_compact, the block with the late change and one solver lane on a smaller outline
# (specification, section Compact derivative rsd_compact). flow/setup.tcl reads this file over rsd's settings, and
# flow/floorplan_compact.tcl and the floorplan check read it; every setting not named here is rsd's.

# Outline, fixed before the first placement (specification, section Compact derivative rsd_compact, Outline). The
# syndrome columns stand 4 x 33.6 = 134.4 um, so the core is 498 rows (134.46 um) and the die 136.62 um high. Each
# rail's bumps stand on a 50 um lattice, the two rails 25 um apart; across the die's width one rail then has three
# columns 100 um apart, and its bands to the west and east edges stay within rsd's 31.3 um only while the die is at
# most 100 + 2 x 31.3 = 162.6 um wide. 2,952 sites (159.408 um) make the die 161.568 um wide: 22,073 um2, 64.2% of
# rsd's die, width to height 1.183.
set frozen_die {161.568 136.62}
set aspect_ratio_range {1.0 1.2}
# The first synthesis at one lane: 30,424 cells, 4,343.5 um2, 364.6 um2 more for the scan swap; with the taps and
# the memories' 7,537 um2 the floorplan holds this share of the core, as sign-off counts it (57.78% on the first
# floorplan, run compact-fp-1).
set target_utilization 57.8
# No rooms are kept for a later change.
set eco_reserve_pct 0

# The solver lane's region: the strip between the syndrome columns and the reconstruction block, under the context
# memory, and a band of this width east of the context memory, north of the reconstruction block. It holds the lane
# at about 60% at global placement (design review C2).
set lane_north_width 16.0
# The record queue's region: the north-east corner beside the record pins, this wide
set records_width 24.0

# Hold is mended to 12 ps on sign-off's extraction (specification, section Compact derivative rsd_compact: 11 ps at
# FF on sign-off's extraction; the memories' write pins read up to 0.75 ps lower in sign-off than in the flow).
set eco_hold_margin 12
# The tape-out revision leaves 16 ps in the control band and the record queue, where a metal-only change lands and
# can mend hold only with spare delay cells: 11 ps and the 4.6 ps that new wires took from the frozen design's
# status registers in its late change (specification, section Spare cells; design review M2).
set eco_hold_unit_margins {u_regs. 16 u_status. 16 u_fail_log. 16 u_records. 16 spare_control_ 16 spare_records_ 16}

# The buffer that clocks the context memory drove its two clock pins at 64.1 ps at SS after the first layout, above
# the 60 ps clock-path limit of the derivative's constraints (run compact-own-1), as in the grade (design review
# G4). A BUFx24 drives them, as there.
set macro_clock_buffer BUFx24_ASAP7_75t_L

# With the page output pins north of the reconstruction block, the global route after repair left one track of
# overflow on M2 at (95.8, 66.1) um, in the lane's root search, the hot spot of the congestion map at global
# placement (run compact-3), and with two sites of padding on the right of its cells, as in the grade, one on M3 at
# (100.3, 66.1) um (run compact-4). Its cells get three sites (rsd: one), and the lane's band north of the
# reconstruction block is 4 um wider (lane_north_width above), so that the region stays at about 60%.
set search_padding 3

# Spare cells of the tape-out revision (specification, section Spare cells): groups of a fixed mix, placed after
# global placement by flow/spares.tcl. The control band (registers, status, fail log), the record queue and the
# reconstruction channel get twice the share of their logic, with four delay cells a group; the control band's
# groups also carry a flop on cfg_clk. The lane's groups stay out of its root search.
set spare_control_units {u_regs. u_status. u_fail_log.}
set spare_search_units {u_solver.g_lane[0].u_lane.u_search.}
set spare_weights {records 2 control 2 recon_channel 2 lane 1 syndrome 1 north 1}
set spare_tie_master TIELOx1_ASAP7_75t_L
# mixes: type, master, cells a group and clock, for each type
set spare_mix_plain {flop SDFHx1_ASAP7_75t_L 1 core_clk nand2 NAND2x1_ASAP7_75t_L 2 - nor2 NOR2x1_ASAP7_75t_L 2 - inv INVx1_ASAP7_75t_L 2 - xor2 XOR2x1_ASAP7_75t_L 1 - aoi22 AOI22x1_ASAP7_75t_L 1 - ao22 AO22x1_ASAP7_75t_L 1 - buf BUFx2_ASAP7_75t_L 1 - delay HB2xp67_ASAP7_75t_L 1 -}
set spare_mix_busy {flop SDFHx1_ASAP7_75t_L 2 core_clk nand2 NAND2x1_ASAP7_75t_L 2 - nor2 NOR2x1_ASAP7_75t_L 2 - inv INVx1_ASAP7_75t_L 2 - xor2 XOR2x1_ASAP7_75t_L 1 - aoi22 AOI22x1_ASAP7_75t_L 1 - ao22 AO22x1_ASAP7_75t_L 1 - buf BUFx2_ASAP7_75t_L 2 - delay HB1xp67_ASAP7_75t_L 1 - delay2 HB2xp67_ASAP7_75t_L 1 - delay3 HB3xp67_ASAP7_75t_L 1 - delay4 HB4xp67_ASAP7_75t_L 1 -}
set spare_mix_control {flop SDFHx1_ASAP7_75t_L 1 core_clk cfgflop SDFHx1_ASAP7_75t_L 1 cfg_clk nand2 NAND2x1_ASAP7_75t_L 2 - nor2 NOR2x1_ASAP7_75t_L 2 - inv INVx1_ASAP7_75t_L 2 - xor2 XOR2x1_ASAP7_75t_L 1 - aoi22 AOI22x1_ASAP7_75t_L 1 - ao22 AO22x1_ASAP7_75t_L 1 - buf BUFx2_ASAP7_75t_L 2 - delay HB1xp67_ASAP7_75t_L 1 - delay2 HB2xp67_ASAP7_75t_L 1 - delay3 HB3xp67_ASAP7_75t_L 1 - delay4 HB4xp67_ASAP7_75t_L 1 -}
set spare_group_mix {records busy control control recon_channel busy lane plain syndrome plain north plain}
# Groups of each region: 2% of the 31,726 cells placed before the spares, shared by the regions' logic at global
# placement times their weights, in groups of the region's mix, rounded (flow/spares.tcl reports the shares:
# 1.8, 4.6, 2.1, 15.7, 22.0 and 3.1 groups).
set spare_fraction 0.02
set spare_groups {records 2 control 5 recon_channel 2 lane 16 syndrome 22 north 3}
set spare_bin_um 4.32
set spare_density_limit 0.85
# Spares keep this far from the macros, whose pin sides are the most crowded bins of the channels: at 0.54 um one
# group's gates sat 3.5 um from a syndrome macro's pins in a bin at 89% on the congestion map (run compact-spares-1).
set spare_macro_margin_um 4.0

# The spare flops, sinks of the root nets, made the core_clk tree about 20 ps longer; the syndrome banks' hooks then
# climbed to the core_clk port's net, and their delay cells there took the slew at their inputs to 61.0 ps at SS,
# over the 60 ps limit (run compact-spares-1), as in the grade. Each hook hangs on a buffer of its own beside the
# driver of its tree net, as there.
set macro_clock_root_buffer BUFx24_ASAP7_75t_L
# Nor in the fifth of the bins with the most wire demand at global placement: a group in a bin free of cells but
# crossed by many wires met 86% on the congestion map (run compact-spares-2).
set spare_demand_quantile 0.80
