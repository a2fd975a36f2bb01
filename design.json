{
  "top": "rca",
  "files": [
    "rtl/rca_pkg.sv",
    "rtl/rca_clock_gate.sv",
    "rtl/rca_sync.sv",
    "rtl/rca_reset_sync.sv",
    "rtl/rca_sram_256x64.sv",
    "rtl/rca_sram_256x128.sv",
    "rtl/rca_handshake.sv",
    "rtl/rca_log2.sv",
    "rtl/rca_estimator.sv",
    "rtl/rca_store.sv",
    "rtl/rca_gram.sv",
    "rtl/rca_lane.sv",
    "rtl/rca_decision.sv",
    "rtl/rca_sequencer.sv",
    "rtl/rca_ahb.sv",
    "rtl/rca.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.893,
      "target_ns": 0.893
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
      "sync": false
    }
  ],
  "bench": {
    "top": "rca_tb",
    "files": [
      "model/rca_model_pkg.sv",
      "tb/rca_tb_pkg.sv",
      "tb/rca_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=contention",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=abort",
      "+test=config",
      "+test=gating",
      "+test=subband",
      "+test=baseline",
      "+test=extremes",
      "+test=decision",
      "+test=ahb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rca_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rca_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decision_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
