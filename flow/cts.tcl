# Clock trees of rsd: register trees for core_clk and cfg_clk, macros hung ahead of the registers

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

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

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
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

# Held-back macro clock pins get a buffer of their own beside the macro,
# first fed from the nearest register leaf. Hung straight on a tree net, the
# context memory's pins took that net's wire and ended with 97 ps of slew at
# SS. Each pin loads 25 fF, so a BUFx4 there still gave 121 ps.
set held_groups {}
set held_by_macro [dict create]
foreach entry $macro_clocks {
  lassign $entry iterm net
  dict lappend held_by_macro [[$iterm getInst] getName] $entry
}
dict for {name entries} $held_by_macro {
  set root [lindex $entries 0 1]
  set pins [lmap entry $entries {lindex $entry 0}]
  set xs [lmap pin $pins {lindex [iterm_location $pin] 0}]
  set ys [lmap pin $pins {lindex [iterm_location $pin] 1}]
  set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
  set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
  set leaf [nearest_leaf_net $root $x $y]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] "[string map {. _ \\ {} \[ _ \] _} $name]_clock"]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block "[$driver getName]_net"]
  $net setSigType CLOCK
  [$driver findITerm A] connect [expr {$leaf eq "" ? $root : $leaf}]
  [$driver findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  lappend held_groups [list [$driver findITerm A] $pins]
}

# A speed grade can put delay cells between core_clk and the register tree's
# root buffer, so that the macros' hooks above them reach a longer lead.
foreach master $register_root_delay_cells {
  set cell [insert_buffer -buffer_cell $master -load_pins [list clkbuf_0_core_clk/A] \
    -buffer_name core_clk_root_delay -net_name core_clk_root_delay_net]
  [[[$block findInst [get_full_name $cell]] findITerm Y] getNet] setSigType CLOCK
}

collect_clock_pins

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

# Delay cells go in one at a time where place names (-net NET, behind its
# driver, or -load_pins PIN), each of the size that lowers cost most, until
# none lowers it. Returns the count.
proc add_delay_cells {place cost name} {
  set best [{*}$cost]
  set cells 0
  while {$cells < 16} {
    set choice ""
    foreach master $::clock_delay_cells {
      set cell [insert_buffer -buffer_cell $master {*}$place -buffer_name $name -net_name ${name}_net]
      estimate_parasitics -placement
      set trial [{*}$cost]
      remove_buffers [list [get_full_name $cell]]
      estimate_parasitics -placement
      if {$trial < $best - 0.5} {
        set best $trial
        set choice $master
      }
    }
    if {$choice eq ""} {
      return $cells
    }
    set cell [insert_buffer -buffer_cell $choice {*}$place -buffer_name $name -net_name ${name}_net]
    set output [[[ord::get_db_block] findInst [get_full_name $cell]] findITerm Y]
    [$output getNet] setSigType CLOCK
    estimate_parasitics -placement
    incr cells
  }
  return $cells
}

# How far a group of macro pins lies from the lead, late at SS: above 0 it is
# clocked too early, below 0 too late.
proc lead_error {pins} {
  return [expr {[sink_arrival core_clk register max] - [group_arrival $pins max] - $::macro_clock_lead}]
}

proc lead_cost {pins} {
  return [expr {abs([lead_error $pins])}]
}

# With macro_clock_root_buffer set, each hook gets the clock from a buffer
# beside the driver of the net it hangs on, one for each such net, or beside
# the tree's root (or the delay cells ahead of it) where that net is a clock
# port's. Hung on the port's net, the hooks' wires
# across the die took the slew at the root buffer's input to 70 ps at SS,
# and hung on the root buffer's output, 75 ps at the hooks.
proc macro_clock_root {tree_net} {
  set name "[string map {. _ \\ {} \[ _ \] _} [$tree_net getName]]_macro_root"
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set driver [driver_iterm $tree_net]
    if {$driver ne ""} {
      set beside [$driver getInst]
    } else {
      set beside ""
      foreach iterm [$tree_net getITerms] {
        if {[regexp {^(clkbuf_0_|.*_root_delay)} [[$iterm getInst] getName]]} {
          set beside [$iterm getInst]
        }
      }
      if {$beside eq ""} {
        error "no root buffer of the clock tree on [$tree_net getName]"
      }
    }
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::macro_clock_root_buffer] $name]
    $inst setLocation {*}[$beside getLocation]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $tree_net
    [$inst findITerm Y] connect $net
    puts "cts: [$tree_net getName] feeds the macros' hooks through $name"
  }
  return [[$inst findITerm Y] getNet]
}

