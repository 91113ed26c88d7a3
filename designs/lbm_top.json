{
  "top": "lbm_top",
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
    "rtl/lbm_tile.sv",
    "rtl/lbm_synchronizer.sv",
    "rtl/lbm_sram.sv",
    "rtl/lbm_bank_pair.sv",
    "rtl/lbm_feeder.sv",
    "rtl/lbm_fifo.sv",
    "rtl/lbm_stream_load.sv",
    "rtl/lbm_stream_unload.sv",
    "rtl/lbm_register_file.sv",
    "rtl/lbm_command_crossing.sv",
    "rtl/lbm_timestep_controller.sv",
    "rtl/lbm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lbm_top_tb",
    "files": [
      "tb/lbm_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=overlap +seed=2",
      "+test=registers +seed=3",
      "+test=commands +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_apb +seed=6",
      "+test=handshake +seed=7",
      "+test=tile_vectors +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lbm_model.py",
  "macros": [
    "fakeram_256x128",
    "lbm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lbm_top.sdc"
    ]
  },
  "goal": {
    "figure": "timestep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
