{
  "top": "jitter_canceller",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk4",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk5",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk6",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk7",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rs_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rs_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jitter_canceller_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
      "+test=reset_history",
      "+test=ring_reset_tap",
      "+test=delay_raise"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/canceller.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "canceller_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/jitter_canceller/config.mk",
    "sdc": [
      "constraints/jitter_canceller_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
