{
  "top": "dpc_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/mast/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpc_top_tb",
    "files": [
      "tb/dpc_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=rule_break +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_cfg +seed=4",
      "+test=reset_min +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=cfg_sweep +seed=6",
      "+test=trains +seed=7",
      "+test=delays +seed=8",
      "+test=window +seed=9",
      "+test=srs_reset +seed=10",
      "+test=ru_stall +seed=11",
      "+test=slots +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpc_model",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x28",
    "dpc_mast"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpc_top.mk",
    "sdc": [
      "constraints/dpc_top.sdc"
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
