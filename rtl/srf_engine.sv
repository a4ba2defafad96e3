module srf_engine #(
  parameter int TILES_PER_ROW = 6
) (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  input  logic         fabric_valid,
  output logic         fabric_ready,
  input  logic [127:0] fabric_data,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [127:0] result_data,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  // resets
  logic         compute_reset_n;
  logic         column_reset_n;
  logic         engine_reset_n;
  logic         channel_reset_n;
  logic         fabric_reset_n;
  logic         fabric_open;
  logic         compute_clear_seen;

  // fabric crossing
  logic         fabric_write_ready;
  logic         fabric_clear_seen;
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic         beat_clear_pending;
  logic         beat_clear_acknowledge;

  // decoder
  logic         engine_idle;
  logic         node_write_low;
  logic         node_write_high;
  logic [7:0]   node_write_address;
  logic [3:0]   particle_write;
  logic [7:0]   particle_write_address;
  logic         register_write;
  logic [4:0]   register_address;
  logic [31:0]  register_value;
  logic [8:0]   tree_size;
  logic [511:0] skip_threshold;
  logic [511:0] emit_threshold;
  logic         token_push;
  logic         token_space;
  logic [1:0]   token_kind;
  logic [6:0]   token_address;
  logic [23:0]  token_data;
  logic         load_valid;
  logic         load_ready;
  logic         load_row;
  logic [2:0]   load_column;
  logic [1:0]   load_slot;
  logic [9:0]   load_index;
  logic [95:0]  load_position;
  logic         group_valid;
  logic         group_ready;
  logic [95:0]  group_box_center;
  logic [92:0]  group_box_half;
  logic         descriptor_push;
  logic         descriptor_space;
  logic [6:0]   descriptor_size;
  logic [3:0]   descriptor_sequence;

  // walk and expansion
  logic         node_read;
  logic [7:0]   node_read_address;
  logic [255:0] node_data;
  logic         entry_valid;
  logic         entry_ready;
  logic [1:0]   entry_kind;
  logic [119:0] entry_source;
  logic [9:0]   entry_first;
  logic [10:0]  entry_count;
  logic         walk_busy;
  logic [3:0]   particle_read;
  logic [7:0]   particle_read_address;
  logic [511:0] particle_data;
  logic         expander_busy;
  logic         source_valid;
  logic         source_ready;
  logic         source_end;
  logic [119:0] source_data;
  logic         feed_valid;
  logic         feed_ready;
  logic         feed_end;
  logic [119:0] feed_data;

  // results
  logic         group_complete;
  logic         capture_idle;
  logic         word_valid;
  logic         word_ready;
  logic [65:0]  word_data;
  logic         result_clear_seen;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         result_clear_pending;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [65:0]  result_word;

  // tile rows: index c is the west side of column c
  logic [129:0] north_item [TILES_PER_ROW+1];
  logic [129:0] south_item [TILES_PER_ROW+1];
  logic [63:0]  north_result [TILES_PER_ROW+1];
  logic [63:0]  south_result [TILES_PER_ROW+1];
  logic         north_result_valid [TILES_PER_ROW+1];
  logic         south_result_valid [TILES_PER_ROW+1];
  logic         north_result_ready [TILES_PER_ROW+1];
  logic         south_result_ready [TILES_PER_ROW+1];
  logic [3:0]   north_scan [TILES_PER_ROW+1];
  logic [3:0]   south_scan [TILES_PER_ROW+1];
  logic         tile_reset_n [TILES_PER_ROW];

  // reset sequencing
  srf_reset_core u_reset_core (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .compute_reset_n (compute_reset_n),
    .column_reset_n  (column_reset_n)
  );

  srf_reset_fabric u_reset_fabric (
    .fab_clk            (fab_clk),
    .fab_rst_n          (fab_rst_n),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .compute_clear_seen (compute_clear_seen),
    .fabric_reset_n     (fabric_reset_n),
    .fabric_open        (fabric_open)
  );

  // the top's compute registers leave reset at the same edge as every tile
  srf_reset_stage u_engine_reset (
    .clk         (core_clk),
    .reset_in_n  (compute_reset_n),
    .reset_out_n (engine_reset_n)
  );

  // column reset distribution, placed at the middle of the middle channel
  srf_reset_stage u_reset_channel (
    .clk         (core_clk),
    .reset_in_n  (column_reset_n),
    .reset_out_n (channel_reset_n)
  );

  assign compute_clear_seen = fabric_clear_seen && result_clear_seen;

  // fabric port
  assign fabric_ready = fabric_write_ready && fabric_open;

  srf_async_fifo #(
    .WIDTH           (128),
    .POINTER_BITS    (3),
    .OUTPUT_REGISTER (1'b0)
  ) u_fabric_fifo (
    .scan_en                  (scan_en),
    .write_clk                (fab_clk),
    .write_rst_n              (fabric_reset_n),
    .write_valid              (fabric_valid && fabric_open),
    .write_ready              (fabric_write_ready),
    .write_data               (fabric_data),
    .write_acknowledge_enable (1'b1),
    .write_clear_pending      (fabric_clear_seen),
    .read_clk                 (core_clk),
    .read_rst_n               (engine_reset_n),
    .read_enable              (1'b1),
    .read_valid               (beat_valid),
    .read_ready               (beat_ready),
    .read_data                (beat_data),
    .read_acknowledge_enable  (beat_clear_acknowledge),
    .read_clear_pending       (beat_clear_pending)
  );

  // packet decoder and top registers
  assign engine_idle = capture_idle && !walk_busy && !expander_busy && !feed_valid;

  srf_packet_decoder #(
    .TILES_PER_ROW (TILES_PER_ROW)
  ) u_decoder (
    .clk                 (core_clk),
    .rst_n               (engine_reset_n),
    .scan_en             (scan_en),
    .beat_valid          (beat_valid),
    .beat_ready          (beat_ready),
    .beat_data           (beat_data),
    .clear_pending       (beat_clear_pending),
    .clear_acknowledge   (beat_clear_acknowledge),
    .engine_idle         (engine_idle),
    .node_write_low      (node_write_low),
    .node_write_high     (node_write_high),
    .node_address        (node_write_address),
    .particle_write      (particle_write),
    .particle_address    (particle_write_address),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_value      (register_value),
    .tree_size           (tree_size),
    .token_push          (token_push),
    .token_space         (token_space),
    .token_kind          (token_kind),
    .token_address       (token_address),
    .token_data          (token_data),
    .load_valid          (load_valid),
    .load_ready          (load_ready),
    .load_row            (load_row),
    .load_column         (load_column),
    .load_slot           (load_slot),
    .load_index          (load_index),
    .load_position       (load_position),
    .group_valid         (group_valid),
    .group_ready         (group_ready),
    .group_box_center    (group_box_center),
    .group_box_half      (group_box_half),
    .descriptor_push     (descriptor_push),
    .descriptor_space    (descriptor_space),
    .descriptor_size     (descriptor_size),
    .descriptor_sequence (descriptor_sequence)
  );

  srf_config_registers u_config_registers (
    .clk            (core_clk),
    .rst_n          (engine_reset_n),
    .scan_en        (scan_en),
    .write          (register_write),
    .address        (register_address),
    .value          (register_value),
    .skip_threshold (skip_threshold),
    .emit_threshold (emit_threshold)
  );

  // node memories: the decoder writes only while the engine is idle
  srf_sram_256x128 u_node_sram_low (
    .clk          (core_clk),
    .chip_enable  (node_read || node_write_low),
    .write_enable (node_write_low),
    .address      (node_write_low ? node_write_address : node_read_address),
    .write_data   (beat_data),
    .read_data    (node_data[127:0])
  );

  srf_sram_256x128 u_node_sram_high (
    .clk          (core_clk),
    .chip_enable  (node_read || node_write_high),
    .write_enable (node_write_high),
    .address      (node_write_high ? node_write_address : node_read_address),
    .write_data   (beat_data),
    .read_data    (node_data[255:128])
  );

  // particle memories
  srf_sram_256x128 u_particle_sram_0 (
    .clk          (core_clk),
    .chip_enable  (particle_read[0] || particle_write[0]),
    .write_enable (particle_write[0]),
    .address      (particle_write[0] ? particle_write_address : particle_read_address),
    .write_data   (beat_data),
    .read_data    (particle_data[127:0])
  );

  srf_sram_256x128 u_particle_sram_1 (
    .clk          (core_clk),
    .chip_enable  (particle_read[1] || particle_write[1]),
    .write_enable (particle_write[1]),
    .address      (particle_write[1] ? particle_write_address : particle_read_address),
    .write_data   (beat_data),
    .read_data    (particle_data[255:128])
  );

  srf_sram_256x128 u_particle_sram_2 (
    .clk          (core_clk),
    .chip_enable  (particle_read[2] || particle_write[2]),
    .write_enable (particle_write[2]),
    .address      (particle_write[2] ? particle_write_address : particle_read_address),
    .write_data   (beat_data),
    .read_data    (particle_data[383:256])
  );

  srf_sram_256x128 u_particle_sram_3 (
    .clk          (core_clk),
    .chip_enable  (particle_read[3] || particle_write[3]),
    .write_enable (particle_write[3]),
    .address      (particle_write[3] ? particle_write_address : particle_read_address),
    .write_data   (beat_data),
    .read_data    (particle_data[511:384])
  );

  // walk, work queue and leaf expansion
  srf_walk u_walk (
    .clk              (core_clk),
    .rst_n            (engine_reset_n),
    .scan_en          (scan_en),
    .group_valid      (group_valid),
    .group_ready      (group_ready),
    .group_box_center (group_box_center),
    .group_box_half   (group_box_half),
    .tree_size        (tree_size),
    .skip_threshold   (skip_threshold),
    .emit_threshold   (emit_threshold),
    .node_read        (node_read),
    .node_address     (node_read_address),
    .node_data        (node_data),
    .entry_valid      (entry_valid),
    .entry_ready      (entry_ready),
    .entry_kind       (entry_kind),
    .entry_source     (entry_source),
    .entry_first      (entry_first),
    .entry_count      (entry_count),
    .busy             (walk_busy)
  );

  srf_leaf_expander u_expander (
    .clk              (core_clk),
    .rst_n            (engine_reset_n),
    .entry_valid      (entry_valid),
    .entry_ready      (entry_ready),
    .entry_kind       (entry_kind),
    .entry_source     (entry_source),
    .entry_first      (entry_first),
    .entry_count      (entry_count),
    .particle_read    (particle_read),
    .particle_address (particle_read_address),
    .particle_data    (particle_data),
    .source_valid     (source_valid),
    .source_ready     (source_ready),
    .source_end       (source_end),
    .source_data      (source_data),
    .busy             (expander_busy)
  );

  srf_source_fifo u_source_fifo (
    .clk         (core_clk),
    .rst_n       (engine_reset_n),
    .scan_en     (scan_en),
    .write_valid (source_valid),
    .write_ready (source_ready),
    .write_end   (source_end),
    .write_data  (source_data),
    .read_valid  (feed_valid),
    .read_ready  (feed_ready),
    .read_end    (feed_end),
    .read_data   (feed_data)
  );

  // row feed
  srf_row_feed #(
    .TILES_PER_ROW (TILES_PER_ROW)
  ) u_row_feed (
    .clk            (core_clk),
    .rst_n          (engine_reset_n),
    .scan_en        (scan_en),
    .token_push     (token_push),
    .token_space    (token_space),
    .token_kind     (token_kind),
    .token_address  (token_address),
    .token_data     (token_data),
    .load_valid     (load_valid),
    .load_ready     (load_ready),
    .load_row       (load_row),
    .load_column    (load_column),
    .load_slot      (load_slot),
    .load_index     (load_index),
    .load_position  (load_position),
    .source_valid   (feed_valid),
    .source_ready   (feed_ready),
    .source_end     (feed_end),
    .source_data    (feed_data),
    .group_complete (group_complete),
    .north_bus      (north_item[0]),
    .south_bus      (south_item[0])
  );

  // tile columns, north row first
  assign north_scan[0] = scan_in[3:0];
  assign south_scan[0] = scan_in[7:4];
  assign north_result[TILES_PER_ROW] = '0;
  assign south_result[TILES_PER_ROW] = '0;
  assign north_result_valid[TILES_PER_ROW] = 1'b0;
  assign south_result_valid[TILES_PER_ROW] = 1'b0;

  for (genvar c = 0; c < TILES_PER_ROW; c++) begin : g_column

    logic tap_reset_n;

    // column reset registers, placed in the middle channel between the column's tiles
    srf_reset_stage u_reset_tap (
      .clk         (core_clk),
      .reset_in_n  (channel_reset_n),
      .reset_out_n (tap_reset_n)
    );

    srf_reset_column u_reset_stage (
      .clk         (core_clk),
      .reset_in_n  (tap_reset_n),
      .reset_out_n (tile_reset_n[c])
    );

    force_tile u_tile_north (
      .core_clk      (core_clk),
      .rst_n         (tile_reset_n[c]),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .src_in        (north_item[c]),
      .src_out       (north_item[c+1]),
      .res_in        (north_result[c+1]),
      .res_in_valid  (north_result_valid[c+1]),
      .res_in_ready  (north_result_ready[c+1]),
      .res_out       (north_result[c]),
      .res_out_valid (north_result_valid[c]),
      .res_out_ready (north_result_ready[c]),
      .scan_in       (north_scan[c]),
      .scan_out      (north_scan[c+1])
    );

    force_tile u_tile_south (
      .core_clk      (core_clk),
      .rst_n         (tile_reset_n[c]),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .src_in        (south_item[c]),
      .src_out       (south_item[c+1]),
      .res_in        (south_result[c+1]),
      .res_in_valid  (south_result_valid[c+1]),
      .res_in_ready  (south_result_ready[c+1]),
      .res_out       (south_result[c]),
      .res_out_valid (south_result_valid[c]),
      .res_out_ready (south_result_ready[c]),
      .scan_in       (south_scan[c]),
      .scan_out      (south_scan[c+1])
    );

  end

  // result capture
  srf_result_capture u_result_capture (
    .clk                 (core_clk),
    .rst_n               (engine_reset_n),
    .scan_en             (scan_en),
    .north_beat          (north_result[0]),
    .north_valid         (north_result_valid[0]),
    .north_ready         (north_result_ready[0]),
    .south_beat          (south_result[0]),
    .south_valid         (south_result_valid[0]),
    .south_ready         (south_result_ready[0]),
    .descriptor_push     (descriptor_push),
    .descriptor_space    (descriptor_space),
    .descriptor_size     (descriptor_size),
    .descriptor_sequence (descriptor_sequence),
    .discard_all         (beat_clear_pending),
    .group_complete      (group_complete),
    .idle                (capture_idle),
    .word_valid          (word_valid),
    .word_ready          (word_ready),
    .word_data           (word_data)
  );

  // result port
  srf_async_fifo #(
    .WIDTH           (66),
    .POINTER_BITS    (3),
    .OUTPUT_REGISTER (1'b1)
  ) u_result_fifo (
    .scan_en                  (scan_en),
    .write_clk                (core_clk),
    .write_rst_n              (engine_reset_n),
    .write_valid              (word_valid),
    .write_ready              (word_ready),
    .write_data               (word_data),
    .write_acknowledge_enable (beat_clear_pending),
    .write_clear_pending      (result_clear_pending),
    .read_clk                 (fab_clk),
    .read_rst_n               (fabric_reset_n),
    .read_enable              (fabric_open),
    .read_valid               (result_valid),
    .read_ready               (result_ready),
    .read_data                (result_word),
    .read_acknowledge_enable  (1'b1),
    .read_clear_pending       (result_clear_seen)
  );

  assign result_data = {62'd0, result_word};

  // chains through the tile rows and the top's own chains are joined at scan insertion
  assign scan_out = '0;

endmodule
