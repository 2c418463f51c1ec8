{
  "top": "trf_tile",
  "files": [
    "rtl/trf_tables_pkg.sv",
    "rtl/trf_clock_gate.sv",
    "rtl/trf_accumulator.sv",
    "rtl/trf_lane.sv",
    "rtl/trf_windows.sv",
    "rtl/trf_tile_buffer.sv",
    "rtl/trf_tile_drain.sv",
    "rtl/trf_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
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
      "+test=reset_axil",
      "+test=commit",
      "+test=lanes",
      "+test=merges",
      "+test=readout",
      "+test=orbit",
      "+test=axil"
    ],
    "files": [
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
      "rtl/trf_top.sv",
      "tb/trf_tb.sv"
    ],
    "instance": "dut.u_tile_w0"
  },
  "spec": "doc/specification.rst",
  "model": "model/trf_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/trf_tile_1500.sdc"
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
