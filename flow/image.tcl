# Picture of the routed block for the documents: the whole block with its
# unit groups labelled, and a strip of M7 at high magnification

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_{L,SL}_1x_220121a.lef] {
  read_lef $lef
}
foreach master {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc center_of {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# unit groups in colour
set group_colors {{u_solver.g_lane\[0\]} 1 {u_solver.g_lane\[1\]} 4 {u_solver.g_lane\[2\]} 3 u_status 2 u_records 6 u_regs 5}
set eco_cells {}
if {[info exists ::env(IMAGE_ECO_CELLS)]} {
  set eco_cells [split [string trim [read [open $::env(IMAGE_ECO_CELLS)]]] "\n"]
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach {pattern color} $group_colors {
    if {[string match "$pattern.*" $name]} {
      gui::highlight_inst [$inst getName] $color
      break
    }
  }
}
foreach name $eco_cells {
  if {[set inst [$block findInst $name]] ne "NULL"} {
    gui::highlight_inst $name 7
  }
}

# macro groups: syndrome columns by their x, then the context and page memories
set columns {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  lassign [center_of [$inst getBBox]] x y
  switch -- $master {
    fakeregfile_128x64 {
      dict lappend columns [format %.1f $x] $y
    }
    fakeregfile_64x64 {
      gui::add_label $x $y "context" "center" "white" 14
    }
    fakeram_256x64 {
      regexp {g_page\[(\d)\]} $name -> page
      gui::add_label $x $y "R$page" "center" "white" 22
    }
  }
}
set column_names {A0 A1 B0 B1}
foreach x [lsort -real [dict keys $columns]] name $column_names {
  set ys [dict get $columns $x]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  gui::add_label $x $y $name "center" "white" 16
}

# Labels that would overlap (centres closer than a label's height in y and its width in x) are moved apart in y about
# their middle, and kept inside the die. Each label is {text x y}; sizes in um at the picture's scale.
proc spread_labels {labels height width top} {
  for {set pass 0} {$pass < 8} {incr pass} {
    set labels [lsort -real -index 2 $labels]
    set moved 0
    for {set i 0} {$i < [llength $labels]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $labels]} {incr j} {
        lassign [lindex $labels $i] text_low x_low y_low
        lassign [lindex $labels $j] text_high x_high y_high
        if {abs($x_high - $x_low) < $width && $y_high - $y_low < $height - 1e-6} {
          set middle [expr {min(($y_low + $y_high) / 2.0, $top - $height / 2.0)}]
          lset labels $i [list $text_low $x_low [expr {$middle - $height / 2.0}]]
          lset labels $j [list $text_high $x_high [expr {$middle + $height / 2.0}]]
          set moved 1
        }
      }
    }
    if {!$moved} {
      break
    }
  }
  return $labels
}

# labels of the logic groups at the mean place of their cells
set group_labels {}
foreach {pattern label} {{u_solver.g_lane\[0\]} "lane 0" {u_solver.g_lane\[1\]} "lane 1" {u_solver.g_lane\[2\]} "lane 2"
                         u_status "status" u_records "records" u_regs "regs"} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "$pattern.*" [string map {\\ {}} [$inst getName]]]} {
      lassign [center_of [$inst getBBox]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count > 0} {
    lappend group_labels [list $label [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}
foreach entry [spread_labels $group_labels 7.0 16.0 [expr {$die_height - 2.0}]] {
  lassign $entry label x y
  gui::add_label $x $y $label "center" "white" 18
}

gui::set_display_controls {Misc/Instances/Names} visible false
gui::set_display_controls {Misc/Scale bar} visible true
proc save_block {file} {
  global die_width die_height
  save_image -resolution $::env(IMAGE_RESOLUTION) -area [list 0 0 $die_width $die_height] \
    -display_option {{Layers/*} false} \
    -display_option {{Layers/M7} true} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/*} false} \
    $file
}

# block alone, for the small copy on the front page
if {[info exists ::env(IMAGE_PLAIN_FILE)]} {
  save_block $::env(IMAGE_PLAIN_FILE)
}

# M7 strip: the window is picked where the signal nets use M7 most
set detail [split $::env(IMAGE_DETAIL_AREA)]
lassign $detail x0 y0 x1 y1
foreach {xa ya xb yb} [list $x0 $y0 $x1 $y0 $x1 $y0 $x1 $y1 $x1 $y1 $x0 $y1 $x0 $y1 $x0 $y0] {
  gui::add_ruler $xa $ya $xb $yb ""
}
gui::add_label [expr {($x0 + $x1) / 2.0}] [expr {$y1 + 3.0}] "M7 strip below" "center" "white" 14

save_block $::env(IMAGE_FILE)

gui::clear_labels
gui::clear_rulers
gui::clear_highlights -1
save_image -width 1000 -area $detail \
  -display_option {{Layers/*} false} \
  -display_option {{Layers/M7} true} \
  -display_option {{Nets/*} true} \
  -display_option {{Instances/*} false} \
  -display_option {{Misc/Scale bar} false} \
  $::env(IMAGE_DETAIL_FILE)
