module srf_walk (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         group_valid,
  output logic         group_ready,
  input  logic [95:0]  group_box_center,
  input  logic [92:0]  group_box_half,
  input  logic [8:0]   tree_size,
  input  logic [511:0] skip_threshold,
  input  logic [511:0] emit_threshold,
  output logic         node_read,
  output logic [7:0]   node_address,
  // reserved fields of the node word are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] node_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         entry_valid,
  input  logic         entry_ready,
  output logic [1:0]   entry_kind,
  output logic [119:0] entry_source,
  output logic [9:0]   entry_first,
  output logic [10:0]  entry_count,
  output logic         busy
);

  localparam int QUEUE_POINTER_BITS = 3;
  localparam int QUEUE_DEPTH = 1 << QUEUE_POINTER_BITS;
  localparam int CLAIM_BITS = QUEUE_POINTER_BITS + 2;
  localparam logic [1:0] KIND_EMIT = 2'd0;
  localparam logic [1:0] KIND_LEAF = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  // node fields carried beside the box test to the decision
  typedef struct packed {
    logic [10:0]  count;
    logic [9:0]   first;
    logic         leaf;
    logic [119:0] source;
  } payload_t;

  logic                      group_active;
  logic                      group_start;
  logic [95:0]               box_center;
  logic [92:0]               box_half;
  logic                      issue_enable;
  logic                      issue_valid;
  logic [1:0]                issue_context;
  logic [7:0]                issue_address;
  logic [2:0]                in_flight;
  logic                      contexts_idle;
  logic [1:0]                read_context;
  logic                      data_valid;
  logic [1:0]                data_context;
  logic                      node_valid;
  logic [1:0]                node_context;
  payload_t                  node_payload;
  logic [8:0]                node_skip;
  logic [3:0]                node_level;
  logic                      excess_valid;
  logic [1:0]                excess_context;
  payload_t                  excess_payload;
  logic [8:0]                excess_skip;
  logic                      square_valid;
  logic [1:0]                square_context;
  payload_t                  square_payload;
  logic [8:0]                square_skip;
  logic                      sum_valid;
  logic [1:0]                sum_context;
  payload_t                  sum_payload;
  logic [8:0]                sum_skip;
  logic                      decide_valid;
  logic [1:0]                decide_context;
  payload_t                  decide_payload;
  logic                      beyond_skip;
  logic                      beyond_emit;
  logic                      decide_leaf;
  logic                      decide_open;
  logic                      decide_write;
  logic                      end_write;
  logic                      queue_write;
  logic [121:0]              queue_write_data;
  logic [121:0]              queue_read_data;
  logic [QUEUE_POINTER_BITS:0] queue_count;
  logic [CLAIM_BITS-1:0]     queue_claimed;

  // group acceptance
  assign group_ready = !group_active;
  assign group_start = group_valid && !group_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_active <= 1'b0;
    end else if (group_start) begin
      group_active <= 1'b1;
    end else if (end_write) begin
      group_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (group_start) begin
      box_center <= group_box_center;
      box_half <= group_box_half;
    end
  end

  // contexts and issue
  // a node is issued only while the queue has a free slot for it and for every node still in flight, so the
  // pipeline never stalls.
  assign queue_claimed = CLAIM_BITS'(queue_count) + CLAIM_BITS'(in_flight);
  assign issue_enable = queue_claimed < CLAIM_BITS'(QUEUE_DEPTH);

  srf_walk_contexts u_contexts (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (group_start),
    .tree_size       (tree_size),
    .issue_enable    (issue_enable),
    .issue_valid     (issue_valid),
    .issue_context   (issue_context),
    .issue_address   (issue_address),
    .prepare_context (sum_context),
    .prepare_skip    (sum_skip),
    .decide_valid    (decide_valid),
    .decide_context  (decide_context),
    .decide_open     (decide_open),
    .in_flight       (in_flight),
    .idle            (contexts_idle)
  );

  // node read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_read <= 1'b0;
      node_address <= 8'd0;
      read_context <= 2'd0;
    end else begin
      node_read <= issue_valid;
      node_address <= issue_address;
      read_context <= issue_context;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= node_read;
    end
  end

  always_ff @(posedge clk) begin
    data_context <= read_context;
  end

  // node register, loaded only in the cycle after a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
    end else begin
      node_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    node_context <= data_context;
    if (data_valid) begin
      node_payload.count <= node_data[186:176];
      node_payload.first <= node_data[169:160];
      node_payload.leaf <= node_data[152];
      node_skip <= node_data[136:128];
      node_payload.source <= node_data[119:0];
      node_level <= node_data[147:144];
    end
  end

  // box test
  srf_walk_box u_box (
    .clk            (clk),
    .node_center    (node_payload.source[95:0]),
    .node_level     (node_level),
    .box_center     (box_center),
    .box_half       (box_half),
    .skip_threshold (skip_threshold),
    .emit_threshold (emit_threshold),
    .beyond_skip    (beyond_skip),
    .beyond_emit    (beyond_emit)
  );

  // node pipeline beside the box test
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      excess_valid <= 1'b0;
      square_valid <= 1'b0;
      sum_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      excess_valid <= node_valid;
      square_valid <= excess_valid;
      sum_valid <= square_valid;
      decide_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    excess_context <= node_context;
    excess_payload <= node_payload;
    excess_skip <= node_skip;
    square_context <= excess_context;
    square_payload <= excess_payload;
    square_skip <= excess_skip;
    sum_context <= square_context;
    sum_payload <= square_payload;
    sum_skip <= square_skip;
    decide_context <= sum_context;
    decide_payload <= sum_payload;
  end

  // decision
  assign decide_leaf = decide_payload.leaf;
  assign decide_open = !beyond_skip && !beyond_emit && !decide_leaf;
  assign decide_write = decide_valid && !beyond_skip && (beyond_emit || decide_leaf);

  // the end-of-group entry waits for the last decision, so it follows every entry of its group
  assign end_write = group_active && contexts_idle && (queue_count != QUEUE_DEPTH[QUEUE_POINTER_BITS:0]);

  // work queue
  // a leaf entry carries its first particle and count in the low 21 bits of the source field
  assign queue_write = decide_write || end_write;

  always_comb begin
    queue_write_data[119:21] = decide_payload.source[119:21];
    if (beyond_emit) begin
      queue_write_data[20:0] = decide_payload.source[20:0];
    end else begin
      queue_write_data[20:0] = {decide_payload.count, decide_payload.first};
    end
    if (end_write) begin
      queue_write_data[121:120] = KIND_END;
    end else if (beyond_emit) begin
      queue_write_data[121:120] = KIND_EMIT;
    end else begin
      queue_write_data[121:120] = KIND_LEAF;
    end
  end

  srf_work_queue #(
    .POINTER_BITS (QUEUE_POINTER_BITS),
    .WIDTH        (122)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (queue_write),
    .write_data  (queue_write_data),
    .read_valid  (entry_valid),
    .read_ready  (entry_ready),
    .read_data   (queue_read_data),
    .count       (queue_count)
  );

  assign entry_kind = queue_read_data[121:120];
  assign entry_source = queue_read_data[119:0];
  assign entry_first = queue_read_data[9:0];
  assign entry_count = queue_read_data[20:10];

  assign busy = group_active || entry_valid;

endmodule
