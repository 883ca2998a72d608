# Fill, extraction, final timing and the hand-off files of rsd

source [file dirname [info script]]/setup.tcl

load_stage 5_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supply_pins
check_supply_grid

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 6_final
report_clock_skew > $reports_dir/6_final_skew.rpt
report_clock_skew -hold >> $reports_dir/6_final_skew.rpt
report_clock_latency >> $reports_dir/6_final_skew.rpt
run_hook PRE_FINAL_REPORT_TCL

# hand-off
write_stage 6_final
write_def $results_dir/6_final.def
write_verilog $results_dir/6_final.v
write_spef $results_dir/6_final.spef
write_sdc $results_dir/6_final.sdc
