{
  "top": "lesath_nlec",
  "files": [
    "rtl/nlec_sync.sv",
    "rtl/nlec_clock_gate.sv",
    "rtl/nlec_sram_64x64.sv",
    "rtl/nlec_sram_128x64.sv",
    "rtl/nlec_delay_line.sv",
    "rtl/nlec_table_unit.sv",
    "rtl/nlec_volterra.sv",
    "rtl/nlec_estimate.sv",
    "rtl/nlec_lane.sv",
    "rtl/nlec_ring_node.sv",
    "base/rtl/nlec_mailbox.sv",
    "base/rtl/lesath_nlec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lesath_nlec_tb",
    "files": [
      "base/model/nlec_model.sv",
      "base/tb/lesath_nlec_tb.sv"
    ],
    "inc": [
      "base/model",
      "base/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=repeat",
      "+test=saturate",
      "+test=modes",
      "+test=modes +seed=2",
      "+test=core_reset",
      "+test=core_reset +seed=2",
      "+test=ring_reset",
      "+test=ring_reset +seed=2",
      "+test=mailbox",
      "+test=mailbox +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "base/model/nlec_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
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
    "documents": []
  }
}
