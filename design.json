{
  "top": "crag_tpf",
  "files": [
    "rtl/crag_pkg.sv",
    "rtl/crag_[!p]*.sv"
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
    "sync": false
  },
  "bench": {
    "top": "crag_tpf_tb",
    "files": [
      "tb/crag_model_pkg.sv",
      "tb/crag_tpf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
    "fakeram_256x128",
    "crag_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/crag_tpf/config.mk",
    "sdc": [
      "constraints/crag_tpf/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_prefetches_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
