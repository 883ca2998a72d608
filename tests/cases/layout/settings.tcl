set target_utilization 46.0
set aspect_ratio 1.3
set max_signal_layer M7
set reserved_layer M7
set reserved_track_period 3
set scan_chain_count 16
