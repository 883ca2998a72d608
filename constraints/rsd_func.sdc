# rsd functional mode (ps, fF)

# clocks
# A speed grade of the block sets rsd_core_period before it reads this file; the block itself runs at 1000 ps.
if {![info exists rsd_core_period]} {
  set rsd_core_period 1000
}
set rsd_cfg_period [expr {2 * $rsd_core_period}]
create_clock -name core_clk -period $rsd_core_period -waveform [list 0 [expr {$rsd_core_period / 2}]] [get_ports core_clk]
# cfg_clk comes from the same source and rises on every other core_clk edge, so paths between the two are timed.
create_clock -name cfg_clk -period $rsd_cfg_period -waveform [list 0 $rsd_core_period] [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The memories have only a typical view, so their delays get 10% either way in place of 5%, and their setup and hold
# checks 10% more each (specification, sections Memories and Memory paths).
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
  set_timing_derate -early -cell_check 1.10 [get_lib_cells */$macro]
  set_timing_derate -late -cell_check 1.10 [get_lib_cells */$macro]
}

# mode
# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# Every input, clocks included, comes from a neighbouring block's flop through a BUFx4. Every output drives 3 fF, a
# BUFx4 input (0.5 fF) and a short wire to it.
# The timing views are written without drivers because the model would add the clock port's driver to every arc.
if {![info exists ::no_driving_cells] || !$::no_driving_cells} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# port budgets
# Budgets count from the mean clock arrival at the registers. Before the clock tree this is the plain clock, after it a
# reference pin, so the file is read again once the tree is built (with ::clock_tree_built set to 1).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# stripe input, west
set stripe_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core -max 400 $stripe_in
set_input_delay {*}$core -min 0 $stripe_in
set_output_delay {*}$core -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# page output, east
set page_out [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core -max 450 $page_out
set_output_delay {*}$core -min 0 $page_out
set_input_delay {*}$core -max 450 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# correction records, east
set record_out [get_ports {rec_data[*] rec_valid}]
set_output_delay {*}$core -max 450 $record_out
set_output_delay {*}$core -min 0 $record_out
set_input_delay {*}$core -max 450 [get_ports rec_ready]
set_input_delay {*}$core -min 0 [get_ports rec_ready]

# control and interrupt, north
set control_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                           s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set control_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                            s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$cfg -max 1000 $control_in
set_input_delay {*}$cfg -min 0 $control_in
set_output_delay {*}$cfg -max 1000 $control_out
set_output_delay {*}$cfg -min 0 $control_out

# scan, south
# The timer still checks the scan flops' SI pins while scan_en is 0, so the scan ports keep a budget like the stripe
# input.
set_input_delay {*}$core -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# resets
# Both resets are asynchronous and go only to the first flop of their own two-flop synchronizer. Each gets a zero
# delay on its clock so that every input has one, and the bounds below take the place of the clocked checks.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
# The wire to each synchronizer is bounded to one period of its clock, so a reset edge is taken within a known count
# of cycles. The bounds end at register data pins because a bound without -to makes the timer take every unread input
# for an unconstrained endpoint.
set_max_delay -ignore_clock_latency $rsd_core_period -from [get_ports core_rst_n] -to [all_registers -data_pins]
set_max_delay -ignore_clock_latency $rsd_cfg_period -from [get_ports cfg_rst_n] -to [all_registers -data_pins]
# A hold check has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
