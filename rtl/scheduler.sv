// ============================================================================
// scheduler.sv: active lists, rounds and interface choice
// ============================================================================

module scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,
  input  logic [3:0]  egr_ready,

  // list state
  output logic [3:0]  new_valid,
  output logic [3:0]  old_valid,
  output logic [9:0]  new_tail [4],
  output logic [9:0]  old_tail [4],
  output logic [21:0] round [4],
  output logic [9:0]  mark [4],

  // pick
  input  logic        pick_allowed,
  input  logic        staged_free,
  output logic        pick_fire,
  output logic [9:0]  pick_flow,
  output logic [1:0]  pick_if,

  // list updates from the flow-state compute stage
  input  logic        remove,
  input  logic [1:0]  remove_if,
  input  logic        remove_old,
  input  logic        remove_empty,
  input  logic [9:0]  remove_head,
  input  logic        append,
  input  logic [1:0]  append_if,
  input  logic        append_old,
  input  logic [9:0]  append_flow,
  input  logic        commit,
  input  logic [1:0]  commit_if,
  input  logic        advance
);

  // ==========================================================================
  // Egress ready input register
  // ==========================================================================

  logic [3:0] egress;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      egress <= '0;
    else
      egress <= egr_ready;
  end

  // ==========================================================================
  // Interface choice
  // ==========================================================================

  // An interface with a delivery between pick and commit is not picked
  // again, so a list head is never delivered twice before its commit. It
  // keeps its turn meanwhile: the choice runs over every eligible interface,
  // and the pick waits while the chosen one is busy.
  logic [3:0] busy;
  logic [1:0] next_turn;
  logic [3:0] eligible;
  logic       any_eligible;
  logic [1:0] chosen;
  logic [9:0] new_head [4];
  logic [9:0] old_head [4];

  assign eligible = egress & (new_valid | old_valid);

  // round robin from next_turn
  always_comb begin
    any_eligible = 1'b0;
    chosen       = next_turn;
    for (int k = 3; k >= 0; k--) begin
      if (eligible[2'(next_turn + 2'(k))]) begin
        any_eligible = 1'b1;
        chosen       = 2'(next_turn + 2'(k));
      end
    end
  end

  assign pick_fire = init_done & any_eligible & ~busy[chosen] & pick_allowed & staged_free;
  assign pick_flow = new_valid[chosen] ? new_head[chosen] : old_head[chosen];
  assign pick_if   = chosen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= '0;
      next_turn <= '0;
    end else begin
      if (commit)
        busy[commit_if] <= 1'b0;
      if (pick_fire) begin
        busy[chosen] <= 1'b1;
        next_turn    <= chosen + 2'd1;
      end
    end
  end

  // ==========================================================================
  // List updates
  // ==========================================================================

  // The removal of a served head applies before an append, so a flow that
  // rotates within its own list lands behind the rest of it.
  logic [3:0] new_valid_next;
  logic [3:0] old_valid_next;
  logic [9:0] new_head_next [4];
  logic [9:0] old_head_next [4];
  logic [9:0] new_tail_next [4];
  logic [9:0] old_tail_next [4];

  always_comb begin
    new_valid_next = new_valid;
    old_valid_next = old_valid;
    for (int f = 0; f < 4; f++) begin
      new_head_next[f] = new_head[f];
      old_head_next[f] = old_head[f];
      new_tail_next[f] = new_tail[f];
      old_tail_next[f] = old_tail[f];
    end

    if (remove) begin
      if (remove_old) begin
        if (remove_empty)
          old_valid_next[remove_if] = 1'b0;
        else
          old_head_next[remove_if] = remove_head;
      end else begin
        if (remove_empty)
          new_valid_next[remove_if] = 1'b0;
        else
          new_head_next[remove_if] = remove_head;
      end
    end

    if (append) begin
      if (append_old) begin
        if (!old_valid_next[append_if])
          old_head_next[append_if] = append_flow;
        old_valid_next[append_if] = 1'b1;
        old_tail_next[append_if]  = append_flow;
      end else begin
        if (!new_valid_next[append_if])
          new_head_next[append_if] = append_flow;
        new_valid_next[append_if] = 1'b1;
        new_tail_next[append_if]  = append_flow;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_valid <= '0;
      old_valid <= '0;
      for (int f = 0; f < 4; f++) begin
        new_head[f] <= '0;
        old_head[f] <= '0;
        new_tail[f] <= '0;
        old_tail[f] <= '0;
      end
    end else begin
      new_valid <= new_valid_next;
      old_valid <= old_valid_next;
      for (int f = 0; f < 4; f++) begin
        new_head[f] <= new_head_next[f];
        old_head[f] <= old_head_next[f];
        new_tail[f] <= new_tail_next[f];
        old_tail[f] <= old_tail_next[f];
      end
    end
  end

  // ==========================================================================
  // Old-list rounds
  // ==========================================================================

  // The mark is the old-list tail at the start of the round, and the round
  // ends when the mark is served. A list that was empty starts a round with
  // its first flow as the mark.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < 4; f++) begin
        round[f] <= '0;
        mark[f]  <= '0;
      end
    end else begin
      for (int f = 0; f < 4; f++) begin
        if (commit && advance && commit_if == 2'(f))
          round[f] <= round[f] + 22'd1;
        if (old_valid_next[f] && ((commit && advance && commit_if == 2'(f)) || !old_valid[f]))
          mark[f] <= old_tail_next[f];
      end
    end
  end

endmodule
