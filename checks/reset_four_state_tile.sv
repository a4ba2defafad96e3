`timescale 1ns/1ps

module reset_four_state_tile;

  localparam real period = 0.943;
  localparam real settle = 0.1;
  localparam int reset_edges = 9;
  localparam int again_edges = 4;
  localparam int run_edges = 200;
  localparam int reported_limit = 10;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [129:0] src_in = '0;
  logic [63:0] res_in = '0;
  logic res_in_valid = 1'b0;
  logic res_out_ready = 1'b1;
  logic [3:0] scan_in = '0;
  wire [129:0] src_out;
  wire res_in_ready;
  wire [63:0] res_out;
  wire res_out_valid;
  wire [3:0] scan_out;

  force_tile dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .src_in        (src_in),
    .src_out       (src_out),
    .res_in        (res_in),
    .res_in_valid  (res_in_valid),
    .res_in_ready  (res_in_ready),
    .res_out       (res_out),
    .res_out_valid (res_out_valid),
    .res_out_ready (res_out_ready),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(period / 2) core_clk = ~core_clk;

  bit checking = 1'b0;
  string stage = "power-up";
  int samples = 0;
  int failures = 0;
  int unknown_in_reset = 0;

  // bus valid, result valid, result ready, scan outputs
  wire [6:0] controls = {src_out[129], res_out_valid, res_in_ready, scan_out};
  string names [7] = '{"scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "res_in_ready", "res_out_valid",
                       "src_out[129]"};

  // both edges, because the outputs leave from falling-edge registers
  always @(core_clk) begin
    #(settle);
    if (checking) begin
      samples++;
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        if (controls[bit_index] !== 1'b0 && controls[bit_index] !== 1'b1) begin
          failures++;
          if (failures <= reported_limit)
            $display("reset_four_state: %s is %b at %.3f ns, after the %s", names[bit_index], controls[bit_index],
                     $realtime, stage);
        end
      end
    end else if (^controls === 1'bx) begin
      unknown_in_reset++;
    end
  end

  // rst_n changes a quarter period after a rising edge, as from the column's reset register
  initial begin
    repeat (reset_edges) @(posedge core_clk);
    #(period / 4);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (run_edges) @(posedge core_clk);

    stage = "second reset";
    #(period / 4);
    rst_n = 1'b0;
    repeat (again_edges) @(posedge core_clk);
    #(period / 4);
    rst_n = 1'b1;
    repeat (run_edges) @(posedge core_clk);

    if (unknown_in_reset == 0) begin
      failures++;
      $display("reset_four_state: no control output was unknown before the first reset ended");
    end
    if (res_in_ready !== 1'b1) begin
      failures++;
      $display("reset_four_state: res_in_ready is %b %0d cycles after the reset, 1 expected", res_in_ready, run_edges);
    end
    $display("reset_four_state: unknown outputs in %0d of %0d samples before the first reset ended", unknown_in_reset,
             2 * reset_edges);
    $display("reset_four_state: %0d samples of 7 control outputs of the tile, %0d failures", samples, failures);
    $display("reset_four_state: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
