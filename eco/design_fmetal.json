{
  "top": "iseo_tcn",
  "files": [
    "build/fmetal/src/rtl/iseo_reset_sync.sv",
    "build/fmetal/src/rtl/iseo_clock_gate.sv",
    "build/fmetal/src/rtl/iseo_engine_gate.sv",
    "build/fmetal/src/rtl/iseo_hist_bank.sv",
    "build/fmetal/src/rtl/iseo_weight_bank.sv",
    "build/fmetal/src/rtl/iseo_axi_slave.sv",
    "build/fmetal/src/rtl/iseo_regs.sv",
    "build/fmetal/src/rtl/iseo_ingress.sv",
    "build/fmetal/src/rtl/iseo_bank_alloc.sv",
    "build/fmetal/src/rtl/iseo_tap_agu.sv",
    "build/fmetal/src/rtl/iseo_gather.sv",
    "build/fmetal/src/rtl/iseo_mac.sv",
    "build/fmetal/src/rtl/iseo_requant.sv",
    "build/fmetal/src/rtl/iseo_writeback.sv",
    "build/fmetal/src/rtl/iseo_sequencer.sv",
    "build/fmetal/src/rtl/iseo_tcn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "aclk",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iseo_tcn_tb",
    "files": [
      "build/fmetal/src/tb/iseo_tcn_tb_pkg.sv",
      "build/fmetal/src/tb/iseo_tcn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=registers",
      "+test=networks",
      "+test=config_error",
      "+test=edges",
      "+test=ordering",
      "+test=results_sent",
      "+test=residual"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/fmetal/src/model/iseo_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/iseo_tcn_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mac_busy_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
