# Power grid and the M7 track reservation

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 tracks start at the die's first track; every third one is reserved for
# the controller's buses. A free track lies 64 nm east of each reserved one.
set m7_offset 0.016
set m7_pitch 0.064

# core grid
# VDD and VSS M6 straps alternate at half the pitch, so that each can carry
# an M8 strap of its own net (see below).
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.300

# extra M5 straps halfway between the core's, over each span in x
foreach span $m5_dense_spans {
  lassign $span span_left span_right
  set first [expr {ceil(($span_left - [um [$core xMin]] - 0.300 - $m5_strap_pitch / 2) / $m5_strap_pitch)}]
  set last [expr {floor(($span_right - [um [$core xMin]] - 0.300 - $m5_strap_pitch / 2) / $m5_strap_pitch)}]
  if {$last < $first} {
    error "m5_dense_spans: $span holds no strap"
  }
  add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch \
    -offset [expr {0.300 + $m5_strap_pitch / 2 + $first * $m5_strap_pitch}] -number_of_straps [expr {int($last - $first) + 1}]
}
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing [expr {$m6_strap_pitch / 2 - $m6_strap_width}] \
  -pitch $m6_strap_pitch -offset 0.513

# The M9 straps are centred on free M7 tracks, so that each M6-to-M9 via
# stack lands on M7 in one column of minimum width between two reserved
# tracks. The pitch is an even number of reservation periods, so that the
# VSS straps half a pitch on land alike. The offset counts to a strap's
# centre.
#
# The straps stand 2.7 um apart for each net, so that a memory's current runs
# at most 1.35 um along the thin M6 straps to the next stack. They are 0.32 um
# wide because the DRC deck wants 1 um between M9 edges longer than 1 um,
# more than the LEF's 0.5 um.
set reserved_period [expr {$reserved_track_period * $m7_pitch}]
set m9_pitch [expr {2 * round($m9_strap_pitch / (2 * $reserved_period)) * $reserved_period}]
set m9_centre [expr {$m7_offset + $m7_pitch + ceil(([um [$core xMin]] + 4.0) / $reserved_period) * $reserved_period}]
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing [expr {$m9_pitch / 2 - $m9_strap_width}] \
  -pitch $m9_pitch -offset [expr {$m9_centre - [um [$core xMin]]}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
source [file join [file dirname [info script]] .. tools pdn_stacks.tcl]

# The memories draw nine tenths of the current through their M4 rails. Over
# each one, M5 straps at a fifth of the core pitch take it from every rail to
# the M6 straps, so that it does not run along the rails and the core's few M5
# straps to reach them.
#
# The straps are 0.216 um wide, the width of the kit's wide M4-to-M5 via,
# whose bar cut spans the strap as the deck's V4.M5.AUX.2 wants. The grid
# spans each memory's supply pins rather than its outline and a halo: where
# the halos of two memories overlapped, pdngen cut both grids back and left
# strap ends a few nanometres over a rail or an M6 strap, with no via.
set macro_m5_width 0.216
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -grid_over_pg_pins
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -spacing [expr {$macro_m5_strap_pitch / 2 - $macro_m5_width}] \
  -pitch $macro_m5_strap_pitch -offset 0.300
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# M8 straps over the M6 straps
# pdngen drops every via stack whose M8 landing meets an M8 strap, even one of
# its own net, so the M8 straps are drawn here, one over each M6 strap of the
# same net. Every stack then lands inside a strap, and the straps join M9
# through the stacks' V8 cuts. They are 1.02 um apart, over the deck's 1 um
# between M8 edges longer than 1 um.
set m8 [[ord::get_db_tech] findLayer M8]
set m8_width [expr {round(($m6_strap_pitch / 2 - 1.02) * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m6_straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M6" && [$sbox getWireShapeType] eq "STRIPE"} {
        lappend m6_straps [list [$sbox xMin] [$sbox xMax] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      }
    }
  }
  set swire [lindex [$net getSWires] 0]
  foreach strap $m6_straps {
    lassign $strap x_min x_max y
    set bottom [expr {$y - $m8_width / 2}]
    odb::dbSBox_create $swire $m8 $x_min $bottom $x_max [expr {$bottom + $m8_width}] STRIPE
  }
  puts "pdn: [llength $m6_straps] M8 straps on $net_name"
}

# M7 reservation: obstructions over every third track, for the router only
set m7 [[ord::get_db_tech] findLayer $reserved_layer]
set die_top [$die yMax]
set half_width [expr {[$m7 getWidth] / 2}]
set reserved_count 0
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] ne $reserved_layer} {
    continue
  }
  foreach x [$grid getGridX] {
    if {$reserved_count % $reserved_track_period == 0} {
      odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] $die_top
    }
    incr reserved_count
  }
}
puts "pdn: [expr {($reserved_count + $reserved_track_period - 1) / $reserved_track_period}] of $reserved_count $reserved_layer tracks reserved"
