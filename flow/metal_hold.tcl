# Hold of the metal-only change at FF, on sign-off's extraction, mended with spare delay cells and buffers alone:
# the nearest free one goes in front of each endpoint under the margin. flow/metal_route.tcl routes the nets that
# this touches.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

load_stage 7_2_route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_masters {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}

proc set_mode {mode} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# A spare is free while every input is on its group's tie.
proc free_spares {} {
  set free {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [[$inst getMaster] getName] ni $::hold_masters} continue
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL" && [string match spare_*_lo [$net getName]]} {
      lappend free $inst
    }
  }
  return $free
}

proc time_extracted {round} {
  set def $::results_dir/7_3_hold_$round.def
  write_def $def
  extract_wires $def $::results_dir/7_3_hold_$round.spef
  if {$round == 1} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    read_wires $::results_dir/7_3_hold_$round.spef
  }
}

proc hold_misses {} {
  set misses {}
  foreach mode {func shift} {
    set_mode $mode
    foreach end [find_timing_paths -path_delay min -scenes ff -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max $::eco_hold_margin] {
      set pin [get_full_name [get_property $end endpoint]]
      if {[get_ports -quiet $pin] ne ""} {
        puts [format "metal: port %s below the margin in %s mode: %.1f ps" $pin $mode [get_property $end slack]]
        continue
      }
      lappend misses [list $pin [get_property $end slack] $mode]
    }
  }
  set_mode func
  return $misses
}

set report [open $reports_dir/7_3_hold.rpt w]
puts $report [format "%-60s %8s %-5s %-32s %8s" endpoint "hold ps" mode spare "um away"]
time_extracted 1
set misses [hold_misses]
puts [format "metal: %d endpoints below %.1f ps at FF, setup wns %.1f ps" [llength $misses] $eco_hold_margin \
  [sta::worst_slack -max]]
set touched {}
set free [free_spares]
foreach miss [lsort -unique -index 0 $misses] {
  lassign $miss pin slack mode
  set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
  set iterm [$inst findITerm [get_property [get_pins $pin] lib_pin_name]]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach spare $free {
    set box [$spare getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal: no free spare delay cell or buffer for $pin"
  }
  set free [lsearch -all -inline -not -exact $free $best]
  $best setDoNotTouch 0
  set input [$best findITerm A]
  set tie [$input getNet]
  $tie setDoNotTouch 0
  set net [$iterm getNet]
  $input disconnect
  $input connect $net
  set output [odb::dbNet_create $block "metal_hold_net_[$best getName]"]
  [$best findITerm Y] connect $output
  $iterm disconnect
  $iterm connect $output
  lappend touched [$tie getName] [$net getName] [$output getName]
  puts $report [format "%-60s %8.1f %-5s %-32s %8.1f" $pin $slack $mode [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}
close $report
set out [open $results_dir/7_3_hold_bind_nets.txt w]
puts $out [join [lsort -unique $touched] \n]
close $out

# spares that the change took: those with an input off its tie
set used {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_tie $name]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SE SI CLK}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_lo [$net getName]]} {
        lappend used "$name [[$inst getMaster] getName]"
        break
      }
    }
  }
}
set out [open $results_dir/spares_used.txt w]
puts $out "# spare cells that the metal-only change took: name master; written by flow/metal_hold.tcl"
puts $out [join $used \n]
close $out
puts "metal: [llength $used] spares taken in all"

write_db $results_dir/7_3_hold_bind.odb
write_def $results_dir/7_3_hold_bind.def
