{
  "top": "xtc_top",
  "files": [
    "release1/rtl/common/xtc_clock_gate.sv",
    "release1/rtl/common/xtc_reset_sync.sv",
    "release1/rtl/common/xtc_sram_1024x16.sv",
    "release1/rtl/common/xtc_sram_2048x64.sv",
    "release1/rtl/common/xtc_sync.sv",
    "release1/rtl/lane/xtc_lane.sv",
    "release1/rtl/lane/xtc_lane_access.sv",
    "release1/rtl/lane/xtc_lane_mac.sv",
    "release1/rtl/lane/xtc_lane_row_fifo.sv",
    "release1/rtl/lane/xtc_lane_update.sv",
    "release1/rtl/top/xtc_align.sv",
    "release1/rtl/top/xtc_band.sv",
    "release1/rtl/top/xtc_broadcast.sv",
    "release1/rtl/top/xtc_clear.sv",
    "release1/rtl/top/xtc_crossbar.sv",
    "release1/rtl/top/xtc_error_store.sv",
    "release1/rtl/top/xtc_history.sv",
    "release1/rtl/top/xtc_input_stage.sv",
    "release1/rtl/top/xtc_pass_pipe.sv",
    "release1/rtl/top/xtc_regs.sv",
    "release1/rtl/top/xtc_return.sv",
    "release1/rtl/top/xtc_ring_bridge.sv",
    "release1/rtl/top/xtc_ring_slave.sv",
    "release1/rtl/top/xtc_sign_flags.sv",
    "release1/rtl/top/xtc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.428,
      "target_ns": 11.428
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xtc_tb",
    "files": [
      "release1/tb/xtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "release1/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=history",
      "+test=deadline",
      "+test=signs",
      "+test=ring_traffic",
      "+test=adapt_gate",
      "+test=spacing",
      "+test=first_cycles +verilator+rand+reset+2",
      "+test=resets +verilator+rand+reset+2",
      "+test=map_change",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "release1/model/xtc_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "xtc_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "release1/Makefile",
    "sdc": [
      "release1/constraints/xtc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": 11
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
