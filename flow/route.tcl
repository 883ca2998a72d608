# Routing of rsd on M2 to M7, around the reserved M7 tracks

source [file dirname [info script]]/setup.tcl

load_stage 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_layer_adjustment
run_hook PRE_GLOBAL_ROUTE_TCL

# global route and repair on its wires
global_route -congestion_report_file $reports_dir/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports_dir/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_global_route
run_hook POST_GLOBAL_ROUTE_TCL

# detailed route
detailed_route -output_drc $reports_dir/5_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer \
  -verbose 1

run_hook POST_DETAIL_ROUTE_TCL

check_supply_pins
write_stage 5_route
write_def $results_dir/5_route.def
