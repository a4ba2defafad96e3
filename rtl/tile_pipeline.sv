module tile_pipeline (
  input  logic             core_clk,
  input  logic             pipeline_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       phase,
  input  logic [3:0]       slot_select,
  input  logic             source_valid,
  input  logic [1:0]       source_kind,
  input  logic [95:0]      source_position,
  input  logic [3:0][95:0] active_position,
  input  logic [3:0]       active_valid,
  input  logic [4:2]       history_valid,
  input  logic [4:2][1:0]  history_kind,
  input  logic [4:2][6:0]  history_address,
  input  logic [4:2][23:0] history_data,
  output logic             busy,
  output logic             term_valid,
  output logic [2:0][47:0] term_addend,
  output logic [2:0]       term_carry
);

  localparam logic [1:0] KIND_SOURCE = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd3;
  localparam logic [6:0] ADDRESS_CUTOFF = 7'h40;
  localparam logic [6:0] ADDRESS_SPAN = 7'h41;
  localparam logic [6:0] ADDRESS_SCALE = 7'h42;

  logic [20:1]                  valid;
  logic [95:0]                  slot_position;
  logic                         pair;
  logic [2:0][31:0]             difference;
  logic [2:0][23:0]             separation;
  logic [17:4][2:0][23:0]       separation_line;
  logic [2:0][23:0]             square;
  logic [7:6][23:0]             square_z_line;
  logic [23:0]                  partial_radius;
  // r^2 is never negative
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]                  radius;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0]                  cutoff;
  logic [7:0]                   span;
  logic [7:0]                   scale;
  logic                         cutoff_write;
  logic                         span_write;
  logic                         scale_write;
  logic                         value_write;
  logic                         slope_write;
  logic [7:0]                   radius_exponent;
  logic                         radius_nonzero;
  logic [9:0]                   span_position;
  logic                         first_segment;
  logic                         in_table;
  logic                         below_cutoff;
  logic [2:0]                   cut;
  logic [4:0]                   segment;
  logic [15:0]                  offset_mantissa;
  logic [12:10][4:0]            segment_line;
  logic [15:0]                  offset_mantissa_q;
  logic [7:0]                   offset_base_q;
  logic [3:0]                   offset_leading;
  logic                         offset_zero;
  logic [15:0]                  offset_significand_q;
  logic [8:0]                   offset_exponent_q;
  logic [23:0]                  slope;
  logic [23:0]                  slope_q;
  logic [23:0]                  value;
  logic [23:0]                  value_q;
  logic [23:0]                  scaled_offset;
  logic [23:0]                  factor;
  logic [23:0]                  mass_q;
  logic [23:0]                  weight;
  logic [2:0][23:0]             term;
  logic [4:2]                   configuration;

  // configuration items act at the stage that reads their register
  for (genvar entry = 2; entry <= 4; entry++) begin : items
    assign configuration[entry] = history_valid[entry] & (history_kind[entry] == KIND_CONFIG);
  end

  assign cutoff_write = (phase == 2'd1) & configuration[2] & (history_address[2] == ADDRESS_CUTOFF);
  assign span_write = (phase == 2'd1) & configuration[2] & (history_address[2] == ADDRESS_SPAN);
  assign slope_write = (phase == 2'd2) & configuration[2] & (history_address[2][6:5] == 2'd1);
  assign value_write = (phase == 2'd0) & configuration[3] & (history_address[3][6:5] == 2'd0);
  assign scale_write = (phase == 2'd3) & configuration[4] & (history_address[4] == ADDRESS_SCALE);

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      cutoff <= 24'd0;
      span <= 8'd0;
      scale <= 8'd0;
    end else begin
      if (cutoff_write) begin
        cutoff <= history_data[2];
      end
      if (span_write) begin
        span <= history_data[2][7:0];
      end
      if (scale_write) begin
        scale <= history_data[4][7:0];
      end
    end
  end

  // pair valid bits; stage 10 also drops pairs outside the cutoff or the table
  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      valid <= 20'd0;
    end else begin
      valid[1] <= pair;
      valid[9:2] <= valid[8:1];
      valid[10] <= valid[9] & in_table & below_cutoff;
      valid[20:11] <= valid[19:10];
    end
  end

  assign busy = valid != 20'd0;
  assign term_valid = valid[20];

  // stage 1: the slot of this phase, wrapped differences
  always_comb begin
    slot_position = 96'd0;
    for (int slot = 0; slot < 4; slot++) begin
      slot_position = slot_position | (active_position[slot] & {96{slot_select[slot]}});
    end
  end

  assign pair = source_valid & (source_kind == KIND_SOURCE) & ((active_valid & slot_select) != 4'd0);

  always_ff @(posedge pipeline_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      difference[axis] <= source_position[axis * 32 +: 32] - slot_position[axis * 32 +: 32];
    end
  end

  // stages 2 to 5: separations and their squares
  for (genvar axis = 0; axis < 3; axis++) begin : axes
    fp24_from_int convert (
      .clk      (pipeline_clk),
      .value    (difference[axis]),
      .converted(separation[axis])
    );

    fp24_square multiply (
      .clk      (pipeline_clk),
      .magnitude(separation[axis][22:0]),
      .square   (square[axis])
    );
  end

  // separations wait for the force multiply of stage 18
  always_ff @(posedge pipeline_clk) begin
    separation_line[4] <= separation;
    separation_line[17:5] <= separation_line[16:4];
  end

  // stages 6 to 9: r^2 summed as x^2 + y^2, then + z^2
  fp24_add #(
    .MAGNITUDES(1'b1)
  ) add_xy (
    .clk(pipeline_clk),
    .a  (square[0]),
    .b  (square[1]),
    .sum(partial_radius)
  );

  always_ff @(posedge pipeline_clk) begin
    square_z_line[6] <= square[2];
    square_z_line[7] <= square_z_line[6];
  end

  fp24_add #(
    .MAGNITUDES(1'b1)
  ) add_z (
    .clk(pipeline_clk),
    .a  (partial_radius),
    .b  (square_z_line[7]),
    .sum(radius)
  );

  // stage 10: segment, offset mantissa in units of 2^(E - 142), cutoff
  assign radius_exponent = radius[22:15];
  assign radius_nonzero = radius_exponent != 8'd0;
  assign span_position = {2'd0, radius_exponent} - {{2{span[7]}}, span} - 10'd122;
  assign first_segment = ~radius_nonzero | span_position[9];
  assign in_table = ~radius_nonzero | ($signed(span_position) <= 10'sd4);
  assign cut = span_position[2:0];
  assign segment = first_segment ? 5'd0 : ({1'b1, radius[14:11]} >> (3'd4 - cut));
  assign offset_mantissa = first_segment ? {radius_nonzero, radius[14:0] & {15{radius_nonzero}}} : {1'b0, radius[14:0] & (15'h7fff >> cut)};
  assign below_cutoff = ~cutoff[23] & (cutoff[22:15] != 8'd0) & (radius[22:0] < cutoff[22:0]);

  always_ff @(posedge pipeline_clk) begin
    segment_line[10] <= segment;
    segment_line[12:11] <= segment_line[11:10];
    offset_mantissa_q <= offset_mantissa;
    offset_base_q <= radius_exponent;
  end

  // stage 11: normalize the offset, read the slope
  fp24_leading_zeros #(
    .WIDTH_LOG(4)
  ) offset_count (
    .value(offset_mantissa_q),
    .count(offset_leading),
    .zero (offset_zero)
  );

  always_ff @(posedge pipeline_clk) begin
    offset_significand_q <= offset_zero ? 16'd0 : (offset_mantissa_q << offset_leading);
    offset_exponent_q <= {1'b0, offset_base_q} - {5'd0, offset_leading};
    slope_q <= slope;
  end

  tile_kernel_table kernel (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .value_write  (value_write),
    .slope_write  (slope_write),
    .value_address(history_address[3][4:0]),
    .slope_address(history_address[2][4:0]),
    .value_data   (history_data[3]),
    .slope_data   (history_data[2]),
    .value_segment(segment_line[12]),
    .slope_segment(segment_line[10]),
    .value        (value),
    .slope        (slope)
  );

  // stages 12 and 13: slope times offset, value read
  fp24_multiply slope_offset (
    .clk          (pipeline_clk),
    .a_sign       (slope_q[23]),
    .a_exponent   ({2'd0, slope_q[22:15]}),
    .a_significand({slope_q[22:15] != 8'd0, slope_q[14:0]}),
    .b_sign       (1'b0),
    .b_exponent   ({offset_exponent_q[8], offset_exponent_q}),
    .b_significand(offset_significand_q),
    .product      (scaled_offset)
  );

  always_ff @(posedge pipeline_clk) begin
    value_q <= value;
  end

  // stages 14 and 15: kernel factor, mass of the pair's source
  fp24_add add_value (
    .clk(pipeline_clk),
    .a  (value_q),
    .b  (scaled_offset),
    .sum(factor)
  );

  // the source of a pair in stage 15 is three frames back in phases 2 and 3, four in phases 0 and 1
  always_ff @(posedge pipeline_clk) begin
    mass_q <= phase[1] ? history_data[3] : history_data[4];
  end

  // stages 16 and 17: factor times mass
  fp24_multiply factor_mass (
    .clk          (pipeline_clk),
    .a_sign       (factor[23]),
    .a_exponent   ({2'd0, factor[22:15]}),
    .a_significand({factor[22:15] != 8'd0, factor[14:0]}),
    .b_sign       (mass_q[23]),
    .b_exponent   ({2'd0, mass_q[22:15]}),
    .b_significand({mass_q[22:15] != 8'd0, mass_q[14:0]}),
    .product      (weight)
  );

  // stages 18 to 20: force terms, fixed point with scale F
  for (genvar axis = 0; axis < 3; axis++) begin : forces
    fp24_multiply weight_separation (
      .clk          (pipeline_clk),
      .a_sign       (weight[23]),
      .a_exponent   ({2'd0, weight[22:15]}),
      .a_significand({weight[22:15] != 8'd0, weight[14:0]}),
      .b_sign       (separation_line[17][axis][23]),
      .b_exponent   ({2'd0, separation_line[17][axis][22:15]}),
      .b_significand({separation_line[17][axis][22:15] != 8'd0, separation_line[17][axis][14:0]}),
      .product      (term[axis])
    );

    fp24_to_fixed fixed (
      .clk   (pipeline_clk),
      .value (term[axis]),
      .scale (scale),
      .addend(term_addend[axis]),
      .carry (term_carry[axis])
    );
  end

endmodule
