{
  "top": "twr_top",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "twr_tb",
    "files": [
      "model/twr_model.sv",
      "tb/fakeram_256x64.sv",
      "tb/twr_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=split +seed=2",
      "+test=order +seed=3",
      "+test=reset +seed=4 +verilator+rand+reset+2",
      "+test=reset_cdc +seed=5",
      "+test=apb +seed=6",
      "+test=bist +seed=7",
      "+test=bist_fault +seed=8 +sram_stuck",
      "+test=review +seed=9",
      "+test=random +seed=10",
      "+test=local +seed=11",
      "+test=ingress +seed=12"
    ],
    "timescale": "1ns/1ps",
    "seconds": 16
  },
  "spec": "doc/spec.rst",
  "model": "model/twr_model.sv",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "tb/fakeram_256x64.sv"
    },
    {
      "name": "twr_slice"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/twr_top/config.mk",
    "sdc": [
      "constraints/twr_top_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
