{
  "top": "tcr_core",
  "files": [
    "rtl/acq_accum.v",
    "rtl/acq_array.v",
    "rtl/acq_corr.v",
    "rtl/acq_ctrl.v",
    "rtl/acq_engine.v",
    "rtl/acq_feed.v",
    "rtl/adc_capture.v",
    "rtl/async_fifo.v",
    "rtl/bch_decode.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/cltu_search.v",
    "rtl/cmd_port.v",
    "rtl/code_port.v",
    "rtl/dc_remove.v",
    "rtl/decimate.v",
    "rtl/frame_engine.v",
    "rtl/input_chain.v",
    "rtl/loop_engine.v",
    "rtl/mul16.v",
    "rtl/reg_bank.v",
    "rtl/reset_sync.v",
    "rtl/ring_ctrl.v",
    "rtl/snapshot_ctrl.v",
    "rtl/spi_slave.v",
    "rtl/sram_sp.v",
    "rtl/strobe_out.v",
    "rtl/sync_2ff.v",
    "rtl/tcr_core.v",
    "rtl/track_engine.v",
    "rtl/trk_channel.v"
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
      "rtl/tcr_chip.v",
      "rtl/pad_in.v",
      "rtl/pad_out.v",
      "tb/tcr_source.sv",
      "tb/tcr_cmd_sink.sv",
      "tb/tcr_checker.sv",
      "tb/tcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/tcr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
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
