# Placement of rsd: timing-driven global placement, scan stitching, repair and legalization

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

load_stage 2_floorplan
read_constraints
set block [ord::get_db_block]

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# The lanes' root search is the densest logic of the block, and the global
# route overflowed inside it. A free site beside each of its cells spreads it.
set search_cells [lmap inst [$block getInsts] {
  if {![string match {u_solver.g_lane\[*\].u_lane.u_search.*} [string map {\\ {}} [$inst getName]]]} continue
  $inst getName
}]
set_placement_padding -instances [get_cells $search_cells] -right $search_padding
run_hook PRE_GLOBAL_PLACE_TCL

# global placement
global_placement -timing_driven -density $place_density

# A tape-out revision's spare cells go in here, while the regions still stand
# and before the chains are stitched, so that the stitch takes their flops.
run_hook SPARE_CELLS_TCL

# The lanes' region guides global placement only. Clock and repair buffers
# join no group, so the legalizer would push those of the lanes out of it.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Scan chains follow the placed flops, so they are stitched only now.
scan_stitch_chains $results_dir/scan_chains.txt
global_connect
run_hook POST_GLOBAL_PLACE_TCL

# port buffers
# The port command leaves out scan_en, which the functional mode holds at 0,
# so its buffer goes in by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
insert_buffer -buffer_cell $port_buffer_cell -net scan_en -buffer_name scan_en_port -net_name scan_en_buffered

# repair
estimate_parasitics -placement
repair_design_all_modes
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

# stage checks
estimate_parasitics -placement
check_constraints 3_place
check_supply_pins

# reports
report_stage 3_place
set file $reports_dir/3_place.rpt
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set used_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set used_area [expr {$used_area + $area}]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set summary [format "placed: %d cells, cell area %.1f um2, utilization %.2f%%, SLVT %.1f%% of cells" \
  $cells $cell_area [expr {100.0 * $used_area / $core_area}] [expr {100.0 * $slvt / $cells}]]
puts $summary
set out [open $file a]
puts $out $summary
close $out

# Where each unit landed, for the floorplan review: its cell count and the
# box that holds the middle 90% of its cells
set places [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(u_accum\.g_slice\[\d+\]|u_solver\.g_lane\[\d+\]|u_[a-z_]+)} $name -> key]} {
    lassign [$inst getLocation] x y
    dict lappend places $key [list $x $y]
  }
}
set out [open $reports_dir/3_place_groups.rpt w]
puts $out [format "%-22s %7s %9s %9s %9s %9s" unit cells x_min y_min x_max y_max]
foreach key [lsort -dictionary [dict keys $places]] {
  set points [dict get $places $key]
  set count [llength $points]
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set low [expr {$count / 20}]
  set high [expr {$count - 1 - $count / 20}]
  puts $out [format "%-22s %7d %9.1f %9.1f %9.1f %9.1f" $key $count \
    [expr {[lindex $xs $low] / double($dbu)}] [expr {[lindex $ys $low] / double($dbu)}] \
    [expr {[lindex $xs $high] / double($dbu)}] [expr {[lindex $ys $high] / double($dbu)}]]
}
close $out

write_stage 3_place
write_def $results_dir/3_place.def
write_verilog $results_dir/3_place.v
