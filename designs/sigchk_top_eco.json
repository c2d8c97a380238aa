{
  "top": "sigchk_top",
  "files": [
    "build/eco_src/rtl/lib/*.v",
    "build/eco_src/rtl/cam/*.v",
    "build/eco_src/rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "hclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_ref",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "clk_test",
      "period_ns": 40,
      "target_ns": 40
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
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sigchk_tb",
    "files": [
      "build/eco_src/tb/sigchk_model_pkg.sv",
      "build/eco_src/tb/sigchk_isp_pkg.sv",
      "build/eco_src/tb/sigchk_tb_if.sv",
      "build/eco_src/tb/sigchk_test_pkg.sv",
      "build/eco_src/tb/sigchk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_alone",
      "+test=reset_sweep +verilator+rand+reset+2",
      "+test=restart",
      "+test=lock_fault",
      "+test=ahb",
      "+test=narrow",
      "+test=tall",
      "+test=commit",
      "+test=faults",
      "+test=events",
      "+test=scan"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco_src/tb/sigchk_model_pkg.sv",
  "macros": [
    "pll130",
    "sigchk_cam",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/sigchk_top.tcl",
    "sdc": [
      "constraints/sigchk_top.func.sdc"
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
