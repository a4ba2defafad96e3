module srf_reset_core (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_mode,
  output logic compute_reset_n,
  output logic column_reset_n
);

  localparam int DELAY_CYCLES = 7;

  logic                    request_n;
  logic [DELAY_CYCLES-1:0] delay;

  srf_sync u_sync (
    .clk      (core_clk),
    .data_in  (core_rst_n),
    .data_out (request_n)
  );

  // With the reset stage of each column and of the top's own registers, the compute
  // domain enters reset eight cycles after the synchronizer, so that the fabric side
  // has closed its port before any register behind it is cleared.
  always_ff @(posedge core_clk) begin
    delay <= {delay[DELAY_CYCLES-2:0], request_n};
  end

  // scan bypass
  // The column path holds one register more than the top's own (the channel and tap registers against
  // u_engine_reset), so it leaves the delay one stage earlier and the tiles leave reset at the same edge as the top.
  assign compute_reset_n = test_mode ? core_rst_n : delay[DELAY_CYCLES-1];
  assign column_reset_n = test_mode ? core_rst_n : delay[DELAY_CYCLES-2];

endmodule
