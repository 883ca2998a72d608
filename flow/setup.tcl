# Layout settings of the block rsd, and the steps that every stage shares

# design and paths
set design rsd
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set netlist $::env(NETLIST)
set sdc_file $::env(SDC_FILE)
file mkdir $results_dir $reports_dir
set flow_dir [file dirname [file normalize [info script]]]

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64}
set vt_flavours {LVT SLVT}
# The stages repair at SS and FF. The final stage times TT as well, as
# sign-off does.
set corner_names {ss ff}
set final_corners {ss tt ff}
set corner_tag(ss) SS
set corner_tag(tt) TT
set corner_tag(ff) FF
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# The HB cells are the kit's delay cells. The platform bars every *xp* cell,
# so we free these again for hold repair into the macros.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# floorplan
# The outline is frozen at RTL freeze: the die that the frozen netlist gave at
# 46% on the floorplan.
set frozen_die {211.464 162.540}
set target_utilization 46.0
set aspect_ratio 1.3
set core_margin 1.08
set channel_width 20.0
set input_strip_width 16.0
set recon_channel_width 16.0
set record_strip_width 16.0
set page_stack_gap 0.48
set macro_halo 1.0
set lane_margin 1.0
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set eco_reserve_pct 3.0

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# power grid
set supply_pin_layer M9
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
# spans in x, {left right} in um, that take a second set of core M5 straps
set m5_dense_spans {}
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set m9_strap_width 0.32
set m9_strap_pitch 2.7
set macro_m5_strap_pitch 1.08

# routing
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set reserved_layer M7
set reserved_track_period 3
set route_layer_adjustment {M2-M5 0.25 M6-M7 0.15}

# extraction
# The technology LEF gives the vias no resistance. These are the platform's
# values, in ohms a cut, which sign-off also sets before it extracts.
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# scan
set scan_chain_count 16
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_excluded {u_core_reset_sync u_cfg_reset_sync}
set lockup_master DLLx1_ASAP7_75t_L

# placement and timing repair
set place_density 0.62
set port_buffer_cell BUFx2_ASAP7_75t_L
set search_padding 1
set setup_margin 0
# Hold is mended to 0 on the estimates behind the clock tree, only where it
# misses on the global routes, and to the ECO's margin on extracted wires,
# which alone read as sign-off reads them. Margins on the estimates cost
# thousands of delay cells on paths that met.
set hold_margin 0
set shift_hold_margin 0
set route_hold_margin -1

# ECO on the routed database
# Hold is mended to 12 ps, because flat timing at a top reads hold inside a
# block up to 6 ps worse, and routing the nets near the late change's rooms
# again took up to 4.6 ps (11 ps at FF in sign-off), and because sign-off
# reads the memories' write pins up to 0.6 ps lower than the flow's
# extraction (10.5 ps after a repair to 11). No hold cell may take setup under
# 80 ps.
set eco_lead_tolerance 3
# most delay cells in front of a hook that the trim sizes together
set eco_lead_trim_cells 2
set eco_hold_margin 12
# units whose endpoints are mended to a margin of their own, as {prefix margin} pairs
set eco_hold_unit_margins {}
set eco_setup_floor 80
set eco_rounds 4
# The memories' write pins get delay cells like any other endpoint. With 0,
# they are left to the memories' clock lead (macro_clock_lead), and the stage
# lists those below the margin.
set eco_mend_macro_pins 1

# clock tree
set cts_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set macro_clock_pins {^(clk|rclk|wclk)$}
set macro_clock_lead 40
set macro_clock_buffer BUFx12_ASAP7_75t_L
# A buffer beside the tree's root for the macros' hooks that would hang on a
# clock port's net; none if empty.
set macro_clock_root_buffer ""
# Delay cells in front of the core_clk register tree's root buffer
set register_root_delay_cells {}
set clock_delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# fill
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# reports
set report_path_count 10

# A speed grade of the block builds with these scripts and changes some of the
# settings above, each with its reason, in a file of its own that
# FLOW_SETTINGS names.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}


proc run_hook {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    puts "hook $name: $::env($name)"
    uplevel #0 [list source $::env($name)]
  }
}

proc read_libraries {{corners {}}} {
  if {$corners eq ""} {
    set corners $::corner_names
  }
  set ::session_corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    set tag $::corner_tag($corner)
    foreach vt $::vt_flavours {
      foreach file [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_${vt}_${tag}_nldm_*.lib*]] {
        read_liberty -corner $corner $file
      }
    }

    # The kit ships typical views only for the macros; the SDC derates them.
    foreach master $::macro_masters {
      read_liberty -corner $corner $::platform_dir/lib/NLDM/$master.lib
    }
  }
}

proc read_physical_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach master $::macro_masters {
    read_lef $::platform_dir/lef/$master.lef
  }
}

proc apply_dont_use {} {
  set_dont_use $::dont_use_cells
  unset_dont_use $::hold_cells
}

proc apply_wire_values {} {
  source $::platform_dir/setRC.tcl

  # The platform gives M8 and M9 no resistance, which stops the grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

  # Clock wires are estimated on M5, where the tree is routed, rather than at
  # the platform's average of all layers.
  set_wire_rc -clock -layer M5
}

# Routed wires are extracted as sign-off extracts them, by OpenROAD's
# extractor on the DEF, in a session of its own. The router's extractor gave
# 8% more capacitance from the same rules, and read hold up to 2 ps better
# than sign-off. The kit has one set of rules, so one file serves every
# corner.
proc extract_wires {def spef} {
  set log [file rootname $spef]_extract.log
  file delete -force $spef
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  if {[catch {exec openroad -no_splash -exit -threads [ord::thread_count] $::flow_dir/extract.tcl > $log 2>@1} message]
      || ![file exists $spef]} {
    error "extraction of $def failed, see $log"
  }
  read_wires $spef
}

