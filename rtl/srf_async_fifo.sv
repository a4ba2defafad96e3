module srf_async_fifo #(
  parameter int WIDTH = 128,
  parameter int POINTER_BITS = 3,
  parameter bit OUTPUT_REGISTER = 1'b1
) (
  input  logic             scan_en,
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  input  logic             write_acknowledge_enable,
  output logic             write_clear_pending,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_enable,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_acknowledge_enable,
  output logic             read_clear_pending
);

  localparam int DEPTH = 1 << POINTER_BITS;

  logic [WIDTH-1:0]      storage [DEPTH];
  logic [DEPTH-1:0]      entry_clk;

  logic                  write_request;
  logic                  write_acknowledge;
  logic                  write_clear;
  logic                  write_running;
  logic                  write_full;
  logic                  write_taken;
  logic [POINTER_BITS:0] write_binary;
  logic [POINTER_BITS:0] write_binary_next;
  logic [POINTER_BITS:0] write_gray;
  logic [POINTER_BITS:0] write_gray_next;
  logic [POINTER_BITS:0] write_gray_after;
  logic [POINTER_BITS:0] read_gray_seen;
  logic [POINTER_BITS:0] read_gray_full;
  logic                  read_request_seen;
  logic                  read_acknowledge_seen;

  logic                  read_request;
  logic                  read_acknowledge;
  logic                  read_clear;
  logic                  read_running;
  logic                  read_advance;
  logic [POINTER_BITS:0] read_binary;
  logic [POINTER_BITS:0] read_binary_next;
  logic [POINTER_BITS:0] read_gray;
  logic [POINTER_BITS:0] write_gray_seen;
  logic                  write_request_seen;
  logic                  write_acknowledge_seen;

  // write side handshake
  srf_sync #(
    .WIDTH (2)
  ) u_sync_read_handshake (
    .clk      (write_clk),
    .data_in  ({read_request, read_acknowledge}),
    .data_out ({read_request_seen, read_acknowledge_seen})
  );

  srf_fifo_handshake u_write_handshake (
    .clk                (write_clk),
    .rst_n              (write_rst_n),
    .other_request      (read_request_seen),
    .other_acknowledge  (read_acknowledge_seen),
    .acknowledge_enable (write_acknowledge_enable),
    .request            (write_request),
    .acknowledge        (write_acknowledge),
    .clear              (write_clear),
    .running            (write_running)
  );

  assign write_clear_pending = read_request_seen;

  // write pointer
  srf_sync #(
    .WIDTH (POINTER_BITS + 1)
  ) u_sync_read_pointer (
    .clk      (write_clk),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  assign write_ready = write_running && !write_full;
  assign write_taken = write_valid && write_ready;
  assign write_binary_next = write_binary + 1'b1;
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_taken) begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
    end
  end

  // full flag, from the pointer after this edge and a read pointer that can only lag
  assign write_gray_after = write_clear ? '0 : (write_taken ? write_gray_next : write_gray);
  assign read_gray_full = {~read_gray_seen[POINTER_BITS:POINTER_BITS-1], read_gray_seen[POINTER_BITS-2:0]};

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_full <= 1'b1;
    end else begin
      write_full <= write_gray_after == read_gray_full;
    end
  end

  // storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    srf_clock_gate u_gate (
      .clk       (write_clk),
      .enable    (write_taken && write_binary[POINTER_BITS-1:0] == POINTER_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= write_data;
    end

    assign storage[i] = value;
  end

  // read side handshake
  srf_sync #(
    .WIDTH (2)
  ) u_sync_write_handshake (
    .clk      (read_clk),
    .data_in  ({write_request, write_acknowledge}),
    .data_out ({write_request_seen, write_acknowledge_seen})
  );

  srf_fifo_handshake u_read_handshake (
    .clk                (read_clk),
    .rst_n              (read_rst_n),
    .other_request      (write_request_seen),
    .other_acknowledge  (write_acknowledge_seen),
    .acknowledge_enable (read_acknowledge_enable),
    .request            (read_request),
    .acknowledge        (read_acknowledge),
    .clear              (read_clear),
    .running            (read_running)
  );

  assign read_clear_pending = write_request_seen;

  // read pointer
  srf_sync #(
    .WIDTH (POINTER_BITS + 1)
  ) u_sync_write_pointer (
    .clk      (read_clk),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_advance) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  if (OUTPUT_REGISTER) begin : g_output_register
    logic output_clk;
    logic output_taken;
    logic read_empty;

    assign read_empty = read_gray == write_gray_seen;

    assign read_advance = read_running && read_enable && !read_empty && (!read_valid || read_ready);
    assign output_taken = read_valid && read_ready;

    // kept through a clear, so that an offered word stays until it is taken
    always_ff @(posedge read_clk) begin
      if (!read_rst_n) begin
        read_valid <= 1'b0;
      end else if (read_advance) begin
        read_valid <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end

    // The data register returns to zero with the valid flag, so a port can show it directly. The reset comes
    // first: at the first edge of a reset the handshake is still running, so a word may be offered there.
    srf_clock_gate u_output_gate (
      .clk       (read_clk),
      .enable    (read_advance || output_taken || !read_rst_n),
      .scan_en   (scan_en),
      .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk) begin
      if (!read_rst_n) begin
        read_data <= '0;
      end else if (read_advance) begin
        read_data <= storage[read_binary[POINTER_BITS-1:0]];
      end else begin
        read_data <= '0;
      end
    end
  end else begin : g_head_slots
    logic [1:0]            slot_clk;
    logic [WIDTH-1:0]      slot_data [2];
    logic [1:0]            slot_valid;
    logic                  head_slot;
    logic                  fill_slot;
    logic                  fill;
    logic [POINTER_BITS:0] fetch_binary;
    logic [POINTER_BITS:0] fetch_binary_next;
    logic [POINTER_BITS:0] fetch_gray;

    // Two slots hold copies of the next entries, and the reader sees the head slot through a multiplexer whose
    // select is a register, so a take touches only the slot clock gates and not the data. The read pointer still
    // moves only when an entry is taken, so the FIFO keeps its eight entries. An entry is copied only once the
    // synchronized write pointer shows it, so no slot samples an entry that the writing side may still change.
    assign read_valid = read_running && read_enable && slot_valid[head_slot];
    assign read_advance = read_valid && read_ready;
    assign read_data = slot_data[head_slot];

    // slot fill, one entry a cycle, into a slot that is empty or taken in the same cycle
    assign fill = read_running
               && fetch_gray != write_gray_seen
               && (!slot_valid[fill_slot] || (read_advance && head_slot == fill_slot));
    assign fetch_binary_next = fetch_binary + 1'b1;

    for (genvar i = 0; i < 2; i++) begin : g_slot
      srf_clock_gate u_gate (
        .clk       (read_clk),
        .enable    (fill && fill_slot == 1'(i)),
        .scan_en   (scan_en),
        .gated_clk (slot_clk[i])
      );

      logic [WIDTH-1:0] value;

      always_ff @(posedge slot_clk[i]) begin
        value <= storage[fetch_binary[POINTER_BITS-1:0]];
      end

      assign slot_data[i] = value;
    end

    // the copies are dropped whenever the side stops, and fetching restarts at the read pointer
    always_ff @(posedge read_clk) begin
      if (!read_rst_n || !read_running) begin
        slot_valid <= '0;
        head_slot <= 1'b0;
        fill_slot <= 1'b0;
        fetch_binary <= read_clear ? '0 : read_binary;
        fetch_gray <= read_clear ? '0 : read_gray;
      end else begin
        if (read_advance) begin
          slot_valid[head_slot] <= 1'b0;
          head_slot <= !head_slot;
        end
        if (fill) begin
          slot_valid[fill_slot] <= 1'b1;
          fill_slot <= !fill_slot;
          fetch_binary <= fetch_binary_next;
          fetch_gray <= fetch_binary_next ^ (fetch_binary_next >> 1);
        end
      end
    end
  end

endmodule
