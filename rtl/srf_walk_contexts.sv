module srf_walk_contexts #(
  parameter int STEP_LIMIT = 9
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [8:0] tree_size,
  input  logic       issue_enable,
  output logic       issue_valid,
  output logic [1:0] issue_context,
  output logic [7:0] issue_address,
  input  logic [1:0] prepare_context,
  input  logic [8:0] prepare_skip,
  input  logic       decide_valid,
  input  logic [1:0] decide_context,
  input  logic       decide_open,
  output logic [2:0] in_flight,
  output logic       idle
);

  logic [8:0] current [4];
  logic [8:0] range_end [4];
  logic [3:0] pending;
  logic [3:0] has_work;
  logic [3:0] ready;
  logic [3:0] free;
  logic       receiver_found;
  logic [1:0] receiver;
  logic [8:0] prepare_current;
  logic [8:0] prepare_end;
  logic       prepare_inside;
  logic [8:0] decide_end;
  logic [8:0] decide_next;
  logic       skip_inside;
  logic [8:0] skip_target;
  logic       hand_off;
  logic [8:0] current_next [4];
  logic [8:0] range_end_next [4];
  logic [3:0] pending_next;

  // context state
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      has_work[k] = current[k] != range_end[k];
      ready[k] = has_work[k] && !pending[k];
      free[k] = !has_work[k] && !pending[k];
    end
  end

  assign idle = !(|has_work) && !(|pending);

  always_comb begin
    in_flight = 3'd0;
    for (int k = 0; k < 4; k++) begin
      in_flight = in_flight + {2'd0, pending[k]};
    end
  end

  // issue, lowest ready context first
  // Node 0 of a group goes out from context 0 in the cycle that accepts the group. Every context is idle then,
  // because a group is accepted only after the group before has ended.
  always_comb begin
    issue_valid = start && tree_size != 9'd0 && issue_enable;
    issue_context = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (ready[k]) begin
        issue_valid = issue_enable;
        issue_context = 2'(k);
      end
    end
  end

  assign issue_address = start ? 8'd0 : current[issue_context][7:0];

  // decision and range hand-off
  always_comb begin
    receiver_found = 1'b0;
    receiver = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (free[k]) begin
        receiver_found = 1'b1;
        receiver = 2'(k);
      end
    end
  end

  // next addresses, prepared a cycle ahead
  // a context's range does not change while its node is in flight, so the targets are formed in the cycle before
  // the decision to keep the comparisons off the decision path.
  assign prepare_current = current[prepare_context];
  assign prepare_end = range_end[prepare_context];

  // a skip pointer outside (current, end) comes only from a malformed tree. The context then ends, so the walk
  // still terminates.
  assign prepare_inside = (prepare_skip > prepare_current) && (prepare_skip < prepare_end);

  always_ff @(posedge clk) begin
    decide_end <= prepare_end;
    decide_next <= prepare_current + 9'd1;
    skip_inside <= prepare_inside;
    skip_target <= prepare_inside ? prepare_skip : prepare_end;
  end

  assign hand_off = decide_open && skip_inside && receiver_found;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      current_next[k] = current[k];
      range_end_next[k] = range_end[k];
      pending_next[k] = pending[k];
      if (issue_valid && issue_context == 2'(k)) begin
        pending_next[k] = 1'b1;
      end
      if (decide_valid && decide_context == 2'(k)) begin
        pending_next[k] = 1'b0;
        if (!decide_open) begin
          current_next[k] = skip_target;
        end else begin
          current_next[k] = decide_next;
        end
        if (hand_off) begin
          range_end_next[k] = skip_target;
        end
      end
      if (decide_valid && hand_off && receiver == 2'(k)) begin
        current_next[k] = skip_target;
        range_end_next[k] = decide_end;
      end
    end
    if (start) begin
      current_next[0] = 9'd0;
      range_end_next[0] = tree_size;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        current[k] <= 9'd0;
        range_end[k] <= 9'd0;
      end
      pending <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        current[k] <= current_next[k];
        range_end[k] <= range_end_next[k];
      end
      pending <= pending_next;
    end
  end

  // step bound
  // step_cycles is 1 while the node address is at the SRAM and counts up to the decision. The next address
  // reaches the SRAM two cycles after the decision, so the step is step_cycles + 1 there. The counters serve
  // only the assertion and are left out of synthesis. The assertion waits for the first reset, so that a
  // simulation from an arbitrary start state does not stop before the reset has acted.
`ifndef SYNTHESIS
  logic [3:0] step_cycles [4];
  logic       reset_applied;

  initial reset_applied = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        step_cycles[k] <= 4'd0;
      end else if (issue_valid && issue_context == 2'(k)) begin
        step_cycles[k] <= 4'd1;
      end else if (pending[k] && step_cycles[k] != 4'hf) begin
        step_cycles[k] <= step_cycles[k] + 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (reset_applied && rst_n && pending[k]) begin
        assert (step_cycles[k] < 4'(STEP_LIMIT));
      end
    end
  end
`endif

endmodule
