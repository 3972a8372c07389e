{
  "top": "ftk_tile",
  "files": [
    "rtl/ftk_pkg.sv",
    "rtl/ftk_tile.sv",
    "rtl/ftk_tile_corr.sv",
    "rtl/ftk_tile_ctx_file.sv",
    "rtl/ftk_tile_divide.sv",
    "rtl/ftk_tile_exp_table.sv",
    "rtl/ftk_tile_hash.sv",
    "rtl/ftk_tile_issue.sv",
    "rtl/ftk_tile_softargmax.sv",
    "rtl/ftk_tile_trk.sv",
    "rtl/ftk_tile_update.sv",
    "rtl/ftk_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ftk_tb",
    "files": [
      "rtl/ftk_pkg.sv",
      "rtl/ftk_top_pkg.sv",
      "rtl/ftk_cfg.sv",
      "rtl/ftk_cfg_crossing.sv",
      "rtl/ftk_reset_sync.sv",
      "rtl/ftk_sram_256x128.sv",
      "rtl/ftk_sram_256x64.sv",
      "rtl/ftk_sync.sv",
      "rtl/ftk_keep_reg.sv",
      "rtl/ftk_top.sv",
      "rtl/ftk_top_band.sv",
      "rtl/ftk_top_dispatch.sv",
      "rtl/ftk_top_feeder.sv",
      "rtl/ftk_top_frame.sv",
      "rtl/ftk_top_lists.sv",
      "rtl/ftk_top_reset.sv",
      "rtl/ftk_top_results.sv",
      "rtl/ftk_top_seed.sv",
      "rtl/ftk_top_slots.sv",
      "rtl/ftk_top_table.sv",
      "rtl/ftk_top_writeback.sv",
      "tb/ftk_tb_model.sv",
      "tb/ftk_tb_score.sv",
      "tb/ftk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=drop",
      "+test=turnover",
      "+test=early_sof",
      "+test=full_reject",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_resets +verilator+rand+reset+2",
      "+test=settings",
      "+test=cameras",
      "+test=stalls"
    ],
    "instance": "dut.g_tile[0].u_tile"
  },
  "spec": "doc/specification.rst",
  "model": "model/ftk_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ftk_tile/config.mk",
    "sdc": [
      "flow/ftk_tile.sdc"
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
