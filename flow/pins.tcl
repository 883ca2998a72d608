# Pin placement by edge; the stripe input is ordered by accumulator slice row


set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]

# A speed grade takes every signal pin from the block's own floorplan DEF,
# named by PIN_REFERENCE_DEF, so that both share one abstract. The pin
# placer would otherwise place the constrained pins anew for another netlist.
proc copy_reference_pins {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} {
    error "no PINS section in $path"
  }
  set copied 0
  foreach entry [regexp -all -inline {\n\s*- [^;]*;} $pins] {
    if {[string match "*+ SPECIAL*" $entry]} {
      continue
    }
    set pattern {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
    if {![regexp $pattern $entry -> name layer x1 y1 x2 y2 status x y]} {
      error "pin entry not read in $path: [string range $entry 0 80]"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $path is not a port of the design"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    # The database calls a DEF pin's FIXED status FIRM.
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
    incr copied
  }
  set ports [llength [lmap bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set bterm
  }]]
  if {$copied != $ports} {
    error "$path places $copied signal pins, the design has $ports"
  }
  puts "pins: $copied signal pins copied from $path"
}

if {[info exists ::env(PIN_REFERENCE_DEF)] && $::env(PIN_REFERENCE_DEF) ne ""} {
  copy_reference_pins $::env(PIN_REFERENCE_DEF)
  return
}

# Slice m takes tdata[16m+15:16m] and sits in row m mod 4 from the top, so
# every row of syndrome macros gets 32 pins: slice m in its upper half and
# slice m+4 in its lower half, highest bit first.
lassign $synd_box synd_left synd_bottom synd_right synd_top
set row_height_um [expr {($synd_top - $synd_bottom) / 4.0}]
set pin_pitch [expr {$row_height_um / 32.0}]
for {set row 0} {$row < 4} {incr row} {
  set row_top [expr {$synd_top - $row * $row_height_um}]
  set index 0
  foreach slice [list $row [expr {$row + 4}]] {
    for {set bit 15} {$bit >= 0} {incr bit -1} {
      set name "s_axis_tdata\[[expr {16 * $slice + $bit}]\]"
      set y [on_track [expr {$row_top - ($index + 0.5) * $pin_pitch}] 0.012 0.048]
      place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
      incr index
    }
  }
}

# stripe input control, under the macro columns
set west_control [concat [port_names s_axis_tuser*] s_axis_tlast s_axis_tvalid s_axis_tready]
set_io_pin_constraint -pin_names $west_control -region [format "left:%.2f-%.2f" [expr {[um [$core yMin]] + 2}] [expr {$synd_bottom - 2}]]

# page output beside the reconstruction block, records below it
lassign $recon_box recon_left recon_bottom recon_right recon_top
set page_output [concat [port_names m_axis_*]]
set records [concat [port_names rec_*]]
set_io_pin_constraint -pin_names $page_output -region [format "right:%.2f-%.2f" $recon_bottom $recon_top]
set_io_pin_constraint -pin_names $records -region [format "right:%.2f-%.2f" [expr {[um [$core yMin]] + 2}] [expr {$recon_bottom - 2}]]

# Clocks and resets sit in the middle of the north edge, close to the centre
# of the register tree; AXI4-Lite and irq over the control logic east of it.
set clocks {core_clk cfg_clk core_rst_n cfg_rst_n}
set control [concat [port_names s_axil_*] irq]
set_io_pin_constraint -pin_names $clocks -region [format "top:%.2f-%.2f" [expr {0.45 * $die_width}] [expr {0.52 * $die_width}]]
set_io_pin_constraint -pin_names $control -region [format "top:%.2f-%.2f" [expr {0.55 * $die_width}] [expr {0.97 * $die_width}]]

# Scan pins pair up along the south edge, in chain order from the west.
set scan_step [expr {$die_width / 16.0}]
for {set chain 0} {$chain < 16} {incr chain} {
  set x [expr {($chain + 0.5) * $scan_step}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_vertical -location [list [on_track [expr {$x - 0.5}] 0.012 0.048] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_vertical -location [list [on_track [expr {$x + 0.5}] 0.012 0.048] 0] -force_to_die_boundary
}
place_pin -pin_name scan_en -layer $pin_layer_vertical -location [list [on_track [expr {$die_width / 2 + 1.5}] 0.012 0.048] 0] -force_to_die_boundary

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
