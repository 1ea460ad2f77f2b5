{
  "top": "gxb_slice",
  "files": [
    "build/eco/rtl/gxb_clock_gate.v",
    "build/eco/rtl/gxb_sram_256x64.v",
    "build/eco/rtl/gxb_slice_input.v",
    "build/eco/rtl/gxb_bank.v",
    "build/eco/rtl/gxb_return_xbar.v",
    "build/eco/rtl/gxb_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gxb_tb",
    "files": [
      "build/eco/rtl/gxb_sync.v",
      "build/eco/rtl/gxb_reset_sync.v",
      "build/eco/rtl/gxb_regfile_128x64.v",
      "build/eco/rtl/gxb_desc_table.v",
      "build/eco/rtl/gxb_ingress.v",
      "build/eco/rtl/gxb_request_fifo.v",
      "build/eco/rtl/gxb_engine_credits.v",
      "build/eco/rtl/gxb_bind_arbiter.v",
      "build/eco/rtl/gxb_request_decode.v",
      "build/eco/rtl/gxb_bank_credits.v",
      "build/eco/rtl/gxb_issue_register.v",
      "build/eco/rtl/gxb_frontend.v",
      "build/eco/rtl/gxb_due_pipe.v",
      "build/eco/rtl/gxb_result_table.v",
      "build/eco/rtl/gxb_merge.v",
      "build/eco/rtl/gxb_apb.v",
      "build/eco/rtl/gxb_apb_core.v",
      "build/eco/rtl/gxb_top.v",
      "tb/gxb_ref_model.sv",
      "tb/gxb_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=straddle",
      "+test=coalesce",
      "+test=conflicts",
      "+test=errors",
      "+test=ring_full",
      "+test=apb",
      "+test=resets",
      "+test=late",
      "+test=random +seed=7",
      "+test=framing",
      "+test=hotspot"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/gxb_ref_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/gxb_slice.tcl",
    "sdc": [
      "constraints/gxb_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_loads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
