{
  "top": "acp",
  "files": [
    "rtl/common/acp_pkg.sv",
    "rtl/common/acp_[!p]*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acp_tb",
    "files": [
      "tb/acp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=throughput",
      "+test=virus",
      "+test=random +seed=1",
      "+test=one_qp",
      "+test=window_edge",
      "+test=full",
      "+test=apb_traffic",
      "+test=bist",
      "+test=clk_reset",
      "+test=pclk_reset",
      "+test=review_cases",
      "+test=pi_sweep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/acp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "acp_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acp/config.mk",
    "sdc": [
      "flow/acp/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
