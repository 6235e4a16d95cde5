{
  "top": "bothwell_md",
  "files": [
    "rtl/md_sync.sv",
    "rtl/md_reset_sync.sv",
    "rtl/md_clock_gate.sv",
    "rtl/md_sram_hi.sv",
    "rtl/md_sram_lo.sv",
    "rtl/md_store.sv",
    "rtl/md_fill.sv",
    "rtl/md_seq_pick.sv",
    "rtl/md_seq.sv",
    "rtl/md_fetch.sv",
    "rtl/md_lane.sv",
    "rtl/md_reduce.sv",
    "rtl/md_cost.sv",
    "rtl/md_regs.sv",
    "rtl/md_regport.sv",
    "rtl/bothwell_md.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "rclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bothwell_md_tb",
    "files": [
      "tb/bothwell_md_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=limits",
      "+test=errors",
      "+test=order",
      "+test=backpressure",
      "+test=regs",
      "+test=rst_core",
      "+test=rst_reg",
      "+test=rst_both",
      "+test=enable",
      "+test=shift"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bothwell_md.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bothwell_md/config.mk",
    "sdc": [
      "constraints/bothwell_md_clocks_func.sdc",
      "constraints/bothwell_md_func_case.sdc",
      "constraints/bothwell_md_electrical.sdc",
      "constraints/bothwell_md_ports_func.sdc",
      "constraints/bothwell_md_resets_func.sdc",
      "constraints/bothwell_md_crossings.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
