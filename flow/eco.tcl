# ECO of rsd on the routed database: the macros' clock lead and the last hold misses, on extracted wires

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

load_stage 5_route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_per_pin 4
set spef $results_dir/5_eco.spef

proc time_extracted {} {
  write_def $::results_dir/5_eco.def
  extract_wires $::results_dir/5_eco.def $::spef
}

# The wires are read before the SDC, as in the final stage, so that the port
# budgets take their reference registers from routed clock arrivals.
time_extracted
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_wires $spef
set_route_layers
collect_clock_pins

# Scan shift is timed by flipping scan_en in the functional constraints, as
# in the clock tree stage. The shift mode's own file also holds the resets,
# which only takes paths away.
proc set_mode {mode} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

proc worst_hold {corner} {
  set worst 1e6
  foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

proc report_timing_state {label} {
  foreach mode {func shift} {
    set_mode $mode
    foreach corner $::corner_names {
      puts [format "eco: %s, %s mode, %s: hold wns %.1f ps" $label $mode $corner [worst_hold $corner]]
    }
  }
  set_mode func
  puts [format "eco: %s: setup wns %.1f ps" $label [sta::worst_slack -max]]
}

# Legalizes the new and changed cells with all others held, and routes the
# nets whose pins changed or moved again.
proc route_changes {changed_cells touched_nets} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed_cells [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach name [lsort -unique $touched_nets] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::reports_dir/5_eco_drc.rpt \
    -bottom_routing_layer $::min_signal_layer \
    -top_routing_layer $::max_signal_layer \
    -verbose 1
  puts "eco: [drc_count $::reports_dir/5_eco_drc.rpt] violations left by the detailed route"
  time_extracted
}

proc nets_of {cell} {
  set nets {}
  foreach iterm [[$::block findInst $cell] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return $nets
}

# clock lead

# Delay cells that the clock tree stage put in front of a hook, nearest first
proc lead_cells {hook} {
  set cells {}
  set net [$::block findNet [get_full_name [get_nets -of_objects [get_pins $hook]]]]
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![string match macro_clock_delay* [[$driver getInst] getName]]} {
      return $cells
    }
    lappend cells [[$driver getInst] getName]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc lead_error {pins} {
  return [expr {[sink_arrival core_clk register max] - [group_arrival $pins max] - $::macro_clock_lead}]
}

# Sizes every delay cell of a chain through every size and keeps the best.
# Returns the error left.
proc size_lead_cells {cells pins} {
  set best_error [lead_error $pins]
  set best_masters [lmap cell $cells {get_property [get_cells $cell] ref_name}]
  set combinations {{}}
  foreach cell $cells {
    set grown {}
    foreach combination $combinations {
      foreach master $::clock_delay_cells {
        lappend grown [concat $combination [list $master]]
      }
    }
    set combinations $grown
  }
  foreach combination $combinations {
    foreach cell $cells master $combination {
      replace_cell $cell $master
    }
    set trial [lead_error $pins]
    if {abs($trial) < abs($best_error)} {
      set best_error $trial
      set best_masters $combination
    }
  }
  foreach cell $cells master $best_masters {
    replace_cell $cell $master
  }
  return $best_error
}

# On extracted wires the syndrome banks' trees came out 6 to 10 ps slower
# than estimated, which took their lead under 30 ps. Each group's delay
# cells are sized again here, and a cell is added in front of the hook or
# the nearest one taken away where sizes alone cannot reach the lead. A step
# that ends further from the lead is taken back.
proc trim_lead {hook pins} {
  set error [lead_error $pins]
  set start_cells [lead_cells $hook]
  set start_masters [lmap cell $start_cells {get_property [get_cells $cell] ref_name}]
  for {set step 0} {$step < 3 && abs($error) > $::eco_lead_tolerance} {incr step} {
    set cells [lead_cells $hook]
    if {[llength $cells] > $::eco_lead_trim_cells} {
      error "$hook has [llength $cells] delay cells, more than the trim sizes in every combination"
    }
    set error [size_lead_cells $cells $pins]
    if {abs($error) <= $::eco_lead_tolerance} {
      break
    }
    if {$error > 0} {
      set cell [get_full_name [insert_buffer -buffer_cell [lindex $::clock_delay_cells 0] -load_pins [list $hook] \
        -buffer_name macro_clock_delay -net_name macro_clock_delay_net]]
      [[[$::block findInst $cell] findITerm Y] getNet] setSigType CLOCK
      set next [size_lead_cells [lead_cells $hook] $pins]
      if {abs($next) >= abs($error)} {
        remove_buffers [list $cell]
        set error [size_lead_cells [lead_cells $hook] $pins]
        break
      }
    } elseif {[llength $cells] > 0} {
      set cell [lindex $cells 0]
      set master [get_property [get_cells $cell] ref_name]
      remove_buffers [list $cell]
      set next [size_lead_cells [lead_cells $hook] $pins]
      if {abs($next) >= abs($error)} {
        set cell [get_full_name [insert_buffer -buffer_cell $master -load_pins [list $hook] \
          -buffer_name macro_clock_delay -net_name macro_clock_delay_net]]
        [[[$::block findInst $cell] findITerm Y] getNet] setSigType CLOCK
        set error [size_lead_cells [lead_cells $hook] $pins]
        break
      }
    } else {
      break
    }
    set error $next
  }

  # what changed: new cells, cells of another size, and every net of the chain
  set changed {}
  set end_cells [lead_cells $hook]
  foreach cell $end_cells {
    set index [lsearch -exact $start_cells $cell]
    if {$index < 0 || [lindex $start_masters $index] ne [get_property [get_cells $cell] ref_name]} {
      lappend changed $cell
    }
  }
  set touched {}
  if {[llength $changed] > 0 || [llength $end_cells] != [llength $start_cells]} {
    foreach cell $end_cells {
      lappend touched {*}[nets_of $cell]
    }
    lappend touched [get_full_name [get_nets -of_objects [get_pins $hook]]]
  }
  return [list $changed [lsort -unique $touched] $error]
}

# The cfg_clk root's delay cells balance its registers to the core_clk
# ones. After routing they came out about 10 ps late at SS, so each is sized
# again in turn, while that lowers the larger of the SS and FF differences.
proc clock_imbalance_cost {} {
  set late [expr {[sink_arrival core_clk register max] - [sink_arrival cfg_clk register max]}]
  set early [expr {[sink_arrival core_clk register min] - [sink_arrival cfg_clk register min]}]
  return [expr {max(abs($late), abs($early))}]
}

proc trim_cfg_balance {} {
  set cells [lmap inst [$::block getInsts] {
    if {![string match cfg_clk_delay* [$inst getName]]} continue
    $inst getName
  }]
  set cost [clock_imbalance_cost]
  set start_masters [lmap cell $cells {get_property [get_cells $cell] ref_name}]
  for {set pass 0} {$pass < 3 && $cost > $::eco_lead_tolerance} {incr pass} {
    set gained 0
    foreach cell $cells {
      set keep [get_property [get_cells $cell] ref_name]
      foreach master $::clock_delay_cells {
        replace_cell $cell $master
        set trial [clock_imbalance_cost]
        if {$trial < $cost - 0.2} {
          set cost $trial
          set keep $master
          set gained 1
        }
      }
      replace_cell $cell $keep
    }
    if {!$gained} {
      break
    }
  }
  set changed {}
  set touched {}
  foreach cell $cells master $start_masters {
    if {[get_property [get_cells $cell] ref_name] ne $master} {
      lappend changed $cell
      lappend touched {*}[nets_of $cell]
    }
  }
  return [list $changed $touched $cost]
}

# hold

# Endpoints of the units in eco_hold_unit_margins get the margin given there
proc hold_margin_of {pin} {
  set name [string map {\\ {}} $pin]
  foreach {prefix margin} $::eco_hold_unit_margins {
    if {[string first $prefix $name] == 0} {
      return $margin
    }
  }
  return $::eco_hold_margin
}

# Endpoints below their margin, worst corner, as {pin slack margin}
proc hold_misses {} {
  set limit $::eco_hold_margin
  foreach {prefix margin} $::eco_hold_unit_margins {
    set limit [expr {max($limit, $margin)}]
  }
  set misses {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
    set slack [get_property $end slack]
    set name [get_full_name [get_property $end endpoint]]
    set margin [hold_margin_of $name]
    if {$slack < $margin} {
      lappend misses [list $name $slack $margin]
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
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc is_macro_pin {name} {
  set inst [$::block findInst [get_full_name [get_cells -of_objects [get_pins $name]]]]
  return [[$inst getMaster] isBlock]
}

# Delay cells go in one by one right before the pin, and the last one grows
# through the four sizes, until hold meets the margin. A step that would take
# setup below eco_setup_floor is taken back and the pin stays a miss.
proc mend_pin {name margin} {
  set added {}
  set location [near_pin $name]
  while {[pin_slack $name min] < $margin && [llength $added] < $::cells_per_pin} {
    set cell [get_full_name [insert_buffer -buffer_cell [lindex $::hold_cells 0] -load_pins [list $name] \
      -location $location -buffer_name eco_hold -net_name eco_hold_net]]
    lappend added $cell
    foreach size [lrange $::hold_cells 1 end] {
      if {[pin_slack $name min] >= $margin} {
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
  foreach cell $added {
    lappend ::changed_cells $cell
    lappend ::touched_nets {*}[nets_of $cell]
  }
  return [llength $added]
}

puts [report_macro_leads routed]
report_timing_state routed

# lead trim
global_route -start_incremental
set changed_cells {}
set touched_nets {}
dict for {hook pins} $macro_groups {
  lassign [trim_lead $hook $pins] changed touched error
  lappend changed_cells {*}$changed
  lappend touched_nets {*}$touched
  puts [format "eco: %d macro clock pins behind %s: lead %.1f ps late, %d cells changed" \
    [llength $pins] $hook [expr {$macro_clock_lead + $error}] [llength $changed]]
}
lassign [trim_cfg_balance] changed touched cost
puts [format "eco: core_clk and cfg_clk registers %.1f ps apart at most" $cost]
lappend changed_cells {*}$changed
lappend touched_nets {*}$touched
if {[llength $touched_nets] > 0} {
  route_changes $changed_cells $touched_nets
  puts [report_macro_leads trimmed]
  report_timing_state trimmed
} else {
  global_route -end_incremental
}

# hold
set total_cells 0
set left {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set macro_pins_left {}
  set changed_cells {}
  set touched_nets {}
  set left {}
  set cells 0
  global_route -start_incremental
  foreach mode {func shift} {
    set_mode $mode
    foreach miss [hold_misses] {
      lassign $miss name slack margin
      if {[get_ports -quiet $name] ne ""} {
        if {$slack < 0} {
          lappend left "$name (port, $mode)"
        }
        continue
      }
      if {!$::eco_mend_macro_pins && [is_macro_pin $name]} {
        lappend ::macro_pins_left [list $name $slack $mode]
        continue
      }
      incr cells [mend_pin $name $margin]
      if {[pin_slack $name min] < 0} {
        lappend left "$name ($mode)"
      }
    }
  }
  set_mode func
  puts "eco: round $round: $cells delay cells"
  if {$cells == 0} {
    global_route -end_incremental
    break
  }
  incr total_cells $cells
  route_changes $changed_cells $touched_nets
  report_timing_state "round $round"
}

puts "eco: $total_cells hold cells in all"
if {!$eco_mend_macro_pins} {
  puts "eco: [llength $macro_pins_left] macro pins below the margin, left to the clock lead"
  foreach miss $macro_pins_left {
    puts [format "eco: macro pin %s: hold %.1f ps (%s)" {*}$miss]
  }
}
foreach miss $left {
  puts "eco: still below zero: $miss"
}

check_supply_pins
write_stage 5_eco
write_def $results_dir/5_eco.def
