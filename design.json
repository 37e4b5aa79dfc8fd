{
  "top": "dms_eye",
  "files": [
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_512x64.v",
    "rtl/cdc_handshake.v",
    "rtl/result_port.v",
    "rtl/ahb_regs.v",
    "rtl/core_ctrl.v",
    "rtl/stream_frame_check.v",
    "rtl/plane_ingest.v",
    "rtl/eye_resampler.v",
    "rtl/integral_builder.v",
    "rtl/cascade_lane.v",
    "rtl/cascade_sequencer.v",
    "rtl/window_select.v",
    "rtl/cascade_engine.v",
    "rtl/pupil_gradient.v",
    "rtl/iris_projection.v",
    "rtl/pupil_lane.v",
    "rtl/pupil_fit.v",
    "rtl/gaze_classifier.v",
    "rtl/dms_eye.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dms_eye_tb",
    "files": [
      "tb/dms_eye_port_checker.sv",
      "tb/dms_eye_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +pupil_lanes=4",
      "+test=cases",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=stream_errors",
      "+test=backpressure",
      "+test=table_busy",
      "+test=budget",
      "+test=commit_torn"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dms_eye_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
