{
  "top": "tcr_core",
  "files": [
    "build/lp/tree/rtl/acq_accum.v",
    "build/lp/tree/rtl/acq_array.v",
    "build/lp/tree/rtl/acq_corr.v",
    "build/lp/tree/rtl/acq_ctrl.v",
    "build/lp/tree/rtl/acq_engine.v",
    "build/lp/tree/rtl/acq_feed.v",
    "build/lp/tree/rtl/adc_capture.v",
    "build/lp/tree/rtl/async_fifo.v",
    "build/lp/tree/rtl/bch_decode.v",
    "build/lp/tree/rtl/clock_gate.v",
    "build/lp/tree/rtl/clock_mux.v",
    "build/lp/tree/rtl/cltu_search.v",
    "build/lp/tree/rtl/cmd_port.v",
    "build/lp/tree/rtl/code_port.v",
    "build/lp/tree/rtl/dc_remove.v",
    "build/lp/tree/rtl/decimate.v",
    "build/lp/tree/rtl/frame_engine.v",
    "build/lp/tree/rtl/input_chain.v",
    "build/lp/tree/rtl/loop_engine.v",
    "build/lp/tree/rtl/mul16.v",
    "build/lp/tree/rtl/reg_bank.v",
    "build/lp/tree/rtl/reset_sync.v",
    "build/lp/tree/rtl/ring_ctrl.v",
    "build/lp/tree/rtl/snapshot_ctrl.v",
    "build/lp/tree/rtl/spi_slave.v",
    "build/lp/tree/rtl/sram_sp.v",
    "build/lp/tree/rtl/strobe_out.v",
    "build/lp/tree/rtl/sync_2ff.v",
    "build/lp/tree/rtl/tcr_core.v",
    "build/lp/tree/rtl/track_engine.v",
    "build/lp/tree/rtl/trk_channel.v"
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
      "build/lp/tree/rtl/tcr_chip.v",
      "build/lp/tree/rtl/pad_in.v",
      "build/lp/tree/rtl/pad_out.v",
      "build/lp/tree/tb/tcr_source.sv",
      "build/lp/tree/tb/tcr_cmd_sink.sv",
      "build/lp/tree/tb/tcr_checker.sv",
      "build/lp/tree/tb/tcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lp/tree/tests/cases"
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
  "model": "build/lp/tree/model/tcr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lp.mk",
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
