# Settings and steps that the late change's stages share, on top of the frozen flow's

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

set_thread_count $::env(PNR_ECO_THREADS)
set frozen_dir $::env(FROZEN_DIR)

# cells of the change carry this property, so that every later stage tells them from the frozen ones
set change_property late_change
set tap_cell BUFx2_ASAP7_75t_L
# A new clock buffer that takes over more than 16 others' loads is a BUFx24: a BUFx12 with the 30 leaf copies of
# the fail log left their registers' clock with 64.7 ps of slew at TT, over the 60 ps limit.
set clock_merge_fanout 16
set clock_merge_cell BUFx24_ASAP7_75t_L
set change_rounds 4

proc load_change_stage {path {corners {}}} {
  read_libraries $corners
  read_db $path
  apply_dont_use
}

# Hold is mended to 12 ps on every endpoint, frozen ones included: the specification's 11 ps, and 1 ps because
# sign-off read the macros' write pins up to 0.75 ps below this flow's extraction of the same layout.
set change_hold_margin 12

# The change's own paths are repaired to 50 ps of setup at SS, so that the block keeps about the slack that
# release 1.0's ECO had, whose repair read the router's more pessimistic extraction. At no margin the fail log's
# count logic was left at +3.5 ps, and at 20 ps sign-off read +25.0 ps.
set change_setup_margin 50

# Scan shift is timed by flipping scan_en in the functional constraints, as in the frozen flow.
proc set_mode {mode} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

proc is_new {inst} {
  set property [odb::dbBoolProperty_find $inst $::change_property]
  return [expr {$property ne "NULL" && $property ne ""}]
}

proc mark_new {inst} {
  if {![is_new $inst]} {
    odb::dbBoolProperty_create $inst $::change_property 1
  }
}

proc new_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_new $inst]} {
      lappend insts $inst
    }
  }
  return $insts
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A net of the frozen layout: driven by a frozen cell or by a port
proc is_old_net {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return [expr {[llength [$net getBTerms]] > 0}]
  }
  return [expr {![is_new [$driver getInst]]}]
}

proc signal_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

