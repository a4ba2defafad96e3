module srf_reset_column (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  // Launched on the falling edge like every other signal that enters a tile. It samples the column's tap
  // register beside it half a cycle later, so the tiles leave reset at the same rising edge as the row feed.
  always_ff @(negedge clk) begin
    if (!reset_in_n) begin
      reset_out_n <= 1'b0;
    end else begin
      reset_out_n <= 1'b1;
    end
  end

endmodule
