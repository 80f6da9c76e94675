{
  "top": "rast_top",
  "files": [
    "rtl/common/rast_pkg.sv",
    "rtl/common/rast_sync_bit.sv",
    "rtl/common/rast_reset_sync.sv",
    "rtl/common/rast_clock_gate.sv",
    "rtl/common/rast_sram_1024x32.sv",
    "rtl/partition/*.sv",
    "build/fifo/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 9.708, "target_ns": 9.708},
    {"port": "clk_vid", "period_ns": 13.468, "target_ns": 13.468},
    {"port": "clk_fab", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_vid_n", "active": "low", "sync": false},
    {"port": "rst_fab_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rast_top_tb",
    "files": ["build/fifo/src/tb/rast_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=throughput", "+test=idle", "+test=gating", "+test=sweeps", "+test=hazards", "+test=registers", "+test=overflow", "+test=reset_alone", "+test=reset_min", "+test=reset_cross", "+test=fifo_level"]
  },
  "spec": "doc/plan.rst",
  "model": "model/rast_model.py",
  "macros": ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "rast_partition"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rast_top/config.mk",
    "sdc": ["constraints/rast_top_func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": ["FPGA FIFOs: Different features and variants"]}
}
