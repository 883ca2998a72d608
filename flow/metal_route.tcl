# Routing of the nets that a metal-only change touched, in a scratch design read from the DEF of its step. Every
# other signal net is made special, so that the router keeps its wires exactly as they are, and blockages on the
# free tracks of M6 and M7 keep the new wires below V5. scripts/splice_nets.py puts the routed nets back.

source [file dirname [info script]]/setup.tcl

set step $::env(METAL_STEP)
read_physical_libraries
read_def $results_dir/$step.def
set block [ord::get_db_block]

set stream [open $results_dir/${step}_nets.txt]
set touched [split [string trim [read $stream]] \n]
close $stream
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [lsearch -exact $touched [$net getName]] >= 0} continue
  $net setSpecial
  incr held
}
puts "metal: [llength $touched] nets to route, $held held"

set_routing_layers -signal $min_signal_layer-M5 -clock $min_clock_layer-$max_signal_layer
source $results_dir/blockages.tcl
puts "metal: [llength $metal_blockages] blockages on the free tracks of M6 and M7"
global_route -allow_congestion
detailed_route -output_drc $reports_dir/${step}_route_drc.rpt -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer -verbose 1
foreach blockage $metal_blockages {
  odb::dbObstruction_destroy $blockage
}
write_def $results_dir/${step}_routed.def
