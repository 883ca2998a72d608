# The spliced DEF of a metal-only step as the step's database

source [file dirname [info script]]/setup.tcl

set step $::env(METAL_STEP)
read_physical_libraries
read_def $results_dir/${step}_spliced.def
write_db $results_dir/$step.odb
write_def $results_dir/$step.def

# the whole layout against the rules, with nothing routed
set drc $reports_dir/${step}_drc.rpt
detailed_route -check_only -output_drc $drc -verbose 0
set stream [open $drc]
set violations [regexp -all -line {^violation type} [read $stream]]
close $stream
puts "metal: $step: $violations violations in the whole layout"
if {$violations > 0} {
  error "$step leaves $violations violations, see $drc"
}
