# Late change, routing: the new and rewired nets around the frozen wires, then repair on extracted wires

source [file dirname [info script]]/late_change.tcl

load_change_stage $results_dir/5_3_repair.odb $final_corners
set frozen [frozen_places]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_route_layers
set spef $results_dir/5_eco.spef
set drc_report $reports_dir/late_change_drc.rpt

# Repairs estimate the nets that they change from the placement. Once every net has wires, the DEF is extracted
# as sign-off extracts it, in the final stage's way, and read at SS, TT and FF.
proc time_extracted {} {
  estimate_parasitics -placement
  write_def $::results_dir/5_eco.def
  extract_wires $::results_dir/5_eco.def $::spef
}

proc unrouted_nets {} {
  set count 0
  foreach net [$::block getNets] {
    if {[signal_net $net] && ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# The frozen wires stay; the router lays the nets that have none and moves others only to make way.
proc route_open_nets {} {
  puts "late change: [unrouted_nets] nets to route"
  detailed_route -output_drc $::drc_report \
    -bottom_routing_layer $::min_signal_layer \
    -top_routing_layer $::max_signal_layer \
    -verbose 1
  set violations [drc_count $::drc_report]
  puts "late change: $violations violations left by the detailed route, [unrouted_nets] nets without wire"
  time_extracted
  return $violations
}

proc report_timing_state {label} {
  foreach mode {func shift} {
    set_mode $mode
    foreach corner $::session_corners {
      set worst 1e6
      foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $end slack])}]
      }
      puts [format "late change: %s, %s mode, %s: hold wns %.1f ps" $label $mode $corner $worst]
    }
  }
  set_mode func
  puts [format "late change: %s: setup wns %.1f ps" $label [sta::worst_slack -max]]
}

proc new_cell_places {} {
  set places [dict create]
  foreach inst [new_insts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

# Legalizes the new cells. A new cell that the repair or legalization moved since PLACES leaves its wires behind,
# on frozen nets too, so they go.
proc legalize_new_cells {places} {
  place_new_cells
  foreach inst [new_insts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[signal_net $net] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# A round of repair on extracted wires: limits, setup and hold of the change's cells, with the frozen ones held.
# Nets of cells that the round adds or sizes anew are routed again. Returns the number of such cells.
proc repair_round {label} {
  set before [cell_masters]
  set places [new_cell_places]
  global_route -start_incremental
  hold_frozen 1
  repair_change_design
  repair_timing -setup -setup_margin $::change_setup_margin -skip_cell_moves
  foreach mode {func shift} {
    set_mode $mode
    repair_timing -hold -hold_margin $::change_hold_margin -skip_cell_moves
  }
  set_mode func
  hold_frozen 0
  set changed {}
  set kept [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    dict set kept $name 1
    if {![dict exists $before $name]} {
      mark_new $inst
      lappend changed $inst
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  set removed 0
  foreach name [dict keys $before] {
    if {![dict exists $kept $name]} {
      incr removed
    }
  }
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      if {[signal_net [$iterm getNet]]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  if {[llength $changed] > 0} {
    foreach net [lsort -unique $nets] {
      if {![is_old_net $net] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    legalize_new_cells $places
  }
  global_route -end_incremental
  puts "late change: $label: [llength $changed] cells added or sized, $removed removed"
  return [expr {[llength $changed] + $removed}]
}

set overflow [global_route_overflow late_change_route_congestion.rpt]
puts "late change: global route leaves $overflow tracks of overflow"
route_open_nets
report_timing_state routed
report_worst_holds $reports_dir/5_eco_hold_routed.tsv 20

# The repairs also take wires off nets that they change without adding or sizing a cell (a buffer removed, pins
# swapped), so a round routes whatever has no wire.
for {set round 1} {$round <= $change_rounds} {incr round} {
  if {[repair_round "round $round"] == 0 && [unrouted_nets] == 0} {
    break
  }
  route_open_nets
  report_timing_state "round $round"
}
if {[unrouted_nets] > 0} {
  error "[unrouted_nets] nets are left without wire after $change_rounds rounds"
}

# Hold on every endpoint

# Endpoints under the margin at any corner, as {pin slack}
proc hold_misses {} {
  set misses {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max $::change_hold_margin] {
    set slack [get_property $end slack]
    if {$slack < $::change_hold_margin} {
      lappend misses [list [get_full_name [get_property $end endpoint]] $slack]
    }
  }
  return $misses
}

proc pin_slack {name analysis} {
  set slack [get_property [get_pins $name] slack_$analysis]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e6
  }
  return $slack
}

proc near_pin {name} {
  set pin [get_pins $name]
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [iterm_point [$inst findITerm [get_property $pin lib_pin_name]]] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Delay cells go in one by one right before the pin, and the last one grows through the sizes, until hold meets
# the margin. A step that would take setup at the pin under the frozen design's floor is taken back. The pin
# leaves its net, so that net is routed again, frozen or not.
proc mend_pin {name} {
  set added {}
  set location [near_pin $name]
  set net [$::block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
  while {[pin_slack $name min] < $::change_hold_margin && [llength $added] < 4} {
    set cell [get_full_name [insert_buffer -buffer_cell [lindex $::hold_cells 0] -load_pins [list $name] \
      -location $location -buffer_name late_hold -net_name late_hold_net]]
    lappend added $cell
    foreach size [lrange $::hold_cells 1 end] {
      if {[pin_slack $name min] >= $::change_hold_margin} {
        break
      }
      set before [get_property [get_cells $cell] ref_name]
      replace_cell $cell $size
      if {[pin_slack $name max] < $::eco_setup_floor} {
        replace_cell $cell $before
        break
      }
    }
    if {[pin_slack $name max] < $::eco_setup_floor} {
      remove_buffers [list $cell]
      set added [lrange $added 0 end-1]
      break
    }
  }
  if {[llength $added] > 0 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach cell $added {
    mark_new [$::block findInst $cell]
  }
  return [llength $added]
}

# The constraints are read again on the routed wires, so that the port budgets take their reference registers
# from routed clock arrivals, as in the final stage.
read_constraints
set_propagated_clock [all_clocks]
read_wires $spef
report_timing_state "constraints on routed clocks"

set mended 0
set left {}
for {set round 1} {$round <= $change_rounds} {incr round} {
  set places [new_cell_places]
  set cells 0
  set left {}
  global_route -start_incremental
  foreach mode {func shift} {
    set_mode $mode
    foreach miss [hold_misses] {
      lassign $miss name slack
      if {[get_ports -quiet $name] ne ""} {
        lappend left "$name (port, $mode, [format %.1f $slack] ps)"
        continue
      }
      incr cells [mend_pin $name]
      if {[pin_slack $name min] < $change_hold_margin} {
        lappend left "$name ($mode, [format %.1f [pin_slack $name min]] ps)"
      }
    }
  }
  set_mode func
  puts "late change: hold round $round: $cells delay cells"
  if {$cells == 0} {
    global_route -end_incremental
    break
  }
  incr mended $cells
  legalize_new_cells $places
  global_route -end_incremental
  route_open_nets
  report_timing_state "hold round $round"
}
if {[unrouted_nets] > 0} {
  error "[unrouted_nets] nets are left without wire after the hold rounds"
}
puts "late change: $mended delay cells for hold in all"
foreach miss $left {
  puts "late change: still under the hold margin: $miss"
}
report_worst_holds $reports_dir/5_eco_hold.tsv 20

count_summary routed
check_supply_pins
check_frozen_places $frozen
write_db $results_dir/5_eco.odb
write_def $results_dir/5_eco.def
