# Timing of the synthesized netlist at SS under one mode's constraints, before and after the clock tree flag

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design rsd
source $::env(PLATFORM_DIR)/setRC.tcl

# ideal clocks
read_sdc $::env(SDC)
check_setup -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1

# The flow reads the file again after the clock tree, so it must load cleanly a second time.
set ::clock_tree_built 1
read_sdc $::env(SDC)
check_setup -verbose
