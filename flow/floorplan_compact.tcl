# Floorplan of rsd_compact: its fixed outline, the macros by the data flow, taps, pins, grid and scan swap
# (specification, section Compact derivative rsd_compact, Floorplan). The syndrome columns, the context memory, the
# taps, the grid and the scan swap are rsd's; the reconstruction block, the lane's region and the pins are arranged
# for the smaller die.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

load_netlist
read_constraints
check_constraints 2_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file dirname [info script]]/floorplan_lib.tcl

if {[llength $frozen_die] != 2} {
  error "the derivative's die is fixed in its settings (frozen_die)"
}

# The reconstruction block stands in the south-east corner, flush with the east and south core edges: pages 0 and 2
# west of its channel, mirrored so that their pins face it, pages 1 and 3 east of it, pages 0 and 1 in the upper row.
# The rows stand a little apart, as in rsd, so that the lowest pins of the upper macros can be reached.
proc place_page_macros_south_east {right bottom} {
  lassign [master_size [lindex $::page_macros 0 0]] width height
  # place_at snaps down to the M4 pitch, which would take the lower row under the core's edge
  set bottom [expr {ceil($bottom / 0.048 - 1e-6) * 0.048}]
  set east [expr {$right - $width}]
  set west [expr {$east - $::recon_channel_width - $width}]
  foreach macro $::page_macros {
    lassign $macro inst page
    set y [expr {$bottom + ($page < 2 ? $height + $::page_stack_gap : 0)}]
    if {$page % 2 == 0} {
      place_at $inst $west $y MY
    } else {
      place_at $inst $east $y R0
    }
  }
  return [list $west $bottom $right [expr {$bottom + 2 * $height + $::page_stack_gap}]]
}

