# Clock trees of rsd: register trees for core_clk and cfg_clk, macros hung ahead of the registers

source [file dirname [info script]]/setup.tcl

load_stage 3_place
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
run_hook PRE_CTS_TCL

# The tree builder would put macros that share a net with registers on a
# tree of their own, clocked far ahead of the registers. Their clock pins
# leave the net until the register tree stands. Macros behind their own
# clock gate keep it, and get a tree below the gate.
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && ![$master isBlock] && [$master isSequential]} {
      return 1
    }
  }
  return 0
}

set macro_clocks {}
set gated_macro_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![regexp $macro_clock_pins [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    if {[drives_registers $net]} {
      lappend macro_clocks [list $iterm $net]
      $iterm disconnect
    } elseif {[lsearch -exact $gated_macro_nets $net] < 0} {
      lappend gated_macro_nets $net
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins held back, [llength $gated_macro_nets] gated macro clock nets"

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable -balance_levels

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of the clock tree below a net, through its buffers and inverters
proc tree_nets {root} {
  set nets [list $root]
  set index 0
  while {$index < [llength $nets]} {
    set net [lindex $nets $index]
    incr index
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Net of the buffer nearest to a point among those that drive registers
proc nearest_leaf_net {root x y} {
  set best ""
  set best_distance -1
  foreach tree_net [tree_nets $root] {
    set driver [driver_iterm $tree_net]
    if {$driver eq "" || ![drives_registers $tree_net]} {
      continue
    }
    set driver_inst [$driver getInst]
    if {![regexp {^BUF} [[$driver_inst getMaster] getName]]} {
      continue
    }
    lassign [iterm_location $driver] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $tree_net
      set best_distance $distance
    }
  }
  return $best
}

# held-back macro clock pins join the register tree beside their neighbours
foreach entry $macro_clocks {
  lassign $entry iterm net
  lassign [iterm_location $iterm] x y
  set leaf [nearest_leaf_net $net $x $y]
  $iterm connect [expr {$leaf eq "" ? $net : $leaf}]
}

# Mean arrival (max: late, min: early) at the clock pins of one clock's registers, or of the macros
proc sink_arrival {clock kind {analysis max}} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[lsearch -exact [get_property $clocks full_name] $clock] < 0} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_${analysis}_rise]}]
    incr count
  }
  if {$kind eq "macro"} {
    set total 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[regexp $::macro_clock_pins [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
          set total [expr {$total + [get_property $pin arrival_${analysis}_rise]}]
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    error "no clock pins found for $clock ($kind)"
  }
  return [expr {$total / $count}]
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Late arrival of a clock net, at its driver's output
proc net_arrival {net} {
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    return 0.0
  }
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Nets from a clock net up to its root, through the tree's buffers
proc ancestor_nets {net} {
  set nets [list $net]
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return $nets
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend nets $net
  }
}

# The macros' clock pins should see the clock about macro_clock_lead ahead of
# the registers, which covers their input hold and costs the write paths as
# much setup. A group of macros (the pins behind one clock gate, or one held
# back pin) moves up the register tree to the net whose arrival comes
# nearest to that lead.
proc move_to_lead {iterms hook register_arrival} {
  set mean 0.0
  foreach iterm $iterms {
    set mean [expr {$mean + [pin_arrival $iterm]}]
  }
  set mean [expr {$mean / [llength $iterms]}]
  set goal [expr {$register_arrival - $::macro_clock_lead}]
  set current [$hook getNet]
  set base [net_arrival $current]
  set best $current
  set best_error [expr {abs($mean - $goal)}]
  foreach net [lrange [ancestor_nets $current] 1 end] {
    set moved [expr {$mean - ($base - [net_arrival $net])}]
    if {abs($moved - $goal) < $best_error} {
      set best $net
      set best_error [expr {abs($moved - $goal)}]
    }
  }
  if {$best ne $current} {
    $hook disconnect
    $hook connect $best
  }
  puts [format "cts: %d macro clock pins at %.1f ps moved by %.1f ps, goal %.1f ps" \
    [llength $iterms] $mean [expr {$base - [net_arrival $best]}] $goal]
}

set register_arrival [sink_arrival core_clk register]
foreach net $gated_macro_nets {
  set gate [[driver_iterm $net] getInst]
  set pins {}
  foreach tree_net [tree_nets $net] {
    foreach iterm [$tree_net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend pins $iterm
      }
    }
  }
  move_to_lead $pins [$gate findITerm CLK] $register_arrival
}
foreach entry $macro_clocks {
  set iterm [lindex $entry 0]
  move_to_lead [list $iterm] $iterm $register_arrival
}
estimate_parasitics -placement

# The cfg_clk tree is far smaller than the core_clk tree, so its root gets
# delay cells until both reach their registers together. Paths between the
# two clocks are timed as synchronous. Cells and wires scale apart between
# the corners, so one count cannot balance both: we take the count that
# keeps the larger of the SS (late) and FF (early) differences least.
proc clock_imbalance {} {
  set late [expr {[sink_arrival core_clk register max] - [sink_arrival cfg_clk register max]}]
  set early [expr {[sink_arrival core_clk register min] - [sink_arrival cfg_clk register min]}]
  return [list $late $early [expr {max(abs($late), abs($early))}]]
}

set cfg_net [[$block findBTerm cfg_clk] getNet]
lassign [clock_imbalance] late early worst
puts [format "cts: core_clk minus cfg_clk at the registers: %.1f ps late, %.1f ps early" $late $early]
set delay_cells 0
while {$delay_cells < 40 && ($late > 0 || $early > 0)} {
  set cell [insert_buffer -buffer_cell $clock_delay_cell -net [$cfg_net getName] -buffer_name cfg_clk_delay]
  estimate_parasitics -placement
  lassign [clock_imbalance] next_late next_early next_worst
  if {$next_worst >= $worst} {
    remove_buffers $cell
    estimate_parasitics -placement
    break
  }
  lassign [list $next_late $next_early $next_worst] late early worst
  incr delay_cells
}
puts [format "cts: %d delay cells on cfg_clk leave %.1f ps late and %.1f ps early" $delay_cells $late $early]
detailed_placement
estimate_parasitics -placement

# repair
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

# The functional mode holds scan_en at 0, which leaves the shift paths
# (flop to next flop's scan input) without hold checks. Hold is the same for
# any period, so we repair it here with scan_en held at 1 instead.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $shift_hold_margin
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# stage checks and reports
check_constraints 4_cts
check_supply_pins
report_stage 4_cts
set file $reports_dir/4_cts.rpt
report_clock_skew > $reports_dir/4_cts_skew.rpt
report_clock_skew -hold >> $reports_dir/4_cts_skew.rpt
report_clock_latency >> $reports_dir/4_cts_skew.rpt
set summary {}
foreach analysis {max min} {
  set core_arrival [sink_arrival core_clk register $analysis]
  set cfg_arrival [sink_arrival cfg_clk register $analysis]
  set macro_arrival [sink_arrival core_clk macro $analysis]
  lappend summary [format "clock arrival (mean, %s): core_clk registers %.1f ps, cfg_clk registers %.1f ps, macros %.1f ps (lead %.1f ps)" \
    $analysis $core_arrival $cfg_arrival $macro_arrival [expr {$core_arrival - $macro_arrival}]]
}
set summary [join $summary "\n"]
puts $summary
set out [open $reports_dir/4_cts_skew.rpt a]
puts $out $summary
close $out

run_hook POST_CTS_TCL
write_stage 4_cts
