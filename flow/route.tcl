# Routing of rsd on M2 to M7, around the reserved M7 tracks

source [file dirname [info script]]/setup.tcl

load_stage 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_route_layers
run_hook PRE_GLOBAL_ROUTE_TCL

# global route and repair on its wires
set overflow [global_route_overflow 5_route_congestion.rpt]
puts "route: first global route leaves $overflow tracks of overflow"
estimate_parasitics -global_routing
repair_design_all_modes
repair_timing -setup -setup_margin $setup_margin
# Hold is mended on extracted wires after routing, so here only what misses
# on the global routes.
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement -verbose
set overflow [global_route_overflow 5_route_congestion.rpt]
if {$overflow > 0} {
  error "global route leaves $overflow tracks of overflow, see $reports_dir/5_route_congestion.rpt"
}
estimate_parasitics -global_routing
report_stage 5_global_route
run_hook POST_GLOBAL_ROUTE_TCL

# detailed route
detailed_route -output_drc $reports_dir/5_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer \
  -verbose 1

puts "route: [drc_count $reports_dir/5_route_drc.rpt] violations left by the detailed route"
run_hook POST_DETAIL_ROUTE_TCL

check_supply_pins
write_stage 5_route
write_def $results_dir/5_route.def
