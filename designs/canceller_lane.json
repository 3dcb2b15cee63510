{
  "top": "canceller_lane",
  "files": [
    "rtl/common/sync_2ff.sv",
    "rtl/common/clock_gate.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jitter_canceller_tb",
    "files": [
      "rtl/common/sram_256x64.sv",
      "rtl/common/sram_256x128.sv",
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=delay",
      "+test=swaps",
      "+test=slips",
      "+test=resets",
      "+test=bins_reset",
      "+test=reset_sweep_io",
      "+test=reset_sweep_core",
      "+test=edges",
      "+test=reset_history"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/canceller.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/canceller_lane/config.mk",
    "sdc": [
      "constraints/canceller_lane_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
