# Flat synthesis of rsd at the SS corner, run as: gatesyn tools/synth.tcl OUT_DIR SDC

lassign $argv out sdc
set reports $out/synth
file mkdir $out $reports

# libraries
# The standard cells go first, because the first Liberty sets the units (ps, fF) and the macros' views are in ns and pF.
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)]
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(SYNTH_THREADS)

# register and name rules
# Registers keep their names and polarity so that the equivalence checks can pair them with the RTL.
set_flatten_separator .
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
set_reset_inputs {core_rst_n cfg_rst_n}

# design
# RTL_DEFINES (NAME=VALUE words) sets the RTL's macros, such as the solver's lane count of a derivative.
set rtl_defines {}
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) {
    lappend rtl_defines -define $define
  }
}
read_rtl -top rsd {*}$rtl_defines $::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $sdc
# Synthesis times data paths 5% later than the constraints ask, as a margin for what placement and routing lose.
set_timing_derate -late -cell_delay -net_delay 1.10

# The clock gates are instantiated in rsd_clock_gate, and one whose enable is always on would otherwise go.
set clock_gates {}
foreach cell [get_cells -hierarchical * -filter "defined(liberty_cell)"] {
  if {[string match ICG* [get_name [get_property $cell liberty_cell]]]} {
    lappend clock_gates $cell
  }
}
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

synthesize -effort high -stages $reports/stages
write_netlist -flat -paths $out/1_synth.v

# reports
report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 20 -digits 1 > $reports/paths.txt
report_wns -digits 1 > $reports/wns.txt
report_tns -digits 1 > $reports/tns.txt
write_register_record -flat $reports/registers.tsv

# area and counts by module, from the instance names
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
set slvt 0
set macros 0
array set group_area {}
array set group_cells {}
foreach cell [get_cells -hierarchical *] {
  set name [string map {/ .} [get_full_name $cell]]
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  set parts [split $name .]
  if {[llength $parts] < 2} {
    set group (top)
  } elseif {[llength $parts] > 2 && ([string match g_* [lindex $parts 0]] || [string match g_* [lindex $parts 1]])} {
    set group [join [lrange $parts 0 1] .]
  } else {
    set group [lindex $parts 0]
  }
  if {![info exists group_area($group)]} {
    set group_area($group) 0.0
    set group_cells($group) 0
  }
  set group_area($group) [expr {$group_area($group) + $area}]
  incr group_cells($group)
  if {[string match fake* $master]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFF* $master]} {
    incr flops
  }
  if {[string match *_SL $master]} {
    incr slvt
  }
}

# Each flop becomes an SDFH scan flop in the layout flow, which adds 0.073 um2.
set scan_area [expr {$flops * 0.073}]
set summary [open $reports/summary.txt w]
puts $summary [format "%-28s %12d" cells $cells]
puts $summary [format "%-28s %12d" flops $flops]
puts $summary [format "%-28s %12d" macros $macros]
puts $summary [format "%-28s %12d" slvt_cells $slvt]
puts $summary [format "%-28s %12.1f" slvt_percent [expr {100.0 * $slvt / max($cells, 1)}]]
puts $summary [format "%-28s %12.1f" cell_area_um2 $cell_area]
puts $summary [format "%-28s %12.1f" macro_area_um2 $macro_area]
puts $summary [format "%-28s %12.1f" scan_area_um2_estimate $scan_area]
puts $summary [format "%-28s %12.1f" cell_area_after_scan_um2 [expr {$cell_area + $scan_area}]]
close $summary

set by_group [open $reports/area_by_group.txt w]
puts $by_group [format "%-40s %8s %12s" group cells area_um2]
foreach group [lsort [array names group_area]] {
  puts $by_group [format "%-40s %8d %12.1f" $group $group_cells($group) $group_area($group)]
}
close $by_group
