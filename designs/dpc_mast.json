{
  "top": "dpc_mast",
  "files": [
    "rtl/common/*.sv",
    "rtl/mast/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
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
    "top": "dpc_mast_tb",
    "files": [
      "tb/dpc_mast_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=window",
      "+test=long",
      "+test=stall",
      "+test=unaligned",
      "+test=short",
      "+test=slot",
      "+test=slot0",
      "+test=meet",
      "+test=order",
      "+test=restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpc_model",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpc_mast.mk",
    "sdc": [
      "constraints/dpc_mast.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ru_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
