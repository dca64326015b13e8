{
  "top": "tcr_core",
  "files": [
    "build/eco/tree/rtl/acq_accum.v",
    "build/eco/tree/rtl/acq_array.v",
    "build/eco/tree/rtl/acq_corr.v",
    "build/eco/tree/rtl/acq_ctrl.v",
    "build/eco/tree/rtl/acq_engine.v",
    "build/eco/tree/rtl/acq_feed.v",
    "build/eco/tree/rtl/adc_capture.v",
    "build/eco/tree/rtl/async_fifo.v",
    "build/eco/tree/rtl/bch_decode.v",
    "build/eco/tree/rtl/clock_gate.v",
    "build/eco/tree/rtl/clock_mux.v",
    "build/eco/tree/rtl/cltu_search.v",
    "build/eco/tree/rtl/cmd_port.v",
    "build/eco/tree/rtl/code_port.v",
    "build/eco/tree/rtl/dc_remove.v",
    "build/eco/tree/rtl/decimate.v",
    "build/eco/tree/rtl/frame_engine.v",
    "build/eco/tree/rtl/input_chain.v",
    "build/eco/tree/rtl/loop_engine.v",
    "build/eco/tree/rtl/mul16.v",
    "build/eco/tree/rtl/reg_bank.v",
    "build/eco/tree/rtl/reset_sync.v",
    "build/eco/tree/rtl/ring_ctrl.v",
    "build/eco/tree/rtl/snapshot_ctrl.v",
    "build/eco/tree/rtl/spi_slave.v",
    "build/eco/tree/rtl/sram_sp.v",
    "build/eco/tree/rtl/strobe_out.v",
    "build/eco/tree/rtl/sync_2ff.v",
    "build/eco/tree/rtl/tcr_core.v",
    "build/eco/tree/rtl/track_engine.v",
    "build/eco/tree/rtl/trk_channel.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "adc_clk",
      "period_ns": 81.46,
      "target_ns": 81.46
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tcr_tb",
    "instance": "dut.u_core",
    "files": [
      "build/eco/tree/rtl/tcr_chip.v",
      "build/eco/tree/rtl/pad_in.v",
      "build/eco/tree/rtl/pad_out.v",
      "build/eco/tree/tb/tcr_source.sv",
      "build/eco/tree/tb/tcr_cmd_sink.sv",
      "build/eco/tree/tb/tcr_checker.sv",
      "build/eco/tree/tb/tcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tree/tests/cases"
    ],
    "plusargs": [
      "+test=regs",
      "+test=workload",
      "+test=acq",
      "+test=acq_limits",
      "+test=cltu",
      "+test=fullscale_track",
      "+test=frame",
      "+test=resets",
      "+test=loops",
      "+test=test_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/tree/model/tcr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/eco.mk",
    "sdc": [
      "constraints/tcr_core.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
