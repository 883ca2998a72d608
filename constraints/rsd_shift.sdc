# rsd scan shift mode (ps, fF)

# clocks
# Both clocks shift at 100 MHz from the same source and are timed together, as in the functional mode.
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name cfg_clk -period 10000 -waveform {0 5000} [get_ports cfg_clk]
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
# Every flop shifts while scan_en is held at 1.
set_case_analysis 1 [get_ports scan_en]
# The resets stay released during shift, so the chains keep what they shift.
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n}]

# drivers and loads
# As in the functional mode: a BUFx4 drives every input, and every output drives 3 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# port budgets
# They count from the mean clock arrival, as in the functional mode, so the file is read again after the clock tree.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# scan, south
# The tester side of the chains gets a fifth of the shift period each way.
set_input_delay {*}$core -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# functional ports
# The timer still checks the flops' D pins while scan_en is 1, so these ports keep their functional budgets and every
# path stays constrained.
set stripe_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set stripe_out [get_ports s_axis_tready]
set core_in [get_ports {m_axis_tready rec_ready}]
set core_out [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid rec_data[*] rec_valid}]
set control_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                           s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set control_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                            s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$core -max 400 $stripe_in
set_input_delay {*}$core -min 0 $stripe_in
set_output_delay {*}$core -max 400 $stripe_out
set_output_delay {*}$core -min 0 $stripe_out
set_input_delay {*}$core -max 450 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 450 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$cfg -max 1000 $control_in
set_input_delay {*}$cfg -min 0 $control_in
set_output_delay {*}$cfg -max 1000 $control_out
set_output_delay {*}$cfg -min 0 $control_out
