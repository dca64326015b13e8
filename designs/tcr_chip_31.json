{
  "top": "tcr_chip",
  "files": [
    "build/snapshot/tree/rtl/*.v"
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
    "files": [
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
    "tcr_core",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/snapshot.mk",
    "sdc": [
      "constraints/tcr_chip_140.func.sdc"
    ]
  },
  "goal": {
    "figure": "acq_correlator_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
