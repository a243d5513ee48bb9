{
  "top": "spot_engine",
  "files": [
    "rtl/spot_pkg.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/beam.sv",
    "rtl/bit_window.sv",
    "rtl/clock_div2.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/core_reset_ctrl.sv",
    "rtl/dither.sv",
    "rtl/mbist.sv",
    "rtl/mesh_interp.sv",
    "rtl/mesh_store.sv",
    "rtl/out_format.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/residue_link.sv",
    "rtl/residue_store.sv",
    "rtl/spot_engine.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/strip_fill.sv",
    "rtl/sweep_seq.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "strip_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_strip_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spot_engine_tb",
    "files": [
      "tb/axi_lite_master.sv",
      "tb/strip_driver.sv",
      "tb/pixel_monitor.sv",
      "tb/spot_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_core_quiet",
      "+test=reset_strip",
      "+test=reset_reg",
      "+test=bist",
      "+test=mesh_write",
      "+test=strip_errors",
      "+test=late_line",
      "+test=idle",
      "+test=registers",
      "+test=workload_trim"
    ],
    "defines": [
      "BENCH_CASES=\"build/trim/src/tests/cases\""
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spot_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": 2048
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
