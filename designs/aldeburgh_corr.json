{
  "top": "aldeburgh_corr",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "lane0_rclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lane1_rclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lane2_rclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aldeburgh_corr_tb",
    "files": [
      "tb/corr_model_pkg.sv",
      "tb/corr_scoreboard_pkg.sv",
      "tb/lane_source.sv",
      "tb/aldeburgh_corr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=reset_sweep",
      "+test=core_reset",
      "+test=lane_reset",
      "+test=lane_marker",
      "+test=slip",
      "+test=dump_full",
      "+test=records",
      "+test=load_race",
      "+test=ring_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/aldeburgh_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "corr_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/aldeburgh_corr/config.mk",
    "sdc": [
      "constraints/aldeburgh_corr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channels_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
