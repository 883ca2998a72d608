# Late change, repair: slew, setup and hold of the new logic before routing, with the frozen layout held

source [file dirname [info script]]/late_change.tcl

load_change_stage $results_dir/5_2_place.odb
set frozen [frozen_places]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_route_layers

hold_frozen 1

# Frozen nets keep their extracted wires, and the change's nets, which have none yet, are estimated from the
# placement. Global routes would estimate the clock trees too, whose skew then read up to 150 ps off. The nets
# without wires count as opens to the extraction, which is told to keep its result.
set spef $results_dir/5_3_repair_wired.spef
estimate_parasitics -placement
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $spef
read_spef $spef
report_stage 5_3_repair_before

set before [lmap inst [$block getInsts] {$inst getName}]
repair_change_design
repair_timing -setup -setup_margin $change_setup_margin -skip_cell_moves
foreach mode {func shift} {
  set_mode $mode
  repair_timing -hold -hold_margin $change_hold_margin -skip_cell_moves
}
set_mode func

# cells that the repair added belong to the change
set known [dict create]
foreach name $before {
  dict set known $name 1
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $known [$inst getName]]} {
    mark_new $inst
    incr added
  }
}
puts "late change: repair added $added cells"

hold_frozen 0
place_new_cells
report_stage 5_3_repair
foreach mode {func shift} {
  set_mode $mode
  puts [format "late change: %s mode: setup wns %.1f ps, hold wns %.1f ps" $mode [sta::worst_slack -max] [sta::worst_slack -min]]
}
set_mode func
count_summary repaired
check_supply_pins
check_frozen_places $frozen
write_db $results_dir/5_3_repair.odb
