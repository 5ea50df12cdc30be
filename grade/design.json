{
  "top": "omolon_l1i",
  "files": [
    "build/grade/source/rtl/l1i_sram_256x128.sv",
    "build/grade/source/rtl/l1i_sram_256x64.sv",
    "build/grade/source/rtl/l1i_sram_128x64.sv",
    "build/grade/source/rtl/l1i_clock_gate.sv",
    "build/grade/source/rtl/l1i_predecode.sv",
    "build/grade/source/rtl/l1i_state.sv",
    "build/grade/source/rtl/l1i_fetch_queue.sv",
    "build/grade/source/rtl/l1i_lookup.sv",
    "build/grade/source/rtl/l1i_miss.sv",
    "build/grade/source/rtl/l1i_snoop.sv",
    "build/grade/source/rtl/l1i_csr.sv",
    "build/grade/source/rtl/omolon_l1i.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "omolon_l1i_tb",
    "files": [
      "build/grade/source/tb/l1i_reference.sv",
      "build/grade/source/tb/omolon_l1i_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset+cfg_reset",
      "+test=flush",
      "+test=control",
      "+test=parity_log",
      "+test=squash",
      "+test=joins",
      "+test=predecode",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=models"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/grade/source/tb/l1i_reference.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grade/config.mk",
    "sdc": [
      "grade/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Prophet: A Speculative Multi-threading Execution Model with Architectural Support Based on CMP"
    ]
  }
}
