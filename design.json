{
  "top": "havre_gbb",
  "files": [
    "rtl/gbb_pkg.sv",
    "rtl/gbb_capture.sv",
    "rtl/gbb_cfg.sv",
    "rtl/gbb_clkmux.sv",
    "rtl/gbb_core.sv",
    "rtl/gbb_corr.sv",
    "rtl/gbb_corr_flush.sv",
    "rtl/gbb_corr_lane.sv",
    "rtl/gbb_corr_nco.sv",
    "rtl/gbb_corr_snap.sv",
    "rtl/gbb_ctx.sv",
    "rtl/gbb_dump_queue.sv",
    "rtl/gbb_fit.sv",
    "rtl/gbb_fit_acc.sv",
    "rtl/gbb_fit_solve.sv",
    "rtl/gbb_icg.sv",
    "rtl/gbb_if_link.sv",
    "rtl/gbb_loop.sv",
    "rtl/gbb_loop_mac.sv",
    "rtl/gbb_obs.sv",
    "rtl/gbb_out.sv",
    "rtl/gbb_ring.sv",
    "rtl/gbb_rst.sv",
    "rtl/gbb_sram_1p256x48.sv",
    "rtl/gbb_sram_1p256x64.sv",
    "rtl/gbb_sram_1p512x16.sv",
    "rtl/gbb_sram_2p256x32.sv",
    "rtl/gbb_sram_2p512x32.sv",
    "rtl/gbb_status.sv",
    "rtl/gbb_sum.sv",
    "rtl/gbb_sync.sv",
    "rtl/havre_gbb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "if_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "havre_gbb_tb",
    "files": [
      "tb/havre_gbb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=reset_core",
      "+test=reset_capture",
      "+test=reset_die",
      "+test=reset_all +seed=1",
      "+test=reset_all +seed=2",
      "+test=ring",
      "+test=channels",
      "+test=sums",
      "+test=time",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gbb_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "gbb_corr"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/havre_gbb.flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
