# Floorplan of rsd: outline from the netlist, macros by the data flow, taps, pins, grid and scan swap

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

load_netlist
read_constraints
check_constraints 2_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file dirname [info script]]/floorplan_lib.tcl

# Pages 0 and 2 on the west of the reconstruction channel, mirrored so that
# their pins face it, pages 1 and 3 on its east. The record FIFO strip lies
# between the block and the east pins. Abutted, the lowest pins of the upper
# page macro could not be reached past the supply rail of the lower one, so
# the two rows stand a little apart.
proc place_page_macros {right bottom top} {
  lassign [master_size [lindex $::page_macros 0 0]] width height
  set east [expr {$right - $::record_strip_width - $width}]
  set west [expr {$east - $::recon_channel_width - $width}]
  set base [expr {$bottom + ($top - $bottom - 2 * $height) / 2}]
  foreach macro $::page_macros {
    lassign $macro inst page
    set y [expr {$base + ($page < 2 ? $height + $::page_stack_gap : 0)}]
    if {$page % 2 == 0} {
      place_at $inst $west $y MY
    } else {
      place_at $inst $east $y R0
    }
  }
  return [list $west $base [expr {$east + $width}] [expr {$base + 2 * $height + $::page_stack_gap}]]
}

# Core, macros and taps for a given estimate of the tap area. Once the
# outline is frozen, its die size is taken as it stands.
proc build_outline {tap_area} {
  if {[llength $::frozen_die] == 2} {
    lassign $::frozen_die die_width die_height
  } else {
    set needed [expr {$::cell_area + $::scan_area + $::macro_area + $tap_area}]
    set core_area [expr {$needed * 100.0 / $::target_utilization}]
    set die_width [expr {sqrt($core_area * $::aspect_ratio) + 2 * $::core_margin}]
    set die_height [expr {$die_width / $::aspect_ratio}]
  }
  set core_width [snap [expr {$die_width - 2 * $::core_margin}] $::site_width]
  set core_height [snap [expr {$die_height - 2 * $::core_margin}] $::row_height]
  set die_width [expr {$core_width + 2 * $::core_margin}]
  set die_height [expr {$core_height + 2 * $::core_margin}]
  set left $::core_margin
  set bottom $::core_margin
  set right [expr {$left + $core_width}]
  set top [expr {$bottom + $core_height}]

  foreach row [[ord::get_db_block] getRows] {
    odb::dbRow_destroy $row
  }
  foreach grid [[ord::get_db_block] getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
  }
  remove_taps
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus NONE
    }
  }
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $left $bottom $right $top]

  source $::platform_dir/openRoad/make_tracks.tcl

  set synd_right [place_syndrome_macros $left $top]
  place_context_macro $synd_right $top
  set ::recon_box [place_page_macros $right $bottom $top]
  set synd_height [lindex [master_size [lindex $::synd_macros 0 0]] 1]
  set ::synd_box [list [expr {$left + $::input_strip_width}] [expr {$top - 4 * $synd_height}] $synd_right $top]

  insert_taps
}

