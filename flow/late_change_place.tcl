# Late change, placement: new cells legalized among the held frozen ones, new flops on the chains' ends

source [file dirname [info script]]/late_change.tcl

load_change_stage $results_dir/5_1_netlist.odb
set frozen [frozen_places]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
collect_taps

place_new_cells
count_summary legalized

# scan chains

proc read_chain_file {path} {
  set stream [open $path]
  set chains {}
  foreach line [split [read $stream] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string match #* [lindex $words 0]]} {
      continue
    }
    if {[lindex $words 0] eq "chain"} {
      lappend chains [dict create index [lindex $words 1] in [lindex $words 2] out [lindex $words 3] elements {}]
    } else {
      set chain [lindex $chains end]
      dict lappend chain elements $words
      lset chains end $chain
    }
  }
  close $stream
  return $chains
}

# The pin where a chain goes on past its end flop: the lockup latch's input, or the input of the buffer at the
# scan port. Buffers between the end flop and that pin may feed functional logic too, so the chain is cut there.
proc chain_load {end_net target} {
  set block [ord::get_db_block]
  set lockup [$block findInst $target]
  if {$lockup ne "NULL"} {
    set load [$lockup findITerm D]
  } else {
    set port_net [[$block findBTerm $target] getNet]
    set driver [net_driver $port_net]
    set load [expr {$driver ne "" && [is_buffer [$driver getInst]] ? [[$driver getInst] findITerm A] : [$block findBTerm $target]}]
  }
  if {[lsearch -exact [buffered_nets $end_net] [$load getNet]] < 0} {
    error "$target is not reached from [$end_net getName] through buffers"
  }
  return $load
}

set chains [read_chain_file $frozen_dir/scan_chains.txt]
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

set new_flops {core_clk {} cfg_clk {}}
foreach inst [new_insts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set root [scan_clock_root [$inst findITerm CLK]]
    if {![dict exists $new_flops $root]} {
      error "new flop [$inst getName] has clock root '$root'"
    }
    lassign [scan_location $inst] x y
    dict lappend new_flops $root [list $inst $x $y]
  }
}

# Where each chain takes new flops: behind its last core_clk flop, ahead of the lockup latch if there is one, and
# for cfg_clk flops at its end. Chains whose lengths fall short take flops first.
set ends {}
set lengths {}
set cfg_chain -1
foreach chain $chains {
  set elements [lmap element [dict get $chain elements] {
    if {![dict exists $by_name [lindex $element 0]]} continue
    set element
  }]
  set flops [llength [lmap element $elements {if {![string match SDF* [lindex $element 1]]} continue; set element}]]
  set last_core -1
  set lockup ""
  for {set index 0} {$index < [llength $elements]} {incr index} {
    lassign [lindex $elements $index] name master clock
    if {[string match DLL* $master]} {
      set lockup $name
      break
    }
    set last_core $index
  }
  if {$lockup ne ""} {
    set cfg_chain [dict get $chain index]
  }
  set end [dict get $by_name [lindex $elements $last_core 0]]
  lassign [scan_location $end] x y
  lappend ends [list [dict get $chain index] $end $x [expr {$lockup eq "" ? [dict get $chain out] : $lockup}]]
  lappend lengths $flops
}

set cfg_new [dict get $new_flops cfg_clk]
set core_new [dict get $new_flops core_clk]
if {[llength $cfg_new] > 0 && $cfg_chain < 0} {
  error "[llength $cfg_new] new cfg_clk flops and no chain of cfg_clk flops"
}
if {$cfg_chain >= 0} {
  lset lengths $cfg_chain [expr {[lindex $lengths $cfg_chain] + [llength $cfg_new]}]
}
set quotas [lrepeat [llength $chains] 0]
for {set count 0} {$count < [llength $core_new]} {incr count} {
  set shortest 0
  for {set chain 1} {$chain < [llength $chains]} {incr chain} {
    if {[lindex $lengths $chain] + [lindex $quotas $chain] < [lindex $lengths $shortest] + [lindex $quotas $shortest]} {
      set shortest $chain
    }
  }
  lset quotas $shortest [expr {[lindex $quotas $shortest] + 1}]
}

# The flops go to the chains in order of their ends from west to east, each share walked from the chain's end.
set order [lsort -integer -index 2 $ends]
set core_by_x [lsort -integer -index 1 $core_new]
set start 0
set added [dict create]
foreach end $order {
  set chain [lindex $end 0]
  set quota [lindex $quotas $chain]
  dict set added $chain [lrange $core_by_x $start [expr {$start + $quota - 1}]]
  incr start $quota
}

