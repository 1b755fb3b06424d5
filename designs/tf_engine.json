{
  "top": "tf_engine",
  "files": [
    "rtl/tf_sram_sp.sv",
    "rtl/tf_sram_tp.sv",
    "rtl/tf_reset_sync.sv",
    "rtl/tf_mbist.sv",
    "rtl/tf_mul16.sv",
    "rtl/tf_recip.sv",
    "rtl/tf_kalman_lane.sv",
    "rtl/tf_prune.sv",
    "rtl/tf_hyp_store.sv",
    "rtl/tf_hit_buffer.sv",
    "rtl/tf_ingress.sv",
    "rtl/tf_engine_regs.sv",
    "rtl/tf_hyp_manager.sv",
    "rtl/tf_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_main",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_main_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tf_top_tb",
    "files": [
      "rtl/tf_clock_gate.sv",
      "rtl/tf_clock_mux.sv",
      "rtl/tf_sync.sv",
      "rtl/tf_pipeline.sv",
      "rtl/tf_clk_rst.sv",
      "rtl/tf_calib.sv",
      "rtl/tf_dispatch.sv",
      "rtl/tf_merge.sv",
      "rtl/tf_cfg_port.sv",
      "rtl/tf_regs.sv",
      "rtl/tf_tap.sv",
      "rtl/tf_top.sv",
      "tb/tf_tb_pkg.sv",
      "tb/tf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=overflow",
      "+test=regs",
      "+test=reset_main",
      "+test=reset_cfg",
      "+test=reset_test",
      "+test=reset_all +seed=3",
      "+test=bist_reg",
      "+test=bist_tap",
      "+test=params"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tf_engine/settings.tcl",
    "sdc": [
      "constraints/tf_engine_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
