{
  "top": "rast_partition",
  "files": [
    "rtl/common/rast_pkg.sv",
    "rtl/common/rast_sync_bit.sv",
    "rtl/common/rast_reset_sync.sv",
    "rtl/common/rast_clock_gate.sv",
    "rtl/common/rast_sram_1024x32.sv",
    "rtl/partition/rast_span_buffer.sv",
    "rtl/partition/rast_expander.sv",
    "rtl/partition/rast_coalesce_buffer.sv",
    "rtl/partition/rast_rmw_engine.sv",
    "rtl/partition/rast_sweep_engine.sv",
    "rtl/partition/rast_readout.sv",
    "rtl/partition/rast_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.708,
      "target_ns": 9.708
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rast_top_tb",
    "files": [
      "rtl/top/rast_ahb_regs.sv",
      "rtl/top/rast_decay_sequencer.sv",
      "rtl/top/rast_display_readout.sv",
      "rtl/top/rast_handshake.sv",
      "rtl/top/rast_interpolator.sv",
      "rtl/top/rast_mapper.sv",
      "rtl/top/rast_perf_counters.sv",
      "rtl/top/rast_span_fanout.sv",
      "rtl/top/rast_split_counter.sv",
      "rtl/top/rast_stream.sv",
      "rtl/top/rast_video_fifo.sv",
      "rtl/top/rast_video_fifo_read.sv",
      "rtl/top/rast_video_fifo_write.sv",
      "rtl/top/rast_top.sv",
      "tb/rast_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_partition_0",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=idle",
      "+test=gating",
      "+test=sweeps",
      "+test=hazards",
      "+test=registers",
      "+test=overflow",
      "+test=reset_alone",
      "+test=reset_min",
      "+test=reset_cross"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rast_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rast_partition/config.mk",
    "sdc": [
      "constraints/rast_partition_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
