# Spare cells of a tape-out revision, made after global placement and before the scan chains are stitched
# (specification, section Spare cells). Each group of the plan (spare_groups in the settings) goes to the freest
# bin of its region on the global placement. The combinational spares and the ties are dont_touch; the flops are
# left free for the clock tree, which takes them as sinks of the root net of their clock.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc spare_um {value} {
  return [expr {double($value) / $::dbu}]
}

proc spare_plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc spare_box_contains {box x y} {
  lassign $box left bottom right top
  return [expr {$x >= $left && $x < $right && $y >= $bottom && $y < $top}]
}

# Box holding the middle 90% of the cells whose names start with one of the prefixes
proc spare_unit_box {prefixes} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    set name [spare_plain_name $inst]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        break
      }
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no cells of $prefixes"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] / 20}]
  set high [expr {[llength $xs] - 1 - [llength $xs] / 20}]
  return [list [spare_um [lindex $xs $low]] [spare_um [lindex $ys $low]] \
    [spare_um [lindex $xs $high]] [spare_um [lindex $ys $high]]]
}

proc spare_region_boxes {name} {
  set region [$::block findRegion $name]
  if {$region eq "NULL"} {
    error "spares: the floorplan has no region $name"
  }
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
  }
  return $boxes
}

# regions of the plan
set core_box [list [spare_um [$core xMin]] [spare_um [$core yMin]] [spare_um [$core xMax]] [spare_um [$core yMax]]]
set recon_macros {}
set synd_right 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [spare_plain_name $inst]
  set box [$inst getBBox]
  if {[string match u_recon.* $name]} {
    lappend recon_macros [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
  } elseif {[string match u_synd_mem.* $name]} {
    set synd_right [expr {max($synd_right, [spare_um [$box xMax]])}]
  }
}
set recon_west [lindex [lsort -real -index 0 $recon_macros] 0 0]
set channel_left 1e9
set channel_right -1e9
set channel_bottom 1e9
set channel_top -1e9
foreach macro $recon_macros {
  lassign $macro left bottom right top
  if {$left == $recon_west} {
    set channel_left [expr {min($channel_left, $right)}]
  } else {
    set channel_right [expr {max($channel_right, $left)}]
  }
  set channel_bottom [expr {min($channel_bottom, $bottom)}]
  set channel_top [expr {max($channel_top, $top)}]
}

dict set spare_regions records [spare_region_boxes records]
dict set spare_regions control [list [spare_unit_box $spare_control_units]]
dict set spare_regions recon_channel [list [list $channel_left $channel_bottom $channel_right $channel_top]]
dict set spare_regions lane [spare_region_boxes lanes]
dict set spare_regions syndrome [list [list [lindex $core_box 0] [lindex $core_box 1] $synd_right [lindex $core_box 3]]]
dict set spare_regions north [list $core_box]
set search_box [spare_unit_box $spare_search_units]

proc spare_region_of {x y} {
  dict for {region boxes} $::spare_regions {
    foreach box $boxes {
      if {[spare_box_contains $box $x $y]} {
        return $region
      }
    }
  }
  return ""
}

# bins of the global placement: free area and cell area
set bin $spare_bin_um
lassign $core_box core_left core_bottom core_right core_top
set columns [expr {int(ceil(($core_right - $core_left) / $bin))}]
set rows [expr {int(ceil(($core_top - $core_bottom) / $bin))}]
proc spare_bin_of {x y} {
  set column [expr {min($::columns - 1, max(0, int(($x - $::core_left) / $::bin)))}]
  set row [expr {min($::rows - 1, max(0, int(($y - $::core_bottom) / $::bin)))}]
  return [list $column $row]
}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set left [expr {$core_left + $column * $bin}]
    set bottom [expr {$core_bottom + $row * $bin}]
    set right [expr {min($core_right, $left + $bin)}]
    set top [expr {min($core_top, $bottom + $bin)}]
    set capacity($column,$row) [expr {($right - $left) * ($top - $bottom)}]
    set used($column,$row) 0.0
  }
}

