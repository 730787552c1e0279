{
  "top": "kmr_top",
  "files": [
    "rtl/kmr_pkg.sv",
    "rtl/kmr_clock_gate.sv",
    "rtl/kmr_reset_sync.sv",
    "rtl/kmr_sram_512x32.sv",
    "rtl/kmr_linebuf.sv",
    "rtl/kmr_stream_in.sv",
    "rtl/kmr_window.sv",
    "rtl/kmr_moment.sv",
    "rtl/kmr_coef.sv",
    "rtl/kmr_apply.sv",
    "rtl/kmr_morph.sv",
    "rtl/kmr_blur_adder.sv",
    "rtl/kmr_blur_clamp.sv",
    "rtl/kmr_blur.sv",
    "rtl/kmr_temporal.sv",
    "rtl/kmr_stream_out.sv",
    "rtl/kmr_csr.sv",
    "rtl/kmr_shadow.sv",
    "rtl/kmr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "ctl_clk",
      "period_ns": 26.667,
      "target_ns": 26.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kmr_tb",
    "files": [
      "tb/kmr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=size_change",
      "+test=line_errors",
      "+test=frame_errors",
      "+test=key_mismatch",
      "+test=prev_errors",
      "+test=first_frame",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=status_clear",
      "+test=params"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kmr_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow.mk",
    "sdc": [
      "constraints/kmr.sdc"
    ]
  },
  "goal": {
    "figure": "aspect_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