# Hook buffers that the search above tried and left without a load go again.
proc remove_idle_macro_roots {} {
  foreach inst [$::block getInsts] {
    if {![string match *_macro_root [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# The macros' clock pins should see the clock macro_clock_lead ahead of the
# registers, which covers most of their input hold and costs the write paths
# as much setup. A group (the pins behind one clock gate, or one held-back
# macro) is hooked by its gate's clock pin or by its own buffer. The hook
# moves up the register tree to the latest net that is still early enough,
# and delay cells in front of it then take up the rest.
proc hang_group {hook pins} {
  set tried {}
  foreach net [ancestor_nets [$hook getNet]] {
    if {$::macro_clock_root_buffer ne ""} {
      set net [macro_clock_root $net]
    }
    $hook disconnect
    $hook connect $net
    estimate_parasitics -placement
    lappend tried [list $net [lead_error $pins]]
  }
  set early [lsort -real -index 1 [lmap entry $tried {if {[lindex $entry 1] < 0} continue; set entry}]]
  if {[llength $early] > 0} {
    set best [lindex $early 0 0]
  } else {
    set best [lindex [lsort -real -decreasing -index 1 $tried] 0 0]
  }
  $hook disconnect
  $hook connect $best
  remove_idle_macro_roots
  estimate_parasitics -placement

  set cells [add_delay_cells [list -load_pins [pin_name $hook]] [list lead_cost $pins] macro_clock_delay]
  puts [format "cts: %d macro clock pins behind %s, %d delay cells, lead %.1f ps late, %.1f ps early" \
    [llength $pins] [pin_name $hook] $cells [expr {$::macro_clock_lead + [lead_error $pins]}] \
    [expr {[sink_arrival core_clk register min] - [group_arrival $pins min]}]]
}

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
  hang_group [$gate findITerm CLK] $pins
}
foreach group $held_groups {
  hang_group {*}$group
}

# The cfg_clk tree is far smaller than the core_clk tree, so its root gets
# delay cells until both reach their registers together. Paths between the
# two clocks are timed as synchronous. Cells and wires scale apart between
# the corners, so one count cannot balance both: we take the cells that keep
# the larger of the SS (late) and FF (early) differences least.
proc clock_imbalance {} {
  set late [expr {[sink_arrival core_clk register max] - [sink_arrival cfg_clk register max]}]
  set early [expr {[sink_arrival core_clk register min] - [sink_arrival cfg_clk register min]}]
  return [list $late $early]
}

proc imbalance_cost {} {
  lassign [clock_imbalance] late early
  return [expr {max(abs($late), abs($early))}]
}

lassign [clock_imbalance] late early
puts [format "cts: core_clk minus cfg_clk at the registers: %.1f ps late, %.1f ps early" $late $early]
set cfg_net [[$block findBTerm cfg_clk] getNet]
set delay_cells [add_delay_cells [list -net [$cfg_net getName]] imbalance_cost cfg_clk_delay]
lassign [clock_imbalance] late early
puts [format "cts: %d delay cells on cfg_clk leave %.1f ps late and %.1f ps early" $delay_cells $late $early]
detailed_placement
estimate_parasitics -placement

# repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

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
report_clock_skew > $reports_dir/4_cts_skew.rpt
report_clock_skew -hold >> $reports_dir/4_cts_skew.rpt
report_clock_latency >> $reports_dir/4_cts_skew.rpt
set summary [report_macro_leads cts]
puts $summary
set out [open $reports_dir/4_cts_skew.rpt a]
puts $out $summary
close $out

run_hook POST_CTS_TCL
write_stage 4_cts
