module srf_walk_carry_save #(
  parameter int ROWS = 3,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0]          rows_in,
  output logic [ROWS-(ROWS/3)-1:0][WIDTH-1:0] rows_out
);

  localparam int GROUPS = ROWS / 3;

  // full adders, three rows to two
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;

    assign a = rows_in[3*g];
    assign b = rows_in[3*g+1];
    assign c = rows_in[3*g+2];
    assign rows_out[2*g] = a ^ b ^ c;
    assign rows_out[2*g+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0])
                              | (a[WIDTH-2:0] & c[WIDTH-2:0])
                              | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
  end

  // rows left over pass to the next level
  for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : g_pass
    assign rows_out[r-GROUPS] = rows_in[r];
  end

endmodule