# outline
scan_swap_flops
lassign $frozen_die die_width die_height
set core_width [snap [expr {$die_width - 2 * $core_margin}] $site_width]
set core_height [snap [expr {$die_height - 2 * $core_margin}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set left $core_margin
set bottom $core_margin
set right [expr {$left + $core_width}]
set top [expr {$bottom + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $left $bottom $right $top]
source $platform_dir/openRoad/make_tracks.tcl

set synd_right [place_syndrome_macros $left $top]
place_context_macro $synd_right $top
set recon_box [place_page_macros_south_east $right $bottom]
set synd_height [lindex [master_size [lindex $synd_macros 0 0]] 1]
set synd_box [list [expr {$left + $input_strip_width}] [expr {$top - 4 * $synd_height}] $synd_right $top]
if {[lindex $synd_box 1] < $bottom - 1e-6} {
  error "the syndrome columns need a core [expr {4 * $synd_height}] um high, the die gives [expr {$top - $bottom}]"
}
insert_taps
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height [utilization]]

check_macro_legality
set core [$block getCoreArea]

# The lane's region: the strip between the syndrome columns and the reconstruction block, from the south edge to
# the context memory, where the lane reads the banks on its west side and feeds the staging logic in the block's
# channel on its east; and a band east of the context memory north of the block, which takes the lane to about 60%
# at global placement (design review C2). It guides global placement only (flow/place.tcl removes it).
set context_box [[lindex $context_macros 0] getBBox]
lassign $recon_box recon_left recon_bottom recon_right recon_top
set context_right [um [$context_box xMax]]
set lane_boxes [list \
  [snap_box [expr {$synd_right + $lane_margin}] [um [$core yMin]] \
    [expr {$recon_left - $lane_margin}] [expr {[um [$context_box yMin]] - $lane_margin}]] \
  [snap_box [expr {$context_right + $lane_margin}] [expr {$recon_top + $lane_margin}] \
    [expr {$context_right + $lane_margin + $lane_north_width}] [um [$core yMax]]]]
set lane_region [odb::dbRegion_create $block lanes]
$lane_region setRegionType INCLUSIVE
set lane_region_area 0.0
foreach box $lane_boxes {
  lassign $box box_left box_bottom box_right box_top
  odb::dbBox_create $lane_region [expr {round($box_left * $dbu)}] [expr {round($box_bottom * $dbu)}] \
    [expr {round($box_right * $dbu)}] [expr {round($box_top * $dbu)}]
  set lane_region_area [expr {$lane_region_area + ($box_right - $box_left) * ($box_top - $box_bottom)}]
}
set lane_group [odb::dbGroup_create $lane_region lanes]
set lane_cells 0
set lane_area 0.0
foreach inst [$block getInsts] {
  if {[string match {u_solver.g_lane\[*} [string map {\\ {}} [$inst getName]]]} {
    $lane_group addInst $inst
    incr lane_cells
    set master [$inst getMaster]
    set lane_area [expr {$lane_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "floorplan: %d lane cells, %.1f um2, in a region of %.1f um2 (%.1f%%): %s" $lane_cells $lane_area \
  $lane_region_area [expr {100.0 * $lane_area / $lane_region_area}] [join $lane_boxes { and }]]

# The syndrome columns fill the core's height, so their channels open on no edge. The reconstruction channel opens
# to the north only; a soft blockage keeps the placer out of its mouth, so that the wires to the pages' pins can get
# in. No rooms are kept for a later change.
lassign [master_size [lindex $page_macros 0 0]] page_width page_height
set channel_r [expr {$recon_left + $page_width}]
set mouth_depth 4.0
create_blockage -soft -region [list $channel_r $recon_top [expr {$channel_r + $recon_channel_width}] [expr {$recon_top + $mouth_depth}]]

# pins
# Slice m takes tdata[16m+15:16m] and sits in row m mod 4 from the top, so every row of syndrome macros gets 32
# pins, slice m in its upper part and slice m+4 below, highest bit first, 20 M4 tracks apart from the row's top.
# That leaves 2.88 um at the foot of each row; the stripe input's control pins take the one between rows 1 and 2,
# in the middle of the west edge, since the columns fill the edge from south to north.
lassign $synd_box synd_left synd_bottom synd_right synd_top
set row_height_um [expr {($synd_top - $synd_bottom) / 4.0}]
set pin_pitch 0.96
for {set row 0} {$row < 4} {incr row} {
  set row_top [expr {$synd_top - $row * $row_height_um}]
  set index 0
  foreach slice [list $row [expr {$row + 4}]] {
    for {set bit 15} {$bit >= 0} {incr bit -1} {
      set name "s_axis_tdata\[[expr {16 * $slice + $bit}]\]"
      set y [on_track [expr {$row_top - ($index + 0.5) * $pin_pitch}] 0.012 0.048]
      place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
      incr index
    }
  }
}
set control_gap_bottom [expr {$synd_top - 2 * $row_height_um}]
set control_gap_top [expr {$control_gap_bottom + $row_height_um - 32 * $pin_pitch}]
set west_control [concat [port_names s_axis_tuser*] s_axis_tlast s_axis_tvalid s_axis_tready]
set_io_pin_constraint -pin_names $west_control -region [format "left:%.2f-%.2f" [expr {$control_gap_bottom + 0.2}] \
  [expr {$control_gap_top - 0.2}]]

# Page output and records on the east edge north of the reconstruction block, page output first. Beside the block
# the pins would stand behind pages 1 and 3, which are flush with the core's east edge, and their port buffers 22 um
# away on the block's west side (run compact-handoff-1).
set page_output [port_names m_axis_*]
set records [port_names rec_*]
set east_low [expr {$recon_top + 2}]
set east_high [expr {[um [$core yMax]] - 2}]
set east_split [expr {$east_low + ($east_high - $east_low) * [llength $page_output] / double([llength $page_output] + [llength $records])}]
set_io_pin_constraint -pin_names $page_output -region [format "right:%.2f-%.2f" $east_low [expr {$east_split - 0.5}]]
set_io_pin_constraint -pin_names $records -region [format "right:%.2f-%.2f" [expr {$east_split + 0.5}] $east_high]

# The record queue stands beside its pins, in the north-east corner, so that its outputs reach the pins over short
# wires. Placed by timing alone it sat over the reconstruction channel's mouth, 40 to 60 um from its pins, and the
# timing models' clock-to-output of rec_valid came out 3% under the layout's own report (runs compact-handoff-1 and
# compact-handoff-2). A region guides its cells during global placement, as the lane's does.
set records_box [snap_box [expr {[um [$core xMax]] - $records_width}] [expr {$east_split - 2}] [um [$core xMax]] [um [$core yMax]]]
set records_region [odb::dbRegion_create $block records]
$records_region setRegionType INCLUSIVE
lassign $records_box box_left box_bottom box_right box_top
odb::dbBox_create $records_region [expr {round($box_left * $dbu)}] [expr {round($box_bottom * $dbu)}] \
  [expr {round($box_right * $dbu)}] [expr {round($box_top * $dbu)}]
set records_group [odb::dbGroup_create $records_region records]
set records_cells 0
set records_area 0.0
foreach inst [$block getInsts] {
  if {[string match {u_records.*} [string map {\\ {}} [$inst getName]]]} {
    $records_group addInst $inst
    incr records_cells
    set master [$inst getMaster]
    set records_area [expr {$records_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "floorplan: %d record queue cells, %.1f um2, in a region of %.1f um2: %s" $records_cells $records_area \
  [expr {($box_right - $box_left) * ($box_top - $box_bottom)}] $records_box]

# Clocks and resets in the middle of the north edge, AXI4-Lite and irq over the control logic east of it
set clocks {core_clk cfg_clk core_rst_n cfg_rst_n}
set control [concat [port_names s_axil_*] irq]
set_io_pin_constraint -pin_names $clocks -region [format "top:%.2f-%.2f" [expr {0.45 * $die_width}] [expr {0.52 * $die_width}]]
set_io_pin_constraint -pin_names $control -region [format "top:%.2f-%.2f" [expr {0.55 * $die_width}] [expr {0.97 * $die_width}]]

# Scan pins pair up along the south edge, in chain order from the west.
set scan_step [expr {$die_width / 16.0}]
for {set chain 0} {$chain < 16} {incr chain} {
  set x [expr {($chain + 0.5) * $scan_step}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_vertical -location [list [on_track [expr {$x - 0.5}] 0.012 0.048] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_vertical -location [list [on_track [expr {$x + 0.5}] 0.012 0.048] 0] -force_to_die_boundary
}
place_pin -pin_name scan_en -layer $pin_layer_vertical -location [list [on_track [expr {$die_width / 2 + 1.5}] 0.012 0.048] 0] -force_to_die_boundary

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

set die [$block getDieArea]
source [file dirname [info script]]/pdn.tcl

# stage checks
check_supply_pins
check_supply_grid -floorplanning
set util [utilization]
set ratio [expr {double([$die dx]) / [$die dy]}]
puts [format "floorplan: die %.3f x %.3f um (%.1f um2), ratio %.3f, core utilization %.2f%%" [um [$die dx]] [um [$die dy]] \
  [expr {[um [$die dx]] * [um [$die dy]]}] $ratio $util]
lassign $aspect_ratio_range ratio_min ratio_max
if {$ratio < $ratio_min || $ratio > $ratio_max} {
  error [format "width to height %.3f is outside %s to %s" $ratio $ratio_min $ratio_max]
}
if {abs($util - $target_utilization) > 1.0} {
  error [format "utilization %.2f%% is outside %.1f +/- 1%%" $util $target_utilization]
}

run_hook POST_FLOORPLAN_TCL
write_stage 2_floorplan
write_def $results_dir/2_floorplan.def
