# Static drop of VDD and VSS at TT on the final database, fed at the bumps in their places and with the pattern moved

source [file dirname [info script]]/setup.tcl

set supply_voltage $::env(IR_SUPPLY)
set activity $::env(IR_ACTIVITY)
set gated_share $::env(IR_GATED_CLOCK_SHARE)
set patterns $::env(IR_PATTERNS)
set sources_dir $reports_dir/sources

# timing at TT on the extracted wires
load_stage 6_final {tt}
read_constraints
set_propagated_clock [all_clocks]
read_wires $results_dir/6_final.spef
set corner [sta::cmd_corner]
set corner_name tt

# via resistances, as for extraction
foreach {layer ohms} $via_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# add-on power of the memories
set addon [dict create]
foreach entry $::env(IR_MACRO_MW) {
  if {![regexp {^([A-Za-z0-9_]+)=([0-9.]+)$} $entry -> master milliwatts]} {
    error "IR_MACRO_MW: $entry is not MASTER=mW"
  }
  dict set addon $master [expr {$milliwatts * 1e-3}]
}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set master [[$inst getMaster] getName]
    if {![dict exists $addon $master]} {
      error "IR_MACRO_MW gives no add-on power for $master ([$inst getName])"
    }
    lappend macros $inst
  }
}
dict for {master watts} $addon {
  if {[lsearch -exact [lmap inst $macros {[$inst getMaster] getName}] $master] < 0} {
    error "IR_MACRO_MW names $master, which the design does not hold"
  }
}

# Cells clocked through a clock gate: the gate's clock tree and the registers and memories that it ends at
proc gated_instances {} {
  set found [dict create]
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $found $inst]} {
          continue
        }
        dict set found $inst [$gate getName]
        set master [$inst getMaster]
        if {![$master isSequential] && ![$master isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
  }
  return $found
}

proc timer_power {inst} {
  return [sta::instance_power [sta::find_instance [$inst getName]] $::corner]
}

# The timer runs every clock on every cycle, behind a clock gate too. A gated cell's power with the data nets
# still, less leakage, is what its clock draws, and that is taken on gated_share of the cycles.
set gated [gated_instances]
set_power_activity -global -activity 0
dict for {inst gate} $gated {
  lassign [timer_power $inst] internal switching leakage total
  set clock_power($inst) [expr {$total - $leakage}]
}
set_power_activity -global -activity $activity
set total_power [lindex [sta::design_power $corner] 3]
set gated_saving 0.0
dict for {inst gate} $gated {
  set power [lindex [timer_power $inst] 3]
  set saving [expr {(1.0 - $gated_share) * $clock_power($inst)}]
  set analysis_power($inst) [expr {$power - $saving}]
  set gated_saving [expr {$gated_saving + $saving}]
}
set total_power [expr {$total_power - $gated_saving}]

# memories: Liberty power and the add-on
set memory_total 0.0
set memory_liberty [dict create]
foreach inst $macros {
  if {![info exists analysis_power($inst)]} {
    set analysis_power($inst) [lindex [timer_power $inst] 3]
  }
  set master [[$inst getMaster] getName]
  dict lappend memory_liberty $master $analysis_power($inst)
  set analysis_power($inst) [expr {$analysis_power($inst) + [dict get $addon $master]}]
  set memory_total [expr {$memory_total + $analysis_power($inst)}]
  set total_power [expr {$total_power + [dict get $addon $master]}]
}
foreach inst [array names analysis_power] {
  set_pdnsim_inst_power -inst [$inst getName] -power $analysis_power($inst) -corner $corner_name
}

puts [format "ir-drop: activity %.3g a cycle on data nets, clocks behind the %d clock gates on %.3g of the cycles" \
  $activity [llength [lsort -unique [dict values $gated]]] $gated_share]
dict for {master values} $memory_liberty {
  set count [llength $values]
  puts [format "ir-drop: %d %s, Liberty %.3f mW and add-on %.3f mW each" $count $master \
    [expr {[tcl::mathop::+ {*}$values] / $count * 1e3}] [expr {[dict get $addon $master] * 1e3}]]
}
puts [format "ir-drop: power: standard cells %.2f mW, memories %.2f mW, total %.2f mW" \
  [expr {($total_power - $memory_total) * 1e3}] [expr {$memory_total * 1e3}] [expr {$total_power * 1e3}]]

# worst pin of a voltage map, and its drop in V
proc worst_pin {path net} {
  set stream [open $path]
  gets $stream
  set worst ""
  set drop -1.0
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set value [expr {$net eq "VDD" ? $::supply_voltage - $volts : $volts}]
    if {$value > $drop} {
      set drop $value
      set worst [list $inst $x $y]
    }
  }
  close $stream
  if {$worst eq ""} {
    error "$path holds no pin"
  }
  return [list $drop {*}$worst]
}

proc report_value {report label} {
  if {![regexp -line "^$label\\s*:\\s*(\\S+) \[WV\]\\s*$" $report -> value] || ![string is double -strict $value]} {
    error "analyze_power_grid printed no $label"
  }
  return $value
}

proc pattern_shift {pattern} {
  if {![regexp {^x(-?[0-9.]+)_y(-?[0-9.]+)$} $pattern -> shift_x shift_y]} {
    error "IR_PATTERNS: $pattern is not xDX_yDY"
  }
  return [list $shift_x $shift_y]
}

# each pattern, each rail
set worst_shift [dict create]
foreach pattern $patterns {
  lassign [pattern_shift $pattern] shift_x shift_y
  set kind [expr {$shift_x == 0 && $shift_y == 0 ? "nominal" : "shifted"}]
  set pattern_kind($pattern) $kind
  foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
    set map $reports_dir/${net}_$pattern.csv
    set_pdnsim_net_voltage -net $net -voltage $volts -corner $corner_name
    tee -variable report [list analyze_power_grid -net $net -corner $corner_name \
      -vsrc $sources_dir/$pattern/$net.vsrc -voltage_file $map]
    set solver_power [report_value $report "Total power"]
    set solver_drop [report_value $report "Worstcase IR drop"]
    lassign [worst_pin $map $net] drop inst x y

    # The solver prints three digits. Anything further apart means that it did not take the powers set above.
    if {abs($solver_power - $total_power) > 0.01 * $total_power} {
      error [format "the solver took %.4g W on %s, the analysis %.4g W" $solver_power $net $total_power]
    }
    if {abs($solver_drop - $drop) > 0.01 * $solver_drop + 1e-4} {
      error [format "the solver's worst drop on %s is %.4g V, its voltage map's %.4g V" $net $solver_drop $drop]
    }

    puts [format "ir-drop: %s %s (%g, %g um): power %.2f mW, worst drop %.2f mV, %.3f %%, at %s (%s, %s)" \
      $net $kind $shift_x $shift_y [expr {$total_power * 1e3}] [expr {$drop * 1e3}] \
      [expr {100.0 * $drop / $supply_voltage}] $inst $x $y]
    if {$kind eq "shifted" && (![dict exists $worst_shift $net] || $drop > [lindex [dict get $worst_shift $net] 0])} {
      dict set worst_shift $net [list $drop $pattern]
    }
  }
}

# Only the voltage maps of the nominal pattern and of each rail's worst shift are kept.
foreach pattern $patterns {
  foreach net {VDD VSS} {
    if {$pattern_kind($pattern) eq "shifted" && [lindex [dict get $worst_shift $net] 1] ne $pattern} {
      file delete $reports_dir/${net}_$pattern.csv
    }
  }
}