# Macros and cells take their area from the bins they cover; a cell counts
# whole in the bin of its origin.
set logic [dict create]
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set left [spare_um [$box xMin]]
  set bottom [spare_um [$box yMin]]
  set right [spare_um [$box xMax]]
  set top [spare_um [$box yMax]]
  if {[$master isBlock]} {
    lassign [spare_bin_of $left $bottom] first_column first_row
    lassign [spare_bin_of [expr {$right - 1e-3}] [expr {$top - 1e-3}]] last_column last_row
    for {set column $first_column} {$column <= $last_column} {incr column} {
      for {set row $first_row} {$row <= $last_row} {incr row} {
        set bin_left [expr {$core_left + $column * $bin}]
        set bin_bottom [expr {$core_bottom + $row * $bin}]
        set width [expr {min($right, $bin_left + $bin) - max($left, $bin_left)}]
        set height [expr {min($top, $bin_bottom + $bin) - max($bottom, $bin_bottom)}]
        if {$width > 0 && $height > 0} {
          set capacity($column,$row) [expr {$capacity($column,$row) - $width * $height}]
        }
      }
    }
    continue
  }
  lassign [spare_bin_of $left $bottom] column row
  set used($column,$row) [expr {$used($column,$row) + ($right - $left) * ($top - $bottom)}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr placed_cells
  dict incr logic [spare_region_of [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
}

# The plan against the logic: each region's share of spare_fraction of the
# placed cells, with the weights of the plan, in groups, for the report
set weighted 0.0
dict for {region count} $logic {
  set weighted [expr {$weighted + $count * [dict get $spare_weights $region]}]
}
set planned_cells 0
dict for {region groups} $spare_groups {
  set mix [set spare_mix_[dict get $spare_group_mix $region]]
  foreach {type master count clock} $mix {
    incr planned_cells [expr {$groups * $count}]
  }
}
set report [open $reports_dir/spares.rpt w]
puts $report [format "spares: %d placed cells, %d spare cells planned (%.2f%%)" $placed_cells $planned_cells \
  [expr {100.0 * $planned_cells / $placed_cells}]]
puts $report [format "%-14s %7s %7s %9s %7s" region logic weight "by logic" groups]
dict for {region groups} $spare_groups {
  set count [expr {[dict exists $logic $region] ? [dict get $logic $region] : 0}]
  set weight [dict get $spare_weights $region]
  set mix [set spare_mix_[dict get $spare_group_mix $region]]
  set per_group 0
  foreach {type master number clock} $mix {
    incr per_group $number
  }
  set share [expr {$spare_fraction * $placed_cells * $count * $weight / $weighted / $per_group}]
  puts $report [format "%-14s %7d %7.1f %9.1f %7d" $region $count $weight $share $groups]
}

# Wire demand of each bin at global placement, by the bounding boxes of the
# signal nets (RUDY), so that groups stay out of the bins that the router
# will find crowded. Clock, supply and nets of over 64 pins are left out.
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set demand($column,$row) 0.0
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > 64} continue
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set left [spare_um [tcl::mathfunc::min {*}$xs]]
  set right [expr {[spare_um [tcl::mathfunc::max {*}$xs]] + 0.5}]
  set bottom [spare_um [tcl::mathfunc::min {*}$ys]]
  set top [expr {[spare_um [tcl::mathfunc::max {*}$ys]] + 0.27}]
  set density [expr {(($right - $left) + ($top - $bottom)) / (($right - $left) * ($top - $bottom))}]
  lassign [spare_bin_of $left $bottom] first_column first_row
  lassign [spare_bin_of $right $top] last_column last_row
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set bin_left [expr {$core_left + $column * $bin}]
      set bin_bottom [expr {$core_bottom + $row * $bin}]
      set width [expr {min($right, $bin_left + $bin) - max($left, $bin_left)}]
      set height [expr {min($top, $bin_bottom + $bin) - max($bottom, $bin_bottom)}]
      if {$width > 0 && $height > 0} {
        set demand($column,$row) [expr {$demand($column,$row) + $density * $width * $height}]
      }
    }
  }
}
set demands [lsort -real [lmap key [array names demand] {expr {$demand($key) / ($bin * $bin)}}]]
set demand_limit [lindex $demands [expr {int($spare_demand_quantile * ([llength $demands] - 1))}]]
puts [format "spares: wire demand above %.2f um/um2 (the %.0f%% quantile of the bins) takes a bin out" \
  $demand_limit [expr {100 * $spare_demand_quantile}]]

# group sites: the freest bins of each region, outside the root search and
# above no density or wire demand limit, at least a group pitch apart
proc spare_bin_centre {column row} {
  return [list [expr {$::core_left + ($column + 0.5) * $::bin}] [expr {$::core_bottom + ($row + 0.5) * $::bin}]]
}
set sites [dict create]
dict for {region groups} $spare_groups {
  set candidates {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {$capacity($column,$row) < 0.5 * $bin * $bin} continue
      lassign [spare_bin_centre $column $row] x y
      if {[spare_region_of $x $y] ne $region} continue
      if {[spare_box_contains $search_box $x $y]} continue
      set density [expr {$used($column,$row) / $capacity($column,$row)}]
      if {$density > $spare_density_limit} continue
      if {$demand($column,$row) / ($bin * $bin) > $demand_limit} continue
      lappend candidates [list $column $row $density]
    }
  }
  if {[llength $candidates] < $groups} {
    error "spares: region $region has [llength $candidates] free bins for $groups groups"
  }
  set area 0.0
  foreach box [dict get $spare_regions $region] {
    lassign $box left bottom right top
    set area [expr {$area + ($right - $left) * ($top - $bottom)}]
  }
  set pitch [expr {0.7 * sqrt($area / $groups)}]
  set chosen {}
  while {[llength $chosen] < $groups} {
    foreach candidate [lsort -real -index 2 $candidates] {
      lassign $candidate column row
      lassign [spare_bin_centre $column $row] x y
      set near 0
      foreach site $chosen {
        if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) < $pitch} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend chosen [list $x $y]
        if {[llength $chosen] == $groups} break
      }
    }
    set pitch [expr {0.8 * $pitch}]
  }
  dict set sites $region [lsort -real -index 1 [lsort -real -index 0 $chosen]]
}

