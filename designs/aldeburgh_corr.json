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
      "+test=workload +seed=1",
      "+test=reset_sweep +seed=2",
      "+test=core_reset +seed=3",
      "+test=lane_reset +seed=4",
      "+test=lane_marker +seed=5",
      "+test=slip +seed=6",
      "+test=dump_full +seed=7",
      "+test=records +seed=8",
      "+test=load_race +seed=9",
      "+test=ring_reset +seed=10",
      "+test=gaps +seed=11",
      "+test=defer +seed=12"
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
