{
  "top": "sigchk_cam",
  "files": [
    "rtl/lib/*.v",
    "rtl/cam/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_chk",
      "period_ns": 7.692,
      "target_ns": 7.692
    }
  ],
  "reset": {
    "port": "rst_chk_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sigchk_cam_tb",
    "files": [
      "tb/sigchk_model_pkg.sv",
      "tb/sigchk_isp_pkg.sv",
      "tb/sigchk_cam_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=link",
      "+test=limits",
      "+test=lag,lag_first_line",
      "+test=resets",
      "+test=config",
      "+test=scan",
      "+test=stall",
      "+test=overwrite",
      "+test=overwrite_again,overwrite_narrow,overwrite_queued_late",
      "+test=drop",
      "+test=overwrite_at_start"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/sigchk_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "pll130"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/sigchk_cam.tcl",
    "sdc": [
      "constraints/sigchk_cam.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A VHDL Implementation of BIST Technique in UART Design, section 6.6.2 (MISR)",
      "FPGA BIST modification program (comparison-based output response analyzers)"
    ]
  }
}
