{
  "top": "acp_slice",
  "files": [
    "rtl/common/acp_pkg.sv",
    "rtl/common/acp_mbist_collar.sv",
    "rtl/common/acp_sram_256x128.sv",
    "rtl/common/acp_sram_256x32.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "acp_tb",
    "files": [
      "rtl/common/acp_sram_256x64.sv",
      "rtl/common/acp_sync.sv",
      "rtl/common/acp_reset_sync.sv",
      "rtl/common/acp_clock_gate.sv",
      "rtl/top/*.sv",
      "tb/acp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "instance": "dut.u_slice0",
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
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acp_slice/config.mk",
    "sdc": [
      "flow/acp_slice/func.sdc"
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
