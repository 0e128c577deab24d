{
  "top": "rim",
  "files": [
    "rtl/rim_pkg.sv",
    "rtl/rim.sv",
    "rtl/rim_cg.sv",
    "rtl/rim_cmac.sv",
    "rtl/rim_cordic.sv",
    "rtl/rim_dechirp.sv",
    "rtl/rim_eng.sv",
    "rtl/rim_envdet.sv",
    "rtl/rim_fft.sv",
    "rtl/rim_fft_bfly.sv",
    "rtl/rim_fft_peak.sv",
    "rtl/rim_fft_twiddle.sv",
    "rtl/rim_nco.sv",
    "rtl/rim_newton.sv",
    "rtl/rim_pipe.sv",
    "rtl/rim_rawport.sv",
    "rtl/rim_ring.sv",
    "rtl/rim_rst_sync.sv",
    "rtl/rim_seq.sv",
    "rtl/rim_sram_bank.sv",
    "rtl/rim_sram_raw.sv",
    "rtl/rim_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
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
    "top": "rim_tb",
    "files": [
      "tb/rim_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rotations",
      "+test=spacing",
      "+test=config",
      "+test=detector",
      "+test=lengths",
      "+test=multi",
      "+test=framing",
      "+test=reset",
      "+test=peak",
      "+test=reset_commit",
      "+test=reset_status"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "spec/rim.rst",
  "model": "model/rim_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/rim.sdc"
    ]
  },
  "goal": {
    "figure": "bench_engine_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}