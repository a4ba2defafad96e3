module tile_bus (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [129:0] src_in,
  output logic [129:0] src_out,
  output logic         reset_n,
  output logic [1:0]   phase,
  output logic [3:0]   slot_select,
  output logic         source_valid,
  output logic [1:0]   source_kind,
  output logic [6:0]   source_address,
  output logic [23:0]  source_data,
  output logic [95:0]  source_position,
  output logic         load_write,
  output logic [1:0]   load_slot,
  output logic [9:0]   load_index,
  output logic [95:0]  load_position
);

  localparam logic [1:0] KIND_LOAD = 2'd1;

  logic [129:0] source_item;
  logic         source_live;
  logic [2:0]   load_head;
  logic         load_live;
  logic         load_valid;
  logic [2:0]   load_hop;
  logic         load_forward;
  logic         send_source;

  // frame counter, which leaves reset into phase 0; the one-hot copy drives the wide slot multiplexers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      phase <= 2'd3;
      slot_select <= 4'b1000;
    end else begin
      phase <= phase + 2'd1;
      slot_select <= {slot_select[2:0], slot_select[3]};
    end
  end

  // The bus registers take an item at the first edge after reset, as the frame counter does. The rest of the
  // tile leaves reset one cycle later, which no item can see.
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // Every bit of src_in goes straight into the source or the load register, selected by the phase alone, so
  // that the receiving side of the hop is a port buffer and a wire. Valid and kind are decoded from the
  // registers, and a live bit, cleared by reset, stands in for a reset of the captured valid bit.
  always_ff @(posedge core_clk) begin
    if (phase == 2'd3) begin
      source_item <= src_in;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      source_live <= 1'b0;
    end else if (phase == 2'd3) begin
      source_live <= 1'b1;
    end
  end

  assign source_valid = source_live & source_item[129] & (source_item[128:127] != KIND_LOAD);
  assign source_kind = source_item[128:127];
  assign source_address = source_item[126:120];
  assign source_data = source_item[119:96];
  assign source_position = source_item[95:0];

  // load lane: a load that arrives in phase 3 waits through the source hop
  always_ff @(posedge core_clk) begin
    if (phase != 2'd3) begin
      load_head <= src_in[129:127];
      load_hop <= src_in[126:124];
      load_slot <= src_in[121:120];
      load_index <= src_in[105:96];
      load_position <= src_in[95:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      load_live <= 1'b0;
    end else if (phase != 2'd3) begin
      load_live <= 1'b1;
    end
  end

  assign load_valid = load_live & load_head[2] & (load_head[1:0] == KIND_LOAD);

  // a load is taken in the cycle it arrives, never in phase 0
  assign load_write = load_valid & (load_hop == 3'd0) & (phase != 2'd0);

  // The launch sees rst_n itself, so that nothing is sent in the cycle in which the reset falls. The top
  // launches rst_n on the falling edge, at most 196 ps after it, so these paths into the falling-edge register
  // below have a full period less that delay.
  assign load_forward = rst_n & load_valid & (load_hop != 3'd0) & (phase != 2'd3);
  assign send_source = rst_n & source_valid & (phase == 2'd3);

  // falling-edge launch toward the east neighbour
  always_ff @(negedge core_clk) begin
    if (send_source) begin
      src_out <= source_item;
    end else if (load_forward) begin
      src_out <= {1'b1, KIND_LOAD, load_hop - 3'd1, 2'd0, load_slot, 14'd0, load_index, load_position};
    end else begin
      src_out <= 130'd0;
    end
  end

endmodule
