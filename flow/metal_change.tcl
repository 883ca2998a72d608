# Metal-only change on the tape-out revision's routed database, binding: the cones of change.tcl are bound to the
# nearest free spare cells of their types and the ties of those spares are cut. No cell is added, removed, moved or
# resized; flow/metal_route.tcl routes the nets that changed.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

set tapeout_dir $::env(TAPEOUT_DIR)
read_libraries
read_db $tapeout_dir/6_final.odb
apply_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $results_dir/change.tcl

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name is not in the layout"
  }
  return $inst
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# free spares by master: {inst x y clock}
set spares [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_tie $name]} continue
  set clock -
  if {[$inst findITerm CLK] ne "NULL"} {
    set clock [scan_clock_root [$inst findITerm CLK]]
  }
  dict lappend spares [[$inst getMaster] getName] [list $inst {*}[inst_point $inst] $clock]
}

# Nets that the change names. A new register's output is its spare's own output net, which its scan chain already
# reads.
set created_nets {}
set aliases [dict create]
# A signal that buffers repeat can be taken from the copy whose pins lie nearest the cell that reads it, so that the
# new wire is short. Copies with wires on the layers from V5 up come last: their nets are routed again, and those
# wires would change.
set stream [open $results_dir/held_layer_nets.txt]
set held_layer_nets [split [string map {\\ {}} [string trim [read $stream]]] \n]
close $stream
proc nearest_copy {net point} {
  lassign $point x y
  set best $net
  set best_distance 1e12
  # nets behind buffers and pairs of inverters carry the same value
  set reached [list [list $net 0]]
  for {set index 0} {$index < [llength $reached] && $index < 256} {incr index} {
    lassign [lindex $reached $index] copy inverted
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match spare_* [$inst getName]]} continue
      if {[regexp {^(BUF|HB)} $master]} {
        set flip 0
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set flip 1
      } else {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [lsearch -exact -index 0 $reached $output] < 0 && [$output getSigType] eq "SIGNAL"} {
        lappend reached [list $output [expr {$inverted ^ $flip}]]
      }
    }
  }
  set copies [lmap item $reached {if {[lindex $item 1]} continue; lindex $item 0}]
  foreach copy $copies {
    set penalty [expr {[lsearch -exact $::held_layer_nets [string map {\\ {}} [$copy getName]]] >= 0 ? 1e6 : 0}]
    foreach iterm [$copy getITerms] {
      lassign [inst_point [$iterm getInst]] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y) + $penalty}]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
  }
  return $best
}

proc ref_net {ref {point ""}} {
  lassign $ref kind name pin
  switch -- $kind {
    new {
      if {[dict exists $::aliases $name]} {
        return [dict get $::aliases $name]
      }
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        lappend ::created_nets $name
      } elseif {[lsearch -exact $::created_nets $name] < 0} {
        error "net $name of the change is already in the layout"
      }
      return $net
    }
    pin {
      set iterm [[find_inst $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[string map {\\ {}} $name]_$pin"]
        lappend ::created_nets [$net getName]
        $iterm connect $net
      } elseif {$point ne ""} {
        set net [nearest_copy $net $point]
      }
      return $net
    }
    port {
      # An input is read behind its port buffer, which sign-off requires between a port and logic.
      set net [[$::block findBTerm $name] getNet]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          set net [[$inst findITerm Y] getNet]
          break
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        error "input $name has no port buffer to read it from"
      }
      if {$point ne ""} {
        set net [nearest_copy $net $point]
      }
      return $net
    }
  }
  error "cannot read the reference $ref"
}