# The first new flop reads the chain's end through a tap, and the chain's old successor moves behind the last one.
proc stitch {end_inst target flops} {
  if {[llength $flops] == 0} {
    return {}
  }
  lassign [scan_location $end_inst] x y
  set end_net [scan_output_net $end_inst]
  set load [chain_load $end_net $target]
  set previous [tap_for $end_net]
  set ordered [scan_walk_order $flops $x $y]
  set scan_en [tap_for [[[ord::get_db_block] findBTerm scan_en] getNet]]
  foreach flop $ordered {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_en
    set previous [scan_output_net $inst]
  }
  set cut [[$load getNet] getName]
  move_pin $load $previous
  incr ::removed [sweep_dead [list $cut] "buffer of the old chain end, left without loads"]
  return [lmap flop $ordered {lindex $flop 0}]
}

set removed 0
set stitched [dict create]
foreach end $ends {
  lassign $end chain end_inst x target
  dict set stitched $chain [stitch $end_inst $target [dict get $added $chain]]
}
if {$cfg_chain >= 0 && [llength $cfg_new] > 0} {
  set chain [lindex $chains $cfg_chain]
  set last [dict get $by_name [lindex [dict get $chain elements] end 0]]
  dict set stitched cfg [stitch $last [dict get $chain out] $cfg_new]
}

# chain file of the change's layout
set out [open $results_dir/scan_chains.txt w]
puts $out "# scan chains of $design in shift order, from scan_in to scan_out; written by the late change's layout steps"
puts $out "# (flow/late_change_place.tcl) from the frozen chains, with the new flops behind each chain's last core_clk flop"
puts $out "# chain INDEX IN OUT FLOPS, then one element a line: instance master clock"
set chain_lengths {}
foreach chain $chains {
  set index [dict get $chain index]
  set elements {}
  set inserted 0
  foreach element [dict get $chain elements] {
    lassign $element name master clock
    if {![dict exists $by_name $name]} {
      continue
    }
    if {[string match DLL* $master] && !$inserted} {
      foreach inst [dict get $stitched $index] {
        lappend elements [list $inst core_clk]
      }
      set inserted 1
    }
    lappend elements [list [dict get $by_name $name] $clock]
  }
  if {!$inserted} {
    foreach inst [dict get $stitched $index] {
      lappend elements [list $inst core_clk]
    }
  }
  if {$index == $cfg_chain && [dict exists $stitched cfg]} {
    foreach inst [dict get $stitched cfg] {
      lappend elements [list $inst cfg_clk]
    }
  }
  set flops [llength [lmap element $elements {
    if {![string match SDF* [[[lindex $element 0] getMaster] getName]]} continue
    set element
  }]]
  lappend chain_lengths $flops
  puts $out "chain $index [dict get $chain in] [dict get $chain out] $flops"
  foreach element $elements {
    lassign $element inst clock
    puts $out "  [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $clock"
  }
}
close $out
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest [tcl::mathfunc::max {*}$chain_lengths]
puts [format "late change: %d core_clk and %d cfg_clk flops stitched; chains of %d to %d flops, %.1f%% apart" \
  [llength $core_new] [llength $cfg_new] $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]]
puts "late change: $removed buffers of the old chain ends removed"

# Each tap moves to the net of its signal (through frozen buffers) that lies nearest to its loads.
set moved 0
foreach tap [new_insts] {
  if {![is_tap $tap]} {
    continue
  }
  set source [[$tap findITerm A] getNet]
  lassign [place_tap $tap] x y
  # An input that the frozen design left unread has no buffer of its own, and its tap becomes that buffer.
  set nets [lmap candidate [buffered_nets $source] {if {[llength [$candidate getBTerms]] > 0} continue; set candidate}]
  set nearest [nearest_net $nets $x $y]
  if {$nearest eq ""} {
    if {[llength [$source getBTerms]] == 0} {
      error "no net carries the signal of [$source getName] to tap [$tap getName]"
    }
    continue
  }
  if {$nearest ne $source} {
    move_pin [$tap findITerm A] $nearest
    place_tap $tap
    incr moved
  }
}
puts "late change: $tap_count taps, $moved of them moved to a nearer net of their signal"

place_new_cells
global_connect
check_supply_pins
puts "late change: wires of $dropped_wires frozen nets taken away"
write_removed $reports_dir/5_2_place_removed.rpt
count_summary placed
check_frozen_places $frozen
write_db $results_dir/5_2_place.odb
