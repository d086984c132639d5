{
  "top": "kilkee_zenc",
  "files": [
    "rtl/zenc_pkg.sv",
    "rtl/zenc_tables_pkg.sv",
    "rtl/zenc_sram_1rw.sv",
    "rtl/zenc_sram_1r1w.sv",
    "rtl/zenc_clock_gate.sv",
    "rtl/zenc_sync.sv",
    "rtl/zenc_reset_sync.sv",
    "rtl/zenc_apb.sv",
    "rtl/zenc_hist_lane.sv",
    "rtl/zenc_input.sv",
    "rtl/zenc_fse_ncount.sv",
    "rtl/zenc_fse_build.sv",
    "rtl/zenc_huf_build.sv",
    "rtl/zenc_cost.sv",
    "rtl/zenc_huf_lane.sv",
    "rtl/zenc_seq_enc.sv",
    "rtl/zenc_out.sv",
    "rtl/kilkee_zenc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zenc_tb",
    "files": [
      "tb/zenc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=modes",
      "+test=decline",
      "+test=overflow",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_hist",
      "+test=apb",
      "+test=backtoback",
      "+test=workload",
      "+test=paced",
      "+test=reset_copy"
    ],
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "model/zenc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/kilkee_zenc_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
