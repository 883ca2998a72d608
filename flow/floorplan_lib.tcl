# Floorplan steps that rsd and its derivatives share: units, the netlist's area, the macros by role, macro
# placement of the syndrome columns and the context memory, taps, utilization and macro legality. Sourced by a
# floorplan script once the netlist is loaded, with block and dbu set.

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# netlist area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scan_area [scan_swap_area]
puts [format "floorplan: cells %.1f um2, scan swap %.1f um2, macros %.1f um2" $cell_area $scan_area $macro_area]

# macros by role
set synd_macros {}
set page_macros {}
set context_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -- $master {
    fakeregfile_128x64 {
      if {![regexp {g_bank\\?\[(\d+)\\?\][./]g_word\\?\[(\d+)\\?\]} $name -> bank word]} {
        error "cannot read bank and word from $name"
      }
      lappend synd_macros [list $inst $bank $word]
    }
    fakeram_256x64 {
      if {![regexp {g_page\\?\[(\d+)\\?\]} $name -> page]} {
        error "cannot read the page from $name"
      }
      lappend page_macros [list $inst $page]
    }
    fakeregfile_64x64 {
      lappend context_macros $inst
    }
  }
}
if {[llength $synd_macros] != 16 || [llength $page_macros] != 4 || [llength $context_macros] != 1} {
  error "expected 16 syndrome, 4 page and 1 context macros, found [llength $synd_macros], [llength $page_macros] and [llength $context_macros]"
}

set site_width 0.054
set row_height 0.27

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# The macro placer lifts a macro until its pins sit on M4 tracks, which can
# push it over the core's top edge. We snap every macro down to the M4
# pitch first, so that it stays where it is put.
proc place_at {inst x y orient} {
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# Syndrome macros stand in four columns west of centre, flush with the north
# edge. A0 and B0 are mirrored so that their pins face east into channels A
# and B; A1 and B1 face west. Word m sits in row m mod 4, counted from the top.
proc place_syndrome_macros {left top} {
  lassign [master_size [lindex $::synd_macros 0 0]] width height
  set a0 [expr {$left + $::input_strip_width}]
  set a1 [expr {$a0 + $width + $::channel_width}]
  set b0 [expr {$a1 + $width}]
  set b1 [expr {$b0 + $width + $::channel_width}]
  foreach macro $::synd_macros {
    lassign $macro inst bank word
    set row [expr {$word % 4}]
    set y [expr {$top - ($row + 1) * $height}]
    if {$word < 4} {
      set x [expr {$bank == 0 ? $a0 : $a1}]
    } else {
      set x [expr {$bank == 0 ? $b0 : $b1}]
    }
    place_at $inst $x $y [expr {$bank == 0 ? "MY" : "R0"}]
  }
  return [expr {$b1 + $width}]
}

# The context memory backs onto column B1 at the north edge, pins east
# towards the erasure unit.
proc place_context_macro {x top} {
  set inst [lindex $::context_macros 0]
  lassign [master_size $inst] width height
  place_at $inst $x [expr {$top - $height}] MY
}

proc remove_taps {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::tap_master} {
      odb::dbInst_destroy $inst
    }
  }
}

proc utilization {} {
  set block [ord::get_db_block]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set area [expr {[um [$core dx]] * [um [$core dy]]}]
  return [expr {100.0 * $used / $area}]
}

proc insert_taps {} {
  tapcell -distance $::tap_distance \
    -tapcell_master $::tap_master \
    -endcap_master $::tap_master \
    -halo_width_x $::macro_halo \
    -halo_width_y $::macro_halo
}

# Every macro inside the core and apart from the others, then fixed in place
proc check_macro_legality {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] at [um [$box xMin]] [um [$box yMin]] - [um [$box xMax]] [um [$box yMax]] lies outside the core [um [$core xMin]] [um [$core yMin]] - [um [$core xMax]] [um [$core yMax]]"
      }
      foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
          error "macros [$inst getName] and [$other getName] overlap"
        }
      }
      $inst setPlacementStatus FIRM
      lappend macros $inst
    }
  }
}

proc snap_box {left bottom right top} {
  set core [[ord::get_db_block] getCoreArea]
  set x0 [um [$core xMin]]
  set y0 [um [$core yMin]]
  return [list \
    [expr {$x0 + ceil(($left - $x0) / $::site_width - 1e-6) * $::site_width}] \
    [expr {$y0 + ceil(($bottom - $y0) / $::row_height - 1e-6) * $::row_height}] \
    [expr {$x0 + floor(($right - $x0) / $::site_width + 1e-6) * $::site_width}] \
    [expr {$y0 + floor(($top - $y0) / $::row_height + 1e-6) * $::row_height}]]
}

# pin placement helpers
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}
