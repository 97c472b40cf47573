{
  "top": "rtu_tile",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/fp_*.sv",
    "rtl/tile_*.sv",
    "rtl/rtu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "rtu_tile_tb",
    "files": [
      "tb/rtu_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=corners",
      "+test=traffic",
      "+test=directed",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rtu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtu_tile/config.mk",
    "sdc": [
      "constraints/rtu_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
