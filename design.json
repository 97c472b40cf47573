{
  "top": "girasol_rtu",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/stack_ram.sv",
    "rtl/fp_*.sv",
    "rtl/tile_*.sv",
    "rtl/rtu_tile.sv",
    "rtl/ctl_*.sv",
    "rtl/girasol_rtu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "girasol_rtu_tb",
    "files": [
      "tb/tb_*.sv",
      "tb/girasol_rtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=exact,node_drop,reset_access,reset_request +reg_period_ns=5.161",
      "+test=workload",
      "+test=backpressure,leaf_full",
      "+test=arith",
      "+test=overflow,regmap",
      "+test=updates",
      "+test=reset_clk,reset_reg,reset_bypass,reset_access,reset_request",
      "+test=backpressure +seed=2",
      "+test=updates +seed=2",
      "+test=drain_order,drain_ties",
      "+test=late_update",
      "+test=early_node"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rtu_model.py",
  "macros": [
    "fakeram_256x64",
    "rtu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/girasol_rtu/config.mk",
    "sdc": [
      "constraints/girasol_rtu/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
