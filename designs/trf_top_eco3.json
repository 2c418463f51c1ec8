{
  "top": "trf_top",
  "files": [
    "build/trf_top_eco3/src/rtl/trf_tables_pkg.sv",
    "build/trf_top_eco3/src/rtl/trf_clock_gate.sv",
    "build/trf_top_eco3/src/rtl/trf_accumulator.sv",
    "build/trf_top_eco3/src/rtl/trf_lane.sv",
    "build/trf_top_eco3/src/rtl/trf_windows.sv",
    "build/trf_top_eco3/src/rtl/trf_tile_buffer.sv",
    "build/trf_top_eco3/src/rtl/trf_tile_drain.sv",
    "build/trf_top_eco3/src/rtl/trf_tile.sv",
    "build/trf_top_eco3/src/rtl/trf_reset.sv",
    "build/trf_top_eco3/src/rtl/trf_spine_stage.sv",
    "build/trf_top_eco3/src/rtl/trf_port_stage.sv",
    "build/trf_top_eco3/src/rtl/trf_data_stage.sv",
    "build/trf_top_eco3/src/rtl/trf_read_stage.sv",
    "build/trf_top_eco3/src/rtl/trf_input.sv",
    "build/trf_top_eco3/src/rtl/trf_sorter.sv",
    "build/trf_top_eco3/src/rtl/trf_broadcast.sv",
    "build/trf_top_eco3/src/rtl/trf_union.sv",
    "build/trf_top_eco3/src/rtl/trf_sram_256x128.sv",
    "build/trf_top_eco3/src/rtl/trf_ring.sv",
    "build/trf_top_eco3/src/rtl/trf_readout.sv",
    "build/trf_top_eco3/src/rtl/trf_regs.sv",
    "build/trf_top_eco3/src/rtl/trf_axil.sv",
    "build/trf_top_eco3/src/rtl/trf_top.sv"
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
      "build/trf_top_eco3/src/tests/cases"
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
      "build/trf_top_eco3/src/tb/trf_merge_pkg.sv",
      "build/trf_top_eco3/src/tb/trf_tb.sv"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/trf_top_eco3/src/model/trf_model.py",
  "macros": [
    "fakeram_256x128",
    "trf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/trf_top_eco3.sdc"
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
