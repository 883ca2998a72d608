rtl/rsd_pkg.sv
rtl/rsd_lane_locator.sv
rtl/rsd_lane_search.sv
rtl/rsd_lane_value.sv
rtl/rsd_lane.sv
tests/lane/tb_lane.sv
