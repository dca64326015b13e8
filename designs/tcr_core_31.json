{
  "top": "tcr_core",
  "files": [
    "build/snapshot/tree/rtl/acq_accum.v",
    "build/snapshot/tree/rtl/acq_array.v",
    "build/snapshot/tree/rtl/acq_corr.v",
    "build/snapshot/tree/rtl/acq_ctrl.v",
    "build/snapshot/tree/rtl/acq_engine.v",
    "build/snapshot/tree/rtl/acq_feed.v",
    "build/snapshot/tree/rtl/adc_capture.v",
    "build/snapshot/tree/rtl/async_fifo.v",
    "build/snapshot/tree/rtl/bch_decode.v",
    "build/snapshot/tree/rtl/clock_gate.v",
    "build/snapshot/tree/rtl/clock_mux.v",
    "build/snapshot/tree/rtl/cltu_search.v",
    "build/snapshot/tree/rtl/cmd_port.v",
    "build/snapshot/tree/rtl/code_port.v",
    "build/snapshot/tree/rtl/dc_remove.v",
    "build/snapshot/tree/rtl/decimate.v",
    "build/snapshot/tree/rtl/frame_engine.v",
    "build/snapshot/tree/rtl/input_chain.v",
    "build/snapshot/tree/rtl/loop_engine.v",
    "build/snapshot/tree/rtl/mul16.v",
    "build/snapshot/tree/rtl/reg_bank.v",
    "build/snapshot/tree/rtl/reset_sync.v",
    "build/snapshot/tree/rtl/ring_ctrl.v",
    "build/snapshot/tree/rtl/snapshot_ctrl.v",
    "build/snapshot/tree/rtl/spi_slave.v",
    "build/snapshot/tree/rtl/sram_sp.v",
    "build/snapshot/tree/rtl/strobe_out.v",
    "build/snapshot/tree/rtl/sync_2ff.v",
    "build/snapshot/tree/rtl/tcr_core.v",
    "build/snapshot/tree/rtl/track_engine.v",
    "build/snapshot/tree/rtl/trk_channel.v"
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
      "build/snapshot/tree/rtl/tcr_chip.v",
      "build/snapshot/tree/rtl/pad_in.v",
      "build/snapshot/tree/rtl/pad_out.v",
      "build/snapshot/tree/tb/tcr_source.sv",
      "build/snapshot/tree/tb/tcr_cmd_sink.sv",
      "build/snapshot/tree/tb/tcr_checker.sv",
      "build/snapshot/tree/tb/tcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/snapshot/tree/tests/cases"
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
  "model": "build/snapshot/tree/model/tcr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/snapshot.mk",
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
