{
  "top": "vdec_core",
  "files": [
    "rtl/vdec_sync.sv",
    "rtl/vdec_clkgate.sv",
    "rtl/vdec_sram.sv",
    "rtl/vdec_dbf.sv",
    "rtl/vdec_dbf_edge.sv",
    "rtl/vdec_dbf_out.sv",
    "rtl/vdec_dbf_table.sv",
    "rtl/vdec_interp.sv",
    "rtl/vdec_interp_bst.sv",
    "rtl/vdec_interp_lane.sv",
    "rtl/vdec_mbist.sv",
    "rtl/vdec_mbrx.sv",
    "rtl/vdec_mvp.sv",
    "rtl/vdec_mvp_factor.sv",
    "rtl/vdec_mvp_scale.sv",
    "rtl/vdec_mvp_strength.sv",
    "rtl/vdec_ofmt.sv",
    "rtl/vdec_reset_stage.sv",
    "rtl/vdec_tmgr.sv",
    "rtl/vdec_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "vdec_tb",
    "files": [
      "rtl/vdec_ahb.sv",
      "rtl/vdec_cdc.sv",
      "rtl/vdec_clamp.sv",
      "rtl/vdec_link_state.sv",
      "rtl/vdec_linkctl.sv",
      "rtl/vdec_regs.sv",
      "rtl/vdec.sv",
      "model/vdec_model_pkg.sv",
      "tb/vdec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=mixed_fields",
      "+test=field_end",
      "+test=decoder_reset",
      "+test=fabric_reset",
      "+test=soft_reset_tile",
      "+test=soft_reset_links",
      "+test=registers",
      "+test=mbist",
      "+test=power_sequence",
      "+test=arithmetic"
    ],
    "instance": "dut.u_core"
  },
  "spec": "doc/spec.rst",
  "model": "model/vdec_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vdec_core/config.mk",
    "sdc": [
      "constraints/vdec_core.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_mb",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
