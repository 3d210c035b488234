{
  "top": "bev_gather",
  "files": [
    "rtl/bev_pkg.sv",
    "rtl/accum.sv",
    "rtl/bank_ram.sv",
    "rtl/bev_bank.sv",
    "rtl/bev_gather.sv",
    "rtl/cell_front.sv",
    "rtl/cfg_ring.sv",
    "rtl/cfg_word.sv",
    "rtl/clock_gate.sv",
    "rtl/fill_ctrl.sv",
    "rtl/mod3_check.sv",
    "rtl/mod3_residue.sv",
    "rtl/park_ram.sv",
    "rtl/park_store.sv",
    "rtl/proj_lane.sv",
    "rtl/proj_recip.sv",
    "rtl/proj_tile_index.sv",
    "rtl/reset_sync.sv",
    "rtl/residue_check.sv",
    "rtl/sync_cell.sv",
    "rtl/tile_dir.sv",
    "rtl/two_rail_checker.sv",
    "rtl/xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bev_gather_tb",
    "files": [
      "tb/bev_tb_pkg.sv",
      "tb/stream_check.sv",
      "tb/bev_gather_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 16,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=misses",
      "+test=conflicts",
      "+test=backpressure",
      "+test=frames",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_timing +verilator+rand+reset+2 +verilator+seed+7",
      "+test=cameras +verilator+rand+reset+2 +verilator+seed+13",
      "+test=random +seed=2 +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bev_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "bev_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/bev_gather.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_cell",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}