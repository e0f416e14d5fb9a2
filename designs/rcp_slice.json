{
  "top": "rcp_slice",
  "files": [
    "rtl/common/rcp_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_1r1w_128x64.sv",
    "rtl/slice/*.sv"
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
    "top": "rcp_tb",
    "files": [
      "rtl/common/reset_sync.sv",
      "rtl/common/sync_2ff.sv",
      "rtl/top/*.sv",
      "tb/rcp_model.sv",
      "tb/rcp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice0",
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
  "model": "tb/rcp_model.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "models/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rcp_slice/config.mk",
    "sdc": [
      "sdc/rcp_slice.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
