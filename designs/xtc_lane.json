{
  "top": "xtc_lane",
  "files": [
    "rtl/common/xtc_clock_gate.sv",
    "rtl/common/xtc_reset_sync.sv",
    "rtl/common/xtc_sram_1024x16.sv",
    "rtl/common/xtc_sram_2048x64.sv",
    "rtl/common/xtc_sync.sv",
    "rtl/lane/xtc_lane.sv",
    "rtl/lane/xtc_lane_access.sv",
    "rtl/lane/xtc_lane_mac.sv",
    "rtl/lane/xtc_lane_row_fifo.sv",
    "rtl/lane/xtc_lane_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.428,
      "target_ns": 11.428
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "xtc_tb",
    "files": [
      "rtl/common/xtc_clock_gate.sv",
      "rtl/common/xtc_reset_sync.sv",
      "rtl/common/xtc_sram_1024x16.sv",
      "rtl/common/xtc_sram_2048x64.sv",
      "rtl/common/xtc_sync.sv",
      "rtl/top/xtc_align.sv",
      "rtl/top/xtc_band.sv",
      "rtl/top/xtc_broadcast.sv",
      "rtl/top/xtc_clear.sv",
      "rtl/top/xtc_crossbar.sv",
      "rtl/top/xtc_error_store.sv",
      "rtl/top/xtc_history.sv",
      "rtl/top/xtc_input_stage.sv",
      "rtl/top/xtc_pass_pipe.sv",
      "rtl/top/xtc_regs.sv",
      "rtl/top/xtc_return.sv",
      "rtl/top/xtc_ring_bridge.sv",
      "rtl/top/xtc_ring_slave.sv",
      "rtl/top/xtc_sign_flags.sv",
      "rtl/top/xtc_version_straps.sv",
      "rtl/top/xtc_top.sv",
      "tb/xtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "model/xtc_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xtc_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
