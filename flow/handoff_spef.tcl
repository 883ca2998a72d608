# Parasitics of a final layout at one corner, extracted as sign-off extracts them

set corner $::env(HANDOFF_CORNER)
set design $::env(HANDOFF_DESIGN)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "the layout holds [$block getName], not $design"
}

# The technology LEF gives the cuts no resistance. Sign-off sets the
# platform's via values (ohms a cut, V9 as V8) before it extracts, and so do we.
set cut_resistance {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $handoff_dir/${design}_$corner.spef
