# Congestion map of a placed layout for the floorplan's review: global route of the placed DEF with the layout's
# layers and adjustments (flow/setup.tcl, set_route_layers), the router's table of layers, its congestion report,
# the routing congestion heat map as CSV (bins, percent of capacity) and as a picture. Run by the open OpenROAD with
# its GUI off screen, since the pictures need it; reads CONGESTION_DEF and writes CONGESTION_PREFIX.{rpt,csv,png}.

source [file dirname [info script]]/setup.tcl
read_physical_libraries
read_def $::env(CONGESTION_DEF)
set_route_layers
set prefix $::env(CONGESTION_PREFIX)
global_route -congestion_report_file $prefix.rpt -verbose
gui::dump_heatmap Routing $prefix.csv
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_display_controls {Misc/Instances/Names} visible false
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width 600 -area [list 0 0 [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] $prefix.png
