{
  "top": "corr_engine",
  "files": [
    "rtl/carrier_table.sv",
    "rtl/corr_nco.sv",
    "rtl/corr_multiplier.sv",
    "rtl/corr_accumulator.sv",
    "rtl/corr_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "corr_engine_tb",
    "files": [
      "tb/corr_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=basic",
      "+test=order",
      "+test=late_load",
      "+test=meet",
      "+test=states",
      "+test=hold",
      "+test=codes",
      "+test=extremes",
      "+test=reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/aldeburgh_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/corr_engine/config.mk",
    "sdc": [
      "constraints/corr_engine_func.sdc"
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
