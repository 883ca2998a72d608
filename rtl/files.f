// RTL of rsd in compile order, paths from the repository root
rtl/rsd_pkg.sv
rtl/rsd_clock_gate.sv
rtl/rsd_reset_sync.sv
rtl/rsd_tp_ram_128x64.sv
rtl/rsd_tp_ram_64x64.sv
rtl/rsd_sp_ram_256x64.sv
rtl/rsd_ingest.sv
rtl/rsd_erasure.sv
rtl/rsd_accum_slice.sv
rtl/rsd_accum.sv
rtl/rsd_synd_mem.sv
rtl/rsd_lane_locator.sv
rtl/rsd_lane_search.sv
rtl/rsd_lane_value.sv
rtl/rsd_lane.sv
rtl/rsd_solver.sv
rtl/rsd_recon.sv
rtl/rsd_records.sv
rtl/rsd_status.sv
rtl/rsd_regs.sv
rtl/rsd.sv
