{
  "top": "vdec",
  "files": [
    "build/eco1/src/rtl/vdec_sync.sv",
    "build/eco1/src/rtl/vdec_clkgate.sv",
    "build/eco1/src/rtl/vdec_sram.sv",
    "build/eco1/src/rtl/vdec_dbf.sv",
    "build/eco1/src/rtl/vdec_dbf_edge.sv",
    "build/eco1/src/rtl/vdec_dbf_out.sv",
    "build/eco1/src/rtl/vdec_dbf_table.sv",
    "build/eco1/src/rtl/vdec_interp.sv",
    "build/eco1/src/rtl/vdec_interp_bst.sv",
    "build/eco1/src/rtl/vdec_interp_lane.sv",
    "build/eco1/src/rtl/vdec_mbist.sv",
    "build/eco1/src/rtl/vdec_mbrx.sv",
    "build/eco1/src/rtl/vdec_mvp.sv",
    "build/eco1/src/rtl/vdec_mvp_factor.sv",
    "build/eco1/src/rtl/vdec_mvp_scale.sv",
    "build/eco1/src/rtl/vdec_mvp_strength.sv",
    "build/eco1/src/rtl/vdec_ofmt.sv",
    "build/eco1/src/rtl/vdec_reset_stage.sv",
    "build/eco1/src/rtl/vdec_tmgr.sv",
    "build/eco1/src/rtl/vdec_core.sv",
    "build/eco1/src/rtl/vdec_ahb.sv",
    "build/eco1/src/rtl/vdec_cdc.sv",
    "build/eco1/src/rtl/vdec_clamp.sv",
    "build/eco1/src/rtl/vdec_link_state.sv",
    "build/eco1/src/rtl/vdec_linkctl.sv",
    "build/eco1/src/rtl/vdec_regs.sv",
    "build/eco1/src/rtl/vdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vdec_tb",
    "files": [
      "build/eco1/src/model/vdec_model_pkg.sv",
      "build/eco1/src/tb/vdec_tb.sv"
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
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/model/vdec_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "vdec_core"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vdec/config.mk",
    "sdc": [
      "constraints/vdec.sdc"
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
