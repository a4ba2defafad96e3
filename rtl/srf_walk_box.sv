module srf_walk_box (
  input  logic         clk,
  input  logic [95:0]  node_center,
  input  logic [3:0]   node_level,
  input  logic [95:0]  box_center,
  input  logic [92:0]  box_half,
  input  logic [511:0] skip_threshold,
  input  logic [511:0] emit_threshold,
  output logic         beyond_skip,
  output logic         beyond_emit
);

  logic [3:0]        separation_level;
  logic [3:0]        scaled_level;
  logic [44:0][31:0] square_rows;
  logic [29:0][31:0] reduce_1;
  logic [19:0][31:0] reduce_2;
  logic [13:0][31:0] reduce_3;
  logic [9:0][31:0]  reduce_4;
  logic [6:0][31:0]  reduce_5;
  logic [4:0][31:0]  reduce_6;
  logic [1:0][31:0]  limits;
  logic [1:0]        beyond;

  for (genvar i = 0; i < 3; i++) begin : g_axis
    logic [31:0] separation;
    logic        negative;
    logic [32:0] magnitude_operand;
    logic [32:0] half_operand;
    logic [32:0] sign_operand;
    logic [32:0] excess_sum;
    logic [32:0] excess_carry;
    // the low bits only carry into bit 16
    /* verilator lint_off UNUSEDSIGNAL */
    logic [32:0] excess;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [16:0] scaled_excess;
    logic [15:0] scaled;

    // wrapped separation
    always_ff @(posedge clk) begin
      separation <= node_center[32*i +: 32] - box_center[32*i +: 32];
    end

    // distance beyond the box
    // |d| - h is formed as (d xor s) + ~h + 1 + s, with s the sign of d, by one carry-save row and one adder.
    assign negative = separation[31];
    assign magnitude_operand = {1'b0, separation ^ {32{negative}}};
    assign half_operand = {2'b11, ~box_half[31*i +: 31]};
    assign sign_operand = {31'd0, negative, !negative};
    assign excess_sum = magnitude_operand ^ half_operand ^ sign_operand;
    assign excess_carry = {(magnitude_operand[31:0] & half_operand[31:0])
                           | (magnitude_operand[31:0] & sign_operand[31:0])
                           | (half_operand[31:0] & sign_operand[31:0]), 1'b0};
    assign excess = excess_sum + excess_carry;

    // the clamp at zero is applied after the register, where the squares leave time for it
    always_ff @(posedge clk) begin
      scaled_excess <= excess[32:16];
    end

    assign scaled = scaled_excess[16] ? 16'd0 : scaled_excess[15:0];

    // folded square, one row per bit
    // e never exceeds 2^15, and bit 15 is set only when bits 14 to 0 are clear, so bit 15 has no cross products
    // and lands alone at 2^30 in the last row.
    for (genvar j = 0; j < 14; j++) begin : g_row
      logic [31:0] products;

      assign products = ({17'd0, scaled[14:0]} >> (j + 1)) & {32{scaled[j]}};
      assign square_rows[15*i+j] = ({31'd0, scaled[j]} << (2 * j)) | (products << (2 * j + 2));
    end

    assign square_rows[15*i+14] = {1'b0, scaled[15], 1'b0, scaled[14], 28'd0};
  end

  always_ff @(posedge clk) begin
    separation_level <= node_level;
    scaled_level <= separation_level;
  end

  // sum of squares in carry-save form
  srf_walk_carry_save #(.ROWS(45)) u_reduce_1 (.rows_in(square_rows), .rows_out(reduce_1));
  srf_walk_carry_save #(.ROWS(30)) u_reduce_2 (.rows_in(reduce_1), .rows_out(reduce_2));
  srf_walk_carry_save #(.ROWS(20)) u_reduce_3 (.rows_in(reduce_2), .rows_out(reduce_3));
  srf_walk_carry_save #(.ROWS(14)) u_reduce_4 (.rows_in(reduce_3), .rows_out(reduce_4));
  srf_walk_carry_save #(.ROWS(10)) u_reduce_5 (.rows_in(reduce_4), .rows_out(reduce_5));
  srf_walk_carry_save #(.ROWS(7)) u_reduce_6 (.rows_in(reduce_5), .rows_out(reduce_6));

  // comparison in carry-save form
  // Q > T exactly when Q + ~T reaches 2^32. The rows are never negative and always add up to Q, which is below
  // 2^32, so no reduction level drops a carry, Q + ~T stays below 2^33 and its bit 32 is the decision. Comparing
  // the rows directly keeps the adder for Q out of the decision path, and ~T joins the rows before the register.
  assign limits = {emit_threshold[32*scaled_level +: 32], skip_threshold[32*scaled_level +: 32]};

  for (genvar t = 0; t < 2; t++) begin : g_compare
    logic [5:0][32:0] rows;
    logic [3:0][32:0] reduce_a;
    logic [3:0][32:0] partial;
    logic [2:0][32:0] reduce_b;
    logic [1:0][32:0] reduce_c;
    // only the carry into bit 32 is used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [32:0]      low_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar r = 0; r < 5; r++) begin : g_row
      assign rows[r] = {1'b0, reduce_6[r]};
    end

    assign rows[5] = {1'b0, ~limits[t]};

    srf_walk_carry_save #(.ROWS(6), .WIDTH(33)) u_reduce_a (.rows_in(rows), .rows_out(reduce_a));

    always_ff @(posedge clk) begin
      partial <= reduce_a;
    end

    srf_walk_carry_save #(.ROWS(4), .WIDTH(33)) u_reduce_b (.rows_in(partial), .rows_out(reduce_b));
    srf_walk_carry_save #(.ROWS(3), .WIDTH(33)) u_reduce_c (.rows_in(reduce_b), .rows_out(reduce_c));

    assign low_sum = {1'b0, reduce_c[0][31:0]} + {1'b0, reduce_c[1][31:0]};
    assign beyond[t] = reduce_c[0][32] | reduce_c[1][32] | low_sum[32];
  end

  always_ff @(posedge clk) begin
    beyond_skip <= beyond[0];
    beyond_emit <= beyond[1];
  end

endmodule