proc read_wires {spef} {
  foreach corner $::session_corners {
    read_spef -corner $corner $spef
  }
}

proc load_netlist {} {
  read_physical_libraries
  read_libraries
  read_verilog $::netlist
  link_design $::design
  apply_dont_use
}

proc load_stage {stage {corners {}}} {
  read_libraries $corners
  read_db $::results_dir/$stage.odb
  apply_dont_use
}

# Reads the SDC and stops on any object that it names but the design lacks.
proc read_constraints {} {
  tee -variable ::sdc_messages -quiet read_constraints_file
  puts $::sdc_messages
  set unmatched [regexp -all -line {STA-036[0-9].*not found} $::sdc_messages]
  if {$unmatched > 0} {
    error "the SDC names $unmatched objects that the design does not have"
  }
  apply_wire_values
  run_hook POST_READ_TCL
}

proc read_constraints_file {} {
  read_sdc $::sdc_file
}

proc check_constraints {stage} {
  set report $::reports_dir/${stage}_check_setup.rpt
  set passed [check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report]
  if {!$passed} {
    error "unconstrained endpoints or clock faults, listed in $report"
  }
}

proc check_supply_pins {} {
  global_connect
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $floating] > 0} {
    error "[llength $floating] supply pins are unconnected, first [lrange $floating 0 9]"
  }
}

proc check_supply_grid {args} {
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

# M6 and M7 carry the long wires over the macro columns, where no cell pin
# needs a track, so they keep more of their capacity than the layers below.
proc set_route_layers {} {
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::min_clock_layer-$::max_signal_layer
  foreach {layers adjustment} $::route_layer_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_arrival {iterm {analysis max}} {
  return [get_property [get_pins [pin_name $iterm]] arrival_${analysis}_rise]
}

proc group_arrival {pins {analysis max}} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin $analysis]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Clock pins of the registers by clock, and of the macros by the cell that
# hooks them to the register tree: their clock gate, or the buffer that the
# clock tree stage gave a macro of its own. Needs scan.tcl.
proc collect_clock_pins {} {
  set ::register_pins [dict create core_clk {} cfg_clk {}]
  set ::macro_groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[regexp $::macro_clock_pins [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          dict lappend ::macro_groups [macro_clock_hook $iterm] $iterm
        }
      }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set iterm [$inst findITerm CLK]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict lappend ::register_pins [scan_clock_root $iterm] $iterm
      }
    }
  }
}

proc macro_clock_hook {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [string match *_clock [$inst getName]]} {
      return [pin_name [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "clock trace of [pin_name $iterm] is too deep"
}

# Mean arrival (max: late, min: early) at one clock's registers, or at all macros
proc sink_arrival {clock kind {analysis max}} {
  if {$kind eq "macro"} {
    return [group_arrival [concat {*}[dict values $::macro_groups]] $analysis]
  }
  return [group_arrival [dict get $::register_pins $clock] $analysis]
}

# Lead of each macro group over the core_clk registers, late and early
proc report_macro_leads {stage} {
  set lines {}
  foreach analysis {max min} {
    set registers [sink_arrival core_clk register $analysis]
    set cfg [sink_arrival cfg_clk register $analysis]
    lappend lines [format "%s: clock arrival (mean, %s): core_clk registers %.1f ps, cfg_clk registers %.1f ps" \
      $stage $analysis $registers $cfg]
    dict for {hook pins} $::macro_groups {
      lappend lines [format "%s: %2d macro clock pins behind %s: lead %.1f ps (%s)" \
        $stage [llength $pins] $hook [expr {$registers - [group_arrival $pins $analysis]}] $analysis]
    }
  }
  return [join $lines \n]
}

# The functional constraints hold scan_en at 0, and the repair passes a
# constant net by, though the enable still switches in test and sign-off
# holds its tree to the slew limit. It is repaired with the enable free.
proc repair_design_all_modes {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}

# Global route into the stage's congestion report. Returns the overflow
# left, read from the router's table of layers; a run without that table is
# an error.
proc route_globally {} {
  global_route -congestion_report_file $::reports_dir/$::route_report -verbose
}

proc global_route_overflow {report} {
  set ::route_report $report
  tee -variable ::route_messages -quiet route_globally
  puts $::route_messages
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $::route_messages]
  if {[llength $totals] == 0} {
    error "global route: no table of layers to read the overflow from"
  }
  return [lindex $totals end]
}

# Violations that the detailed router left, from its report
proc drc_count {report} {
  if {![file exists $report]} {
    error "no detailed route report $report"
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

proc write_stage {stage} {
  write_db $::results_dir/$stage.odb
}

proc report_stage {stage} {
  set file $::reports_dir/$stage.rpt
  report_checks -path_delay max -group_path_count $::report_path_count -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count $::report_path_count -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_design_area >> $file
  report_check_types -max_slew -max_capacitance -max_fanout >> $file
  puts "stage $stage: setup wns [format %.1f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]] hold wns [format %.1f [sta::worst_slack -min]]"
}

# Worst setup and hold at each corner, and every endpoint's slack in a table
# (corner, check, slack in ps, endpoint, startpoint) for the comparison with
# sign-off
proc report_corner_slacks {stage} {
  set table [open $::reports_dir/${stage}_slack.tsv w]
  foreach corner $::session_corners {
    foreach side {max min} check {setup hold} {
      set worst 1e6
      foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        set worst [expr {min($worst, $slack)}]
        puts $table [join [list $::corner_tag($corner) $check [format %.2f $slack] \
          [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]] \t]
      }
      puts [format "stage %s: %s %s wns %.1f" $stage $::corner_tag($corner) $check $worst]
    }
  }
  close $table
}
