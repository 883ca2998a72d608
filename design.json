{
  "top": "rsd",
  "files": [
    "rtl/rsd_pkg.sv",
    "rtl/rsd_clock_gate.sv",
    "rtl/rsd_reset_sync.sv",
    "rtl/rsd_tp_ram_128x64.sv",
    "rtl/rsd_tp_ram_64x64.sv",
    "rtl/rsd_sp_ram_256x64.sv",
    "rtl/rsd_ingest.sv",
    "rtl/rsd_erasure.sv",
    "rtl/rsd_accum_slice.sv",
    "rtl/rsd_accum.sv",
    "rtl/rsd_synd_mem.sv",
    "rtl/rsd_lane_locator.sv",
    "rtl/rsd_lane_search.sv",
    "rtl/rsd_lane_value.sv",
    "rtl/rsd_lane.sv",
    "rtl/rsd_solver.sv",
    "rtl/rsd_recon.sv",
    "rtl/rsd_records.sv",
    "rtl/rsd_status.sv",
    "rtl/rsd_regs.sv",
    "rtl/rsd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rsd_tb",
    "files": ["tb/rsd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=decode",
      "+test=range",
      "+test=backpressure",
      "+test=events",
      "+test=errors",
      "+test=resets",
      "+test=records",
      "+test=axil",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rsd_model/column.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/rsd_func.sdc"]},
  "goal": {"figure": "bench_segment_cycles", "claimed": 4096},
  "lineage": {"kind": "own", "documents": []}
}
