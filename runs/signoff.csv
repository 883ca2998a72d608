name,figure,value
rsd,bench_backpressure_segment_cycles,4425
rsd,bench_interface_cycles,4097
rsd,bench_records_segment_cycles,4096
rsd,bench_segment_cycles,4096
rsd,cell_area_um2,8174
rsd,core_area_um2,33568.2
rsd,die_area_um2,34371.4
rsd,excepted_endpoints,4
rsd,exceptions,6
rsd,hold_slack_ns,0.010311
rsd,max_delays_ns,3
rsd,period_ns,1
rsd,power_mw,148.578
rsd,setup_slack_ns,0.124338
rsd,synth_cells,53041
rsd,timed_endpoints,29776
rsd,wire_length_um,369585
