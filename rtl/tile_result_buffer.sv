module tile_result_buffer (
  input  logic                  core_clk,
  input  logic                  pipeline_clk,
  input  logic                  rst_n,
  input  logic                  load,
  input  logic [3:0][2:0][47:0] load_force,
  input  logic [3:0][9:0]       load_index,
  input  logic [3:0]            load_occupied,
  input  logic [3:0]            load_sequence,
  input  logic                  taken,
  output logic                  beat_valid,
  output logic [63:0]           beat
);

  logic [11:0][47:0] force_beat;
  logic [3:0][9:0]   index;
  logic [3:0]        group_sequence;
  logic [11:0]       loaded;
  logic [11:0]       remaining;
  logic [11:0]       pending;
  logic [11:0]       next_pending;
  logic [11:1]       select;
  logic [11:0]       selected;
  logic [11:1]       next_select;
  logic [47:0]       selected_force;
  logic [9:0]        selected_index;
  logic [1:0]        selected_component;

  // beat 3s + c holds component c of slot s
  always_ff @(posedge pipeline_clk) begin
    if (load) begin
      force_beat <= load_force;
      index <= load_index;
      group_sequence <= load_sequence;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : occupancy
    assign loaded[3 * slot +: 3] = {3{load_occupied[slot]}};
  end

  // The lowest pending beat is selected a cycle ahead, so the falling-edge launch sees a register. Beat 0 is
  // selected exactly when it is pending, so pending[0] serves as its select bit and has no twin register.
  assign selected = {select, pending[0]};

  assign remaining = (taken ? (pending & ~selected) : pending);
  assign next_pending = load ? loaded : remaining;
  assign next_select = next_pending[0] ? 11'd0 : (next_pending[11:1] & (~next_pending[11:1] + 11'd1));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending <= 12'd0;
      select <= 11'd0;
    end else begin
      pending <= next_pending;
      select <= next_select;
    end
  end

  always_comb begin
    selected_force = 48'd0;
    selected_index = 10'd0;
    selected_component = 2'd0;
    for (int number = 0; number < 12; number++) begin
      if (selected[number]) begin
        selected_force = selected_force | force_beat[number];
        selected_index = selected_index | index[number / 3];
        selected_component = selected_component | 2'(number % 3);
      end
    end
  end

  assign beat_valid = selected != 12'd0;
  assign beat = {group_sequence, selected_component, selected_index, selected_force};

endmodule
