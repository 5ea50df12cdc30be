{
  "top": "omolon_l1i",
  "files": [
    "build/eco/source/rtl/l1i_sram_256x128.sv",
    "build/eco/source/rtl/l1i_sram_256x64.sv",
    "build/eco/source/rtl/l1i_sram_128x64.sv",
    "build/eco/source/rtl/l1i_clock_gate.sv",
    "build/eco/source/rtl/l1i_predecode.sv",
    "build/eco/source/rtl/l1i_state.sv",
    "build/eco/source/rtl/l1i_fetch_queue.sv",
    "build/eco/source/rtl/l1i_lookup.sv",
    "build/eco/source/rtl/l1i_miss.sv",
    "build/eco/source/rtl/l1i_snoop.sv",
    "build/eco/source/rtl/l1i_csr.sv",
    "build/eco/source/rtl/omolon_l1i.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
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
      "build/eco/source/tb/l1i_reference.sv",
      "build/eco/source/tb/omolon_l1i_tb.sv"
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
  "model": "build/eco/source/tb/l1i_reference.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
