{
  "top": "tpe_top",
  "files": [
    "rtl/tpe_pkg.sv",
    "rtl/tpe_clock_gate.sv",
    "rtl/tpe_sram_256x64.sv",
    "rtl/tpe_sram_256x128.sv",
    "rtl/tpe_sram_64x256.sv",
    "rtl/tpe_slice_ingress.sv",
    "rtl/tpe_slice_scoreboard.sv",
    "rtl/tpe_slice_counter.sv",
    "rtl/tpe_slice_defer.sv",
    "rtl/tpe_slice_egress.sv",
    "rtl/tpe_slice_cfg.sv",
    "rtl/tpe_slice.sv",
    "rtl/tpe_sync.sv",
    "rtl/tpe_reset_sync.sv",
    "rtl/tpe_station.sv",
    "rtl/tpe_io_south.sv",
    "rtl/tpe_dispatch.sv",
    "rtl/tpe_merge.sv",
    "rtl/tpe_revision.sv",
    "rtl/tpe_ahb_slave.sv",
    "rtl/tpe_cdc_bridge.sv",
    "rtl/tpe_cfg.sv",
    "rtl/tpe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tpe_top_tb",
    "files": [
      "tb/tpe_top_tb.sv"
    ],
    "inc": [],
    "defines": {
      "TPE_REVISION": "8'h05"
    },
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=arrivals",
      "+test=counters",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=credits",
      "+test=model_cases",
      "+test=resend",
      "+test=resend_mix"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tpe_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "tpe_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tpe_top/config.tcl",
    "sdc": [
      "constraints/tpe_top_1ghz.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_arrival_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
