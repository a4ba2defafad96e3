`timescale 1ns/1ps

module reset_four_state_top;

  localparam int columns = 6;
  localparam real core_period = 0.943;
  localparam real fab_period = 1.25;
  localparam real fab_phase = 0.317;
  localparam real settle = 0.1;
  localparam int power_up_edges = 40;
  localparam int reset_edges = 20;
  localparam int run_edges = 200;
  localparam int reported_limit = 10;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic fabric_valid = 1'b0;
  logic [127:0] fabric_data = '0;
  logic result_ready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  wire fabric_ready;
  wire result_valid;
  wire [127:0] result_data;
  wire [11:0] scan_out;

  srf_engine dut (
    .core_clk     (core_clk),
    .fab_clk      (fab_clk),
    .core_rst_n   (core_rst_n),
    .fab_rst_n    (fab_rst_n),
    .fabric_valid (fabric_valid),
    .fabric_ready (fabric_ready),
    .fabric_data  (fabric_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(core_period / 2) core_clk = ~core_clk;

  initial begin
    #(fab_phase);
    forever #(fab_period / 2) fab_clk = ~fab_clk;
  end

  // tile outputs: bus valid, result valid, result ready, scan outputs
  logic [columns-1:0][6:0] north_controls;
  logic [columns-1:0][6:0] south_controls;

  for (genvar c = 0; c < columns; c++) begin : g_watch
    assign north_controls[c] = {dut.g_column[c].u_tile_north.src_out[129], dut.g_column[c].u_tile_north.res_out_valid,
                                dut.g_column[c].u_tile_north.res_in_ready, dut.g_column[c].u_tile_north.scan_out};
    assign south_controls[c] = {dut.g_column[c].u_tile_south.src_out[129], dut.g_column[c].u_tile_south.res_out_valid,
                                dut.g_column[c].u_tile_south.res_in_ready, dut.g_column[c].u_tile_south.scan_out};
  end

  bit checking = 1'b0;
  string stage = "power-up";
  int samples = 0;
  int failures = 0;
  int unknown_in_reset = 0;

  task automatic judge(input string name, input logic [11:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        failures++;
        if (failures <= reported_limit)
          $display("reset_four_state: %s bit %0d is %b at %.3f ns, after the %s", name, bit_index, value[bit_index],
                   $realtime, stage);
      end
    end
  endtask

  task automatic sample;
    samples++;
    judge("fabric_ready", {11'd0, fabric_ready}, 1);
    judge("result_valid", {11'd0, result_valid}, 1);
    judge("scan_out", scan_out, 12);
    for (int c = 0; c < columns; c++) begin
      judge($sformatf("g_column[%0d].u_tile_north src_out[129], res_out_valid, res_in_ready, scan_out", c),
            {5'd0, north_controls[c]}, 7);
      judge($sformatf("g_column[%0d].u_tile_south src_out[129], res_out_valid, res_in_ready, scan_out", c),
            {5'd0, south_controls[c]}, 7);
    end
  endtask

  always @(core_clk) begin
    #(settle);
    if (checking) sample();
  end

  // the outputs must start unknown, or the run shows nothing
  always @(posedge fab_clk) begin
    if (!checking && ^{fabric_ready, result_valid, north_controls, south_controls} === 1'bx) unknown_in_reset++;
  end

  always @(posedge fab_clk) begin
    #(settle);
    if (checking) sample();
  end

  // resets change away from both clocks' edges, as asynchronous inputs may
  initial begin
    if (dut.TILES_PER_ROW != columns) begin
      $display("reset_four_state: the bench watches %0d columns, the design has %0d", columns, dut.TILES_PER_ROW);
      $display("reset_four_state: FAIL");
      $finish;
    end

    repeat (power_up_edges) @(posedge fab_clk);
    #(fab_period / 4);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    checking = 1'b1;
    repeat (run_edges) @(posedge fab_clk);

    stage = "compute-domain reset";
    #(fab_period / 4);
    core_rst_n = 1'b0;
    repeat (reset_edges) @(posedge fab_clk);
    #(fab_period / 4);
    core_rst_n = 1'b1;
    repeat (run_edges) @(posedge fab_clk);

    stage = "fabric-domain reset";
    #(fab_period / 4);
    fab_rst_n = 1'b0;
    repeat (reset_edges) @(posedge fab_clk);
    #(fab_period / 4);
    fab_rst_n = 1'b1;
    repeat (run_edges) @(posedge fab_clk);

    if (unknown_in_reset == 0) begin
      failures++;
      $display("reset_four_state: no control output was unknown before the first reset ended");
    end
    if (fabric_ready !== 1'b1) begin
      failures++;
      $display("reset_four_state: fabric_ready is %b %0d cycles after the last reset, 1 expected", fabric_ready,
               run_edges);
    end
    $display("reset_four_state: unknown outputs in %0d of %0d cycles before the first reset ended", unknown_in_reset,
             power_up_edges);
    $display("reset_four_state: %0d samples of %0d control outputs in %0d tiles and the top, %0d failures",
             samples, 14 + 2 * columns * 7, 2 * columns, failures);
    $display("reset_four_state: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
