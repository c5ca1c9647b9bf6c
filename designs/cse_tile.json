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
    "top": "cse_tb",
    "files": [
      "rtl/common/cse_reset_sync.sv",
      "rtl/common/cse_scan_lockup.sv",
      "rtl/common/cse_sram_256x32.sv",
      "rtl/common/cse_sram_256x64.sv",
      "rtl/common/cse_sync.sv",
      "rtl/top/cse_bcast.sv",
      "rtl/top/cse_cand_arb.sv",
      "rtl/top/cse_combiner.sv",
      "rtl/top/cse_cordic.sv",
      "rtl/top/cse_history.sv",
      "rtl/top/cse_link_rx.sv",
      "rtl/top/cse_link_tx.sv",
      "rtl/top/cse_parser.sv",
      "rtl/top/cse_refiner.sv",
      "rtl/top/cse_refiner_mult.sv",
      "rtl/top/cse_top.sv",
      "tb/cse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=full",
      "+test=partial",
      "+test=idle",
      "+test=config +seed=1",
      "+test=config +seed=2",
      "+test=flood",
      "+test=refiner",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=replica",
      "+test=workload"
    ],
    "instance": "dut.u_tile0"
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
