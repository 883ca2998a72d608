# Probe of the hold ECO's margin: rip up and route again every signal net
# that crosses the room kept for the late change, and time both versions on
# sign-off's extraction. Writes PROBE_before_slack.tsv and PROBE_after_slack.tsv
# in the reports folder. The database is not saved.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

load_stage 5_eco
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spef $reports_dir/reroute_probe.spef

# The room for the late change is the three square soft blockages that the
# floorplan leaves, each about 18 um a side. A net is taken when its wires
# reach within the reach below of one.
set reach 2.0
set rooms {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && abs([$box dx] - [$box dy]) < $dbu} {
    lappend rooms [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $rooms] != 3} {
  error "expected the three rooms of the late change, found [llength $rooms]"
}

proc near_room {box} {
  set margin [expr {round($::reach * $::dbu)}]
  foreach room $::rooms {
    lassign $room x0 y0 x1 y1
    if {[$box xMax] >= $x0 - $margin && [$box xMin] <= $x1 + $margin &&
        [$box yMax] >= $y0 - $margin && [$box yMin] <= $y1 + $margin} {
      return 1
    }
  }
  return 0
}

proc time_wires {label} {
  write_def $::reports_dir/reroute_probe.def
  extract_wires $::reports_dir/reroute_probe.def $::spef
  if {$label eq "before"} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    read_wires $::spef
  }
  report_corner_slacks reroute_$label
}

time_wires before

# rip-up and route
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  if {[near_room [[$net getWire] getBBox]]} {
    lappend nets $net
  }
}
puts "reroute probe: [llength $nets] signal nets near the rooms of the late change"
set_route_layers
global_route -start_incremental
foreach net $nets {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $reports_dir/reroute_probe_drc.rpt \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer
puts "reroute probe: [drc_count $reports_dir/reroute_probe_drc.rpt] violations left by the detailed route"

time_wires after

# change of each endpoint's slack, worst first
proc read_slacks {file} {
  set slacks [dict create]
  set stream [open $file]
  foreach line [split [string trim [read $stream]] \n] {
    lassign [split $line \t] corner check slack endpoint
    set key [list $corner $check $endpoint]
    if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
      dict set slacks $key $slack
    }
  }
  close $stream
  return $slacks
}

set before [read_slacks $reports_dir/reroute_before_slack.tsv]
set after [read_slacks $reports_dir/reroute_after_slack.tsv]
foreach corner $corner_names {
  foreach check {setup hold} {
    set changes {}
    dict for {key slack} $before {
      if {[lrange $key 0 1] eq [list $corner_tag($corner) $check] && [dict exists $after $key]} {
        lappend changes [list [expr {[dict get $after $key] - $slack}] $slack [lindex $key 2]]
      }
    }
    set changes [lsort -real -index 0 $changes]
    set counts {}
    foreach limit {0.5 1 2 3} {
      lappend counts [llength [lmap change $changes { if {[lindex $change 0] > -$limit} continue; set change }]]
    }
    puts [format "reroute probe: %s %s: %d endpoints, losses over 0.5, 1, 2 and 3 ps: %s" \
      $corner_tag($corner) $check [llength $changes] [join $counts ", "]]
    foreach change [lrange $changes 0 9] {
      lassign $change delta slack endpoint
      puts [format "reroute probe:   %+6.2f ps from %+7.2f ps at %s" $delta $slack $endpoint]
    }
  }
}
