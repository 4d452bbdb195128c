{
  "top": "crag_bank",
  "files": [
    "rtl/crag_pkg.sv",
    "rtl/crag_bank*.sv",
    "rtl/crag_sram_*.sv",
    "rtl/crag_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "crag_tpf_tb",
    "files": [
      "rtl/crag_[!bp]*.sv",
      "tb/crag_model_pkg.sv",
      "tb/crag_tpf_tb.sv"
    ],
    "instance": "dut.u_bank7",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=registers",
      "+test=reset_mid",
      "+test=reset_random +seed=3",
      "+test=reassign",
      "+test=backpressure",
      "+test=quota",
      "+test=evict",
      "+test=expiry",
      "+test=throttle",
      "+test=history"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/crag_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/crag_bank/config.mk",
    "sdc": [
      "constraints/crag_bank/func.sdc"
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
