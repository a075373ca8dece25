{
  "top": "rpe",
  "files": [
    "rtl/rpe_pkg.sv",
    "rtl/rpe_sync.sv",
    "rtl/rpe_reset_sync.sv",
    "rtl/rpe_clock_gate.sv",
    "rtl/rpe_sram_2p_128x64.sv",
    "rtl/rpe_sram_1p_256x64.sv",
    "rtl/rpe_sram_1p_128x64.sv",
    "rtl/rpe_apb_regs.sv",
    "rtl/rpe_spill_packer.sv",
    "rtl/rpe_spill_staging.sv",
    "rtl/rpe_writeback.sv",
    "rtl/rpe_tracker.sv",
    "rtl/rpe_desc_mgr.sv",
    "rtl/rpe_fill_staging.sv",
    "rtl/rpe_fill_unpacker.sv",
    "rtl/rpe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "rpe_tb",
    "files": ["tb/rpe_ref_model.sv", "tb/rpe_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload +seeds=1,57", "+test=fullpage +seeds=1,21,33,34,36,57", "+test=switch", "+test=latency", "+test=hazard", "+test=errors", "+test=config", "+test=backpressure", "+test=reset_core", "+test=reset_apb", "+test=reset_both", "+test=backpressure +seeds=2,59"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/rpe_ref_model.sv",
  "macros": ["fakeregfile_128x64", "fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/rpe/setup.tcl", "sdc": ["flow/rpe/rpe_func.sdc"]},
  "goal": {"figure": "bench_fill_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
