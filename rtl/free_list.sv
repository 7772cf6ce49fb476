// ============================================================================
// free_list.sv: free buffer list, hand-out and return
// ============================================================================

module free_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,

  // buffer hand-out
  output logic        buf_valid,
  output logic [10:0] buf_index,
  input  logic        buf_ready,

  // buffer return
  input  logic        ret_valid,
  input  logic [10:0] ret_buf,
  output logic        ret_ready,

  // buffers of drop reports
  input  logic        drop_valid,
  input  logic [10:0] drop_buf,
  output logic        drop_room,

  // link-bank port B
  output logic        link_valid,
  output logic        link_write,
  output logic [10:0] link_buf,
  output logic [10:0] link_next,
  input  logic        link_grant,
  input  logic [31:0] link_data [4]
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Drop reports cannot wait, so the push queue is sized for the worst case
  // above the occupancy of two at which returns, arrivals and new services
  // are still admitted: three returns in flight, one edge of admission
  // delay, three head drops of one service and two tail drops in flight.
  localparam int PUSH_DEPTH  = 12;
  localparam int FETCH_DEPTH = 4;

  localparam logic [1:0] FSM_IDLE  = 2'd0;
  localparam logic [1:0] FSM_READ  = 2'd1;
  localparam logic [1:0] FSM_FETCH = 2'd2;

  // ==========================================================================
  // Return input
  // ==========================================================================

  logic        ret_seen;
  logic [10:0] ret_seen_buf;
  logic        ret_ready_before;
  logic        ret_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_seen         <= 1'b0;
      ret_ready_before <= 1'b0;
    end else begin
      ret_seen         <= ret_valid;
      ret_ready_before <= ret_ready;
    end
  end

  always_ff @(posedge clk) begin
    ret_seen_buf <= ret_buf;
  end

  assign ret_take = ret_seen & ret_ready_before;

  // ==========================================================================
  // Push queue
  // ==========================================================================

  // Dropped buffers enter one cycle after their report, which keeps them
  // out of the list until any next-pointer write of an append behind them
  // has landed.
  logic [PUSH_DEPTH-1:0] push_filled;
  logic [10:0]           push_entry [PUSH_DEPTH];
  logic                  push_pop;
  logic [3:0]            push_count;

  shift_fifo #(
    .WIDTH (11),
    .DEPTH (PUSH_DEPTH)
  ) u_push_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push_first  (drop_valid),
    .data_first  (drop_buf),
    .push_second (ret_take),
    .data_second (ret_seen_buf),
    .pop         (push_pop),
    .filled      (push_filled),
    .entry       (push_entry)
  );

  always_comb begin
    push_count = '0;
    for (int k = 0; k < PUSH_DEPTH; k++)
      push_count = push_count + {3'd0, push_filled[k]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_ready <= 1'b0;
      drop_room <= 1'b0;
    end else begin
      ret_ready <= init_done & (push_count <= 4'd2);
      drop_room <= push_count <= 4'd2;
    end
  end

  // ==========================================================================
  // List through the link words
  // ==========================================================================

  logic [1:0]  state;
  logic [10:0] head;
  logic [10:0] tail;
  logic [11:0] count;
  logic [11:0] fresh;
  logic        fresh_left;

  logic [FETCH_DEPTH-1:0] fetch_filled;
  logic [10:0]            fetch_entry [FETCH_DEPTH];
  logic                   fetch_room;
  logic                   fetch_push;
  logic [10:0]            fetch_buf;
  logic                   fetch_pop;

  logic push_now;
  logic pop_now;
  logic [10:0] head_next;

  // After reset a counter hands out every buffer once, so the link words
  // need no initialisation; freed buffers follow in the order freed.
  assign fresh_left = ~fresh[11];
  assign fetch_room = ~fetch_filled[FETCH_DEPTH - 1];

  // A push links its buffer behind the tail in any state, also while a
  // hand-out read is under way: that read is of the head's link word, which
  // is not the tail's while two or more buffers are listed, and its data are
  // held in the bank's read register, which a write does not load. A
  // hand-out starts only with the push queue empty.
  assign push_now = push_filled[0];
  assign pop_now  = (state == FSM_IDLE) & ~push_filled[0] & ~fresh_left & fetch_room & (count != 12'd0);

  // port B request: the write links the pushed buffer behind the tail, the
  // read fetches the next pointer of the head
  assign link_valid = (push_now & (count != 12'd0)) | (pop_now & (count > 12'd1));
  assign link_write = push_now;
  assign link_buf   = push_now ? tail : head;
  assign link_next  = push_entry[0];

  assign push_pop  = push_now & ((count == 12'd0) | link_grant);
  assign head_next = link_data[head[1:0]][31:21];

  always_comb begin
    fetch_push = 1'b0;
    fetch_buf  = head;
    if (fresh_left && fetch_room) begin
      fetch_push = 1'b1;
      fetch_buf  = fresh[10:0];
    end else if ((pop_now && count == 12'd1) || state == FSM_FETCH) begin
      fetch_push = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FSM_IDLE;
      head  <= '0;
      tail  <= '0;
      count <= '0;
      fresh <= '0;
    end else begin
      if (fresh_left && fetch_room)
        fresh <= fresh + 12'd1;

      // A hand-out read runs only with two or more buffers listed, so a
      // push into an empty list happens only in FSM_IDLE.
      if (push_now && count == 12'd0) begin
        head <= push_entry[0];
        tail <= push_entry[0];
      end else if (push_now && link_grant) begin
        tail <= push_entry[0];
      end

      if (state == FSM_FETCH)
        head <= head_next;

      count <= count + {11'd0, push_pop} - {11'd0, (pop_now && count == 12'd1) || state == FSM_FETCH};

      case (state)
        FSM_IDLE: begin
          if (pop_now && count > 12'd1 && link_grant)
            state <= FSM_READ;
        end
        FSM_READ: begin
          state <= FSM_FETCH;
        end
        default: begin
          state <= FSM_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Prefetch and hand-out register
  // ==========================================================================

  shift_fifo #(
    .WIDTH (11),
    .DEPTH (FETCH_DEPTH)
  ) u_fetch_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push_first  (fetch_push),
    .data_first  (fetch_buf),
    .push_second (1'b0),
    .data_second ('0),
    .pop         (fetch_pop),
    .filled      (fetch_filled),
    .entry       (fetch_entry)
  );

  // buf_ready loads the output register in the cycle of the transfer
  logic load;

  assign load      = init_done & (~buf_valid | buf_ready);
  assign fetch_pop = load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      buf_valid <= 1'b0;
    else if (load)
      buf_valid <= fetch_filled[0];
  end

  always_ff @(posedge clk) begin
    if (load)
      buf_index <= fetch_entry[0];
  end

endmodule
