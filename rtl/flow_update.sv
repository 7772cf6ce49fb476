// ============================================================================
// flow_update.sv: flow-state read-modify-write pipeline
// ============================================================================

module flow_update #(
  parameter int FWD_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        init_done,

  // configuration and time
  input  logic [9:0]  cfg_flow_limit,
  input  logic [51:0] cfg_quantum,
  input  logic [47:0] cfg_buf_cap,
  input  logic [20:0] cfg_interval,
  input  logic [20:0] now,

  // arrivals
  input  logic        arr_valid,
  output logic        arr_ready,
  input  logic [9:0]  arr_flow,
  input  logic [10:0] arr_buf,
  input  logic [11:0] arr_len,
  input  logic [1:0]  arr_if,
  input  logic [20:0] arr_time,
  output logic        arrive,
  output logic [10:0] arrive_buf,
  output logic [20:0] arrive_time,
  output logic [11:0] arrive_len,
  output logic [1:0]  arrive_if,

  // scheduler lists
  input  logic [3:0]  new_valid,
  input  logic [3:0]  old_valid,
  input  logic [9:0]  new_tail [4],
  input  logic [9:0]  old_tail [4],
  input  logic [21:0] round [4],
  input  logic [9:0]  mark [4],
  output logic        pick_allowed,
  input  logic        pick_fire,
  input  logic [9:0]  pick_flow,
  output logic        remove,
  output logic [1:0]  remove_if,
  output logic        remove_old,
  output logic        remove_empty,
  output logic [9:0]  remove_head,
  output logic        append,
  output logic [1:0]  append_if,
  output logic        append_old,
  output logic [9:0]  append_flow,
  output logic        commit,
  output logic [1:0]  commit_if,
  output logic        advance,

  // dequeue decisions
  input  logic        dec_now,
  input  logic [9:0]  dec_flow,
  input  logic        dec_final,
  input  logic [2:0]  dec_popped,
  input  logic        dec_delivered,
  input  logic [11:0] dec_len,
  input  logic        dec_head_known,
  input  logic [10:0] dec_head,
  input  logic [1:0]  dec_head_if,
  input  logic [31:0] dec_codel_low,
  input  logic [20:0] dec_drop_next,
  input  logic [9:0]  dec_last_count,
  input  logic        dec_entered,

  // delivery reads and recent updates towards dequeue
  output logic        read_head_valid,
  output logic [10:0] read_head,
  output logic        read_done,
  output logic [9:0]  read_count,
  output logic [31:0] read_codel_low,
  output logic [31:0] read_codel_high,
  output logic [9:0]  read_enter_count,
  output logic [2:0]  recent_valid,
  output logic [2:0]  recent_append,
  output logic [9:0]  recent_flow [3],
  output logic [10:0] recent_old_tail [3],
  output logic [10:0] recent_new_buf [3],

  // tail drops
  input  logic        drop_room,
  output logic        tail_drop_valid,
  output logic [10:0] tail_drop_buf,
  output logic [11:0] tail_drop_len,
  output logic [1:0]  tail_drop_if,

  // buffer use and counter events
  output logic [47:0] buf_used,
  output logic        ev_enq,
  output logic [1:0]  ev_enq_if,
  output logic        ev_tail_drop,
  output logic [1:0]  ev_tail_drop_if
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [2:0] OP_READ   = 3'd1;
  localparam logic [2:0] OP_COMMIT = 3'd2;
  localparam logic [2:0] OP_LINK   = 3'd3;
  localparam logic [2:0] OP_ARRIVE = 3'd4;
  localparam logic [2:0] OP_SCAN   = 3'd5;

  localparam logic [1:0] ST_IDLE      = 2'd0;
  localparam logic [1:0] ST_NEW       = 2'd1;
  localparam logic [1:0] ST_OLD       = 2'd2;
  localparam logic [1:0] ST_OLD_EMPTY = 2'd3;

  // The link queue holds list-link writes that wait for an issue slot. Picks
  // and arrivals stop at three waiting writes; the ops already in flight and
  // the two flows in the dequeue engine can add at most five more.
  localparam int LINK_DEPTH = 8;

  // per-interface configuration
  logic [12:0] quantum [4];
  logic [11:0] cap [4];
  logic [11:0] used [4];

  for (genvar f = 0; f < 4; f++) begin : g_config
    assign quantum[f]             = cfg_quantum[13 * f +: 13];
    assign cap[f]                 = cfg_buf_cap[12 * f +: 12];
    assign buf_used[12 * f +: 12] = used[f];
  end

  // ==========================================================================
  // Initialisation sweep
  // ==========================================================================

  logic       sweeping;
  logic [8:0] sweep_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done  <= 1'b0;
      sweep_addr <= '0;
    end else if (!init_done) begin
      sweep_addr <= sweep_addr + 9'd1;
      if (sweep_addr == 9'd511)
        init_done <= 1'b1;
    end
  end

  assign sweeping = ~init_done;

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic                  link_push;
  logic [9:0]            link_target;
  logic [LINK_DEPTH-1:0] link_filled;
  logic [19:0]           link_entry [LINK_DEPTH];
  logic                  link_room;
  logic                  issue_link;
  logic [3:0]            link_count;

  logic       scan_request;
  logic       scan_urgent;
  logic       issue_scan;
  logic [4:0] scan_wait;
  logic [9:0] scan_flow;
  logic [1:0] arrive_gap;

  logic        issue_valid;
  logic [2:0]  issue_type;
  logic [9:0]  issue_flow;
  logic [10:0] issue_data;
  logic [11:0] issue_len;
  logic [1:0]  issue_if;

  // A new link write waits one cycle in link_new before it joins the queue,
  // which keeps the queue's write decode out of the compute stage.
  logic        link_new;
  logic [19:0] link_new_entry;

  always_comb begin
    link_count = {3'b0, link_new};
    for (int k = 0; k < LINK_DEPTH; k++)
      link_count = link_count + {3'b0, link_filled[k]};
  end

  assign link_room = link_count <= 4'd2;

  // The background scan asks for a slot every 16 cycles and goes ahead of
  // picks once it has waited 8 more. A pass over the 1,024 flows then takes
  // 16,384 cycles and stays under 32,768 even when every visit waits.
  assign scan_request = scan_wait >= 5'd15;
  assign scan_urgent  = scan_wait >= 5'd23;

  // One arrival waits in a holding register, so that the ready towards the
  // input queue is a flop and does not depend on this cycle's issue.
  logic       held_valid;
  logic [9:0] held_flow;
  logic       arrive_allowed;

  assign arr_ready = init_done & ~held_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else if (arr_valid && arr_ready)
      held_valid <= 1'b1;
    else if (arrive)
      held_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (arr_valid && arr_ready) begin
      held_flow   <= arr_flow;
      arrive_buf  <= arr_buf;
      arrive_len  <= arr_len;
      arrive_if   <= arr_if;
      arrive_time <= arr_time;
    end
  end

  // priority: decision commit, urgent scan, pick, link write, scan, arrival
  assign pick_allowed   = init_done & ~dec_now & ~scan_urgent & link_room;
  assign issue_link     = init_done & ~dec_now & ~scan_urgent & ~pick_fire & link_filled[0];
  assign issue_scan     = init_done & ~dec_now & (scan_urgent | (~pick_fire & ~link_filled[0] & scan_request));
  assign arrive_allowed = held_valid & (arrive_gap == 2'd0) & drop_room & link_room;
  assign arrive         = arrive_allowed & ~dec_now & ~scan_request & ~pick_fire & ~link_filled[0];

  always_comb begin
    issue_valid = 1'b1;
    issue_type  = OP_ARRIVE;
    issue_flow  = held_flow;
    issue_data  = arrive_buf;
    issue_len   = arrive_len;
    issue_if    = arrive_if;
    if (init_done && dec_now) begin
      issue_type = OP_COMMIT;
      issue_flow = dec_flow;
    end else if (init_done && scan_urgent) begin
      issue_type = OP_SCAN;
      issue_flow = scan_flow;
    end else if (pick_fire) begin
      issue_type = OP_READ;
      issue_flow = pick_flow;
    end else if (issue_link) begin
      issue_type = OP_LINK;
      issue_flow = link_entry[0][19:10];
      issue_data = {1'b0, link_entry[0][9:0]};
    end else if (issue_scan) begin
      issue_type = OP_SCAN;
      issue_flow = scan_flow;
    end else if (!arrive) begin
      issue_valid = 1'b0;
    end
  end

  // background scan and arrival spacing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_wait  <= '0;
      scan_flow  <= '0;
      arrive_gap <= '0;
    end else begin
      if (issue_scan) begin
        scan_wait <= '0;
        scan_flow <= scan_flow + 10'd1;
      end else if (init_done && scan_wait != 5'd31) begin
        scan_wait <= scan_wait + 5'd1;
      end

      // One arrival every four cycles at most keeps its link-bank writes
      // and tail drop within the budgets of the descriptor store and the
      // drop queue.
      if (arrive)
        arrive_gap <= 2'd3;
      else if (arrive_gap != 2'd0)
        arrive_gap <= arrive_gap - 2'd1;
    end
  end

  // ==========================================================================
  // Flow-state memories
  // ==========================================================================

  logic        read_bank [2];
  logic [8:0]  read_addr;
  logic [31:0] flow_word [2];
  logic [31:0] sched_word [2];
  logic [31:0] codel_word [4];

  logic        write_flow [2];
  logic        write_sched [2];
  logic        write_codel [4];
  logic [8:0]  write_addr;
  logic [31:0] write_flow_data;
  logic [31:0] write_sched_data;
  logic [31:0] write_low_data;
  logic [31:0] write_high_data;

  logic [31:0] unused_flow_b [2];
  logic [31:0] unused_sched_b [2];
  logic [31:0] unused_codel_b [4];

  assign read_bank[0] = issue_valid & ~issue_flow[0];
  assign read_bank[1] = issue_valid & issue_flow[0];
  assign read_addr    = issue_flow[9:1];

  sram_2p_512x32 u_flow0 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_read  (read_bank[0]),
    .a_addr  (read_addr),
    .a_data  (flow_word[0]),
    .b_read  (1'b0),
    .b_write (write_flow[0]),
    .b_addr  (write_addr),
    .b_wdata (write_flow_data),
    .b_mask  ('1),
    .b_data  (unused_flow_b[0])
  );

  sram_2p_512x32 u_flow1 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_read  (read_bank[1]),
    .a_addr  (read_addr),
    .a_data  (flow_word[1]),
    .b_read  (1'b0),
    .b_write (write_flow[1]),
    .b_addr  (write_addr),
    .b_wdata (write_flow_data),
    .b_mask  ('1),
    .b_data  (unused_flow_b[1])
  );

  sram_2p_512x32 u_sched0 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_read  (read_bank[0]),
    .a_addr  (read_addr),
    .a_data  (sched_word[0]),
    .b_read  (1'b0),
    .b_write (write_sched[0]),
    .b_addr  (write_addr),
    .b_wdata (write_sched_data),
    .b_mask  ('1),
    .b_data  (unused_sched_b[0])
  );

  sram_2p_512x32 u_sched1 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_read  (read_bank[1]),
    .a_addr  (read_addr),
    .a_data  (sched_word[1]),
    .b_read  (1'b0),
    .b_write (write_sched[1]),
    .b_addr  (write_addr),
    .b_wdata (write_sched_data),
    .b_mask  ('1),
    .b_data  (unused_sched_b[1])
  );

  sram_2p_512x32 u_codel0 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_read  (read_bank[0]),
    .a_addr  (read_addr),
    .a_data  (codel_word[0]),
    .b_read  (1'b0),
    .b_write (write_codel[0]),
    .b_addr  (write_addr),
    .b_wdata (write_low_data),
    .b_mask  ('1),
    .b_data  (unused_codel_b[0])
  );

  sram_2p_512x32 u_codel1 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_read  (read_bank[0]),
    .a_addr  (read_addr),
    .a_data  (codel_word[1]),
    .b_read  (1'b0),
    .b_write (write_codel[1]),
    .b_addr  (write_addr),
    .b_wdata (write_high_data),
    .b_mask  ('1),
    .b_data  (unused_codel_b[1])
  );

  sram_2p_512x32 u_codel2 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_read  (read_bank[1]),
    .a_addr  (read_addr),
    .a_data  (codel_word[2]),
    .b_read  (1'b0),
    .b_write (write_codel[2]),
    .b_addr  (write_addr),
    .b_wdata (write_low_data),
    .b_mask  ('1),
    .b_data  (unused_codel_b[2])
  );

  sram_2p_512x32 u_codel3 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_read  (read_bank[1]),
    .a_addr  (read_addr),
    .a_data  (codel_word[3]),
    .b_read  (1'b0),
    .b_write (write_codel[3]),
    .b_addr  (write_addr),
    .b_wdata (write_high_data),
    .b_mask  ('1),
    .b_data  (unused_codel_b[3])
  );

  // ==========================================================================
  // Pipeline registers
  // ==========================================================================

  // C: memory access; M: bank select and window matching; X: merge, compute

  logic        c_valid;
  logic [2:0]  c_type;
  logic [9:0]  c_flow;
  logic [10:0] c_data;
  logic [11:0] c_len;
  logic [1:0]  c_if;

  logic        m_valid;
  logic [2:0]  m_type;
  logic [9:0]  m_flow;
  logic [10:0] m_data;
  logic [11:0] m_len;
  logic [1:0]  m_if;

  logic        x_valid;
  logic [2:0]  x_type;
  logic [9:0]  x_flow;
  logic [10:0] x_data;
  logic [11:0] x_len;
  logic [1:0]  x_if;

  // decision carried with a commit
  logic        m_final;
  logic [2:0]  m_popped;
  logic        m_delivered;
  logic [11:0] m_spent;
  logic        m_head_known;
  logic [10:0] m_head;
  logic [31:0] m_codel_low;
  logic [20:0] m_drop_next;
  logic [9:0]  m_last_count;
  logic        m_entered;

  logic        x_final;
  logic [2:0]  x_popped;
  logic        x_delivered;
  logic [11:0] x_spent;
  logic        x_head_known;
  logic [10:0] x_head;
  logic [31:0] x_codel_low;
  logic [20:0] x_drop_next;
  logic [9:0]  x_last_count;
  logic        x_entered;

  // forwarding window, entry 0 newest
  logic        win_valid    [FWD_DEPTH];
  logic [9:0]  win_flow     [FWD_DEPTH];
  logic [31:0] win_flow_w   [FWD_DEPTH];
  logic [31:0] win_sched_w  [FWD_DEPTH];
  logic [31:0] win_low_w    [FWD_DEPTH];
  logic [31:0] win_high_w   [FWD_DEPTH];
  logic        win_append   [FWD_DEPTH];
  logic [10:0] win_old_tail [FWD_DEPTH];
  logic [1:0]  win_new_if   [FWD_DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      m_valid <= 1'b0;
      x_valid <= 1'b0;
    end else begin
      c_valid <= issue_valid;
      m_valid <= c_valid;
      x_valid <= m_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_type <= issue_type;
    c_flow <= issue_flow;
    c_data <= issue_data;
    c_len  <= issue_len;
    c_if   <= issue_if;

    m_type <= c_type;
    m_flow <= c_flow;
    m_data <= c_data;
    m_len  <= c_len;
    m_if   <= c_if;

    x_type <= m_type;
    x_flow <= m_flow;
    x_data <= m_data;
    x_len  <= m_len;
    x_if   <= m_if;
  end

  // A commit is issued in the decision cycle; the decision's registered
  // outcome is valid while the op is in C.
  always_ff @(posedge clk) begin
    m_final      <= dec_final;
    m_popped     <= dec_popped;
    m_delivered  <= dec_delivered;
    m_spent      <= dec_len;
    m_head_known <= dec_head_known;
    m_head       <= dec_head;
    m_codel_low  <= dec_codel_low;
    m_drop_next  <= dec_drop_next;
    m_last_count <= dec_last_count;
    m_entered    <= dec_entered;

    x_final      <= m_final;
    x_popped     <= m_popped;
    x_delivered  <= m_delivered;
    x_spent      <= m_spent;
    x_head_known <= m_head_known;
    x_head       <= m_head;
    x_codel_low  <= m_codel_low;
    x_drop_next  <= m_drop_next;
    x_last_count <= m_last_count;
    x_entered    <= m_entered;
  end

  // ==========================================================================
  // Window matching
  // ==========================================================================

  // A read at edge e misses the writes from edge e on, which are the updates
  // computed in the three cycles before its own compute and the one written
  // beside it. Window entries 0 to 3 hold exactly those when the op reaches
  // X, so an op never waits. Matches are found one stage ahead against the
  // window as it will stand after the next shift.

  function automatic logic [FWD_DEPTH-1:0] newest(input logic [FWD_DEPTH-1:0] hits);
    logic found;
    newest = '0;
    found  = 1'b0;
    for (int k = 0; k < FWD_DEPTH; k++) begin
      if (hits[k] && !found) begin
        newest[k] = 1'b1;
        found     = 1'b1;
      end
    end
  endfunction

  logic [FWD_DEPTH-1:0] c_hits;
  logic [FWD_DEPTH-1:0] m_hits;
  logic [FWD_DEPTH-1:0] m_select;
  logic                 m_memory;
  logic [FWD_DEPTH-1:0] x_hits;

  always_comb begin
    c_hits[0] = x_valid & (x_flow == c_flow);
    m_hits[0] = x_valid & (x_flow == m_flow);
    for (int k = 1; k < FWD_DEPTH; k++) begin
      c_hits[k] = win_valid[k - 1] & (win_flow[k - 1] == c_flow);
      m_hits[k] = win_valid[k - 1] & (win_flow[k - 1] == m_flow);
    end
  end

  always_ff @(posedge clk) begin
    m_select <= newest(c_hits);
    m_memory <= ~|c_hits;
    x_hits   <= m_hits;
  end

  // ==========================================================================
  // Bank select and delivery-read head
  // ==========================================================================

  logic [31:0] m_flow_w;
  logic [31:0] m_sched_w;
  logic [31:0] m_low_w;
  logic [31:0] m_high_w;
  logic [31:0] pre_flow_w;
  logic [31:0] pre_sched_w;
  logic [31:0] pre_low_w;
  logic [31:0] pre_high_w;
  logic [31:0] x_flow_w;
  logic [31:0] x_sched_w;
  logic [31:0] x_low_w;
  logic [31:0] x_high_w;

  assign m_flow_w  = m_flow[0] ? flow_word[1] : flow_word[0];
  assign m_sched_w = m_flow[0] ? sched_word[1] : sched_word[0];
  assign m_low_w   = m_flow[0] ? codel_word[2] : codel_word[0];
  assign m_high_w  = m_flow[0] ? codel_word[3] : codel_word[1];

  // Everything but the update of the op just ahead is merged in M; that one
  // is still being computed and is taken in X.
  always_comb begin
    pre_flow_w  = m_memory ? m_flow_w : '0;
    pre_sched_w = m_memory ? m_sched_w : '0;
    pre_low_w   = m_memory ? m_low_w : '0;
    pre_high_w  = m_memory ? m_high_w : '0;
    for (int k = 0; k < FWD_DEPTH; k++) begin
      if (m_select[k]) begin
        pre_flow_w  = pre_flow_w | win_flow_w[k];
        pre_sched_w = pre_sched_w | win_sched_w[k];
        pre_low_w   = pre_low_w | win_low_w[k];
        pre_high_w  = pre_high_w | win_high_w[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    x_flow_w  <= pre_flow_w;
    x_sched_w <= pre_sched_w;
    x_low_w   <= pre_low_w;
    x_high_w  <= pre_high_w;
  end

  // The head of a listed flow changes only at its own commit, which cannot
  // be in flight beside its delivery read, so the merged head of M drives
  // the descriptor read one stage early.
  assign read_head       = pre_flow_w[31:21];
  assign read_head_valid = m_valid & (m_type == OP_READ);

  // ==========================================================================
  // Merge
  // ==========================================================================

  logic [31:0] mg_flow_w;
  logic [31:0] mg_sched_w;
  logic [31:0] mg_low_w;
  logic [31:0] mg_high_w;

  assign mg_flow_w  = x_hits[0] ? win_flow_w[0] : x_flow_w;
  assign mg_sched_w = x_hits[0] ? win_sched_w[0] : x_sched_w;
  assign mg_low_w   = x_hits[0] ? win_low_w[0] : x_low_w;
  assign mg_high_w  = x_hits[0] ? win_high_w[0] : x_high_w;

  // fields
  logic [10:0] mg_head;
  logic [10:0] mg_tail;
  logic [9:0]  mg_count;
  logic [21:0] mg_tag;
  logic [13:0] mg_deficit;
  logic [9:0]  mg_link;
  logic [1:0]  mg_state;
  logic [1:0]  mg_if;
  logic [9:0]  mg_codel_count;
  logic        mg_dropping;
  logic [9:0]  mg_last_count;
  logic        mg_stale;
  logic [20:0] mg_drop_next;

  assign mg_head        = mg_flow_w[31:21];
  assign mg_tail        = mg_flow_w[20:10];
  assign mg_count       = mg_flow_w[9:0];
  assign mg_tag         = mg_flow_w[31:10];
  assign mg_deficit     = mg_sched_w[31:18];
  assign mg_link        = mg_sched_w[17:8];
  assign mg_state       = mg_sched_w[7:6];
  assign mg_if          = mg_sched_w[5:4];
  assign mg_codel_count = mg_low_w[30:21];
  assign mg_dropping    = mg_low_w[31];
  assign mg_last_count  = mg_high_w[30:21];
  assign mg_stale       = mg_high_w[31];
  assign mg_drop_next   = mg_high_w[20:0];

  // ==========================================================================
  // Pending link writes
  // ==========================================================================

  // A list link written into a flow may still wait in link_new, the link
  // queue, C or M when that flow's commit needs it; the newest value wins.
  logic [9:0] pending_link;

  always_comb begin
    pending_link = mg_link;
    if (m_valid && m_type == OP_LINK && m_flow == x_flow)
      pending_link = m_data[9:0];
    if (c_valid && c_type == OP_LINK && c_flow == x_flow)
      pending_link = c_data[9:0];
    for (int k = 0; k < LINK_DEPTH; k++) begin
      if (link_filled[k] && link_entry[k][19:10] == x_flow)
        pending_link = link_entry[k][9:0];
    end
    if (link_new && link_new_entry[19:10] == x_flow)
      pending_link = link_new_entry[9:0];
  end

  // ==========================================================================
  // Appends not yet seen by the dequeue engine
  // ==========================================================================

  // The engine counts appends up to the cycle before its last decision, and
  // window entries 0 to 3 hold every later one. When it delivered what it
  // took for the last packet, the oldest of them is the new head.
  logic [10:0] late_buf;
  logic [1:0]  late_if;

  always_comb begin
    late_buf = mg_head;
    late_if  = mg_if;
    for (int k = 0; k < 4; k++) begin
      if (x_hits[k] && win_append[k]) begin
        late_buf = win_flow_w[k][20:10];
        late_if  = win_new_if[k];
      end
    end
  end

  // ==========================================================================
  // Compute
  // ==========================================================================

  logic [31:0] nx_flow_w;
  logic [31:0] nx_sched_w;
  logic [31:0] nx_low_w;
  logic [31:0] nx_high_w;
  logic [3:0]  nx_write;
  logic        nx_append;
  logic        nx_tail_drop;

  logic [11:0] used_next [4];

  // arrival
  logic [1:0]  charge_if;
  logic        accept;
  logic        reenter;

  // commit
  logic [1:0]  served_if;
  logic        served_old;
  logic [9:0]  remain;
  logic        emptied;
  logic [10:0] next_head;
  logic [1:0]  next_if;
  logic        moves;
  logic [13:0] deficit_left;
  logic [13:0] deficit_refill;
  logic        left_positive;
  logic        refill_positive;
  logic        advances;
  logic [21:0] round_after;
  logic [9:0]  served_tail;

  // background scan
  logic [20:0] drop_age;
  logic        drop_ahead;
  logic        age_out;
  logic        expire;
  logic        go_stale;

  // list append target
  logic        target_valid;
  logic [9:0]  target_tail;
  logic        same_list;
  logic        target_busy;

  assign charge_if = (mg_count != 10'd0) ? mg_if : x_if;
  assign accept    = (mg_count < cfg_flow_limit) & (used[charge_if] < cap[charge_if]);
  assign reenter   = (mg_state == ST_OLD_EMPTY) & (mg_if == x_if) & (mg_tag == round[x_if]);

  // a flow that emptied on the new list may come back with a spent deficit
  logic [13:0] reenter_refill;
  logic [13:0] reenter_deficit;
  logic        kept_positive;
  logic        reenter_positive;

  assign reenter_refill   = mg_deficit + {1'b0, quantum[x_if]};
  assign kept_positive    = ~mg_deficit[13] & (mg_deficit != 14'd0);
  assign reenter_positive = ~reenter_refill[13] & (reenter_refill != 14'd0);
  assign reenter_deficit  = kept_positive ? mg_deficit : (reenter_positive ? reenter_refill : 14'd1);

  assign served_if       = mg_if;
  assign served_old      = mg_state == ST_OLD;
  assign remain          = mg_count - {7'd0, x_popped};
  assign emptied         = mg_count == {7'd0, x_popped};
  assign next_head       = x_head_known ? x_head : late_buf;
  assign next_if         = x_head_known ? dec_head_if : late_if;
  assign moves           = ~emptied & (next_if != served_if);
  assign deficit_left    = mg_deficit - (x_delivered ? {2'b0, x_spent} : 14'd0);
  assign deficit_refill  = mg_deficit + {1'b0, quantum[served_if]} - (x_delivered ? {2'b0, x_spent} : 14'd0);
  assign left_positive   = ~deficit_left[13] & (deficit_left != 14'd0);
  assign refill_positive = ~deficit_refill[13] & (deficit_refill != 14'd0);
  assign advances        = ~old_valid[served_if] | (served_old & (mark[served_if] == x_flow));
  assign round_after     = round[served_if] + {21'd0, advances};
  assign served_tail     = served_old ? old_tail[served_if] : new_tail[served_if];

  // A drop-next time lies at most one LAW entry (below 2^19 units) ahead of
  // the time, so an age of 2^21 - 2^19 or more (modulo 2^21) is a time ahead
  // and every smaller age a time past. With 16 intervals below 2^20 units
  // the stale window, 16 intervals up to 2^21 - 2^19 units, is over 2^19
  // units wide, and the background pass visits every flow within it.
  assign drop_age   = now - mg_drop_next;
  assign drop_ahead = drop_age[20] & drop_age[19];
  assign age_out    = ~drop_ahead & ({4'd0, drop_age} >= {cfg_interval, 4'd0});
  assign expire   = (mg_state == ST_OLD_EMPTY) & (mg_tag != round[mg_if]);
  assign go_stale = ~mg_dropping & ~mg_stale & age_out;

  always_comb begin
    nx_flow_w    = mg_flow_w;
    nx_sched_w   = mg_sched_w;
    nx_low_w     = mg_low_w;
    nx_high_w    = mg_high_w;
    nx_write     = 4'b0000;
    nx_append    = 1'b0;
    nx_tail_drop = 1'b0;
    remove       = 1'b0;
    remove_if    = served_if;
    remove_old   = served_old;
    remove_empty = served_tail == x_flow;
    remove_head  = pending_link;
    append       = 1'b0;
    append_if    = x_if;
    append_old   = 1'b0;
    append_flow  = x_flow;
    commit       = 1'b0;
    commit_if    = served_if;
    advance      = advances;

    if (x_valid) begin
      case (x_type)

        // arrival: append, or tail drop at the flow limit or interface cap
        OP_ARRIVE: begin
          if (!accept) begin
            nx_tail_drop = 1'b1;
          end else begin
            nx_write[0] = 1'b1;
            if (mg_count != 10'd0) begin
              nx_flow_w = {mg_head, x_data, mg_count + 10'd1};
              nx_append = 1'b1;
            end else begin
              nx_flow_w   = {x_data, x_data, 10'd1};
              nx_write[1] = 1'b1;
              append      = 1'b1;
              append_if   = x_if;
              if (reenter) begin
                nx_sched_w[31:18] = reenter_deficit;
                nx_sched_w[7:6]   = ST_OLD;
                append_old        = 1'b1;
              end else begin
                nx_sched_w = {1'b0, quantum[x_if], mg_link, ST_NEW, x_if, 4'b0000};
              end
            end
          end
        end

        // commit of a delivery: pops, deficit, CoDel state and list moves
        OP_COMMIT: begin
          if (x_final) begin
            commit                = 1'b1;
            nx_write              = 4'b1111;
            nx_low_w              = x_codel_low;
            nx_high_w             = {mg_stale & ~x_entered, x_last_count, x_drop_next};
            nx_flow_w             = {next_head, mg_tail, remain};
            nx_sched_w[31:18]     = deficit_left;

            if (emptied) begin
              remove          = 1'b1;
              nx_flow_w       = {round_after, 10'd0};
              nx_sched_w[7:6] = served_old ? ST_IDLE : ST_OLD_EMPTY;
            end else if (moves) begin
              remove              = 1'b1;
              append              = 1'b1;
              append_if           = next_if;
              append_old          = 1'b1;
              nx_sched_w[31:18]   = left_positive ? deficit_left : 14'd1;
              nx_sched_w[7:6]     = ST_OLD;
              nx_sched_w[5:4]     = next_if;
            end else if (!left_positive) begin
              remove            = 1'b1;
              append            = 1'b1;
              append_if         = served_if;
              append_old        = 1'b1;
              nx_sched_w[31:18] = refill_positive ? deficit_refill : 14'd1;
              nx_sched_w[7:6]   = ST_OLD;
            end
          end
        end

        // list link into a flow standing at a list tail
        OP_LINK: begin
          nx_sched_w[17:8] = x_data[9:0];
          nx_write[1]      = 1'b1;
        end

        // background scan: expire old-empty flows, mark stale drop-next times
        OP_SCAN: begin
          if (expire) begin
            nx_sched_w[7:6] = ST_IDLE;
            nx_write[1]     = 1'b1;
          end
          if (go_stale) begin
            nx_high_w[31] = 1'b1;
            nx_write[3]   = 1'b1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Buffer use per interface. Every candidate is formed from early operands
  // and the late decision only selects: an arrival adds one to the charged
  // interface, a commit takes its pops off the served interface, and a flow
  // that moves takes its whole count along.
  logic arrival_counts;
  logic commit_counts;

  assign arrival_counts = x_valid & (x_type == OP_ARRIVE) & accept;
  assign commit_counts  = x_valid & (x_type == OP_COMMIT) & x_final;

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      used_next[f] = used[f];
      if (arrival_counts && charge_if == 2'(f))
        used_next[f] = used[f] + 12'd1;
      if (commit_counts && served_if == 2'(f))
        used_next[f] = moves ? used[f] - {2'd0, mg_count} : used[f] - {9'd0, x_popped};
      if (commit_counts && moves && next_if == 2'(f))
        used_next[f] = used[f] + {2'd0, mg_count} - {9'd0, x_popped};
    end
  end

  // Count at which a delivery read's flow would re-enter dropping, found
  // here so that the first decision of the dequeue engine need not.
  logic [9:0] run_delta;
  logic       recent_run;

  assign run_delta  = mg_codel_count - mg_last_count;
  assign recent_run = drop_ahead | ({4'd0, drop_age} < {cfg_interval, 4'd0});

  always_ff @(posedge clk) begin
    if ((run_delta > 10'd1) && !mg_stale && recent_run)
      read_enter_count <= run_delta;
    else
      read_enter_count <= 10'd1;
  end

  // link write for the flow appended behind a list tail
  assign target_valid = append_old ? old_valid[append_if] : new_valid[append_if];
  assign target_tail  = append_old ? old_tail[append_if] : new_tail[append_if];
  assign same_list    = remove & (remove_if == append_if) & (remove_old == append_old);
  assign target_busy  = same_list ? ~remove_empty : target_valid;
  assign link_push    = append & target_busy;
  assign link_target  = target_tail;

  // ==========================================================================
  // Window and writes
  // ==========================================================================

  logic [3:0] write_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < FWD_DEPTH; k++)
        win_valid[k] <= 1'b0;
      write_enable <= '0;
      read_done    <= 1'b0;
    end else begin
      win_valid[0] <= x_valid;
      for (int k = 1; k < FWD_DEPTH; k++)
        win_valid[k] <= win_valid[k - 1];
      write_enable <= nx_write;
      read_done    <= x_valid & (x_type == OP_READ);
    end
  end

  // Every op enters the window with the full state it computed, written or
  // not, so a later merge takes the newest entry whole.
  always_ff @(posedge clk) begin
    win_flow[0]     <= x_flow;
    win_flow_w[0]   <= nx_flow_w;
    win_sched_w[0]  <= nx_sched_w;
    win_low_w[0]    <= nx_low_w;
    win_high_w[0]   <= nx_high_w;
    win_append[0]   <= nx_append;
    win_old_tail[0] <= mg_tail;
    win_new_if[0]   <= x_if;
    for (int k = 1; k < FWD_DEPTH; k++) begin
      win_flow[k]     <= win_flow[k - 1];
      win_flow_w[k]   <= win_flow_w[k - 1];
      win_sched_w[k]  <= win_sched_w[k - 1];
      win_low_w[k]    <= win_low_w[k - 1];
      win_high_w[k]   <= win_high_w[k - 1];
      win_append[k]   <= win_append[k - 1];
      win_old_tail[k] <= win_old_tail[k - 1];
      win_new_if[k]   <= win_new_if[k - 1];
    end
  end

  // port B: the sweep clears both banks at once, then entry 0 is written
  assign write_addr       = sweeping ? sweep_addr : win_flow[0][9:1];
  assign write_flow_data  = sweeping ? '0 : win_flow_w[0];
  assign write_sched_data = sweeping ? '0 : win_sched_w[0];
  assign write_low_data   = sweeping ? '0 : win_low_w[0];
  assign write_high_data  = sweeping ? '0 : win_high_w[0];

  for (genvar b = 0; b < 2; b++) begin : g_write_bank
    logic here;

    assign here                   = win_flow[0][0] == 1'(b);
    assign write_flow[b]          = sweeping | (write_enable[0] & here);
    assign write_sched[b]         = sweeping | (write_enable[1] & here);
    assign write_codel[2 * b]     = sweeping | (write_enable[2] & here);
    assign write_codel[2 * b + 1] = sweeping | (write_enable[3] & here);
  end

  // towards dequeue and the descriptor store
  assign read_count      = win_flow_w[0][9:0];
  assign read_codel_low  = win_low_w[0];
  assign read_codel_high = win_high_w[0];

  for (genvar k = 0; k < 3; k++) begin : g_recent
    assign recent_valid[k]    = win_valid[k];
    assign recent_append[k]   = win_append[k];
    assign recent_flow[k]     = win_flow[k];
    assign recent_old_tail[k] = win_old_tail[k];
    assign recent_new_buf[k]  = win_flow_w[k][20:10];
  end

  // ==========================================================================
  // Link queue
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      link_new <= 1'b0;
    else
      link_new <= link_push;
  end

  always_ff @(posedge clk) begin
    link_new_entry <= {link_target, x_flow};
  end

  shift_fifo #(
    .WIDTH (20),
    .DEPTH (LINK_DEPTH)
  ) u_link_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push_first  (link_new),
    .data_first  (link_new_entry),
    .push_second (1'b0),
    .data_second ('0),
    .pop         (issue_link),
    .filled      (link_filled),
    .entry       (link_entry)
  );

  // ==========================================================================
  // Tail drops, events and buffer use
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_drop_valid <= 1'b0;
      ev_enq          <= 1'b0;
      ev_tail_drop    <= 1'b0;
      for (int f = 0; f < 4; f++)
        used[f] <= '0;
    end else begin
      tail_drop_valid <= nx_tail_drop;
      ev_enq          <= x_valid & (x_type == OP_ARRIVE);
      ev_tail_drop    <= nx_tail_drop;
      for (int f = 0; f < 4; f++)
        used[f] <= used_next[f];
    end
  end

  always_ff @(posedge clk) begin
    tail_drop_buf   <= x_data;
    tail_drop_len   <= x_len;
    tail_drop_if    <= x_if;
    ev_enq_if       <= x_if;
    ev_tail_drop_if <= x_if;
  end

endmodule
