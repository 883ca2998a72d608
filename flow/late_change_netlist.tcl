# Late change, netlist: the changed cones from the new netlist go into the frozen routed database

source [file dirname [info script]]/late_change.tcl

load_change_stage $frozen_dir/5_eco.odb
set frozen [frozen_places]
set block [ord::get_db_block]
set db [ord::get_db]
source $results_dir/change.tcl

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name is not in the layout"
  }
  return $inst
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    dict set ::created_nets $name 1
  } elseif {![dict exists $::created_nets $name]} {
    error "net $name of the change is already in the layout"
  }
  return $net
}
set created_nets [dict create]

# The net that a reference of the change names. Frozen signals are read through taps.
proc ref_net {ref} {
  lassign $ref kind name pin
  switch -- $kind {
    new {
      return [new_net $name]
    }
    pin {
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[string map {\\ {}} $name]_$pin"]
        $iterm connect $net
      }
      return [tap_for $net]
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "port $name is not in the layout"
      }
      return [tap_for [$bterm getNet]]
    }
  }
  error "cannot read the reference $ref"
}

proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $master
}

# Creates the cells of one list and wires their pins. Clock pins stay open and are noted with the frozen register
# whose clock they take.
proc add_cells {cells} {
  foreach cell $cells {
    lassign $cell name master pins
    if {[$::block findInst $name] ne "NULL"} {
      error "cell $name of the change is already in the layout"
    }
    set inst [odb::dbInst_create $::block [master_of $master] $name]
    mark_new $inst
    foreach pin_ref $pins {
      lassign $pin_ref pin ref
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$master has no pin $pin"
      }
      if {[lindex $ref 0] eq "clock"} {
        dict set ::clock_refs $name [list $pin [lindex $ref 1]]
        continue
      }
      $iterm connect [ref_net $ref]
    }
  }
}
set clock_refs [dict create]

# new registers and gates
add_cells $change_registers
add_cells $change_cells
puts "late change: [llength $change_registers] registers and [llength $change_cells] gates added"

# changed inputs of frozen registers and macros
set swept_from {}
foreach connect $change_connects {
  lassign $connect name pin ref
  set iterm [[find_inst $name] findITerm $pin]
  lappend swept_from [[$iterm getNet] getName]
  move_pin $iterm [ref_net $ref]
}

# Changed outputs: the port's buffer takes the new signal.
foreach output $change_outputs {
  lassign $output port ref
  set net [[$block findBTerm $port] getNet]
  set driver [net_driver $net]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} {
    error "output $port has no port buffer to take the new signal"
  }
  set iterm [[$driver getInst] findITerm A]
  lappend swept_from [[$iterm getNet] getName]
  move_pin $iterm [ref_net $ref]
}
puts "late change: [llength $change_connects] register and macro inputs and [llength $change_outputs] outputs rewired"
set removed [sweep_dead $swept_from "dead behind a rewired input"]

# A register that the change removes is read by its chain alone once its cones are gone. Its place in the chain
# (the next flop's scan input, the lockup latch or the buffers to the scan port) takes its scan input.
set swept_from {}
foreach name $change_removed {
  set inst [find_inst $name]
  set scan_in [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  foreach bterm [$output getBTerms] {
    error "removed register $name drives port [$bterm getName]"
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {!($pin eq "SI" || ($pin eq "D" && [string match DLL* [[$load getMaster] getName]]) || [is_buffer $load])} {
      error "removed register $name is still read by [$load getName]/$pin"
    }
    move_pin $iterm $scan_in
  }
  lappend swept_from [[[$inst findITerm D] getNet] getName]
  lappend removed_cells [list $name [[$inst getMaster] getName] "register that the change removes"]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && [signal_net [$iterm getNet]]} {
      move_pin $iterm ""
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
incr removed [sweep_dead $swept_from "dead behind a removed register"]
puts "late change: $removed dead gates and [llength $change_removed] registers removed"

# First places: each new cell at the mean of the cells that it is wired to, first over nets of up to 16 pins, so
# that reset and scan enable do not pull, and over larger nets where a cell has no other.
proc mean_point {inst points limit} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![signal_net $net] || [llength [$net getITerms]] > $limit} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [is_tap $neighbour]} {
        continue
      }
      if {[is_new $neighbour]} {
        set point [dict get $points [$neighbour getName]]
        if {$point eq ""} {
          continue
        }
        lassign $point x y
      } else {
        lassign [iterm_point $other] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    # a tap stands for the frozen pins of its net
    set tap [expr {[net_driver $net] ne "" ? [[net_driver $net] getInst] : ""}]
    if {$tap ne "" && $tap ne $inst && [is_tap $tap]} {
      foreach other [[[$tap findITerm A] getNet] getITerms] {
        if {![is_new [$other getInst]]} {
          lassign [iterm_point $other] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
          break
        }
      }
    }
  }
  return [expr {$count > 0 ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : ""}]
}

