{
  "top": "tansy_dpd",
  "files": [
    "build/eco1/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "fab_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tansy_dpd_tb",
    "files": [
      "build/eco1/tb/tansy_dpd_tb.sv"
    ],
    "inc": [
      "build/eco1/tb"
    ],
    "data": [
      "build/eco1/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lowlevel",
      "+test=edge",
      "+test=window",
      "+test=decorrelated",
      "+test=zero_composite",
      "+test=saturation",
      "+test=capture",
      "+test=races",
      "+test=resets",
      "+test=registers",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/model/tansy_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "build/eco1/flow/config.mk",
    "sdc": [
      "constraints/tansy_dpd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