# free sites: each row less the fixed cells, the macros and a margin
# around them, and the spares placed so far, as {left right} in dbu
set rows_by_y [dict create]
foreach row [$block getRows] {
  dict lappend rows_by_y [[$row getBBox] yMin] $row
}
set row_ys [lsort -integer [dict keys $rows_by_y]]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set macro_margin [expr {round($spare_macro_margin_um * $dbu)}]
foreach y $row_ys {
  set taken($y) {}
}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  set margin [expr {[[$inst getMaster] isBlock] ? $macro_margin : 0}]
  if {$status ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  foreach y $row_ys {
    if {$y + $row_height > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      lappend taken($y) [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
    }
  }
}

proc spare_free {y left right} {
  foreach span $::taken($y) {
    if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

proc spare_take_site {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost -1
  foreach row_y $::row_ys {
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$dy > 12 * $::row_height || ($best_cost >= 0 && $dy >= $best_cost)} continue
    # Rows are cut at the macros, so several can share a height.
    foreach row [dict get $::rows_by_y $row_y] {
      set box [$row getBBox]
      set step [[$row getSite] getWidth]
      set origin [$box xMin]
      set site [expr {int(round(double($x - $width / 2 - $origin) / $step))}]
      for {set offset 0} {$offset < 400} {incr offset} {
        set cost [expr {$dy + $offset * $step}]
        if {$best_cost >= 0 && $cost >= $best_cost} break
        foreach candidate [list [expr {$site + $offset}] [expr {$site - $offset}]] {
          set left [expr {$origin + $candidate * $step}]
          set right [expr {$left + $width}]
          if {$left < [$box xMin] || $right > [$box xMax]} continue
          if {[spare_free $row_y $left $right]} {
            set best [list $left $row_y [$row getOrient]]
            set best_cost $cost
            break
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free site near ([spare_um $x], [spare_um $y]) um for [$inst getName]"
  }
  lassign $best left row_y orient
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  lappend ::taken($row_y) [list $left [expr {$left + $width}]]
}

# groups
set db [ord::get_db]
set tie_master [$db findMaster $spare_tie_master]
set clock_nets [dict create]
foreach clock {core_clk cfg_clk} {
  set bterm [$block findBTerm $clock]
  dict set clock_nets $clock [$bterm getNet]
}
set plan [open $results_dir/spares.txt w]
puts $plan "# spare cells, by group: region, group, centre in um, then cells: name master clock; written by the layout flow (flow/spares.tcl)"
dict for {region boxes} $spare_regions {
  puts $plan "region $region [join [lmap box $boxes {join $box ,}] { }]"
}
set made 0
dict for {region centres} $sites {
  set mix [set spare_mix_[dict get $spare_group_mix $region]]
  set index 0
  foreach centre $centres {
    lassign $centre x y
    set group [format "spare_%s_%02d" $region $index]
    puts $plan [format "group %s %s %.2f %.2f" $group $region $x $y]
    set tie [odb::dbInst_create $block $tie_master ${group}_tie]
    set tie_net [odb::dbNet_create $block ${group}_lo]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]
    foreach {type master count clock} $mix {
      set master_object [$db findMaster $master]
      if {$master_object eq "NULL"} {
        error "spares: no master $master"
      }
      for {set number 0} {$number < $count} {incr number} {
        set inst [odb::dbInst_create $block $master_object ${group}_${type}_$number]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
          set pin [$mterm getName]
          if {$pin eq "CLK"} {
            $iterm connect [dict get $clock_nets $clock]
          } elseif {$pin ni {SE SI}} {
            $iterm connect $tie_net
          }
        }
        if {$clock eq "-"} {
          $inst setDoNotTouch 1
        }
        puts $plan "  [$inst getName] $master $clock"
        lappend cells $inst
        incr made
      }
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1

    # Each cell takes the free site nearest the centre and is held there
    # (FIRM), so that legalization and placement improvement, which would pull
    # it along its scan and clock nets, place the other cells around it.
    foreach inst $cells {
      spare_take_site $inst [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    }
    incr index
  }
}
close $plan

puts $report [format "spares: %d cells in %d groups, %d tie cells" $made [llength [concat {*}[dict values $sites]]] \
  [llength [concat {*}[dict values $sites]]]]
close $report
puts [exec cat $reports_dir/spares.rpt]
