# Extraction of a routed DEF of rsd in OpenROAD, the way sign-off extracts

source [file dirname [info script]]/setup.tcl

read_physical_libraries
read_def $::env(EXTRACT_DEF)
foreach {layer ohms} $via_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
