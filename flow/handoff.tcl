# Timing model of a final database at one corner, for chip integration

set corner $::env(HANDOFF_CORNER)
set design $::env(HANDOFF_DESIGN)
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
if {[[ord::get_db_block] getName] ne $design} {
  error "the database holds [[ord::get_db_block] getName], not $design"
}
read_spef $handoff_dir/${design}_$corner.spef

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

# One output and one input, timed inside the block with the SDC's derates,
# for the check of the model's clock-to-output and setup and hold arcs
set report $reports_dir/handoff_$corner.rpt
report_checks -to [get_ports rec_valid] -path_delay max -digits 1 > $report
report_checks -to [get_ports rec_valid] -path_delay min -digits 1 >> $report
report_checks -from [get_ports rec_ready] -path_delay max -digits 1 >> $report
report_checks -from [get_ports rec_ready] -path_delay min -digits 1 >> $report

# The model keeps the SDC's derates in its checks (setup, hold, pulse width,
# period) and writes its clock-to-output arcs without them, for the top's
# own derate to scale (integration notes, section Timing views).
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
