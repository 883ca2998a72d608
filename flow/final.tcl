# Fill, extraction, final timing and the hand-off files of rsd

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

load_stage 5_eco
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

# The database and DEF are written ahead of the extraction, which drops the
# router's patches.
write_stage 6_final
write_def $results_dir/6_final.def

# Timing on extracted wires. The timer sees them only once the SPEF is read
# back, at both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_final.spef
read_spef $results_dir/6_final.spef
report_stage 6_final
report_clock_skew > $reports_dir/6_final_skew.rpt
report_clock_skew -hold >> $reports_dir/6_final_skew.rpt
report_clock_latency >> $reports_dir/6_final_skew.rpt
collect_clock_pins
set summary [report_macro_leads final]
puts $summary
set out [open $reports_dir/6_final_skew.rpt a]
puts $out $summary
close $out
run_hook PRE_FINAL_REPORT_TCL

# hand-off
write_verilog $results_dir/6_final.v
write_sdc $results_dir/6_final.sdc
