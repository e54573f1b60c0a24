{
  "top": "dfs_detector",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sample_fifo.sv",
    "rtl/pfb_filter.sv",
    "rtl/fft8.sv",
    "rtl/bin_power.sv",
    "rtl/noise_floor.sv",
    "rtl/band_detect.sv",
    "rtl/pulse_detector.sv",
    "rtl/pulse_log.sv",
    "rtl/hist_bank.sv",
    "rtl/hist_update.sv",
    "rtl/hist_search.sv",
    "rtl/reg_block.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/dfs_detector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "adc_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "dfs_detector_tb",
    "files": [
      "tb/dfs_detector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=update",
      "+test=blanking +seed=4",
      "+test=resets +seed=1",
      "+test=reset_sweep +seed=2",
      "+test=mbist +seed=3",
      "+test=burst +seed=5",
      "+test=cases +cases=tones",
      "+test=cases +cases=tones_125 +period_ns=8.0",
      "+test=cases +cases=chirp,overlong",
      "+test=cases +cases=pri,window",
      "+test=cases +cases=gap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfs_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
