{
  "top": "dhf",
  "files": [
    "rtl/dhf.sv",
    "rtl/dhf_cam_in.sv",
    "rtl/dhf_clock_gate.sv",
    "rtl/dhf_fe_pace.sv",
    "rtl/dhf_l0_bank_half.sv",
    "rtl/dhf_merge.sv",
    "rtl/dhf_pull_parent.sv",
    "rtl/dhf_pull_quad.sv",
    "rtl/dhf_pull_stream.sv",
    "rtl/dhf_push.sv",
    "rtl/dhf_push_blend.sv",
    "rtl/dhf_push_eye.sv",
    "rtl/dhf_reg_port.sv",
    "rtl/dhf_regs.sv",
    "rtl/dhf_reset.sv",
    "rtl/dhf_scatter.sv",
    "rtl/dhf_sequencer.sv",
    "rtl/dhf_sram_128x64.sv",
    "rtl/dhf_sram_64x256.sv",
    "rtl/dhf_sync.sv",
    "rtl/dhf_warp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dhf_tb",
    "files": [
      "model/dhf_model.sv",
      "tb/dhf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=reset_phase",
      "+test=after_reset",
      "+test=reg_writes",
      "+test=extremes",
      "+test=drain",
      "+test=enable_clear",
      "+test=gaps"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dhf_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dhf_func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
