module srf_work_queue #(
  parameter int POINTER_BITS = 3,
  parameter int WIDTH = 122
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    write_valid,
  input  logic [WIDTH-1:0]        write_data,
  output logic                    read_valid,
  input  logic                    read_ready,
  output logic [WIDTH-1:0]        read_data,
  output logic [POINTER_BITS:0]   count
);

  localparam int DEPTH = 1 << POINTER_BITS;

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [DEPTH-1:0]        entry_clk;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_following;
  logic                    read_taken;
  logic [POINTER_BITS:0]   count_next;
  logic [WIDTH-1:0]        head;
  logic [WIDTH-1:0]        head_stay;
  logic [WIDTH-1:0]        head_advance;

  assign read_valid = count != '0;
  assign read_data = head;
  assign read_taken = read_valid && read_ready;

  // storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    srf_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid && write_pointer == POINTER_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= write_data;
    end

    assign storage[i] = value;
  end

  // head register
  // The head holds the entry that is at the read pointer after each edge, so the reader sees a register and not
  // the storage multiplexer. An entry written into that slot in the same cycle comes from the write data, so an
  // entry is still visible in the cycle after its write.
  assign read_pointer_following = read_pointer + 1'b1;

  always_comb begin
    if (write_valid && write_pointer == read_pointer) begin
      head_stay = write_data;
    end else begin
      head_stay = storage[read_pointer];
    end
    if (write_valid && write_pointer == read_pointer_following) begin
      head_advance = write_data;
    end else begin
      head_advance = storage[read_pointer_following];
    end
  end

  always_ff @(posedge clk) begin
    head <= read_taken ? head_advance : head_stay;
  end

  // pointers and occupancy
  always_comb begin
    count_next = count;
    if (write_valid && !read_taken) begin
      count_next = count + 1'b1;
    end
    if (read_taken && !write_valid) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_taken) begin
        read_pointer <= read_pointer_following;
      end
      count <= count_next;
    end
  end

  // the writer reserves its slots, so a write never meets a full queue
`ifndef SYNTHESIS
  logic reset_applied;

  initial reset_applied = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_applied && rst_n && write_valid) begin
      assert (count != DEPTH[POINTER_BITS:0]);
    end
  end
`endif

endmodule
