{
  "top": "rcp_top",
  "files": [
    "build/eco15/src/rtl/common/rcp_pkg.sv",
    "build/eco15/src/rtl/common/clock_gate.sv",
    "build/eco15/src/rtl/common/reset_sync.sv",
    "build/eco15/src/rtl/common/sram_1r1w_128x64.sv",
    "build/eco15/src/rtl/common/sync_2ff.sv",
    "build/eco15/src/rtl/slice/*.sv",
    "build/eco15/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rcp_tb",
    "files": [
      "build/eco15/src/tb/rcp_model.sv",
      "build/eco15/src/tb/rcp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=order",
      "+test=split",
      "+test=duplicate",
      "+test=overflow",
      "+test=credit",
      "+test=bist",
      "+test=bist +sram_fault=u_slice2.u_bank1.u_ram_hi.u_macro +sram_fault_kind=bridge",
      "+test=bist +sram_fault=u_macro",
      "+test=reset",
      "+test=cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco15/src/tb/rcp_model.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "build/eco15/src/models/fakeregfile_128x64.sv"
    },
    {
      "name": "rcp_slice",
      "model": null
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rcp_top/config.mk",
    "sdc": [
      "sdc/rcp_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_responses_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
