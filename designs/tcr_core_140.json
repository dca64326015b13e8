{
  "top": "tcr_core",
  "files": [
    "build/speed/tree/rtl/acq_accum.v",
    "build/speed/tree/rtl/acq_array.v",
    "build/speed/tree/rtl/acq_corr.v",
    "build/speed/tree/rtl/acq_ctrl.v",
    "build/speed/tree/rtl/acq_engine.v",
    "build/speed/tree/rtl/acq_feed.v",
    "build/speed/tree/rtl/adc_capture.v",
    "build/speed/tree/rtl/async_fifo.v",
    "build/speed/tree/rtl/bch_decode.v",
    "build/speed/tree/rtl/clock_gate.v",
    "build/speed/tree/rtl/clock_mux.v",
    "build/speed/tree/rtl/cltu_search.v",
    "build/speed/tree/rtl/cmd_port.v",
    "build/speed/tree/rtl/code_port.v",
    "build/speed/tree/rtl/dc_remove.v",
    "build/speed/tree/rtl/decimate.v",
    "build/speed/tree/rtl/frame_engine.v",
    "build/speed/tree/rtl/input_chain.v",
    "build/speed/tree/rtl/loop_engine.v",
    "build/speed/tree/rtl/mul16.v",
    "build/speed/tree/rtl/reg_bank.v",
    "build/speed/tree/rtl/reset_sync.v",
    "build/speed/tree/rtl/ring_ctrl.v",
    "build/speed/tree/rtl/snapshot_ctrl.v",
    "build/speed/tree/rtl/spi_slave.v",
    "build/speed/tree/rtl/sram_sp.v",
    "build/speed/tree/rtl/strobe_out.v",
    "build/speed/tree/rtl/sync_2ff.v",
    "build/speed/tree/rtl/tcr_core.v",
    "build/speed/tree/rtl/track_engine.v",
    "build/speed/tree/rtl/trk_channel.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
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
      "build/speed/tree/rtl/tcr_chip.v",
      "build/speed/tree/rtl/pad_in.v",
      "build/speed/tree/rtl/pad_out.v",
      "build/speed/tree/tb/tcr_source.sv",
      "build/speed/tree/tb/tcr_cmd_sink.sv",
      "build/speed/tree/tb/tcr_checker.sv",
      "build/speed/tree/tb/tcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/speed/tree/tests/cases"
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
  "model": "build/speed/tree/model/tcr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/speed.mk",
    "sdc": [
      "constraints/tcr_core_140.func.sdc"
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
