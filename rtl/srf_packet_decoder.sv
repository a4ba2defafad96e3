module srf_packet_decoder #(
  parameter int TILES_PER_ROW = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  output logic         beat_ready,
  // reserved header and payload bits are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] beat_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         clear_pending,
  output logic         clear_acknowledge,
  input  logic         engine_idle,
  output logic         node_write_low,
  output logic         node_write_high,
  output logic [7:0]   node_address,
  output logic [3:0]   particle_write,
  output logic [7:0]   particle_address,
  output logic         register_write,
  output logic [4:0]   register_address,
  output logic [31:0]  register_value,
  output logic [8:0]   tree_size,
  output logic         token_push,
  input  logic         token_space,
  output logic [1:0]   token_kind,
  output logic [6:0]   token_address,
  output logic [23:0]  token_data,
  output logic         load_valid,
  input  logic         load_ready,
  output logic         load_row,
  output logic [2:0]   load_column,
  output logic [1:0]   load_slot,
  output logic [9:0]   load_index,
  output logic [95:0]  load_position,
  output logic         group_valid,
  input  logic         group_ready,
  output logic [95:0]  group_box_center,
  output logic [92:0]  group_box_half,
  output logic         descriptor_push,
  input  logic         descriptor_space,
  output logic [6:0]   descriptor_size,
  output logic [3:0]   descriptor_sequence
);

  localparam int GROUP_CAPACITY = 2 * TILES_PER_ROW * 4;
  localparam logic [2:0] LAST_COLUMN = 3'(TILES_PER_ROW - 1);

  localparam logic [2:0] TYPE_CONFIGURATION = 3'd0;
  localparam logic [2:0] TYPE_TREE = 3'd1;
  localparam logic [2:0] TYPE_PARTICLES = 3'd2;
  localparam logic [2:0] TYPE_GROUP = 3'd3;

  localparam logic [1:0] TOKEN_CONFIGURATION = 2'd0;
  localparam logic [1:0] TOKEN_START = 2'd1;
  localparam logic [1:0] TOKEN_CLEAR = 2'd2;

  typedef enum logic [3:0] {
    HEADER,
    WAIT_IDLE,
    CONFIGURATION,
    TREE,
    PARTICLES,
    GROUP_BOX,
    GROUP_LOAD,
    COMMIT,
    CLEAR
  } state_t;

  state_t      state;
  logic [2:0]  packet_type;
  logic [10:0] remaining;
  logic        last_beat;
  logic [9:0]  payload_counter;
  logic [8:0]  tree_nodes;
  logic [6:0]  group_size;
  logic [3:0]  group_sequence;
  logic [1:0]  drain_cycles;
  logic        beat_taken;
  logic        header_seen;
  logic [2:0]  header_type;
  logic        group_size_legal;
  logic [7:0]  write_address;
  logic        tile_write;
  logic        last_load;
  logic        commit;
  logic        center_clk;
  logic        half_clk;

  assign beat_taken = beat_valid && beat_ready;
  assign header_seen = beat_taken && beat_data[127];
  assign header_type = beat_data[126:124];
  assign group_size_legal = beat_data[6:0] != 7'd0 && {1'b0, beat_data[6:0]} <= 8'(GROUP_CAPACITY);
  assign last_beat = remaining == 11'd1;
  assign write_address = beat_data[39:32];
  assign tile_write = !write_address[7];

  // beat acceptance
  always_comb begin
    case (state)
      HEADER: beat_ready = 1'b1;
      CONFIGURATION: beat_ready = !tile_write || token_space;
      TREE: beat_ready = 1'b1;
      PARTICLES: beat_ready = 1'b1;
      GROUP_BOX: beat_ready = 1'b1;
      GROUP_LOAD: beat_ready = load_ready;
      default: beat_ready = 1'b0;
    endcase
  end

  // memory writes
  assign node_write_low = state == TREE && beat_valid && !payload_counter[0];
  assign node_write_high = state == TREE && beat_valid && payload_counter[0];
  assign node_address = payload_counter[8:1];

  always_comb begin
    particle_write = 4'd0;
    if (state == PARTICLES && beat_valid) begin
      particle_write[payload_counter[9:8]] = 1'b1;
    end
  end

  assign particle_address = payload_counter[7:0];

  // top registers
  assign register_write = state == CONFIGURATION && beat_valid && write_address[7:5] == 3'b100;
  assign register_address = write_address[4:0];
  assign register_value = beat_data[31:0];

  // loads
  assign load_valid = state == GROUP_LOAD && beat_valid;
  assign load_index = beat_data[105:96];
  assign load_position = beat_data[95:0];

  // commit of a complete group, at its last load when the walk, the token queue and the descriptor queue are free
  assign last_load = state == GROUP_LOAD && beat_taken && last_beat;
  assign group_valid = (state == COMMIT || last_load) && token_space && descriptor_space;
  assign commit = group_valid && group_ready;
  assign descriptor_push = commit;
  assign descriptor_size = group_size;
  assign descriptor_sequence = group_sequence;

  // row tokens
  always_comb begin
    token_push = 1'b0;
    token_kind = TOKEN_CONFIGURATION;
    token_address = write_address[6:0];
    token_data = beat_data[23:0];
    case (state)
      CONFIGURATION: begin
        token_push = beat_valid && tile_write && token_space;
      end
      GROUP_LOAD, COMMIT: begin
        token_push = commit;
        token_kind = TOKEN_START;
        token_address = 7'd0;
        token_data = {20'd0, group_sequence};
      end
      CLEAR: begin
        token_push = token_space;
        token_kind = TOKEN_CLEAR;
        token_address = 7'd0;
        token_data = 24'd0;
      end
      default: begin
      end
    endcase
  end

  // A fabric reset is acknowledged once every beat taken before it has been decoded:
  // the crossing FIFO must have been empty for three cycles, to cover a write pointer
  // that arrives a cycle after the request and the cycle that its head slots add.
  // A group that is committing finishes first.
  always_ff @(posedge clk) begin
    if (!rst_n || !clear_pending || beat_valid) begin
      drain_cycles <= 2'd0;
    end else if (drain_cycles != 2'd3) begin
      drain_cycles <= drain_cycles + 1'b1;
    end
  end

  assign clear_acknowledge = clear_pending
                          && drain_cycles == 2'd3
                          && !beat_valid
                          && state != COMMIT
                          && state != CLEAR;

  // packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
      packet_type <= TYPE_CONFIGURATION;
      remaining <= '0;
      payload_counter <= '0;
      tree_nodes <= '0;
      tree_size <= '0;
      group_size <= '0;
      group_sequence <= '0;
      load_row <= 1'b0;
      load_column <= '0;
      load_slot <= '0;
    end else if (clear_acknowledge) begin
      // A tree header still waiting for the engine is cut too, so the old tree is given up here. The walk reads
      // the tree size only in the cycle that accepts a group, so a walk of a group committed before the reset
      // keeps its range, and every later group walks an empty tree.
      if (state == WAIT_IDLE && packet_type == TYPE_TREE) begin
        tree_size <= '0;
      end
      if (state == GROUP_BOX || state == GROUP_LOAD) begin
        state <= CLEAR;
      end else begin
        state <= HEADER;
      end
    end else begin
      case (state)
        HEADER: begin
          if (header_seen) begin
            packet_type <= header_type;
            payload_counter <= header_type == TYPE_PARTICLES ? beat_data[9:0] : 10'd0;
            load_row <= 1'b0;
            load_column <= '0;
            load_slot <= '0;
            case (header_type)
              TYPE_CONFIGURATION: begin
                remaining <= {3'd0, beat_data[7:0]};
                state <= WAIT_IDLE;
              end
              TYPE_TREE: begin
                remaining <= {1'b0, beat_data[8:0], 1'b0};
                tree_nodes <= beat_data[8:0];
                state <= WAIT_IDLE;
              end
              TYPE_PARTICLES: begin
                remaining <= beat_data[26:16];
                state <= WAIT_IDLE;
              end
              TYPE_GROUP: begin
                remaining <= {4'd0, beat_data[6:0]};
                group_size <= beat_data[6:0];
                group_sequence <= beat_data[19:16];
                if (group_size_legal) begin
                  state <= GROUP_BOX;
                end
              end
              default: begin
              end
            endcase
          end
        end

        WAIT_IDLE: begin
          if (engine_idle) begin
            if (packet_type == TYPE_TREE) begin
              tree_size <= '0;
            end
            if (remaining == '0) begin
              state <= HEADER;
            end else begin
              case (packet_type)
                TYPE_TREE: state <= TREE;
                TYPE_PARTICLES: state <= PARTICLES;
                default: state <= CONFIGURATION;
              endcase
            end
          end
        end

        CONFIGURATION: begin
          if (beat_taken) begin
            remaining <= remaining - 1'b1;
            if (last_beat) begin
              state <= HEADER;
            end
          end
        end

        TREE: begin
          if (beat_taken) begin
            remaining <= remaining - 1'b1;
            payload_counter <= payload_counter + 1'b1;
            if (last_beat) begin
              tree_size <= tree_nodes;
              state <= HEADER;
            end
          end
        end

        PARTICLES: begin
          if (beat_taken) begin
            remaining <= remaining - 1'b1;
            payload_counter <= payload_counter + 1'b1;
            if (last_beat) begin
              state <= HEADER;
            end
          end
        end

        GROUP_BOX: begin
          if (beat_taken) begin
            payload_counter <= payload_counter + 1'b1;
            if (payload_counter[0]) begin
              state <= GROUP_LOAD;
            end
          end
        end

        GROUP_LOAD: begin
          if (beat_taken) begin
            remaining <= remaining - 1'b1;
            load_row <= !load_row;
            if (load_row) begin
              if (load_column == LAST_COLUMN) begin
                load_column <= '0;
                load_slot <= load_slot + 1'b1;
              end else begin
                load_column <= load_column + 1'b1;
              end
            end
            if (last_beat && commit) begin
              state <= HEADER;
            end else if (last_beat) begin
              state <= COMMIT;
            end
          end
        end

        COMMIT: begin
          if (commit) begin
            state <= HEADER;
          end
        end

        default: begin
          if (token_space) begin
            state <= HEADER;
          end
        end
      endcase
    end
  end

  // group box, held until the walk takes it
  srf_clock_gate u_center_gate (
    .clk       (clk),
    .enable    (state == GROUP_BOX && beat_taken && !payload_counter[0]),
    .scan_en   (scan_en),
    .gated_clk (center_clk)
  );

  srf_clock_gate u_half_gate (
    .clk       (clk),
    .enable    (state == GROUP_BOX && beat_taken && payload_counter[0]),
    .scan_en   (scan_en),
    .gated_clk (half_clk)
  );

  always_ff @(posedge center_clk) begin
    group_box_center <= beat_data[95:0];
  end

  always_ff @(posedge half_clk) begin
    group_box_half <= {beat_data[94:64], beat_data[62:32], beat_data[30:0]};
  end

endmodule
