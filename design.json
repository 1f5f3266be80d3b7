{
  "top": "ssl_chip",
  "files": [
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_triout.sv",
    "rtl/pad_analog.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_bit.sv",
    "rtl/scan_enable_gate.sv",
    "rtl/quarter_cosine.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_64x64.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/clk_rst.sv",
    "rtl/pdm_rx.sv",
    "rtl/cic_decim.sv",
    "rtl/hb_fir.sv",
    "rtl/sample_store.sv",
    "rtl/tdm_tx.sv",
    "rtl/fft_engine.sv",
    "rtl/cordic_polar.sv",
    "rtl/vad.sv",
    "rtl/phase_store.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_engine.sv",
    "rtl/plane_update.sv",
    "rtl/peak_search.sv",
    "rtl/regs.sv",
    "rtl/spi_slave.sv",
    "rtl/jtag_tap.sv",
    "rtl/ssl_core.sv",
    "rtl/ssl_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_in",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "ssl_tb",
    "files": [
      "tb/ssl_tb_pkg.sv",
      "tb/spi_master.sv",
      "tb/jtag_driver.sv",
      "tb/pdm_mics.sv",
      "tb/tdm_receiver.sv",
      "tb/ssl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spi",
      "+test=reset_core",
      "+test=reset_spi",
      "+test=reset_jtag",
      "+test=jtag",
      "+test=bist_mid_search",
      "+test=tone",
      "+test=silence",
      "+test=loud",
      "+test=irq_voice"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ssl_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ssl_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_hop_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Robust Sound Localization in 0.18 um CMOS"
    ]
  }
}
