{
  "top": "ddc_tile",
  "files": [
    "rtl/ddc_tile.sv",
    "rtl/ddc_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ddc_tile_tb",
    "files": [
      "tb/ddc_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile_basic",
      "tests/cases/tile_random",
      "tests/cases/tile_extreme"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=random",
      "+test=late",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=extreme",
      "+test=reset +seed=3",
      "+test=flush",
      "+test=gating +seed=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ddc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ddc_tile/config.mk",
    "sdc": [
      "flow/ddc_tile/ddc_tile.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
