{
  "top": "tpe_top",
  "files": [
    "build/eco2/rtl/tpe_pkg.sv",
    "build/eco2/rtl/tpe_clock_gate.sv",
    "build/eco2/rtl/tpe_sram_256x64.sv",
    "build/eco2/rtl/tpe_sram_256x128.sv",
    "build/eco2/rtl/tpe_sram_64x256.sv",
    "build/eco2/rtl/tpe_slice_ingress.sv",
    "build/eco2/rtl/tpe_slice_scoreboard.sv",
    "build/eco2/rtl/tpe_slice_counter.sv",
    "build/eco2/rtl/tpe_slice_defer.sv",
    "build/eco2/rtl/tpe_slice_egress.sv",
    "build/eco2/rtl/tpe_slice_cfg.sv",
    "build/eco2/rtl/tpe_slice.sv",
    "build/eco2/rtl/tpe_sync.sv",
    "build/eco2/rtl/tpe_reset_sync.sv",
    "build/eco2/rtl/tpe_station.sv",
    "build/eco2/rtl/tpe_io_south.sv",
    "build/eco2/rtl/tpe_dispatch.sv",
    "build/eco2/rtl/tpe_merge.sv",
    "build/eco2/rtl/tpe_revision.sv",
    "build/eco2/rtl/tpe_ahb_slave.sv",
    "build/eco2/rtl/tpe_cdc_bridge.sv",
    "build/eco2/rtl/tpe_cfg.sv",
    "build/eco2/rtl/tpe_top.sv"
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
      "build/eco2/tb/tpe_top_tb.sv"
    ],
    "inc": [],
    "defines": {
      "TPE_REVISION": "8'h03",
      "TPE_CASES": "\"build/eco2/tests/cases/\""
    },
    "data": [
      "build/eco2/tests/cases"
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
  "model": "build/eco2/model/tpe_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "tpe_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tpe_top/config.tcl",
    "sdc": [
      "constraints/tpe_top.func.sdc"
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
