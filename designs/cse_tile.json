{
  "top": "cse_tile",
  "files": [
    "rtl/common/cse_pkg.sv",
    "rtl/common/cse_tables_pkg.sv",
    "rtl/common/cse_clock_gate.sv",
    "rtl/tile/cse_cand_fifo.sv",
    "rtl/tile/cse_energy.sv",
    "rtl/tile/cse_lane.sv",
    "rtl/tile/cse_lane_seq.sv",
    "rtl/tile/cse_mac.sv",
    "rtl/tile/cse_rotator.sv",
    "rtl/tile/cse_tile.sv",
    "rtl/tile/cse_tile_cfg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cse_tile_tb",
    "files": [
      "tb/cse_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=flood",
      "+test=threshold",
      "+test=masks",
      "+test=config",
      "+test=reset",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=idle +seed=1",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/cse_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_position_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
