# Picture of the metal-only change for the documents: the tape-out revision's spare cells, the spares that the change
# took, and the nets that it routed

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

proc read_words {path} {
  set stream [open $path]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  return [lmap line $lines {if {[string match #* $line] || $line eq ""} continue; lindex $line 0}]
}

# spares left in red, spares taken in grey, the routed nets in magenta
set used [read_words $::env(IMAGE_USED)]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![string match *_tie $name]} {
    gui::highlight_inst $name [expr {[lsearch -exact $used $name] >= 0 ? 0 : 4}]
  }
}
set routed 0
foreach name [read_words $::env(IMAGE_NETS)] {
  if {[$block findNet $name] ne "NULL"} {
    gui::highlight_net $name 3
    incr routed
  }
}
puts "image: [llength $used] spares taken, $routed nets"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {g_page\[(\d)\]} $name -> page]} {
      gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        "R$page" "center" "white" 22
    }
  }
}

gui::add_label 62 4 "red: spares left   grey: spares taken   magenta: nets routed" "center" "white" 12

gui::set_display_controls {Misc/Instances/Names} visible false
gui::set_display_controls {Misc/Scale bar} visible true
save_image -resolution $::env(IMAGE_RESOLUTION) -area [list 0 0 [expr {[$die dx] / double($dbu)}] \
  [expr {[$die dy] / double($dbu)}]] \
  -display_option {{Layers/*} false} \
  -display_option {{Nets/*} false} \
  -display_option {{Instances/Physical/*} false} \
  -display_option {{Instances/StdCells/*} false} \
  $::env(IMAGE_FILE)
