{
  "top": "trf_top",
  "files": [
    "rtl/trf_tables_pkg.sv",
    "rtl/trf_clock_gate.sv",
    "rtl/trf_accumulator.sv",
    "rtl/trf_lane.sv",
    "rtl/trf_windows.sv",
    "rtl/trf_tile_buffer.sv",
    "rtl/trf_tile_drain.sv",
    "rtl/trf_tile.sv",
    "rtl/trf_reset.sv",
    "rtl/trf_spine_stage.sv",
    "rtl/trf_port_stage.sv",
    "rtl/trf_data_stage.sv",
    "rtl/trf_read_stage.sv",
    "rtl/trf_input.sv",
    "rtl/trf_sorter.sv",
    "rtl/trf_broadcast.sv",
    "rtl/trf_union.sv",
    "rtl/trf_sram_256x128.sv",
    "rtl/trf_ring.sv",
    "rtl/trf_readout.sv",
    "rtl/trf_regs.sv",
    "rtl/trf_axil.sv",
    "rtl/trf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "axil_clk",
      "period_ns": 1.418,
      "target_ns": 1.418
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "trf_tb",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=beats",
      "+test=reset_core",
      "+test=reset_window",
      "+test=reset_axil",
      "+test=commit",
      "+test=lanes",
      "+test=merges",
      "+test=seam",
      "+test=readout",
      "+test=orbit",
      "+test=axil"
    ],
    "files": [
      "tb/trf_merge_pkg.sv",
      "tb/trf_tb.sv"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trf_model.py",
  "macros": [
    "fakeram_256x128",
    "trf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/trf_top.sdc"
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