# Nets that carry one signal through buffers: up to the net that no buffer drives, then every net below it
proc buffered_nets {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [is_buffer $inst] && ![is_new $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Distance from a point to the nearest pin of a net, in database units
proc net_distance {net x y} {
  set best -1
  foreach iterm [$net getITerms] {
    lassign [iterm_point $iterm] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc nearest_net {nets x y} {
  set best ""
  set best_distance -1
  foreach net $nets {
    set distance [net_distance $net $x $y]
    if {$distance >= 0 && ($best_distance < 0 || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc drives_register_clock {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && [$master isSequential] && ![string match ICG* [$master getName]] &&
        [[$iterm getMTerm] getName] eq "CLK" && ![is_new [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# Moves a pin to another net, or off its net. A frozen net that loses a frozen pin loses its wires, which would
# otherwise run on to a pin of another net. One that only gains pins keeps them, and the router extends them.
proc move_pin {term net} {
  set old [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
    set frozen_pin [expr {[catch {$term getInst} inst] || ![is_new $inst]}]
    if {$frozen_pin && [$old getWire] ne "NULL"} {
      odb::dbWire_destroy [$old getWire]
      incr ::dropped_wires
    }
  }
  if {$net ne ""} {
    $term connect $net
  }
}
set dropped_wires 0

# Taps: a new cell reads a frozen signal through a buffer of its own, so that a frozen net gains one pin at most
# and no repair has to touch it. Returns the net behind the tap of a frozen net, made at the first call.
proc tap_for {net} {
  set name [$net getName]
  if {![dict exists $::taps $name]} {
    set tap [odb::dbInst_create $::block [[ord::get_db] findMaster $::tap_cell] "eco_tap_$::tap_count"]
    set output [odb::dbNet_create $::block "eco_tap_net_$::tap_count"]
    mark_new $tap
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $output
    dict set ::taps $name $tap
    incr ::tap_count
  }
  return [[[dict get $::taps $name] findITerm Y] getNet]
}
set taps [dict create]
set tap_count 0

# taps of an earlier step
proc collect_taps {} {
  foreach inst [new_insts] {
    if {[regexp {^eco_tap_(\d+)$} [$inst getName] -> number]} {
      dict set ::taps [[[$inst findITerm A] getNet] getName] $inst
      set ::tap_count [expr {max($::tap_count, $number + 1)}]
    }
  }
}

proc is_tap {inst} {
  return [string match eco_tap_* [$inst getName]]
}

# Puts a tap at the pin of its frozen net that lies nearest to the tap's loads, so that the frozen net grows least.
proc place_tap {tap} {
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [iterm_point $iterm] x y
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
  if {$loads == 0} {
    error "tap [$tap getName] has no loads"
  }
  set x [expr {$sum_x / $loads}]
  set y [expr {$sum_y / $loads}]
  set best ""
  set best_distance -1
  foreach iterm [[[$tap findITerm A] getNet] getITerms] {
    if {[is_new [$iterm getInst]]} {
      continue
    }
    lassign [iterm_point $iterm] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best [list $x $y]
  }
  $tap setLocation {*}$best
  $tap setPlacementStatus PLACED
  return [list $x $y]
}

# Limits on the change's nets are repaired with 10% of slew and load in hand: sign-off's extraction read a hold
# buffer at the end of a 150 um scan return 0.8 ps over the slew limit where the router's read it within. The enable
# is free during the repair, as in the frozen flow.
proc repair_change_design {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
}

# Repairs leave the frozen cells and nets as they are, and the taps and clock copies too, whose pins are on
# frozen nets.
proc hold_frozen {held} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_new $inst] || [is_tap $inst] || [string match eco_clock_* [$inst getName]]} {
      $inst setDoNotTouch $held
    }
    if {![is_new $inst] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus [expr {$held ? "LOCKED" : "PLACED"}]
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[signal_net $net] && [is_old_net $net]} {
      $net setDoNotTouch $held
    }
  }
}

# Dead gates: a frozen gate none of whose outputs is read any more goes, and its inputs are looked at in turn.
# Nets go by name, since a destroyed net leaves no handle to ask.
proc sweep_dead {names reason} {
  set removed 0
  set queue $names
  while {[llength $queue] > 0} {
    set net [$::block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_new $inst] || [$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set read 0
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {![signal_net $pin_net]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $pin_net
        if {[llength [$pin_net getBTerms]] > 0 || [llength [$pin_net getITerms]] > 1} {
          set read 1
        }
      } else {
        lappend inputs $iterm
      }
    }
    if {$read} {
      continue
    }
    foreach iterm $inputs {
      lappend queue [[$iterm getNet] getName]
      move_pin $iterm ""
    }
    lappend ::removed_cells [list [$inst getName] [$master getName] $reason]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  return $removed
}

set removed_cells {}

# The frozen cells that a step removed, a line each: name, master and reason
proc write_removed {path} {
  set out [open $path w]
  puts $out "# frozen cells that the late change removes: instance master reason"
  foreach cell $::removed_cells {
    lassign $cell name master reason
    puts $out "[string map {\\ {}} $name] $master $reason"
  }
  close $out
}

proc lock_old_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![is_new $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# Legalizes the new cells with every frozen cell held, and fails if a frozen cell moved.
# Returns the new cells that moved, whose wires no longer reach their pins once they are routed.
proc place_new_cells {} {
  set before {}
  set new_before {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_new $inst]} {
      lappend before $inst [$inst getLocation]
    } elseif {[$inst getPlacementStatus] ne "NONE"} {
      lappend new_before $inst [$inst getLocation]
    }
  }
  set locked [lock_old_cells]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  foreach {inst location} $before {
    if {[$inst getLocation] ne $location} {
      incr moved
    }
  }
  if {$moved > 0} {
    error "$moved frozen cells moved in legalization"
  }
  check_placement -verbose
  set moved_new {}
  foreach {inst location} $new_before {
    if {[$inst getLocation] ne $location} {
      lappend moved_new $inst
    }
  }
  return $moved_new
}

# Places of the frozen cells when a step begins, and the check at its end that none moved or went, but those
# that the step removed on purpose
proc frozen_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_new $inst]} {
      dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
  }
  return $places
}

proc check_frozen_places {places} {
  set removed [dict create]
  foreach cell $::removed_cells {
    dict set removed [lindex $cell 0] 1
  }
  set faults {}
  dict for {name place} $places {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      if {![dict exists $removed $name]} {
        lappend faults "$name removed"
      }
    } elseif {[list [$inst getLocation] [[$inst getMaster] getName]] ne $place} {
      lappend faults "$name moved or resized"
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] frozen cells changed, first [lrange $faults 0 4]"
  }
}

proc count_summary {label} {
  set cells 0
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [new_insts] {
    set master [$inst getMaster]
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "late change: %s: %d new cells, %.1f um2" $label $cells $area]
}

# The worst hold endpoints at FF in functional mode, with the clock arrival at the capturing and launching
# registers, as a table for the run records
proc clock_pin_arrival {pin} {
  if {$pin eq "" || $pin eq "NULL"} {
    return -
  }
  return [format %.2f [get_property $pin arrival_min_rise]]
}

proc report_worst_holds {path count} {
  set out [open $path w]
  puts $out [join {endpoint slack_ps capture_clock_ps launch_clock_ps startpoint} \t]
  set ends [lmap end [find_timing_paths -path_delay min -scenes ff -group_path_count $count -endpoint_path_count 1] {
    list [get_property $end slack] $end
  }]
  foreach item [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]] {
    set end [lindex $item 1]
    set start [get_property $end startpoint]
    set launch -
    if {[get_ports -quiet [get_full_name $start]] eq ""} {
      set launch [clock_pin_arrival [get_pins -quiet [get_full_name [get_cells -of_objects $start]]/CLK]]
    }
    puts $out [join [list [get_full_name [get_property $end endpoint]] [format %.2f [get_property $end slack]] \
      [clock_pin_arrival [get_property $end endpoint_clock_pin]] $launch [get_full_name $start]] \t]
  }
  close $out
}
