// ============================================================================
// dequeue.sv: delivery engine, CoDel drop loop and drop reports
// ============================================================================

module dequeue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [20:0] cfg_target,
  input  logic [20:0] cfg_interval,
  input  logic [20:0] now,

  // staging
  output logic        staged_free,
  input  logic        pick_fire,
  input  logic [9:0]  pick_flow,
  input  logic [1:0]  pick_if,

  // flow state
  input  logic        read_head_valid,
  input  logic [10:0] read_head,
  input  logic        read_done,
  input  logic [9:0]  read_count,
  input  logic [31:0] read_codel_low,
  input  logic [31:0] read_codel_high,
  input  logic [9:0]  read_enter_count,
  input  logic [2:0]  recent_valid,
  input  logic [2:0]  recent_append,
  input  logic [9:0]  recent_flow [3],
  input  logic [10:0] recent_old_tail [3],
  input  logic [10:0] recent_new_buf [3],

  // decisions towards the flow-state commit
  output logic        dec_now,
  output logic [9:0]  dec_flow,
  output logic        dec_final,
  output logic [2:0]  dec_popped,
  output logic        dec_delivered,
  output logic [11:0] dec_len,
  output logic        dec_head_known,
  output logic [10:0] dec_head,
  output logic [1:0]  dec_head_if,
  output logic [31:0] dec_codel_low,
  output logic [20:0] dec_drop_next,
  output logic [9:0]  dec_last_count,
  output logic        dec_entered,

  // drop reports
  input  logic        drop_room,
  input  logic        tail_drop_valid,
  input  logic [10:0] tail_drop_buf,
  input  logic [11:0] tail_drop_len,
  input  logic [1:0]  tail_drop_if,

  // descriptor reads
  output logic        desc_read,
  output logic [8:0]  desc_addr,
  input  logic [31:0] desc_link [4],
  input  logic [15:0] desc_len [4],

  // control law
  output logic [5:0]  law_index,
  input  logic [20:0] law_value,

  // ports
  output logic        deq_valid,
  output logic [10:0] deq_buf,
  output logic [11:0] deq_len,
  output logic [1:0]  deq_if,
  input  logic        deq_ready,
  output logic        drop_valid,
  output logic [10:0] drop_buf,
  output logic [11:0] drop_len,
  output logic [1:0]  drop_if,
  output logic        drop_head,

  // counter events
  output logic        ev_deliver,
  output logic [1:0]  ev_deliver_if,
  output logic        ev_head_drop,
  output logic [1:0]  ev_head_drop_if
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  // what a descriptor read is for
  localparam logic [1:0] RD_HEAD  = 2'd0;
  localparam logic [1:0] RD_NEXT  = 2'd1;
  localparam logic [1:0] RD_AFTER = 2'd2;
  localparam logic [1:0] RD_STOP  = 2'd3;

  // Counts of 64 or more use the entry of the count shifted right by two
  // bits until it is below 64, halved once per shift.
  function automatic logic [5:0] law_slot(input logic [9:0] count);
    if (count < 10'd64)
      return count[5:0] - 6'd1;
    else if (count < 10'd256)
      return count[7:2] - 6'd1;
    else
      return count[9:4] - 6'd1;
  endfunction

  // sojourn (time less stamp, modulo 2^21) below the target: one three-input
  // subtraction, corrected by 2^21 when the stamp is ahead of the time
  function automatic logic below_target(input logic [20:0] time_now, input logic [20:0] stamp,
                                        input logic [20:0] target);
    logic signed [22:0] less;
    less = {2'b00, time_now} - {2'b00, stamp} - {2'b00, target};
    if (time_now < stamp)
      less = less + 23'sh200000;
    return less < 23'sd0;
  endfunction

  // time at or after a mark, modulo 2^21: a first-above or drop-next mark
  // lies at most INTERVAL or one LAW entry ahead of the time, both below
  // 2^19 units, so an age of 2^21 - 2^19 or more is a mark ahead
  function automatic logic reached(input logic [20:0] time_now, input logic [20:0] mark);
    logic [20:0] age;
    age = time_now - mark;
    return ~(age[20] & age[19]);
  endfunction

  // ==========================================================================
  // Descriptor capture
  // ==========================================================================

  logic        rd1_valid;
  logic [1:0]  rd1_kind;
  logic [10:0] rd1_pkt;
  logic [1:0]  rd1_if;
  logic        rd2_valid;
  logic [1:0]  rd2_kind;
  logic [10:0] rd2_pkt;
  logic [1:0]  rd2_if;

  logic [31:0] cap_link;
  logic [13:0] cap_word;
  logic [20:0] cap_time;
  logic [11:0] cap_len;
  logic [1:0]  cap_if;
  logic [10:0] cap_next;

  assign cap_link = desc_link[rd2_pkt[1:0]];
  assign cap_word = desc_len[rd2_pkt[1:0]][13:0];
  assign cap_time = cap_link[20:0];
  assign cap_len  = cap_word[11:0];
  assign cap_if   = cap_word[13:12];

  // A tail's next pointer is written two edges after its append is
  // computed, so a read at edge e misses the appends of the two cycles
  // before e. Those are still in the recent updates and patch the pointer.
  always_comb begin
    cap_next = cap_link[31:21];
    for (int k = 2; k >= 1; k--) begin
      if (recent_valid[k] && recent_append[k] && recent_old_tail[k] == rd2_pkt)
        cap_next = recent_new_buf[k];
    end
  end

  // ==========================================================================
  // Flow contexts
  // ==========================================================================

  // staged: picked flow whose state and head descriptor are being fetched
  logic        sg_valid;
  logic [9:0]  sg_flow;
  logic [1:0]  sg_if;
  logic        sg_head_known;
  logic [10:0] sg_head;
  logic        sg_read_issued;
  logic        sg_state_valid;
  logic [9:0]  sg_rem;
  logic [31:0] sg_codel_low;
  logic [31:0] sg_codel_high;
  logic [9:0]  sg_enter_count;
  logic        sg_desc_valid;
  logic [20:0] sg_time;
  logic [11:0] sg_len;
  logic [1:0]  sg_pif;
  logic [10:0] sg_next;

  // active: flow in its drop loop after a head drop
  logic        ac_valid;
  logic [9:0]  ac_flow;
  logic [1:0]  ac_if;
  logic [9:0]  ac_rem;
  logic [1:0]  ac_drops;
  logic        ac_entered;
  logic [20:0] ac_first_above;
  logic [9:0]  ac_count;
  logic        ac_dropping;
  logic [20:0] ac_drop_next;
  logic [9:0]  ac_last_count;

  logic sg_appended;
  logic ac_appended;

  assign sg_appended = recent_valid[0] & recent_append[0] & (recent_flow[0] == sg_flow);
  assign ac_appended = recent_valid[0] & recent_append[0] & (recent_flow[0] == ac_flow);
  assign staged_free = ~sg_valid;

  // ==========================================================================
  // Decision
  // ==========================================================================

  logic ac_due;
  logic sg_capture;
  logic sg_start;
  logic staged_desc;

  assign ac_due      = rd2_valid & (rd2_kind == RD_NEXT);
  assign sg_capture  = rd2_valid & (rd2_kind == RD_HEAD);
  assign sg_start    = sg_valid & (sg_state_valid | read_done) & (sg_desc_valid | sg_capture) &
                       ~ac_valid & ~deq_valid & drop_room;
  assign dec_now     = ac_due | sg_start;
  assign staged_desc = ~ac_due & sg_desc_valid;

  // operands
  logic [10:0] cur_pkt;
  logic [11:0] cur_len;
  logic [1:0]  cur_pif;
  logic [10:0] cur_next;
  logic [9:0]  cur_flow;
  logic [1:0]  cur_if;
  logic [9:0]  cur_rem;
  logic [31:0] cur_low;
  logic [30:0] cur_high;
  logic [9:0]  cur_enter_count;
  logic [1:0]  cur_drops;
  logic        first;
  logic        entered;

  assign cur_pkt   = staged_desc ? sg_head : rd2_pkt;
  assign cur_len   = staged_desc ? sg_len : cap_len;
  assign cur_pif   = staged_desc ? sg_pif : cap_if;
  assign cur_next  = staged_desc ? sg_next : cap_next;
  assign cur_flow  = ac_due ? ac_flow : sg_flow;
  assign cur_if    = ac_due ? ac_if : sg_if;
  assign cur_drops = ac_due ? ac_drops : 2'd0;
  assign first     = ~ac_due;
  assign entered   = ac_due & ac_entered;

  always_comb begin
    if (ac_due) begin
      cur_rem  = ac_rem;
      cur_low  = {ac_dropping, ac_count, ac_first_above};
      cur_high = {ac_last_count, ac_drop_next};
    end else if (sg_state_valid) begin
      cur_rem  = sg_rem;
      cur_low  = sg_codel_low;
      cur_high = sg_codel_high[30:0];
    end else begin
      cur_rem  = read_count;
      cur_low  = read_codel_low;
      cur_high = read_codel_high[30:0];
    end
  end

  assign cur_enter_count = sg_state_valid ? sg_enter_count : read_enter_count;

  // The count at which a waiting flow would re-enter dropping follows the
  // time while it waits, one cycle behind.
  logic [9:0]         wait_delta;
  logic [20:0]        wait_age;
  logic               wait_recent;
  logic [9:0]         wait_enter_count;

  assign wait_delta       = sg_codel_low[30:21] - sg_codel_high[30:21];
  assign wait_age         = now - sg_codel_high[20:0];
  assign wait_recent      = (wait_age[20] & wait_age[19]) | ({4'd0, wait_age} < {cfg_interval, 4'd0});
  assign wait_enter_count = ((wait_delta > 10'd1) && !sg_codel_high[31] && wait_recent) ? wait_delta : 10'd1;

  logic [20:0] cur_first_above;
  logic [9:0]  cur_count;
  logic        cur_dropping;
  logic [20:0] cur_drop_next;
  logic [9:0]  cur_last_count;

  assign cur_first_above = cur_low[20:0];
  assign cur_count       = cur_low[30:21];
  assign cur_dropping    = cur_low[31];
  assign cur_drop_next   = cur_high[20:0];
  assign cur_last_count  = cur_high[30:21];

  // Comparisons against the time run for every operand source in parallel
  // and only their results are selected, so no carry chain waits for the
  // context multiplexers. Every decision uses the time of its own cycle.
  logic        last;
  logic        good;
  logic        above;
  logic        due_first;
  logic [20:0] above_start;
  logic        ok_to_drop;
  logic [20:0] first_above_new;

  assign last = cur_rem == 10'd1;

  assign good = (staged_desc ? below_target(now, sg_time, cfg_target) :
                               below_target(now, cap_time, cfg_target)) | last;

  assign above = ac_due ? reached(now, ac_first_above) :
                 sg_state_valid ? reached(now, sg_codel_low[20:0]) : reached(now, read_codel_low[20:0]);

  assign due_first = sg_state_valid ? reached(now, sg_codel_high[20:0]) : reached(now, read_codel_high[20:0]);

  assign above_start = now + cfg_interval;
  assign ok_to_drop  = ~good & (cur_first_above != 21'd0) & above;

  always_comb begin
    if (good)
      first_above_new = '0;
    else if (cur_first_above == 21'd0)
      first_above_new = (above_start == 21'd0) ? 21'd1 : above_start;
    else
      first_above_new = cur_first_above;
  end

  // control law, for the active flow only
  logic [20:0]        spacing;
  logic [20:0]        next_sum;
  logic [20:0]        loop_age;
  logic [9:0]         count_up;

  always_comb begin
    if (ac_count >= 10'd256)
      spacing = law_value >> 2;
    else if (ac_count >= 10'd64)
      spacing = law_value >> 1;
    else
      spacing = law_value;
  end

  assign next_sum = (ac_entered ? now : ac_drop_next) + spacing;
  assign loop_age = now - ac_drop_next - spacing;
  assign count_up = (cur_count == 10'd1023) ? cur_count : cur_count + 10'd1;

  // outcome
  logic        stop;
  logic        act_drop;
  logic        act_deliver;
  logic        new_entered;
  logic [20:0] new_first_above;
  logic [9:0]  new_count;
  logic        new_dropping;
  logic [20:0] new_drop_next;
  logic [9:0]  new_last_count;

  assign stop = cur_pif != cur_if;

  // Per packet as in the CoDel dequeue of RFC 8289, section 5: the first
  // packet of a service either enters dropping or runs the drop loop, and
  // at most three packets are dropped. A head for another interface stops
  // the service without judging it.
  always_comb begin
    act_drop        = 1'b0;
    act_deliver     = 1'b0;
    new_entered     = 1'b0;
    new_first_above = stop ? cur_first_above : first_above_new;
    new_count       = cur_count;
    new_dropping    = cur_dropping;
    new_drop_next   = entered ? next_sum : cur_drop_next;
    new_last_count  = cur_last_count;
    if (!stop) begin
      if (first) begin
        if (cur_dropping) begin
          if (!ok_to_drop) begin
            new_dropping = 1'b0;
            act_deliver  = 1'b1;
          end else if (due_first) begin
            act_drop  = 1'b1;
            new_count = count_up;
          end else begin
            act_deliver = 1'b1;
          end
        end else if (ok_to_drop) begin
          act_drop       = 1'b1;
          new_dropping   = 1'b1;
          new_count      = cur_enter_count;
          new_last_count = cur_enter_count;
          new_entered    = 1'b1;
        end else begin
          act_deliver = 1'b1;
        end
      end else if (entered) begin
        act_deliver = 1'b1;
      end else if (!ok_to_drop) begin
        new_dropping = 1'b0;
        act_deliver  = 1'b1;
      end else begin
        new_drop_next = next_sum;
        if (~(loop_age[20] & loop_age[19]) && cur_drops != 2'd3) begin
          act_drop  = 1'b1;
          new_count = count_up;
        end else begin
          act_deliver = 1'b1;
        end
      end
    end
  end

  assign dec_flow = cur_flow;

  // ==========================================================================
  // Descriptor reads
  // ==========================================================================

  // A decision drives all four banks with the next pointer at once, whether
  // it drops or not; the next packet's interface is needed for the commit.
  // Behind the last packet the pointer means nothing, and the read is left
  // out so that it cannot meet a free-list write of the same word.
  logic        head_drive;
  logic [10:0] head_addr;

  assign head_addr  = read_head_valid ? read_head : sg_head;
  assign head_drive = sg_valid & ~sg_read_issued & (read_head_valid | sg_head_known) & ~dec_now;
  assign desc_read  = (dec_now & ~last) | head_drive;
  assign desc_addr  = dec_now ? cur_next[10:2] : head_addr[10:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd1_valid <= 1'b0;
      rd2_valid <= 1'b0;
    end else begin
      rd1_valid <= dec_now | head_drive;
      rd2_valid <= rd1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_drive)
      rd1_kind <= RD_HEAD;
    else if (act_drop)
      rd1_kind <= RD_NEXT;
    else if (stop)
      rd1_kind <= RD_STOP;
    else
      rd1_kind <= RD_AFTER;
    rd1_pkt  <= dec_now ? cur_next : head_addr;
    rd1_if   <= cur_pif;
    rd2_kind <= rd1_kind;
    rd2_pkt  <= rd1_pkt;
    rd2_if   <= rd1_if;
  end

  // ==========================================================================
  // Context registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ac_valid       <= 1'b0;
      sg_valid       <= 1'b0;
      sg_head_known  <= 1'b0;
      sg_read_issued <= 1'b0;
      sg_state_valid <= 1'b0;
      sg_desc_valid  <= 1'b0;
    end else begin
      if (dec_now)
        ac_valid <= act_drop;

      if (pick_fire) begin
        sg_valid       <= 1'b1;
        sg_head_known  <= 1'b0;
        sg_read_issued <= 1'b0;
        sg_state_valid <= 1'b0;
        sg_desc_valid  <= 1'b0;
      end else if (sg_start) begin
        sg_valid <= 1'b0;
      end else begin
        if (read_head_valid)
          sg_head_known <= 1'b1;
        if (head_drive)
          sg_read_issued <= 1'b1;
        if (read_done)
          sg_state_valid <= 1'b1;
        if (sg_capture)
          sg_desc_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    // active flow
    if (dec_now) begin
      ac_flow        <= cur_flow;
      ac_if          <= cur_if;
      ac_rem         <= cur_rem - 10'd1 + {9'd0, recent_valid[0] & recent_append[0] & (recent_flow[0] == cur_flow)};
      ac_drops       <= cur_drops + 2'd1;
      ac_entered     <= new_entered;
      ac_first_above <= new_first_above;
      ac_count       <= new_count;
      ac_dropping    <= new_dropping;
      ac_drop_next   <= new_drop_next;
      ac_last_count  <= new_last_count;
    end else begin
      ac_rem <= ac_rem + {9'd0, ac_appended};
    end

    // staged flow
    if (pick_fire) begin
      sg_flow <= pick_flow;
      sg_if   <= pick_if;
    end
    if (read_head_valid)
      sg_head <= read_head;
    if (read_done) begin
      sg_rem         <= read_count;
      sg_codel_low   <= read_codel_low;
      sg_codel_high  <= read_codel_high;
      sg_enter_count <= read_enter_count;
    end else begin
      sg_rem         <= sg_rem + {9'd0, sg_appended};
      sg_enter_count <= wait_enter_count;
    end

    // A registered head descriptor keeps taking appends behind the head,
    // whose next-pointer writes it may have missed.
    if (sg_capture) begin
      sg_time <= cap_time;
      sg_len  <= cap_len;
      sg_pif  <= cap_if;
      if (recent_valid[0] && recent_append[0] && recent_old_tail[0] == rd2_pkt)
        sg_next <= recent_new_buf[0];
      else
        sg_next <= cap_next;
    end else if (recent_valid[0] && recent_append[0] && recent_old_tail[0] == sg_head) begin
      sg_next <= recent_new_buf[0];
    end
  end

  // ==========================================================================
  // Decision outcome towards the commit
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (dec_now) begin
      dec_final      <= ~act_drop;
      dec_popped     <= {1'b0, cur_drops} + {2'b0, act_deliver};
      dec_delivered  <= act_deliver;
      dec_len        <= cur_len;
      dec_head_known <= stop | (act_deliver & ~last);
      dec_head       <= stop ? cur_pkt : cur_next;
      dec_codel_low  <= {new_dropping, new_count, new_first_above};
      dec_drop_next  <= new_drop_next;
      dec_last_count <= new_last_count;
      dec_entered    <= entered;
    end

    // interface of the new head, two cycles after the final decision
    if (rd2_valid && (rd2_kind == RD_AFTER || rd2_kind == RD_STOP))
      dec_head_if <= (rd2_kind == RD_STOP) ? rd2_if : cap_if;
  end

  // The count that the next decision of the active flow will use is in
  // ac_count one cycle ahead, which is the table's read latency.
  assign law_index = law_slot(ac_count);

  // ==========================================================================
  // Delivery output
  // ==========================================================================

  // A service starts only while the output register is empty, so the
  // delivery it ends with always finds room; deq_ready only clears valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deq_valid  <= 1'b0;
      ev_deliver <= 1'b0;
    end else begin
      if (dec_now && act_deliver)
        deq_valid <= 1'b1;
      else if (deq_ready)
        deq_valid <= 1'b0;
      ev_deliver <= dec_now & act_deliver;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_now && act_deliver) begin
      deq_buf <= cur_pkt;
      deq_len <= cur_len;
      deq_if  <= cur_pif;
    end
    ev_deliver_if <= cur_pif;
  end

  // ==========================================================================
  // Drop reports
  // ==========================================================================

  // A head drop is reported in the cycle after its decision, so the report
  // is seen before any later packet of the flow can reach deq_*. A tail drop
  // that meets a head drop waits one cycle; tail drops come at most every
  // four cycles and head drops every two, so one holding register is enough.
  // The free list always takes the buffer, because services and arrivals
  // start only while its queue has room (drop_room).
  logic        tail_held;
  logic [24:0] tail_held_report;
  logic        head_now;
  logic        tail_now;
  logic [24:0] tail_report;

  assign head_now    = dec_now & act_drop;
  assign tail_now    = tail_held | tail_drop_valid;
  assign tail_report = tail_held ? tail_held_report : {tail_drop_buf, tail_drop_len, tail_drop_if};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_valid   <= 1'b0;
      tail_held    <= 1'b0;
      ev_head_drop <= 1'b0;
    end else begin
      drop_valid   <= head_now | tail_now;
      tail_held    <= head_now ? tail_now : (tail_held & tail_drop_valid);
      ev_head_drop <= head_now;
    end
  end

  always_ff @(posedge clk) begin
    if (head_now) begin
      {drop_buf, drop_len, drop_if} <= {cur_pkt, cur_len, cur_pif};
      drop_head                     <= 1'b1;
      tail_held_report              <= tail_report;
    end else begin
      {drop_buf, drop_len, drop_if} <= tail_report;
      drop_head                     <= 1'b0;
      tail_held_report              <= {tail_drop_buf, tail_drop_len, tail_drop_if};
    end
    ev_head_drop_if <= cur_pif;
  end

endmodule
