{
  "top": "bothwell_array",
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
    "rtl/bothwell_md.sv",
    "rtl/bothwell_array.sv"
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
    "top": "bothwell_array_tb",
    "files": [
      "tb/bothwell_array_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=feed",
      "+test=traffic",
      "+test=control",
      "+test=registers",
      "+test=queues",
      "+test=resets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bothwell_md.py",
  "macros": [
    "bothwell_md",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/bothwell_array_clocks_func.sdc",
      "constraints/bothwell_array_func_case.sdc",
      "constraints/bothwell_array_electrical.sdc",
      "constraints/bothwell_array_arrival.sdc",
      "constraints/bothwell_array_ports_func.sdc",
      "constraints/bothwell_array_resets.sdc"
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
