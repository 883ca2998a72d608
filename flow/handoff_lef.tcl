# Abstract and netlists of a final database for chip integration

set results_dir $::env(RESULTS_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set design $::env(HANDOFF_DESIGN)
file mkdir $handoff_dir

read_db $results_dir/6_final.odb
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "the database holds [$block getName], not $design"
}
set die [$block getDieArea]
set units [$block getDefUnits]

# pins, and every used layer blocked over the whole die
set abstract_file $handoff_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $abstract_file.full

# The controller's buses cross the block on every third M7 track, which the
# block keeps free by obstructions the height of the die. The abstract must
# leave these tracks open, each with its wire width and spacing.
set m7 [[ord::get_db_tech] findLayer M7]
set clearance [$m7 getSpacing]
set open_spans {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend open_spans [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
  }
}
if {[llength $open_spans] == 0} {
  error "no M7 track reservation in the database"
}

# M7 blockage between the open tracks
proc lef_rect {x1 y1 x2 y2} {
  set microns [lmap value [list $x1 $y1 $x2 $y2] {format %.3f [expr {double($value) / $::units}]}]
  return "     RECT  [join $microns { }] ;\n"
}
set m7_rects ""
set x [$die xMin]
foreach span [lsort -integer -index 0 $open_spans] {
  lassign $span left right
  if {$left > $x} {
    append m7_rects [lef_rect $x [$die yMin] $left [$die yMax]]
  }
  set x [expr {max($x, $right)}]
}
if {$x < [$die xMax]} {
  append m7_rects [lef_rect $x [$die yMin] [$die xMax] [$die yMax]]
}

set stream [open $abstract_file.full]
set text [read $stream]
close $stream
set obstruction_start [string first "\n  OBS\n" $text]
if {$obstruction_start < 0} {
  error "the abstract has no obstructions"
}
set obstructions [string range $text $obstruction_start end]
if {![regsub {\n    LAYER M7 ;\n(     RECT [^\n]*\n)+} $obstructions "\n    LAYER M7 ;\n$m7_rects" obstructions]} {
  error "the abstract blocks no M7"
}
set stream [open $abstract_file w]
puts -nonewline $stream "[string range $text 0 [expr {$obstruction_start - 1}]]$obstructions"
close $stream
file delete $abstract_file.full
puts "abstract: [llength $open_spans] M7 tracks left open for the buses"

# Fill and taps have no signal pin, so the netlist for timing and simulation
# leaves them out; the one with supplies keeps every cell, for LVS.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]
    if {[llength $signals] == 0} {
      lappend physical_only [$master getName]
    }
  }
}
puts "netlist: physical-only masters left out: $physical_only"
write_verilog -remove_cells $physical_only $handoff_dir/$design.v
write_verilog -include_pwr_gnd $handoff_dir/${design}_pg.v