set points [dict create]
set new_cells [lmap inst [new_insts] {if {[is_tap $inst]} continue; set inst}]
foreach inst $new_cells {
  dict set points [$inst getName] {}
}
for {set pass 0} {$pass < 20} {incr pass} {
  set next [dict create]
  foreach inst $new_cells {
    set point [mean_point $inst $points 16]
    if {$point eq ""} {
      set point [mean_point $inst $points 100000]
    }
    dict set next [$inst getName] $point
  }
  set points $next
}
set unplaced 0
set core [$block getCoreArea]
foreach inst $new_cells {
  set point [dict get $points [$inst getName]]
  if {$point eq ""} {
    incr unplaced
    set point [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  lassign $point x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
if {$unplaced > 0} {
  puts "late change: $unplaced new cells are wired to no placed cell and start in the core's centre"
}
foreach inst [new_insts] {
  if {[is_tap $inst]} {
    place_tap $inst
  }
}

# The new flops become scan flops as the frozen ones did; only they are plain flops now, beside the excluded
# reset synchronizers.
set scan_swapped [scan_swap_flops]
foreach item $change_registers {
  mark_new [find_inst [lindex $item 0]]
}
if {$scan_swapped != [llength $change_registers]} {
  error "$scan_swapped flops swapped for scan, [llength $change_registers] new registers"
}

# Clocks: the new clock pins are gathered by the leaf buffer of their tree that lies nearest, and each group gets
# a copy of that buffer beside it, on the same parent net, so that they see the clock when the leaf's own
# registers do. A copy takes as many pins as its leaf drives, within 4 to 24.
set leaf_cache [dict create]
set clock_groups [dict create]
dict for {name item} $clock_refs {
  lassign $item pin reference
  set iterm [[find_inst $name] findITerm $pin]
  set nets [buffered_nets [[[find_inst $reference] findITerm CLK] getNet]]
  set root [[lindex $nets 0] getName]
  if {![dict exists $leaf_cache $root]} {
    dict set leaf_cache $root [lmap candidate $nets {
      set driver [net_driver $candidate]
      if {$driver eq "" || ![is_buffer [$driver getInst]] || ![drives_register_clock $candidate]} continue
      $driver getInst
    }]
  }
  lassign [iterm_point $iterm] x y
  set best ""
  set best_distance -1
  foreach leaf [dict get $leaf_cache $root] {
    lassign [scan_location $leaf] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer carries the clock of $name"
  }
  dict lappend clock_groups [$best getName] [list $iterm $x $y]
}
set copies 0
dict for {name pins} $clock_groups {
  set leaf [$block findInst $name]
  set sinks 0
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      incr sinks
    }
  }
  set limit [expr {min(24, max(4, $sinks))}]
  set parts [expr {([llength $pins] + $limit - 1) / $limit}]
  set ordered [lsort -integer -index 1 $pins]
  set size [expr {([llength $ordered] + $parts - 1) / $parts}]
  for {set start 0} {$start < [llength $ordered]} {incr start $size} {
    set copy [odb::dbInst_create $block [$leaf getMaster] "eco_clock_$copies"]
    set net [odb::dbNet_create $block "eco_clock_net_$copies"]
    $net setSigType CLOCK
    mark_new $copy
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    [$copy findITerm Y] connect $net
    foreach item [lrange $ordered $start [expr {$start + $size - 1}]] {
      [lindex $item 0] connect $net
    }
    $copy setLocation {*}[$leaf getLocation]
    $copy setPlacementStatus PLACED
    incr copies
  }
}

# Copies that share a parent would load it by as many buffer inputs and delay the frozen leaves below it. They
# hang on one copy of the parent instead, beside it on its own input net.
set by_parent [dict create]
for {set copy 0} {$copy < $copies} {incr copy} {
  set inst [$block findInst "eco_clock_$copy"]
  set driver [net_driver [[$inst findITerm A] getNet]]
  if {$driver ne "" && [is_buffer [$driver getInst]]} {
    dict lappend by_parent [[$driver getInst] getName] $inst
  }
}
set branches 0
dict for {name leaves} $by_parent {
  if {[llength $leaves] < 2} {
    continue
  }
  set parent [$block findInst $name]
  set branch [odb::dbInst_create $block [$parent getMaster] "eco_clock_branch_$branches"]
  set net [odb::dbNet_create $block "eco_clock_branch_net_$branches"]
  $net setSigType CLOCK
  mark_new $branch
  [$branch findITerm A] connect [[$parent findITerm A] getNet]
  [$branch findITerm Y] connect $net
  foreach leaf $leaves {
    set iterm [$leaf findITerm A]
    $iterm disconnect
    $iterm connect $net
  }
  $branch setLocation {*}[$parent getLocation]
  $branch setPlacementStatus PLACED
  incr branches
}
puts "late change: [dict size $clock_refs] clock pins on $copies copies of leaf clock buffers, $branches copies of their parents"

# One new clock input on each frozen net: the copies above hang on frozen clock nets with wire out to where the buffers
# that they copy stand, and on the lanes' root net four of them delayed the lane registers by 3.5 ps at FF. Each
# frozen clock net keeps one new buffer, placed at its driver so that the net only gains a stub. Where several
# share a net, one of them takes all their loads, so the new registers keep the depth of the frozen tree, which
# a buffer in front of them would not: it put the fail log's chain-end flops 51 ps after the mean port register.
set merged 0
set sharing [dict create]
foreach inst [new_insts] {
  if {![string match eco_clock_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {[is_old_net $net]} {
    dict lappend sharing [$net getName] $inst
  }
}
dict for {name buffers} $sharing {
  set driver [net_driver [$block findNet $name]]
  if {$driver eq ""} {
    error "clock net $name has no cell driver"
  }
  set keep [lindex $buffers 0]
  foreach inst [lrange $buffers 1 end] {
    if {[[$inst getMaster] getWidth] > [[$keep getMaster] getWidth]} {
      set keep $inst
    }
  }
  set output [[$keep findITerm Y] getNet]
  foreach inst $buffers {
    if {$inst eq $keep} {
      continue
    }
    set other [[$inst findITerm Y] getNet]
    foreach iterm [$other getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $other
    incr merged
  }
  set loads [expr {[llength [$output getITerms]] - 1}]
  if {$loads > $clock_merge_fanout} {
    $keep swapMaster [$db findMaster $clock_merge_cell]
  }
  $keep setLocation {*}[iterm_point $driver]
  $keep setPlacementStatus PLACED
}
puts "late change: [dict size $sharing] frozen clock nets carry one new clock buffer each, $merged merged into another"

puts "late change: [dict size $taps] taps on frozen nets, wires of $dropped_wires frozen nets taken away"
write_removed $reports_dir/5_1_netlist_removed.rpt
count_summary netlist
check_supply_pins
check_frozen_places $frozen
write_db $results_dir/5_1_netlist.odb
