name,figure,value
rsd,bench_backpressure_segment_cycles,4425
rsd,bench_interface_cycles,4097
rsd,bench_records_segment_cycles,4096
rsd,bench_segment_cycles,4096
rsd,cell_area_um2,8243.5
rsd,core_area_um2,33568.2
rsd,die_area_um2,34371.4
rsd,excepted_endpoints,4
rsd,exceptions,6
rsd,hold_slack_ns,0.011359
rsd,max_delays_ns,3
rsd,period_ns,1
rsd,power_mw,148.734
rsd,setup_slack_ns,0.157565
rsd,synth_cells,52766
rsd,timed_endpoints,29824
rsd,wire_length_um,375660
rsd-eco,bench_backpressure_segment_cycles,4440
rsd-eco,bench_interface_cycles,4097
rsd-eco,bench_records_segment_cycles,4096
rsd-eco,bench_segment_cycles,4096
rsd-eco,cell_area_um2,8683.5
rsd-eco,core_area_um2,33568.2
rsd-eco,die_area_um2,34371.4
rsd-eco,excepted_endpoints,4
rsd-eco,exceptions,6
rsd-eco,hold_slack_ns,0.011333
rsd-eco,max_delays_ns,3
rsd-eco,period_ns,1
rsd-eco,power_mw,149.677
rsd-eco,setup_slack_ns,0.051908
rsd-eco,synth_cells,56349
rsd-eco,timed_endpoints,31908
rsd-eco,wire_length_um,420011
rsd_1g25,bench_backpressure_segment_cycles,4440
rsd_1g25,bench_interface_cycles,4097
rsd_1g25,bench_records_segment_cycles,4096
rsd_1g25,bench_segment_cycles,4096
rsd_1g25,cell_area_um2,8605.26
rsd_1g25,core_area_um2,33568.2
rsd_1g25,die_area_um2,34371.4
rsd_1g25,excepted_endpoints,4
rsd_1g25,exceptions,6
rsd_1g25,hold_slack_ns,0.011483
rsd_1g25,max_delays_ns,2.4
rsd_1g25,period_ns,0.8
rsd_1g25,power_mw,185.756
rsd_1g25,setup_slack_ns,0.035184
rsd_1g25,synth_cells,55032
rsd_1g25,timed_endpoints,31908
rsd_1g25,wire_length_um,381821
rsd_compact,bench_backpressure_segment_cycles,5314
rsd_compact,bench_interface_cycles,4097
rsd_compact,bench_records_segment_cycles,4096
rsd_compact,bench_segment_cycles,4096
rsd_compact,cell_area_um2,5182.68
rsd_compact,core_area_um2,21434
rsd_compact,die_area_um2,22073.4
rsd_compact,excepted_endpoints,4
rsd_compact,exceptions,6
rsd_compact,hold_slack_ns,0.011947
rsd_compact,max_delays_ns,3
rsd_compact,period_ns,1
rsd_compact,power_mw,149.65
rsd_compact,setup_slack_ns,0.174657
rsd_compact,synth_cells,30483
rsd_compact,timed_endpoints,23780
rsd_compact,wire_length_um,238090
rsd_compact-metal,bench_backpressure_segment_cycles,5314
rsd_compact-metal,bench_interface_cycles,4097
rsd_compact-metal,bench_records_segment_cycles,4096
rsd_compact-metal,bench_segment_cycles,4096
rsd_compact-metal,cell_area_um2,5182.68
rsd_compact-metal,core_area_um2,21434
rsd_compact-metal,die_area_um2,22073.4
rsd_compact-metal,excepted_endpoints,4
rsd_compact-metal,exceptions,6
rsd_compact-metal,hold_slack_ns,0.011981
rsd_compact-metal,max_delays_ns,3
rsd_compact-metal,period_ns,1
rsd_compact-metal,power_mw,149.652
rsd_compact-metal,setup_slack_ns,0.156374
rsd_compact-metal,synth_cells,30579
rsd_compact-metal,timed_endpoints,23788
rsd_compact-metal,wire_length_um,240062
