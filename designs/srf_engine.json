{
  "top": "srf_engine",
  "files": [
    "rtl/force_tile.sv",
    "rtl/fp24_add.sv",
    "rtl/fp24_from_int.sv",
    "rtl/fp24_leading_zeros.sv",
    "rtl/fp24_multiply.sv",
    "rtl/fp24_product_round.sv",
    "rtl/fp24_square.sv",
    "rtl/fp24_to_fixed.sv",
    "rtl/srf_async_fifo.sv",
    "rtl/srf_clock_gate.sv",
    "rtl/srf_config_registers.sv",
    "rtl/srf_engine.sv",
    "rtl/srf_fifo_handshake.sv",
    "rtl/srf_leaf_expander.sv",
    "rtl/srf_packet_decoder.sv",
    "rtl/srf_reset_column.sv",
    "rtl/srf_reset_core.sv",
    "rtl/srf_reset_fabric.sv",
    "rtl/srf_reset_stage.sv",
    "rtl/srf_result_capture.sv",
    "rtl/srf_result_skid.sv",
    "rtl/srf_row_feed.sv",
    "rtl/srf_source_fifo.sv",
    "rtl/srf_sram_256x128.sv",
    "rtl/srf_sync.sv",
    "rtl/srf_walk.sv",
    "rtl/srf_walk_box.sv",
    "rtl/srf_walk_carry_save.sv",
    "rtl/srf_walk_contexts.sv",
    "rtl/srf_work_queue.sv",
    "rtl/tile_accumulators.sv",
    "rtl/tile_bus.sv",
    "rtl/tile_feedthrough.sv",
    "rtl/tile_frame_history.sv",
    "rtl/tile_kernel_table.sv",
    "rtl/tile_pipeline.sv",
    "rtl/tile_result_buffer.sv",
    "rtl/tile_slots.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srf_engine_tb",
    "files": [
      "tb/srf_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=backpressure",
      "+test=reconfig",
      "+test=capacity",
      "+test=partial",
      "+test=reset_order",
      "+test=wrap",
      "+test=bigleaf",
      "+test=reset_tree"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x128",
    "force_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/srf_engine/config.mk",
    "sdc": [
      "constraints/srf_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
