{
  "top": "gbb_corr",
  "files": [
    "rtl/gbb_pkg.sv",
    "rtl/gbb_corr.sv",
    "rtl/gbb_corr_flush.sv",
    "rtl/gbb_corr_lane.sv",
    "rtl/gbb_corr_nco.sv",
    "rtl/gbb_corr_snap.sv",
    "rtl/gbb_icg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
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
      "rtl/gbb_capture.sv",
      "rtl/gbb_cfg.sv",
      "rtl/gbb_clkmux.sv",
      "rtl/gbb_core.sv",
      "rtl/gbb_ctx.sv",
      "rtl/gbb_dump_queue.sv",
      "rtl/gbb_fit.sv",
      "rtl/gbb_fit_acc.sv",
      "rtl/gbb_fit_solve.sv",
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
      "rtl/havre_gbb.sv",
      "tb/havre_gbb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_core.u_corr",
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
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/gbb_corr.flow.sdc"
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
