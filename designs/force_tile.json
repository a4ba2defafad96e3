{
  "top": "force_tile",
  "files": [
    "rtl/srf_clock_gate.sv",
    "rtl/fp24_add.sv",
    "rtl/fp24_from_int.sv",
    "rtl/fp24_leading_zeros.sv",
    "rtl/fp24_multiply.sv",
    "rtl/fp24_product_round.sv",
    "rtl/fp24_square.sv",
    "rtl/fp24_to_fixed.sv",
    "rtl/tile_accumulators.sv",
    "rtl/tile_bus.sv",
    "rtl/tile_feedthrough.sv",
    "rtl/tile_frame_history.sv",
    "rtl/tile_kernel_table.sv",
    "rtl/tile_pipeline.sv",
    "rtl/tile_result_buffer.sv",
    "rtl/tile_slots.sv",
    "rtl/force_tile.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "force_tile_tb",
    "files": [
      "tb/force_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=tile_basic",
      "+test=tile_r1",
      "+test=hop",
      "+test=feedthrough",
      "+test=backpressure",
      "+test=reset_falling"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/engine.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/force_tile/config.mk",
    "sdc": [
      "constraints/force_tile.func.sdc"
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
