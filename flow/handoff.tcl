# Timing model of rsd at one corner, for chip integration

set corner $::env(HANDOFF_CORNER)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir $reports_dir

# One corner a session, because with several loaded the fast view takes some
# figures from the slow corner (here its minimum periods).
define_corners [string tolower $corner]
foreach library [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
  read_liberty $library
}
read_db $results_dir/6_final.odb
read_spef $results_dir/6_final.spef

# The model would add the driver of the clock ports to every arc, so the
# constraints are read without the input drivers.
set ::clock_tree_built 1
set ::no_driving_cells 1
proc read_block_constraints {} {
  read_sdc $::env(SDC_FILE)
}
tee -variable sdc_messages -quiet read_block_constraints
puts $sdc_messages
if {[regexp -line {STA-036[0-9].*not found} $sdc_messages]} {
  error "the SDC names objects that the design does not have"
}
set_propagated_clock [all_clocks]

# clock-to-output of the records, for the check of the view
set report $reports_dir/handoff_$corner.rpt
report_checks -to [get_ports rec_valid] -path_delay max -digits 1 > $report
report_checks -to [get_ports rec_valid] -path_delay min -digits 1 >> $report

write_timing_model -library_name rsd_$corner -cell_name rsd $handoff_dir/rsd_$corner.lib
