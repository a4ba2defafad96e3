`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS = 4
);

  localparam real period = 10.0;
  localparam int reported_limit = 5;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // shift mode: scan enable and test mode high, resets released, functional inputs idle
`ifdef SRF_ENGINE
  srf_engine dut (
    .core_clk     (clk),
    .fab_clk      (clk),
    .core_rst_n   (1'b1),
    .fab_rst_n    (1'b1),
    .fabric_valid (1'b0),
    .fabric_ready (),
    .fabric_data  (128'd0),
    .result_valid (),
    .result_ready (1'b0),
    .result_data  (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  force_tile dut (
    .core_clk      (clk),
    .rst_n         (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .src_in        (130'd0),
    .src_out       (),
    .res_in        (64'd0),
    .res_in_valid  (1'b0),
    .res_in_ready  (),
    .res_out       (),
    .res_out_valid (),
    .res_out_ready (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  always #(period / 2) clk = ~clk;

  int latency [CHAINS];
  int inversion [CHAINS];
  int compared [CHAINS];
  int mismatched [CHAINS];
  logic [CHAINS-1:0] history [];
  int cycles;
  int file;
  string expected;
  bit [31:0] state = 32'h2545_f491;

  initial begin
    if (!$value$plusargs("expected=%s", expected) || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "no +expected or +cycles");
    file = $fopen(expected, "r");
    if (file == 0) $fatal(1, "no %s", expected);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d", latency[chain], inversion[chain]) != 2)
        $fatal(1, "%s has no line for chain %0d", expected, chain);
    end
    $fclose(file);
    history = new[cycles];

    // a bit goes in after each falling edge, and the outputs are sampled just before each rising edge
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        history[cycle][chain] = state[0];
        scan_in[chain] = state[0];
      end
      #(period / 2 - 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= latency[chain]) begin
          compared[chain]++;
          if (scan_out[chain] != (history[cycle - latency[chain]][chain] ^ inversion[chain][0])) begin
            mismatched[chain]++;
            if (mismatched[chain] <= reported_limit)
              $display("- chain %0d cycle %0d: %b out, %b expected", chain, cycle, scan_out[chain],
                       history[cycle - latency[chain]][chain] ^ inversion[chain][0]);
          end
        end
      end
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan_shift: chain %0d latency %0d inversion %0d compared %0d mismatched %0d", chain, latency[chain],
               inversion[chain], compared[chain], mismatched[chain]);
    $display("scan_shift: done");
    $finish;
  end

endmodule