# Where a cell of the change belongs: the mean of the layout pins that its refs name, and of the cells that read it,
# found over a few rounds for cells wired only to other new ones
set points [dict create]
set readers [dict create]
foreach cell [concat $change_registers $change_cells] {
  lassign $cell name master pins
  foreach pin_ref $pins {
    lassign $pin_ref pin ref
    if {[lindex $ref 0] eq "new"} {
      dict lappend readers [lindex $ref 1] $name
    }
  }
}
foreach connect $change_connects {
  lassign $connect name pin ref
  if {[lindex $ref 0] eq "new"} {
    dict lappend readers [lindex $ref 1] [list layout [inst_point [find_inst $name]]]
  }
}
proc ref_point {ref} {
  lassign $ref kind name
  if {$kind in {pin clock}} {
    return [inst_point [find_inst $name]]
  }
  if {$kind eq "port"} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
  }
  return ""
}
set cells [concat $change_registers $change_cells]
foreach cell $cells {
  dict set points [lindex $cell 0] ""
}
for {set round 0} {$round < 6} {incr round} {
  foreach cell $cells {
    lassign $cell name master pins
    set xs {}
    set ys {}
    foreach pin_ref $pins {
      lassign $pin_ref pin ref
      set point [ref_point $ref]
      if {$point eq "" && [lindex $ref 0] eq "new"} {
        foreach other [concat $change_registers $change_cells] {
          foreach other_pin [lindex $other 2] {
            if {[lindex $other_pin 1] eq $ref && [lindex $other 0] ne $name} {
              set point [dict get $points [lindex $other 0]]
            }
          }
        }
      }
      if {$point ne ""} {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
    foreach pin_ref $pins {
      lassign $pin_ref pin ref
      if {[lindex $ref 0] ne "new" || ![dict exists $readers [lindex $ref 1]]} continue
      foreach reader [dict get $readers [lindex $ref 1]] {
        set point [expr {[lindex $reader 0] eq "layout" ? [lindex $reader 1] : [dict get $points $reader]}]
        if {$point ne "" && $reader ne $name} {
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
      }
    }
    if {[llength $xs] > 0} {
      dict set points $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

# binding: the nearest free spare of the cell's master, and of its clock for a flop
proc take_spare {name master clock point} {
  if {![dict exists $::spares $master]} {
    error "no spare $master for $name"
  }
  lassign $point x y
  set best -1
  set best_distance 1e9
  set index 0
  foreach spare [dict get $::spares $master] {
    lassign $spare inst spare_x spare_y spare_clock
    if {$clock eq "" || $spare_clock eq $clock} {
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    error "no free spare $master on clock '$clock' for $name"
  }
  set spare [lindex [dict get $::spares $master] $best]
  dict set ::spares $master [lreplace [dict get $::spares $master] $best $best]
  return [list [lindex $spare 0] $best_distance]
}

set touched {}
set bound {}

# The spares and their ties are dont_touch against the flow's repair, which this change is not.
proc release_spare {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_lo [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
}

# registers: the spare flop keeps its clock, scan input and scan enable; its data input leaves the tie
foreach cell $change_registers {
  lassign $cell name master pins
  set clock_ref [lindex [lsearch -inline -index 0 $pins CLK] 1]
  set clock [scan_clock_root [[find_inst [lindex $clock_ref 1]] findITerm CLK]]
  lassign [take_spare $name SDFHx1_ASAP7_75t_L $clock [dict get $points $name]] spare distance
  release_spare $spare
  set output [lindex [lsearch -inline -index 0 $pins QN] 1]
  dict set aliases [lindex $output 1] [[$spare findITerm QN] getNet]
  lappend touched [[[$spare findITerm QN] getNet] getName]
  lappend bound [list $name $master [$spare getName] $distance $clock]
  dict set binding $name $spare
}
foreach cell $change_registers {
  lassign $cell name master pins
  set spare [dict get $binding $name]
  set iterm [$spare findITerm D]
  lappend touched [[$iterm getNet] getName]
  $iterm disconnect
  set net [ref_net [lindex [lsearch -inline -index 0 $pins D] 1] [inst_point $spare]]
  $iterm connect $net
  lappend touched [$net getName]
}

# gates: every pin of the spare leaves its tie and takes the change's net
foreach cell $change_cells {
  lassign $cell name master pins
  if {[string match TIE* $master]} {
    error "the change needs a constant cell ($name), which no spare group offers"
  }
  lassign [take_spare $name $master "" [dict get $points $name]] spare distance
  release_spare $spare
  foreach pin_ref $pins {
    lassign $pin_ref pin ref
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "spare [$spare getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      lappend touched [[$iterm getNet] getName]
    }
    $iterm disconnect
    set net [ref_net $ref [inst_point $spare]]
    $iterm connect $net
    lappend touched [$net getName]
  }
  lappend bound [list $name $master [$spare getName] $distance -]
}

# changed inputs of registers and macros, and outputs through their port buffers
foreach connect $change_connects {
  lassign $connect name pin ref
  set iterm [[find_inst $name] findITerm $pin]
  lappend touched [[$iterm getNet] getName]
  $iterm disconnect
  set net [ref_net $ref]
  $iterm connect $net
  lappend touched [$net getName]
}
foreach output $change_outputs {
  lassign $output port ref
  set net [[$block findBTerm $port] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "output $port has no port buffer to take the new signal"
  }
  set iterm [$driver findITerm A]
  lappend touched [[$iterm getNet] getName]
  $iterm disconnect
  set net [ref_net $ref]
  $iterm connect $net
  lappend touched [$net getName]
}
if {[llength $change_removed] > 0} {
  error "the change removes registers ($change_removed), which a metal-only change cannot"
}

set report [open $reports_dir/7_1_bind.rpt w]
puts $report [format "%-40s %-22s %-32s %8s %s" cell master spare "um away" clock]
foreach item $bound {
  puts $report [format "%-40s %-22s %-32s %8.1f %s" {*}$item]
}
close $report
puts "metal: [llength $change_registers] flops and [llength $change_cells] gates bound to spares,\
  [llength $change_connects] inputs and [llength $change_outputs] outputs rewired, [llength [lsort -unique $touched]] nets touched"
# Every net that gained or lost a pin is routed again by the next step; the others keep their wires.
set touched [lsort -unique $touched]
set out [open $results_dir/7_1_bind_nets.txt w]
puts $out [join $touched \n]
close $out
write_db $results_dir/7_1_bind.odb
write_def $results_dir/7_1_bind.def
