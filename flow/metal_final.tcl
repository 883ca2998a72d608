# Extraction, final timing and the hand-off files of the metal-only change. The fill is the tape-out revision's.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

load_stage 7_3_hold $final_corners
set block [ord::get_db_block]
check_placement -verbose
check_supply_pins

write_stage 6_final
write_def $results_dir/6_final.def

# Timing as sign-off times it: the extracted wires are read first, so that the
# port budgets take their reference registers from routed clock arrivals, and
# again after the SDC, whose loads the timer sees only then.
set spef $results_dir/6_final.spef
extract_wires $results_dir/6_final.def $spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_wires $spef

report_stage 6_final
report_corner_slacks 6_final
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_ports scan_en]
foreach corner $final_corners {
  set worst 1e6
  foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  puts [format "stage 6_final: shift mode, %s hold wns %.1f" $corner_tag($corner) $worst]
}
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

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
