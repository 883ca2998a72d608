# Constraints of one mode as timed on a final database, for chip integration

set mode $::env(HANDOFF_MODE)
set design $::env(HANDOFF_DESIGN)
set handoff_dir $::env(HANDOFF_DIR)

# Every corner is loaded, so that each port budget's reference pin is the
# register nearest the mean clock arrival at all of them.
set corners {SS TT FF}
define_corners {*}[string tolower $corners]
foreach corner $corners {
  foreach library [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
    read_liberty -corner [string tolower $corner] $library
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
if {[[ord::get_db_block] getName] ne $design} {
  error "the database holds [[ord::get_db_block] getName], not $design"
}
foreach corner $corners {
  read_spef -corner [string tolower $corner] $handoff_dir/${design}_$corner.spef
}

set ::clock_tree_built 1
proc read_mode_constraints {} {
  read_sdc $::env(SDC_FILE)
}
tee -variable sdc_messages -quiet read_mode_constraints
puts $sdc_messages
if {[regexp -line {STA-036[0-9].*not found} $sdc_messages]} {
  error "the SDC names objects that the design does not have"
}
set_propagated_clock [all_clocks]

write_sdc $handoff_dir/${design}_$mode.sdc
