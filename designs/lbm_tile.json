{
  "top": "lbm_tile",
  "files": [
    "rtl/lbm_clock_gate.sv",
    "rtl/lbm_tile_booth.sv",
    "rtl/lbm_tile_product.sv",
    "rtl/lbm_tile_moments.sv",
    "rtl/lbm_tile_equilibrium.sv",
    "rtl/lbm_tile_relaxation.sv",
    "rtl/lbm_tile_inverse.sv",
    "rtl/lbm_tile_update.sv",
    "rtl/lbm_tile_delay.sv",
    "rtl/lbm_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lbm_tile_tb",
    "files": [
      "tb/lbm_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=vectors",
      "+test=bubbles +seed=3",
      "+test=reset +seed=5",
      "+test=gate +seed=6",
      "+test=relaxation +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lbm_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lbm_tile.sdc"
    ]
  },
  "goal": {
    "figure": "latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
