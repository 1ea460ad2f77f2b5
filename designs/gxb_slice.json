{
  "top": "gxb_slice",
  "files": [
    "rtl/gxb_clock_gate.v",
    "rtl/gxb_sram_256x64.v",
    "rtl/gxb_slice_input.v",
    "rtl/gxb_bank.v",
    "rtl/gxb_return_xbar.v",
    "rtl/gxb_slice.v"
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
      "rtl/gxb_sync.v",
      "rtl/gxb_reset_sync.v",
      "rtl/gxb_regfile_128x64.v",
      "rtl/gxb_desc_table.v",
      "rtl/gxb_ingress.v",
      "rtl/gxb_request_fifo.v",
      "rtl/gxb_engine_credits.v",
      "rtl/gxb_bind_arbiter.v",
      "rtl/gxb_request_decode.v",
      "rtl/gxb_bank_credits.v",
      "rtl/gxb_issue_register.v",
      "rtl/gxb_frontend.v",
      "rtl/gxb_due_pipe.v",
      "rtl/gxb_result_table.v",
      "rtl/gxb_merge.v",
      "rtl/gxb_apb.v",
      "rtl/gxb_apb_core.v",
      "rtl/gxb_top.v",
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
