# Layout settings of rsd_1g25, the block with the late change at 800 ps (specification, section Speed grade
# rsd_1g25). flow/setup.tcl reads this file over rsd's settings; every setting not named here is rsd's, so the
# die, the pins, the macros' places, the grid, the M7 reservation and the scan chains are the same.

# Hold is mended to 12 ps on sign-off's extraction (specification, section Timing, Hold margin: 11 ps at FF; the
# memories' write pins read up to 0.75 ps lower in sign-off than in the flow).
set eco_hold_margin 12

# The die is rsd's (frozen_die), and synthesis at 800 ps gives 55,118 cells (rsd: 53,041), 47.4% of the core on the
# floorplan. The floorplan and check-floorplan hold the utilization to this target +/- 1%.
set target_utilization 47.5

# Hold repair on the routed database (specification, section Speed grade rsd_1g25, and design review G3). A delay
# cell costs about 1.8 times its FF delay at SS, and at 800 ps the input skid registers behind s_axis_tdata keep 70
# to 100 ps of setup, so rsd's floor of 80 ps stopped their repair at 0.5 ps of hold (first layout, run grade-1).
# The floor is 40 ps here, so the hold cells still leave more setup than the worst path of the block.
set eco_setup_floor 40
# The memories' write pins take their hold from the memories' clock lead, not from delay cells on the write paths:
# the lead is 85 ps at SS (rsd: 40), which the write paths can pay from their setup (92 ps and more after the first
# layout). The lead at FF is about half that at SS, and the routed trees come out about 10 ps short of it: at 70 ps
# ten write pins of one syndrome bank kept 5.9 to 11.5 ps of hold at FF (run grade-4).
# With the memories' hold checks derated by 10% as well (55 ps for 50), one write pin, wdata_in[63] of syndrome bank 0
# word 0, kept 11.4 ps in the flow and 10.8 ps in sign-off after the routed stage, the only pin under the 11 ps margin.
# A pin that the lead leaves under the stage's margin now gets delay cells like any other endpoint.
set eco_mend_macro_pins 1
set macro_clock_lead 85
# At that lead the syndrome banks' hooks climb to the core_clk port's net, and their wires there took the slew at
# the tree root's input to 70 ps at SS (run grade-2); on the root buffer's output they reached 75 ps at SS (run
# grade-11). Each hook hangs on a buffer of its own beside the driver of its tree net instead.
set macro_clock_root_buffer BUFx24_ASAP7_75t_L
# The syndrome banks' hooks, 16 memories behind one clock gate each, reach only 44 to 47 ps of lead from there after
# routing, and their write pins then kept -5.9 ps of hold at FF (run grade-3). Three delay cells in front of the
# register tree's root make every register about 35 ps later at SS, and the hooks above them early by as much. The
# port budgets count from the registers' mean arrival, so they see no change.
set register_root_delay_cells {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L}
# A hook can then take three delay cells, which the routed stage sizes together (64 combinations).
set eco_lead_trim_cells 3
# The buffer that clocks the context memory drove its two clock pins at 63.7 ps at SS after the first layout, above
# the 60 ps clock-path limit of the grade's constraints (design review G4).
set macro_clock_buffer BUFx24_ASAP7_75t_L

# With rsd's pins the global route left 5 tracks of overflow in lane 2's root search, one track over capacity in
# five cells of the grid (run grade-7). Its cells get two sites of padding on the right (rsd: one).
set search_padding 2

# Power grid, north band. Shifted 3 um south of the bumps, VDD dropped 3.42% (run grade-8) at the top rows beside the
# west memories and at the memories themselves. Over the memories the M5 straps stand at 0.576 um (rsd: 1.08), 72 nm
# apart, to carry the north band's current south. At 0.72 um they already left no signal track between them.
set macro_m5_strap_pitch 0.576
# The cells beside the memories reached their M5 straps over up to 5.4 um of M2 rail. The core's M5 straps are
# doubled from x 12 to 126 um, over the west memories' columns and the channels between them. Together they read
# 2.85% at (-3, -3) um (run grade-11).
set m5_dense_spans {{12 126}}
