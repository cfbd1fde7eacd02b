{
  "top": "dmem",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.156,
      "target_ns": 1.156
    },
    {
      "port": "csr_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmem_tb",
    "files": [
      "tb/dmem_tb_pkg.sv",
      "tb/dmem_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=conflicts",
      "+test=dma",
      "+test=csr_watermark",
      "+test=core_reset",
      "+test=csr_reset",
      "+test=random",
      "+test=bank_pairs",
      "+test=drain_age"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/dmem_tb.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dmem.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_accesses_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "XiangShan, LoadUnit, stages 1 and 2"
    ]
  }
}