# outline
scan_swap_flops
set tap_area 300.0
for {set pass 0} {$pass < 3} {incr pass} {
  build_outline $tap_area
  set measured 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
      set master [$inst getMaster]
      set measured [expr {$measured + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set util [utilization]
  puts [format "floorplan: pass %d, taps %.1f um2, utilization %.2f%%" $pass $measured $util]
  if {abs($util - $target_utilization) < 0.2 || [llength $frozen_die] == 2} {
    break
  }
  set tap_area $measured
}

check_macro_legality
set core [$block getCoreArea]

# Lanes
# The placer let the lanes spread west into channel B, which pushed slice 5
# out into channel A and left its write data and the solver's bank reads to
# cross the macro columns, where only M6 runs east-west. A region holds the
# three lanes in the centre, east of the syndrome columns and south of the
# north-edge logic, and in the strip under the reconstruction block. Other
# cells keep out of it. The lanes get no band each: with three bands the
# routed setup slack came out 17 ps lower and routing no better, since the
# lanes share nothing but the descriptor copies.
set context_box [[lindex $context_macros 0] getBBox]
lassign $recon_box recon_left recon_bottom recon_right recon_top
set lane_boxes [list \
  [snap_box [expr {[lindex $synd_box 2] + $lane_margin}] [um [$core yMin]] \
    [expr {$recon_left - $lane_margin}] [expr {[um [$context_box yMin]] - $lane_margin}]] \
  [snap_box [expr {$recon_left - $lane_margin}] [um [$core yMin]] $recon_right [expr {$recon_bottom - $lane_margin}]]]
set lane_region [odb::dbRegion_create $block lanes]
$lane_region setRegionType INCLUSIVE
foreach box $lane_boxes {
  lassign $box left bottom right top
  odb::dbBox_create $lane_region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
}
set lane_group [odb::dbGroup_create $lane_region lanes]
set lane_cells 0
foreach inst [$block getInsts] {
  if {[string match {u_solver.g_lane\[*} [string map {\\ {}} [$inst getName]]]} {
    $lane_group addInst $inst
    incr lane_cells
  }
}
puts "floorplan: $lane_cells lane cells in region [join $lane_boxes { and }]"

# Soft blockages keep the placer out of the mouths of the macro channels, so
# that the wires to the macro pins can get in.
lassign $synd_box synd_left synd_bottom synd_right synd_top
lassign [master_size [lindex $synd_macros 0 0]] synd_width synd_height
set channel_a [expr {$synd_left + $synd_width}]
set channel_b [expr {$channel_a + $channel_width + 2 * $synd_width}]
set mouth_depth 4.0
foreach x [list $channel_a $channel_b] {
  create_blockage -soft -region [list $x [expr {$synd_bottom - $mouth_depth}] [expr {$x + $channel_width}] $synd_bottom]
}
lassign [master_size [lindex $page_macros 0 0]] page_width page_height
set channel_r [expr {$recon_left + $page_width}]
create_blockage -soft -region [list $channel_r [expr {$recon_bottom - $mouth_depth}] [expr {$channel_r + $recon_channel_width}] $recon_bottom]
create_blockage -soft -region [list $channel_r $recon_top [expr {$channel_r + $recon_channel_width}] [expr {$recon_top + $mouth_depth}]]

# Room for the late change: soft blockages beside the record FIFO, the
# lanes' output stage (west of the reconstruction block) and the status
# logic (north edge, over the reconstruction block), 3% of the core
# together. Partial blockages would cover taps, which the legalizer refuses.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set reserve_side [expr {sqrt($core_area * $eco_reserve_pct / 100.0 / 3.0)}]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_bottom [um [$core yMin]]
set eco_regions [list \
  [list [expr {$core_right - $reserve_side}] $core_bottom $core_right [expr {$core_bottom + $reserve_side}]] \
  [list [expr {$recon_left - $reserve_side}] [expr {($recon_bottom + $recon_top - $reserve_side) / 2}] $recon_left [expr {($recon_bottom + $recon_top + $reserve_side) / 2}]] \
  [list [expr {($recon_left + $recon_right - $reserve_side) / 2}] [expr {$core_top - $reserve_side}] [expr {($recon_left + $recon_right + $reserve_side) / 2}] $core_top]]
foreach region $eco_regions {
  create_blockage -soft -region $region
}

source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/pdn.tcl

# stage checks
check_supply_pins
check_supply_grid -floorplanning
set util [utilization]
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
puts [format "floorplan: die %.3f x %.3f um, ratio %.3f, core utilization %.2f%%" [um [$die dx]] [um [$die dy]] $ratio $util]
if {abs($util - $target_utilization) > 1.0} {
  error [format "utilization %.2f%% is outside %.1f +/- 1%%" $util $target_utilization]
}

run_hook POST_FLOORPLAN_TCL
write_stage 2_floorplan
write_def $results_dir/2_floorplan.def
