{
  "top": "twr_slice",
  "files": [
    "rtl/twr_clock_gate.sv",
    "rtl/twr_sram_256x64.sv",
    "rtl/twr_l2r_stage.sv",
    "rtl/twr_mbist.sv",
    "rtl/twr_window.sv",
    "rtl/twr_xbuf.sv",
    "rtl/twr_xport.sv",
    "rtl/twr_ingress.sv",
    "rtl/twr_packer.sv",
    "rtl/twr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "twr_tb",
    "files": [
      "rtl/twr_sync.sv",
      "rtl/twr_reset.sv",
      "rtl/twr_cfg_cdc.sv",
      "rtl/twr_apb_regs.sv",
      "rtl/twr_test_ctrl.sv",
      "rtl/twr_token_alloc.sv",
      "rtl/twr_xbar.sv",
      "rtl/twr_top.sv",
      "model/twr_model.sv",
      "tb/fakeram_256x64.sv",
      "tb/twr_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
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
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/twr_slice/config.mk",
    "sdc": [
      "constraints/twr_slice_flow.sdc"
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
