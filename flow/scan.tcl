# Scan insertion by database edits: flop swap after the floorplan, stitching after global placement

proc scan_is_excluded {name} {
  foreach prefix $::scan_excluded {
    if {[string first $prefix $name] >= 0} {
      return 1
    }
  }
  return 0
}

# Flops that the swap takes, as a list of {instance scan_master}
proc scan_candidates {} {
  set db [ord::get_db]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(\w+)$} $master -> base vt]} {
      continue
    }
    if {[scan_is_excluded [$inst getName]]} {
      continue
    }
    if {![dict exists $::scan_flop_map $base]} {
      error "no scan flop is mapped for $master"
    }
    set scan_name "[dict get $::scan_flop_map $base]_ASAP7_75t_$vt"
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "scan master $scan_name is not in the libraries"
    }
    lappend candidates [list $inst $scan_master]
  }
  return $candidates
}

# Extra area in um2 that the swap will add
proc scan_swap_area {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set extra 0.0
  foreach candidate [scan_candidates] {
    lassign $candidate inst scan_master
    set master [$inst getMaster]
    set old [expr {double([$master getWidth]) * [$master getHeight]}]
    set new [expr {double([$scan_master getWidth]) * [$scan_master getHeight]}]
    set extra [expr {$extra + ($new - $old) / $dbu / $dbu}]
  }
  return $extra
}

# The scan flop has two more pins than the plain one, so the database cannot
# swap the master in place. Each flop is rebuilt under its own name.
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set swapped 0
  foreach candidate [scan_candidates] {
    lassign $candidate inst scan_master
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set placed [expr {[$inst getPlacementStatus] ne "NONE"}]
    set location [$inst getLocation]
    set orient [$inst getOrient]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    if {$placed} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus PLACED
    }
    incr swapped
  }
  puts "scan: swapped $swapped flops"
  return $swapped
}

# Clock port that reaches a clock pin through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock pin [[$iterm getInst] getName] is driven by $master, which the scan trace cannot follow"
    }
  }
  error "clock trace of [[$iterm getInst] getName] is too deep"
}

proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops up the west half of their strip and down the east half, so
# that a chain starts and ends near the south edge where its ports are.
proc scan_strip_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
}

# Nearest neighbour walk from a point
proc scan_walk_order {flops x y} {
  set ordered {}
  set remaining $flops
  while {[llength $remaining] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $remaining {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $remaining $best]
    lappend ordered $flop
    set remaining [lreplace $remaining $best $best]
    lassign $flop inst x y
  }
  return $ordered
}

# Chain lengths that differ by one flop at most
proc scan_quotas {total count} {
  set quotas {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend quotas [expr {($total * ($chain + 1)) / $count - ($total * $chain) / $count}]
  }
  return $quotas
}

proc scan_split {flops quotas} {
  set strips {}
  set start 0
  foreach quota $quotas {
    lappend strips [lrange $flops $start [expr {$start + $quota - 1}]]
    incr start $quota
  }
  return $strips
}

proc scan_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name not found"
  }
  return $net
}

proc scan_port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "port $port not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

proc scan_remove_unused_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0 && $tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Cuts a scan output port off the constant that the RTL ties it to (a tie
# cell, or a buffer behind one) so that the chain can drive it.
proc scan_free_output {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isOutputSignal]} {
        error "scan output $port also feeds [$inst getName]"
      }
      if {[string match TIE* $master]} {
        $iterm disconnect
        odb::dbInst_destroy $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set input_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        scan_remove_unused_tie $input_net
      } else {
        error "scan output $port is driven by $master, not by a constant"
      }
    }
    $bterm disconnect
    odb::dbNet_destroy $net
  }
  return $bterm
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm Q]
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc scan_stitch_chains {chain_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # flops by clock domain
  set core_flops {}
  set cfg_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    lassign [scan_location $inst] x y
    switch -- $root {
      core_clk { lappend core_flops [list $inst $x $y] }
      cfg_clk { lappend cfg_flops [list $inst $x $y] }
      default { error "flop [$inst getName] has clock root '$root'" }
    }
  }
  set total [expr {[llength $core_flops] + [llength $cfg_flops]}]
  set quotas [scan_quotas $total $::scan_chain_count]
  puts "scan: [llength $core_flops] core_clk and [llength $cfg_flops] cfg_clk flops in $::scan_chain_count chains"

  # The cfg_clk flops close the chain whose strip holds their centre.
  set cfg_x 0
  foreach flop $cfg_flops {
    set cfg_x [expr {$cfg_x + [lindex $flop 1]}]
  }
  set cfg_x [expr {[llength $cfg_flops] > 0 ? $cfg_x / [llength $cfg_flops] : 0}]
  set core_by_x [lsort -integer -index 1 $core_flops]
  set cfg_chain 0
  set visited {}
  while {1} {
    set core_quotas $quotas
    lset core_quotas $cfg_chain [expr {[lindex $quotas $cfg_chain] - [llength $cfg_flops]}]
    if {[lindex $core_quotas $cfg_chain] < 1} {
      error "the cfg_clk flops ([llength $cfg_flops]) do not fit one chain of [lindex $quotas $cfg_chain]"
    }
    set strips [scan_split $core_by_x $core_quotas]
    set next $cfg_chain
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
      set last [lindex [lindex $strips $chain] end 1]
      if {$cfg_x <= $last} {
        set next $chain
        break
      }
    }
    # Between two strips the choice can swing back and forth; the strips
    # must stay those of the chain that takes the cfg_clk flops.
    if {$next == $cfg_chain || [lsearch -exact $visited $next] >= 0} {
      break
    }
    lappend visited $cfg_chain
    set cfg_chain $next
  }

  # scan enable
  set scan_en [scan_port_net scan_en]
  foreach flop [concat $core_flops $cfg_flops] {
    [[lindex $flop 0] findITerm SE] connect $scan_en
  }

  set lockup_master [$db findMaster $::lockup_master]
  set out [open $chain_file w]
  puts $out "# scan chains of $::design in shift order, from scan_in to scan_out; written by the layout flow (flow/scan.tcl)"
  puts $out "# chain INDEX IN OUT FLOPS, then one element a line: instance master clock"
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set elements {}
    foreach flop [scan_strip_order [lindex $strips $chain]] {
      lappend elements [list [lindex $flop 0] core_clk]
    }
    if {$chain == $cfg_chain && [llength $cfg_flops] > 0} {
      set last_core [lindex $elements end 0]
      lassign [scan_location $last_core] x y
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      [$lockup findITerm CLK] connect [[$last_core findITerm CLK] getNet]
      $lockup setLocation $x $y
      $lockup setPlacementStatus PLACED
      lappend elements [list $lockup core_clk]
      foreach flop [scan_walk_order $cfg_flops $x $y] {
        lappend elements [list [lindex $flop 0] cfg_clk]
      }
    }

    set in_port "scan_in\[$chain\]"
    set out_port "scan_out\[$chain\]"
    set previous [scan_port_net $in_port]
    foreach element $elements {
      set inst [lindex $element 0]
      set data_pin [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]
      [$inst findITerm $data_pin] connect $previous
      set previous [scan_output_net $inst]
    }
    [scan_free_output $out_port] connect $previous

    set flops [expr {[llength $elements] - ($chain == $cfg_chain && [llength $cfg_flops] > 0 ? 1 : 0)}]
    puts $out "chain $chain $in_port $out_port $flops"
    foreach element $elements {
      lassign $element inst clock
      puts $out "  [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $clock"
    }
    puts "scan: chain $chain has $flops flops"
  }
  close $out
}
