// ============================================================================
// aqm_tb.sv: self-checking top-level testbench of Archway-AQM
// ============================================================================

`timescale 1ns/1ps

module aqm_tb;

  import aqm_model_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns;
  logic clk;
  logic reg_clk;

  initial begin
    period_ns = 8.571;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.571;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Register-port clock starts off the core clock's edges
  initial begin
    reg_clk = 1'b0;
    #3.3;
    forever #10.0 reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_n;
  logic         reg_rst_n;
  logic         enq_valid;
  logic [103:0] enq_tuple;
  logic [10:0]  enq_buf;
  logic [11:0]  enq_len;
  logic [1:0]   enq_if;
  wire          enq_ready;
  wire          buf_valid;
  wire  [10:0]  buf_index;
  logic         buf_ready;
  wire          deq_valid;
  wire  [10:0]  deq_buf;
  wire  [11:0]  deq_len;
  wire  [1:0]   deq_if;
  logic         deq_ready;
  logic         ret_valid;
  logic [10:0]  ret_buf;
  wire          ret_ready;
  wire          drop_valid;
  wire  [10:0]  drop_buf;
  wire  [11:0]  drop_len;
  wire  [1:0]   drop_if;
  wire          drop_head;
  logic [3:0]   egr_ready;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  aqm dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .enq_valid  (enq_valid),
    .enq_tuple  (enq_tuple),
    .enq_buf    (enq_buf),
    .enq_len    (enq_len),
    .enq_if     (enq_if),
    .enq_ready  (enq_ready),
    .buf_valid  (buf_valid),
    .buf_index  (buf_index),
    .buf_ready  (buf_ready),
    .deq_valid  (deq_valid),
    .deq_buf    (deq_buf),
    .deq_len    (deq_len),
    .deq_if     (deq_if),
    .deq_ready  (deq_ready),
    .ret_valid  (ret_valid),
    .ret_buf    (ret_buf),
    .ret_ready  (ret_ready),
    .drop_valid (drop_valid),
    .drop_buf   (drop_buf),
    .drop_len   (drop_len),
    .drop_if    (drop_if),
    .drop_head  (drop_head),
    .egr_ready  (egr_ready),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    logic [103:0] tuple;
    int           len;
    int           ifc;
    int           pick;
  } src_packet_t;

  typedef struct {
    int     index;
    longint due;
  } return_t;

  aqm_model     m;
  string        test_name;
  longint       cyc;
  longint       max_cycles;
  bit           finished;
  longint unsigned rng_state;

  // Receive DMA
  src_packet_t  src_q [$];
  int           rx_pool [$];
  int           rx_pool_max;
  int           buf_ready_pct;
  bit           auto_source;
  logic [103:0] auto_tuple [NUM_IFS][$];
  int           auto_weight [NUM_IFS];
  int           auto_len_max;
  int           loan_buf;
  logic [103:0] loan_tuple;
  bit           loan_enqueued;
  bit           loan_handed;

  // Egress DMA
  return_t      tx_q [$];
  int           deq_ready_pct;
  int           deq_ready_period;
  int           ret_delay_min;
  int           ret_delay_max;

  // Reset and sweep tracking
  bit           reset_seen;
  longint       boot_release;
  longint       release_cyc;
  bit           sweep_done;
  longint       sweep_cycles;
  bit           sweep_late;
  bit           buf_offered;

  // Port history
  bit           prev_buf_valid;
  bit           prev_buf_taken;
  logic [10:0]  prev_buf_index;
  bit           prev_deq_valid;
  bit           prev_deq_taken;
  logic [10:0]  prev_deq_buf;
  logic [11:0]  prev_deq_len;
  logic [1:0]   prev_deq_if;
  longint       enq_wait;
  longint       ret_wait;
  longint       buf_idle;

  // Egress tracking
  longint       egr_low_since [NUM_IFS];
  int           after_low [NUM_IFS];
  int           egr_low_run [NUM_IFS];
  longint       egr_high_since [NUM_IFS];
  longint       egr_rise [NUM_IFS];
  longint       deq_low_last;
  longint       present_hist [4];
  longint       last_serve [NUM_IFS];
  bit           lat_armed [NUM_IFS];
  longint       lat_rise [NUM_IFS];
  longint       lat_first [NUM_IFS];

  // Measurement counters
  longint       enq_transfers;
  longint       enq_valid_cycles;
  longint       deq_transfers;
  longint       deq_presentations;
  longint       last_present;
  longint       max_gap;
  bit           gap_armed;
  longint       head_drops_seen;
  longint       tail_drops_seen;
  int           drops_in_window;
  int           max_drops_between;
  bit [3:0]     rotation_set;
  int           rotation_last;
  int           rotation_breaks;
  bit [3:0]     steady_set;
  int           passed_by [NUM_IFS][NUM_IFS];
  int           steady_checked;
  int           steady_breaks;
  int           watch_if;
  longint       watch_drops [$];

  // Register port history
  bit           prev_reg_ack;
  bit           prev_reg_req;
  bit           prev_reg_we;
  logic [31:0]  prev_reg_rdata;

  // ==========================================================================
  // Reports
  // ==========================================================================

  function automatic void fail(string msg);
    m.fail(msg);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    repeat (4) @(posedge clk);
    $display("%s: sweep %0d cycles, %0d restarts from the previous run, %0d held at 1 by the stale flag",
             test_name, sweep_cycles, m.restarts_previous, m.restarts_stale);
    $display("%s: %0d cycles, %0d deliveries (%0d in predicted DRR order), %0d head and %0d tail drops, %0d of %0d serves with one CoDel state",
             test_name, cyc, deq_presentations, m.drr_checked[0] + m.drr_checked[1] + m.drr_checked[2] + m.drr_checked[3],
             head_drops_seen, tail_drops_seen, m.serves_exact, m.serves);
    if (m.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", m.errors, test_name);
    $finish;
  endtask

  // ==========================================================================
  // Random numbers: own generator, so that the stream follows +seed only
  // ==========================================================================

  function automatic longint unsigned rnd64();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic int rnd(int n);
    if (n <= 1)
      return 0;
    return int'(rnd64() % longint'(n));
  endfunction

  function automatic logic [103:0] random_tuple();
    logic [63:0] a;
    logic [63:0] b;
    a = rnd64();
    b = rnd64();
    return {a[39:0], b};
  endfunction

  function automatic logic [103:0] tuple_for_flow(int ifc, int flow);
    logic [103:0] t;
    for (int k = 0; k < 200000; k++) begin
      t = random_tuple();
      if (flow_of(m.reg_value(A_SEED + 12'(ifc)), t) == flow)
        return t;
    end
    fail($sformatf("no tuple found for flow %0d", flow));
    return t;
  endfunction

  // Tuples of distinct flows, none of them in used
  function automatic void pick_tuples(int ifc, int n, ref bit used [NUM_FLOWS], ref logic [103:0] out [$]);
    logic [103:0] t;
    int f;
    out.delete();
    while (out.size() < n) begin
      t = random_tuple();
      f = flow_of(m.reg_value(A_SEED + 12'(ifc)), t);
      if (!used[f]) begin
        used[f] = 1;
        out.push_back(t);
      end
    end
  endfunction

  function automatic int flow_for(int ifc, logic [103:0] t);
    return flow_of(m.reg_value(A_SEED + 12'(ifc)), t);
  endfunction

  function automatic int random_len();
    int r;
    r = rnd(8);
    if (r < 4)
      return 64 + rnd(64);
    if (r < 7)
      return 64 + rnd(auto_len_max - 63);
    return auto_len_max;
  endfunction

  // Tuples that share a flow under the reset seeds: a0 a1 c2, b0 b1, c0 c3
  logic [103:0] cases [7];

  task automatic load_cases();
    int fa;
    int fb;
    int fc;
    foreach (cases[k])
      cases[k] = 'x;
    $readmemh("tests/cases/collide.hex", cases);
    foreach (cases[k])
      if ($isunknown(cases[k]) || cases[k] == 0) begin
        fail("tests/cases/collide.hex is missing or short");
        return;
      end
    fa = flow_for(0, cases[0]);
    fb = flow_for(0, cases[3]);
    fc = flow_for(0, cases[5]);
    if (flow_for(1, cases[1]) != fa || flow_for(2, cases[2]) != fa || flow_for(1, cases[4]) != fb ||
        flow_for(3, cases[6]) != fc || fa == fb || fa == fc || fb == fc)
      fail("the model's flow hash disagrees with tests/cases/collide.hex");
  endtask

  // ==========================================================================
  // Core-clock monitor, DMA models and checks
  // ==========================================================================

  task automatic check_low(string when);
    if (enq_ready || buf_valid || deq_valid || drop_valid || ret_ready)
      fail($sformatf("outputs not low %s: enq_ready %0b buf_valid %0b deq_valid %0b drop_valid %0b ret_ready %0b",
                     when, enq_ready, buf_valid, deq_valid, drop_valid, ret_ready));
  endtask

  function automatic void reset_ports();
    prev_buf_valid = 0;
    prev_buf_taken = 0;
    prev_deq_valid = 0;
    prev_deq_taken = 0;
    enq_wait = 0;
    ret_wait = 0;
    buf_idle = 0;
    gap_armed = 0;
    for (int i = 0; i < NUM_IFS; i++) begin
      egr_low_since[i] = -1;
      after_low[i] = 0;
      last_serve[i] = cyc;
    end
  endfunction

  always @(posedge clk) begin : core_monitor
    bit    deq_new;
    bit    enq_fire;
    bit    buf_fire;
    bit    ret_fire;
    bit    deq_fire;
    longint decide_lo;
    src_packet_t p;

    cyc = cyc + 1;
    m.tick(cyc);

    if (!finished && cyc > max_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles (source %0d, pool %0d, enq_valid %0b enq_ready %0b, buf_valid %0b, held %0d, egr %b, deq_valid %0b, returns %0d, reg_req %0b reg_ack %0b)",
                     test_name, max_cycles, src_q.size(), rx_pool.size(), enq_valid, enq_ready, buf_valid,
                     m.outstanding(), egr_ready, deq_valid, tx_q.size(), reg_req, reg_ack));
      finished = 1;
      m.dump();
      $display("BENCH FAIL: watchdog");
      $finish;
    end

    if (!reset_seen && rst_n) begin
      // nothing is judged before the first reset has acted
    end else if (!rst_n) begin
      if (reset_seen)
        check_low("during the core reset");
      reset_seen = 1;
      release_cyc = -1;
      sweep_done = 0;
      sweep_late = 0;
      buf_offered = 0;
      reset_ports();
      if (loan_buf >= 0) begin
        enq_valid <= 1'b1;
        enq_tuple <= loan_tuple;
        enq_buf <= 11'(loan_buf);
        enq_len <= 12'd64;
        enq_if <= 2'd0;
      end else
        enq_valid <= 1'b0;
      ret_valid <= 1'b0;
      buf_ready <= 1'b0;
      deq_ready <= 1'b0;
    end else begin
      if (release_cyc < 0)
        release_cyc = cyc;

      if (!sweep_done) begin
        if (cyc - release_cyc < 256)
          check_low("during the initialisation sweep");
        else if (deq_valid || drop_valid)
          fail("deq_valid or drop_valid high before the sweep ends");
        if (enq_ready) begin
          sweep_done = 1;
          sweep_cycles = cyc - release_cyc;
        end else if (cyc - release_cyc > 1110 && !sweep_late) begin
          fail($sformatf("enq_ready still low %0d cycles after the core reset", cyc - release_cyc));
          sweep_late = 1;
        end
      end
      if (buf_valid)
        buf_offered = 1;
      if (cyc - release_cyc == 1110 && !buf_offered)
        fail("no buffer offered within 1110 cycles of the core reset");

      // ---------------- output stability ----------------
      if (prev_buf_valid && !prev_buf_taken && (!buf_valid || buf_index != prev_buf_index))
        fail($sformatf("buf_valid/buf_index changed before the transfer (%0b %0d, was %0d)",
                       buf_valid, buf_index, prev_buf_index));
      if (prev_deq_valid && !prev_deq_taken &&
          (!deq_valid || deq_buf != prev_deq_buf || deq_len != prev_deq_len || deq_if != prev_deq_if))
        fail($sformatf("deq_* changed before the transfer (valid %0b buf %0d len %0d if %0d, was %0d %0d %0d)",
                       deq_valid, deq_buf, deq_len, deq_if, prev_deq_buf, prev_deq_len, prev_deq_if));

      enq_fire = enq_valid && enq_ready;
      buf_fire = buf_valid && buf_ready;
      ret_fire = ret_valid && ret_ready;
      deq_fire = deq_valid && deq_ready;
      deq_new  = deq_valid && (!prev_deq_valid || prev_deq_taken);

      // Earliest cycle of the decision behind what the ports show now: a
      // stalled deq_ready lets up to three decisions wait inside the block.
      decide_lo = cyc - DECIDE_LAG;
      if (cyc - deq_low_last <= 64 && present_hist[0] - DECIDE_LAG < decide_lo)
        decide_lo = present_hist[0] - DECIDE_LAG;

      // ---------------- drops ----------------
      if (drop_valid) begin
        m.ev_drop(int'(drop_buf), int'(drop_len), int'(drop_if), drop_head,
                  decide_lo > egr_rise[drop_if] ? decide_lo : egr_rise[drop_if]);
        if (drop_head) begin
          head_drops_seen++;
          drops_in_window++;
          last_serve[drop_if] = cyc;
          for (int j = 0; j < NUM_IFS; j++)
            passed_by[drop_if][j] = 0;
          if (int'(drop_if) == watch_if)
            watch_drops.push_back(cyc);
        end else
          tail_drops_seen++;
      end

      // ---------------- deliveries ----------------
      if (deq_new) begin
        deq_presentations++;
        if (gap_armed && cyc - last_present > max_gap)
          max_gap = cyc - last_present;
        last_present = cyc;
        if (drops_in_window > max_drops_between)
          max_drops_between = drops_in_window;
        drops_in_window = 0;
        // round robin over a fixed set of backlogged, ready interfaces
        if (rotation_set != 0) begin
          int next_if;
          next_if = (rotation_last + 1) % 4;
          while (!rotation_set[next_if])
            next_if = (next_if + 1) % 4;
          if (rotation_last >= 0 && int'(deq_if) != next_if) begin
            rotation_breaks++;
            if (rotation_breaks == 1)
              fail($sformatf("delivery for interface %0d after interface %0d, round robin gives %0d",
                             deq_if, rotation_last, next_if));
          end
          rotation_last = int'(deq_if);
        end
        // round robin with a steady set: an interface that the test holds
        // backlogged and ready is served, by a delivery or a head drop,
        // between any two deliveries of another interface
        for (int j = 0; j < NUM_IFS; j++)
          passed_by[deq_if][j] = 0;
        for (int i = 0; i < NUM_IFS; i++)
          if (steady_set[i] && i != int'(deq_if)) begin
            passed_by[i][deq_if]++;
            if (passed_by[i][deq_if] == 2) begin
              steady_breaks++;
              if (steady_breaks <= 3)
                fail($sformatf("second delivery for interface %0d while interface %0d, backlogged and ready, waited",
                               deq_if, i));
            end
          end
        if (steady_set != 0)
          steady_checked++;
        m.ev_deliver(int'(deq_buf), int'(deq_len), int'(deq_if),
                     decide_lo > egr_rise[deq_if] ? decide_lo : egr_rise[deq_if]);
        for (int k = 0; k < 3; k++)
          present_hist[k] = present_hist[k + 1];
        present_hist[3] = cyc;
        last_serve[deq_if] = cyc;
        if (egr_low_since[deq_if] >= 0 && cyc - 1 >= egr_low_since[deq_if]) begin
          after_low[deq_if]++;
          if (after_low[deq_if] > 3)
            fail($sformatf("packet %0d for interface %0d after egr_ready was sampled low at %0d",
                           after_low[deq_if], deq_if, egr_low_since[deq_if]));
        end
        if (lat_armed[deq_if] && lat_rise[deq_if] >= 0 && lat_first[deq_if] < 0)
          lat_first[deq_if] = cyc;
      end
      if (deq_fire) begin
        return_t r;
        deq_transfers++;
        r.index = int'(deq_buf);
        r.due = cyc + ret_delay_min + rnd(ret_delay_max - ret_delay_min + 1);
        tx_q.push_back(r);
      end

      // ---------------- returns ----------------
      if (ret_fire) begin
        m.ev_return(int'(ret_buf));
        void'(tx_q.pop_front());
      end
      if (ret_valid && !ret_ready) begin
        ret_wait++;
        if (ret_wait == 2000)
          fail("ret_ready low for 2000 cycles with a return waiting");
      end else
        ret_wait = 0;

      // ---------------- hand-out ----------------
      if (buf_fire) begin
        if (loan_buf >= 0 && int'(buf_index) == loan_buf) begin
          // the loaned buffer went in before it was handed out
          if (loan_enqueued) begin
            if (m.next_fresh != loan_buf)
              fail($sformatf("hand-out %0d, expected %0d of the first pass", buf_index, m.next_fresh));
            m.next_fresh++;
            loan_buf = -1;
          end else begin
            m.ev_handout(int'(buf_index));
            loan_handed = 1;
          end
        end else begin
          m.ev_handout(int'(buf_index));
          rx_pool.push_back(int'(buf_index));
        end
      end
      if (!buf_valid && sweep_done && m.free_count() > 64) begin
        buf_idle++;
        if (buf_idle == 2000)
          fail($sformatf("buf_valid low for 2000 cycles with %0d buffers free", m.free_count()));
      end else
        buf_idle = 0;

      // ---------------- enqueue ----------------
      if (enq_valid)
        enq_valid_cycles++;
      if (enq_fire) begin
        enq_transfers++;
        if (loan_buf >= 0 && int'(enq_buf) == loan_buf && !loan_enqueued) begin
          if (!loan_handed)
            m.owner[loan_buf] = BUF_RX;
          loan_enqueued = 1;
          if (loan_handed)
            loan_buf = -1;
        end
        m.ev_enqueue(enq_tuple, int'(enq_buf), int'(enq_len), int'(enq_if));
      end
      if (enq_valid && !enq_ready && sweep_done) begin
        enq_wait++;
        if (enq_wait == 3000)
          fail("enq_ready low for 3000 cycles with an arrival waiting");
      end else
        enq_wait = 0;

      // ---------------- egress ready as sampled ----------------
      for (int i = 0; i < NUM_IFS; i++) begin
        if (egr_ready[i] && lat_armed[i] && lat_rise[i] < 0)
          lat_rise[i] = cyc;
        if (egr_ready[i] && egr_low_run[i] != 0) begin
          egr_high_since[i] = cyc;
          m.wake(i);
        end
        if (egr_ready[i] && egr_low_run[i] > 4 * DECIDE_LAG)
          egr_rise[i] = cyc;
        if (egr_ready[i]) begin
          egr_low_since[i] = -1;
          after_low[i] = 0;
          egr_low_run[i] = 0;
        end else begin
          if (egr_low_since[i] < 0)
            egr_low_since[i] = cyc;
          egr_low_run[i]++;
        end
      end
      if (!deq_ready)
        deq_low_last = cyc;
      for (int i = 0; i < NUM_IFS; i++)
        m.quiet[i] = sweep_done && egr_low_run[i] >= 64 && cyc - deq_low_last >= 64 &&
                     !(deq_valid && deq_if == i);

      // ---------------- starvation ----------------
      if (cyc % 64 == 0 && sweep_done && cyc - deq_low_last > 400)
        for (int i = 0; i < NUM_IFS; i++)
          if (egr_low_run[i] == 0 && egr_high_since[i] + 400 < cyc && last_serve[i] + 400 < cyc) begin
            int     fid;
            longint oldest;
            oldest = m.oldest_head(i, fid);
            if (oldest >= 0 && oldest + 400 < cyc) begin
              fail($sformatf("interface %0d ready, flow %0d waiting since %0d, no delivery since %0d",
                             i, fid, oldest, last_serve[i]));
              last_serve[i] = cyc;
            end
          end

      // ---------------- history ----------------
      prev_buf_valid = buf_valid;
      prev_buf_taken = buf_fire;
      prev_buf_index = buf_index;
      prev_deq_valid = deq_valid;
      prev_deq_taken = deq_fire;
      prev_deq_buf = deq_buf;
      prev_deq_len = deq_len;
      prev_deq_if = deq_if;

      // ---------------- drive the next cycle ----------------
      if (auto_source && src_q.size() < 2)
        src_q.push_back(auto_packet());

      if (loan_buf >= 0 && !loan_enqueued) begin
        enq_valid <= 1'b1;
      end else if (!enq_valid || enq_fire) begin
        if (src_q.size() != 0 && rx_pool.size() != 0 && sweep_done) begin
          p = src_q.pop_front();
          enq_valid <= 1'b1;
          enq_tuple <= p.tuple;
          enq_buf <= 11'(take_buffer(p.pick));
          enq_len <= 12'(p.len);
          enq_if <= 2'(p.ifc);
        end else
          enq_valid <= 1'b0;
      end

      buf_ready <= (rx_pool.size() + (buf_fire ? 1 : 0) < rx_pool_max) && (rnd(100) < buf_ready_pct);

      if (deq_ready_period > 0)
        deq_ready <= (cyc % deq_ready_period) == 0;
      else
        deq_ready <= rnd(100) < deq_ready_pct;

      if (!ret_valid || ret_fire) begin
        if (tx_q.size() != 0 && tx_q[0].due <= cyc) begin
          ret_valid <= 1'b1;
          ret_buf <= 11'(tx_q[0].index);
        end else
          ret_valid <= 1'b0;
      end
    end
  end

  // The buffer held longest, or the one a directed test names
  function automatic int take_buffer(int pick);
    if (pick >= 0)
      foreach (rx_pool[k])
        if (rx_pool[k] == pick) begin
          rx_pool.delete(k);
          return pick;
        end
    if (pick >= 0)
      fail($sformatf("buffer %0d is not held by the receive DMA", pick));
    return rx_pool.pop_front();
  endfunction

  function automatic src_packet_t auto_packet();
    src_packet_t p;
    int total;
    int pick;
    total = 0;
    for (int i = 0; i < NUM_IFS; i++)
      total += auto_weight[i];
    pick = rnd(total);
    p.ifc = 0;
    for (int i = 0; i < NUM_IFS; i++) begin
      if (pick < auto_weight[i]) begin
        p.ifc = i;
        break;
      end
      pick -= auto_weight[i];
    end
    p.tuple = auto_tuple[p.ifc][rnd(auto_tuple[p.ifc].size())];
    p.len = random_len();
    p.pick = -1;
    return p;
  endfunction

  // ==========================================================================
  // Register port: host and monitor
  // ==========================================================================

  bit reg_reset_seen;

  // Nothing is judged before one reg_clk edge inside the first register-port
  // reset: a flop whose reset net starts active sees no edge until then.
  always @(posedge reg_clk) begin : reg_monitor
    if (!reg_reset_seen) begin
      if (!reg_rst_n)
        reg_reset_seen = 1;
    end else begin
    if (!reg_ack && reg_rdata != 32'h0)
      fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
    if (!reg_rst_n && reg_ack)
      fail("reg_ack high during the register-port reset");
    if (reg_rst_n && reg_ack && !prev_reg_ack && !prev_reg_req)
      fail("reg_ack rose without a request");
    if (reg_rst_n && !reg_ack && prev_reg_ack && prev_reg_req)
      fail("reg_ack fell while reg_req was still high");
    if (reg_ack && prev_reg_ack && !prev_reg_we && reg_rdata != prev_reg_rdata)
      fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", prev_reg_rdata, reg_rdata));
    end
    prev_reg_ack = reg_ack;
    prev_reg_req = reg_req;
    prev_reg_we = reg_we;
    prev_reg_rdata = reg_rdata;
  end

  // One four-phase access; ok is 0 when it timed out
  task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit ok, input int timeout = 300);
    int n;
    ok = 0;
    rdata = 32'h0;
    @(negedge reg_clk);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    if (we)
      m.write_start(addr, wdata);
    n = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_ack)
        break;
      n++;
      if (n > timeout) begin
        fail($sformatf("no reg_ack within %0d reg_clk cycles (%s %h)", timeout, we ? "write" : "read", addr));
        @(negedge reg_clk);
        reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    if (we)
      m.write_done(addr);
    @(negedge reg_clk);
    reg_req = 1'b0;
    n = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_ack)
        break;
      n++;
      if (n > timeout) begin
        fail("reg_ack stays high after reg_req fell");
        return;
      end
    end
    ok = 1;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] d;
    bit ok;
    reg_access(1'b1, addr, data, d, ok);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit ok;
    reg_access(1'b0, addr, 32'h0, data, ok);
  endtask

  // Read and compare; counters may move by slack while traffic runs
  task automatic reg_check(logic [11:0] addr, int slack = 0);
    longint lo0;
    longint hi0;
    longint lo1;
    longint hi1;
    logic [31:0] d;
    bit ok;
    m.read_expect(addr, lo0, hi0);
    reg_access(1'b0, addr, 32'h0, d, ok);
    if (!ok)
      return;
    m.read_expect(addr, lo1, hi1);
    if (lo1 < lo0)
      lo0 = lo1;
    if (hi1 > hi0)
      hi0 = hi1;
    if (m.is_counter(addr)) begin
      lo0 -= slack;
      hi0 += slack;
    end
    // 11,393 / 2 is an exact tie, so either rounding is accepted
    if (addr == A_LAW + 3 && (d == 32'd5696 || d == 32'd5697) && !m.reg_written_in(addr, 0, cyc)) begin
      if (!law3_seen)
        $display("LAW 3 resets to %0d", d);
      law3_seen = 1;
      return;
    end
    if (longint'(d) < lo0 || longint'(d) > hi0) begin
      if (lo0 == hi0)
        fail($sformatf("register %h reads %h, expected %h", addr, d, lo0));
      else
        fail($sformatf("register %h reads %0d, expected %0d to %0d", addr, d, lo0, hi0));
    end
  endtask

  bit law3_seen;

  task automatic check_counters(int slack = 0);
    for (int i = 0; i < NUM_IFS; i++) begin
      for (int k = 0; k < 4; k++)
        reg_check(A_COUNTERS + 12'(4 * i + k), slack);
      reg_check(A_BUF_USED + 12'(i), slack);
    end
  endtask

  task automatic check_config();
    reg_check(A_ID);
    reg_check(A_STATUS);
    reg_check(A_PRESCALE);
    reg_check(A_TARGET);
    reg_check(A_INTERVAL);
    reg_check(A_FLOW_LIMIT);
    for (int i = 0; i < NUM_IFS; i++) begin
      reg_check(A_SEED + 12'(i));
      reg_check(A_QUANTUM + 12'(i));
      reg_check(A_BUF_CAP + 12'(i));
    end
    for (int n = 0; n < 64; n++)
      reg_check(A_LAW + 12'(n));
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic step(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  task automatic core_reset_assert();
    @(negedge clk);
    #1.3;
    rst_n = 1'b0;
    loan_buf = -1;
    loan_enqueued = 0;
    loan_handed = 0;
    src_q.delete();
    rx_pool.delete();
    tx_q.delete();
    m.reset(cyc);
  endtask

  task automatic core_reset_release();
    #0.7;
    rst_n = 1'b1;
  endtask

  task automatic wait_sweep();
    int n;
    n = 0;
    while (!sweep_done && n < 1300) begin
      step();
      n++;
    end
    if (!sweep_done)
      fail("initialisation sweep did not end");
  endtask

  task automatic boot();
    egr_ready = 4'h0;
    core_reset_assert();
    reg_rst_n = 1'b0;
    step(12);
    core_reset_release();
    boot_release = cyc;
    #3.9;
    reg_rst_n = 1'b1;
    wait_sweep();
    step(4);
  endtask

  task automatic send(logic [103:0] t, int len, int ifc, int pick = -1);
    src_packet_t p;
    p.tuple = t;
    p.len = len;
    p.ifc = ifc;
    p.pick = pick;
    src_q.push_back(p);
  endtask

  task automatic wait_sent(int timeout = 200000);
    int n;
    n = 0;
    while ((src_q.size() != 0 || enq_valid) && n < timeout) begin
      step();
      n++;
    end
    if (n >= timeout)
      fail("source did not empty");
  endtask

  // Everything delivered, dropped and returned
  task automatic wait_drained(int timeout = 200000);
    int n;
    n = 0;
    while (n < timeout) begin
      if (n % 8 == 0 && src_q.size() == 0 && !enq_valid && m.outstanding() == 0 && tx_q.size() == 0 &&
          !ret_valid && !deq_valid && !drop_valid)
        break;
      step();
      n++;
    end
    if (n >= timeout)
      fail($sformatf("traffic did not drain: %0d packets outstanding", m.outstanding()));
    step(64);
  endtask

  task automatic wait_flow(int fid, int timeout = 200000);
    int n;
    n = 0;
    while (m.flows[fid].queue.size() != 0 && n < timeout) begin
      step();
      n++;
    end
    if (n >= timeout)
      fail($sformatf("flow %0d did not drain", fid));
    step(64);
  endtask

  task automatic wait_quiet();
    int n;
    n = 0;
    while (n < 2000) begin
      if (m.quiet[0] || egr_ready[0])
        if (m.quiet[1] || egr_ready[1])
          if (m.quiet[2] || egr_ready[2])
            if (m.quiet[3] || egr_ready[3])
              if (src_q.size() == 0 && !enq_valid)
                break;
      step();
      n++;
    end
    step(APPEND_LAG + 8);
  endtask

  // Arm the round-robin check over the interfaces in set
  function automatic void hold_turns(bit [3:0] set);
    for (int i = 0; i < NUM_IFS; i++)
      for (int j = 0; j < NUM_IFS; j++)
        passed_by[i][j] = 0;
    steady_set = set;
  endfunction

  // CoDel at one-cycle units that drops three packets in every window of a
  // backlogged flow
  task automatic heavy_drops();
    set_time_unit(0);
    reg_write(A_TARGET, 20);
    reg_write(A_INTERVAL, 100);
    for (int n = 0; n < 64; n++)
      reg_write(A_LAW + 12'(n), 1);
    for (int i = 0; i < NUM_IFS; i++)
      reg_write(A_BUF_CAP + 12'(i), 2047);
  endtask

  task automatic set_time_unit(int prescale);
    reg_write(A_PRESCALE, prescale);
    step(1100);
    m.rebase_time(cyc);
  endtask

  task automatic default_traffic();
    auto_source = 0;
    auto_len_max = 1514;
    rx_pool_max = 16;
    buf_ready_pct = 100;
    deq_ready_pct = 100;
    deq_ready_period = 0;
    ret_delay_min = 4;
    ret_delay_max = 40;
    for (int i = 0; i < NUM_IFS; i++)
      auto_weight[i] = 1;
  endtask

  // Arrival-to-delivery check of the latency figure: one trial
  task automatic latency_trial(int ifc, logic [103:0] t, output longint lat);
    egr_ready = 4'h0;
    for (int k = 0; k < 3; k++)
      send(t, 64 + rnd(200), ifc);
    wait_sent();
    wait_quiet();
    step(rnd(50));
    lat_rise[ifc] = -1;
    lat_first[ifc] = -1;
    lat_armed[ifc] = 1;
    egr_ready[ifc] = 1'b1;
    step(200);
    lat = lat_first[ifc] - lat_rise[ifc];
    if (lat_first[ifc] < 0 || lat_rise[ifc] < 0) begin
      fail($sformatf("no delivery for interface %0d after egr_ready rose", ifc));
      lat = 999;
    end
    lat_armed[ifc] = 0;
    wait_drained();
  endtask

  // ==========================================================================
  // Test: sustained workload and the three figures
  // ==========================================================================

  task automatic test_workload();
    bit           used [NUM_FLOWS];
    logic [103:0] ts [$];
    longint       c0;
    longint       e0;
    longint       v0;
    longint       d0;
    longint       h0;
    longint       lat;
    longint       worst;
    real          enq_cpp;
    real          deq_cpp;
    bit           backlogged;

    boot();
    default_traffic();
    foreach (used[f])
      used[f] = 0;

    // CoDel in 16-cycle units, so that head drops occur under the backlog
    set_time_unit(15);
    reg_write(A_TARGET, 2);
    reg_write(A_INTERVAL, 64);
    // counts 6 to 8 drop back to back, so every flow passes one serve with
    // three head drops
    for (int n = 0; n < 64; n++)
      reg_write(A_LAW + 12'(n), (n >= 5 && n < 8) ? 0 : 48);

    for (int i = 0; i < NUM_IFS; i++) begin
      pick_tuples(i, 8, used, ts);
      auto_tuple[i] = ts;
    end

    // backlog first, then every interface ready
    egr_ready = 4'h0;
    auto_source = 1;
    rx_pool_max = 8;
    while (m.outstanding() < 1700 && cyc < 40000)
      step(16);
    egr_ready = 4'hF;
    step(1500);

    c0 = cyc;
    e0 = enq_transfers;
    v0 = enq_valid_cycles;
    d0 = deq_transfers;
    h0 = head_drops_seen;
    backlogged = 1;
    rotation_last = -1;
    rotation_set = 4'hF;
    fork
      begin
        for (int k = 0; k < 12; k++) begin
          reg_check(A_COUNTERS + 12'(k % 16), 24);
          reg_check(A_ID);
        end
      end
      begin
        repeat (10000) begin
          step();
          if (cyc % 256 == 0)
            for (int i = 0; i < NUM_IFS; i++)
              if (m.charge_lo(i) < 12)
                backlogged = 0;
        end
      end
    join
    rotation_set = 4'h0;
    enq_cpp = real'(enq_valid_cycles - v0) / real'(enq_transfers - e0);
    deq_cpp = real'(cyc - c0) / real'(deq_transfers - d0);
    $display("workload: %0d enqueues, %0d deliveries, %0d head drops in %0d cycles, most drops in one window %0d",
             enq_transfers - e0, deq_transfers - d0, head_drops_seen - h0, cyc - c0, max_drops_between);
    $display("workload: sustained, %0.3f cycles a delivery, head drops a delivery %0.2f", deq_cpp,
             real'(head_drops_seen - h0) / real'(deq_transfers - d0));
    if (!backlogged)
      fail("workload: an interface ran dry in the measurement window");
    if (head_drops_seen - h0 == 0)
      fail("workload: no head drops in the measurement window");
    if (max_drops_between < 3)
      fail("workload: no delivery window with three head drops");
    $display("FIGURE enqueue_cycles_per_packet %0.3f", enq_cpp);

    auto_source = 0;
    wait_drained();
    check_counters();

    workload_drops(used);
    default_traffic();

    // latency with the engine idle and no drops
    reg_write(A_TARGET, 32'h1FFFFF);
    worst = 0;
    for (int i = 0; i < NUM_IFS; i++)
      for (int k = 0; k < 3; k++) begin
        latency_trial(i, auto_tuple[i][k], lat);
        if (lat > worst)
          worst = lat;
      end
    $display("FIGURE delivery_latency_cycles %0d", worst);
    check_counters();
  endtask

  // Delivery rate with three head drops in every window. One flow for each
  // interface is backlogged with egress stalled, then all four interfaces
  // run while the receive DMA takes every buffer offered.
  task automatic workload_drops(ref bit used [NUM_FLOWS]);
    logic [103:0] ts [$];
    logic [103:0] bulk [NUM_IFS];
    longint       c0;
    longint       d0;
    longint       h0;
    longint       start;
    real          cpp;
    real          drops;

    egr_ready = 4'h0;
    wait_quiet();
    heavy_drops();
    rx_pool_max = NUM_BUFS;
    ret_delay_min = 1;
    ret_delay_max = 20;
    for (int i = 0; i < NUM_IFS; i++) begin
      pick_tuples(i, 1, used, ts);
      bulk[i] = ts[0];
    end
    for (int k = 0; k < 440; k++)
      for (int i = 0; i < NUM_IFS; i++)
        send(bulk[i], 60 + rnd(200), i);
    wait_sent();
    wait_quiet();

    // deliveries 20 to 420, all four interfaces backlogged throughout
    d0 = deq_transfers;
    egr_ready = 4'hF;
    while (deq_transfers - d0 < 20 && cyc < 200000)
      step();
    hold_turns(4'hF);
    c0 = cyc;
    h0 = head_drops_seen;
    start = deq_transfers;
    while (deq_transfers - start < 400 && cyc < 200000)
      step();
    hold_turns(4'h0);
    cpp = real'(cyc - c0) / real'(deq_transfers - start);
    drops = real'(head_drops_seen - h0) / real'(deq_transfers - start);
    $display("workload: %0d deliveries and %0d head drops in %0d cycles, head drops a delivery %0.2f",
             deq_transfers - start, head_drops_seen - h0, cyc - c0, drops);
    $display("FIGURE delivery_cycles_per_packet %0.3f", cpp);
    if (drops < 2.5)
      fail($sformatf("workload: %0.2f head drops a delivery, fewer than 2.5", drops));
    if (cpp > 8.0)
      fail($sformatf("workload: %0.3f cycles a delivery with head drops, more than 8", cpp));
    wait_drained();
    check_counters();
  endtask

  // ==========================================================================
  // Test: register map
  // ==========================================================================

  task automatic test_regs();
    logic [11:0]  unused [$];
    logic [31:0]  pattern [4];
    bit           used [NUM_FLOWS];
    logic [103:0] ts [$];

    boot();
    default_traffic();

    // reset values of every register and of the unused space
    check_config();
    check_counters();
    for (int k = 0; k < 4096; k++)
      if (rw_mask(12'(k)) == 0 && k != A_ID && k != A_STATUS && !m.is_counter(12'(k)))
        if (k < 12'h080 || k % 97 == 0 || (k & (k - 1)) == 0 || k == 12'hFFF)
          unused.push_back(12'(k));
    foreach (unused[k])
      reg_check(unused[k]);

    // read-back of every writable bit
    pattern[0] = 32'hFFFFFFFF;
    pattern[1] = 32'h00000000;
    pattern[2] = 32'hA5A5A5A5;
    pattern[3] = 32'h5A5A5A5A;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 12'h080; k++)
        if (rw_mask(12'(k)) != 0 && k != A_PRESCALE)
          reg_write(12'(k), pattern[p] ^ (32'(k) << 8));
      reg_write(A_PRESCALE, pattern[p]);
      check_config();
    end

    // writes to read-only and unused addresses are ignored
    reg_write(A_ID, 32'h0);
    reg_write(A_STATUS, 32'h0);
    for (int k = 0; k < 16; k++)
      reg_write(A_COUNTERS + 12'(k), 32'hFFFFFFFF);
    for (int i = 0; i < NUM_IFS; i++)
      reg_write(A_BUF_USED + 12'(i), 32'hFFF);
    foreach (unused[k])
      if (k % 3 == 0)
        reg_write(unused[k], 32'hFFFFFFFF);
    check_config();
    check_counters();
    foreach (unused[k])
      if (k % 3 == 0)
        reg_check(unused[k]);

    // the core reset restores every register
    core_reset_assert();
    step(8);
    core_reset_release();
    wait_sweep();
    check_config();
    check_counters();

    // exact BUF_USED with traffic held
    foreach (used[f])
      used[f] = 0;
    egr_ready = 4'h0;
    for (int i = 0; i < NUM_IFS; i++) begin
      pick_tuples(i, 4, used, ts);
      auto_tuple[i] = ts;
      for (int k = 0; k < 3 + i; k++)
        send(ts[k % 4], 100 + 10 * k, i);
    end
    wait_sent();
    wait_quiet();
    check_counters();

    // writes while traffic runs
    auto_source = 1;
    egr_ready = 4'hF;
    step(500);
    reg_write(A_QUANTUM + 0, 200);
    reg_write(A_QUANTUM + 1, 3000);
    check_counters(24);
    reg_write(A_TARGET, 400);
    reg_write(A_INTERVAL, 9000);
    reg_write(A_LAW + 5, 1234);
    step(300);
    reg_write(A_BUF_CAP + 2, 2);
    reg_write(A_FLOW_LIMIT, 3);
    egr_ready = 4'hB;
    step(2000);
    check_counters(24);
    reg_write(A_FLOW_LIMIT, 1023);
    reg_write(A_BUF_CAP + 2, 512);
    egr_ready = 4'hF;
    step(1000);

    // SEED change with that interface's arrivals held
    auto_weight[1] = 0;
    step(APPEND_LAG + 20);
    reg_write(A_SEED + 1, 32'h12345678);
    step(APPEND_LAG + 20);
    auto_weight[1] = 1;
    step(2000);
    auto_source = 0;
    wait_drained();
    check_counters();
    check_config();

    regs_hash_probe();
  endtask

  // Flow hash through FLOW_LIMIT 1 with egress stalled: an arrival is
  // tail-dropped exactly when an earlier one of the same flow is held. Random
  // tuples on every interface under random SEED values make every CRC bit
  // decide some of these outcomes.
  task automatic regs_hash_probe();
    bit           held_flow [NUM_FLOWS];
    logic [103:0] t;
    int           ifc;
    int           f;
    int           expected;
    longint       t0;

    egr_ready = 4'h0;
    wait_quiet();
    for (int i = 0; i < NUM_IFS; i++)
      reg_write(A_SEED + 12'(i), 32'(rnd64()));
    reg_write(A_FLOW_LIMIT, 1);
    step(APPEND_LAG + 20);

    foreach (held_flow[k])
      held_flow[k] = 0;
    expected = 0;
    t0 = tail_drops_seen;
    for (int k = 0; k < 480; k++) begin
      t = random_tuple();
      ifc = rnd(NUM_IFS);
      f = flow_for(ifc, t);
      if (held_flow[f])
        expected++;
      held_flow[f] = 1;
      send(t, 64, ifc);
    end
    wait_sent();
    wait_quiet();
    $display("regs: hash probe, %0d of 480 arrivals tail-dropped, %0d expected", tail_drops_seen - t0, expected);
    if (tail_drops_seen - t0 != expected)
      fail($sformatf("regs: hash probe gave %0d tail drops, the flow hash predicts %0d", tail_drops_seen - t0,
                     expected));
    check_counters();

    reg_write(A_FLOW_LIMIT, 1023);
    egr_ready = 4'hF;
    wait_drained();
    check_counters();
    check_config();
  endtask

  // ==========================================================================
  // Test: per-flow order and exact DRR
  // ==========================================================================

  task automatic test_order();
    bit           used [NUM_FLOWS];
    logic [103:0] t0 [$];
    logic [103:0] t1 [$];
    logic [103:0] t2 [$];
    logic [103:0] t3 [$];
    int           left [4];
    int           pick;
    int           base0;
    int           base1;

    boot();
    default_traffic();
    foreach (used[f])
      used[f] = 0;
    rx_pool_max = 32;

    // interface 0: quantum above every length; interface 1: quantum 300
    reg_write(A_QUANTUM + 1, 300);
    pick_tuples(0, 4, used, t0);
    pick_tuples(1, 3, used, t1);
    egr_ready = 4'h0;
    left = '{30, 10, 20, 15};
    while (left[0] + left[1] + left[2] + left[3] > 0) begin
      pick = rnd(4);
      if (left[pick] == 0)
        continue;
      left[pick]--;
      case (pick)
        0: send(t0[0], 64, 0);
        1: send(t0[1], 1500, 0);
        2: send(t0[2], 300 + rnd(50), 0);
        default: send(t0[3], 64 + rnd(1451), 0);
      endcase
      if (rnd(3) == 0)
        send(t1[rnd(3)], 64 + rnd(1451), 1);
    end
    wait_sent();
    wait_quiet();
    check_counters();
    base0 = m.drr_checked[0];
    base1 = m.drr_checked[1];
    egr_ready = 4'h3;
    wait_drained();
    if (m.drr_checked[0] - base0 < 75 || m.drr_checked[1] - base1 < 10)
      fail($sformatf("order: only %0d and %0d deliveries checked against the DRR order",
                     m.drr_checked[0] - base0, m.drr_checked[1] - base1));
    check_counters();

    // interface 2: an old-empty flow re-linked within its round
    pick_tuples(2, 4, used, t2);
    egr_ready = 4'h0;
    for (int k = 0; k < 60; k++)
      send(t2[0], 64, 2);
    send(t2[1], 64, 2);
    for (int k = 0; k < 40; k++)
      send(t2[2], 64, 2);
    wait_sent();
    wait_quiet();
    base0 = m.drr_checked[2];
    egr_ready = 4'h4;
    while (m.flows[flow_for(2, t2[1])].queue.size() != 0 && cyc < 200000)
      step();
    egr_ready = 4'h0;
    wait_quiet();
    if (m.flows[flow_for(2, t2[1])].state != FL_OLDEMPTY)
      fail("order: flow X is not old-empty after its delivery");
    send(t2[1], 64, 2);
    send(t2[3], 64, 2);
    wait_sent();
    wait_quiet();
    if (m.flows[flow_for(2, t2[1])].state != FL_OLD || !m.exact[2])
      fail("order: the model did not relink flow X on the old list");
    egr_ready = 4'h4;
    wait_drained();
    if (m.drr_checked[2] - base0 < 100)
      fail("order: interface 2 deliveries not checked");

    // interface 3: quantum equal to the length, a flow re-arriving past its round
    reg_write(A_QUANTUM + 3, 64);
    pick_tuples(3, 3, used, t3);
    egr_ready = 4'h0;
    for (int k = 0; k < 30; k++)
      send(t3[0], 64, 3);
    send(t3[1], 64, 3);
    wait_sent();
    wait_quiet();
    base0 = m.drr_checked[3];
    egr_ready = 4'h8;
    while (m.flows[flow_for(3, t3[1])].queue.size() != 0 && cyc < 200000)
      step();
    step(40);
    egr_ready = 4'h0;
    wait_quiet();
    send(t3[1], 64, 3);
    send(t3[1], 64, 3);
    wait_sent();
    wait_quiet();
    if (m.flows[flow_for(3, t3[1])].state != FL_NEW || !m.exact[3])
      fail("order: the model did not treat flow Z as idle past its round");
    egr_ready = 4'h8;
    wait_drained();
    if (m.drr_checked[3] - base0 < 30)
      fail("order: interface 3 deliveries not checked");

    order_rounds(used, 0);

    // flow limit and interface cap, exact tail drops
    reg_write(A_FLOW_LIMIT, 5);
    reg_write(A_BUF_CAP + 1, 3);
    egr_ready = 4'h0;
    step(200);
    for (int k = 0; k < 8; k++)
      send(t0[0], 64 + k, 0);
    for (int k = 0; k < 5; k++)
      send(t1[k % 3], 64 + k, 1);
    wait_sent();
    wait_quiet();
    check_counters();
    egr_ready = 4'hF;
    wait_drained();
    check_counters();

    order_turns(used);
  endtask

  // Round robin between interfaces. Interface 3 serves one flow with three
  // head drops in every window, interface 1 one-packet flows, and a packet
  // for interface 0 arrives now and then. Interfaces 1 and 3 stay backlogged
  // and ready throughout the check.
  task automatic order_turns(ref bit used [NUM_FLOWS]);
    logic [103:0] heavy [$];
    logic [103:0] light [$];
    logic [103:0] spare [$];
    int           fh;
    int           base;
    int           next_spare;
    int           gap;

    egr_ready = 4'h0;
    reg_write(A_FLOW_LIMIT, 1023);
    wait_quiet();
    heavy_drops();
    pick_tuples(3, 1, used, heavy);
    pick_tuples(1, 120, used, light);
    pick_tuples(0, 100, used, spare);
    fh = flow_for(3, heavy[0]);
    rx_pool_max = 32;

    for (int k = 0; k < 240; k++)
      send(heavy[0], 64 + rnd(200), 3);
    foreach (light[k])
      send(light[k], 64 + rnd(200), 1);
    wait_sent();

    egr_ready = 4'hB;
    step(100);
    base = steady_checked;
    next_spare = 0;
    hold_turns(4'hA);
    gap = 0;
    while (m.held(fh) > 24 && m.charge_lo(1) > 8 && next_spare < spare.size()) begin
      if (gap == 0) begin
        send(spare[next_spare], 64 + rnd(200), 0);
        next_spare++;
        gap = 30 + rnd(61);
      end
      gap--;
      step();
    end
    hold_turns(4'h0);
    $display("order: %0d deliveries checked for round robin over interfaces 1 and 3, %0d packets for interface 0",
             steady_checked - base, next_spare);
    if (steady_checked - base < 100)
      fail("order: too few deliveries with interfaces 1 and 3 backlogged");
    wait_drained();
    check_counters();
  endtask

  // Old-list rounds on interface ifc. With QUANTUM 64 and 64-byte packets every
  // serve rotates its flow. A holds two packets and leaves the old list at its
  // second serve, which ends the first round under every reading of the round
  // rule, and the tail it leaves behind marks the next round. X and Y empty on
  // the new list: X comes back within its round, Y after it and again within
  // the next one.
  task automatic order_rounds(ref bit used [NUM_FLOWS], input int ifc);
    logic [103:0] t [$];
    int           fa;
    int           fx;
    int           fy;
    int           base;
    int           served;

    reg_write(A_QUANTUM + 12'(ifc), 64);
    pick_tuples(ifc, 9, used, t);
    fa = flow_for(ifc, t[0]);
    fx = flow_for(ifc, t[2]);
    fy = flow_for(ifc, t[5]);
    egr_ready = 4'h0;
    wait_quiet();

    // new list A B X C D Y E F G, then the backlog of the rotating flows
    for (int k = 0; k < 9; k++)
      send(t[k], 64, ifc);
    send(t[0], 64, ifc);
    for (int n = 0; n < 11; n++)
      foreach (t[k])
        if (k != 0 && k != 2 && k != 5)
          send(t[k], 64, ifc);
    wait_sent();
    wait_quiet();
    base = m.drr_checked[ifc];
    served = deq_presentations;

    // X empties on the new list and comes back before the old list is served
    egr_ready = 4'(1 << ifc);
    while (m.flows[fx].queue.size() != 0 && cyc < 200000)
      step();
    egr_ready = 4'h0;
    wait_quiet();
    if (m.flows[fx].state != FL_OLDEMPTY || m.flows[fa].queue.size() != 1)
      fail("rounds: flow X is not old-empty ahead of the first old-list serve");
    send(t[2], 64, ifc);
    wait_sent();
    wait_quiet();
    if (m.flows[fx].state != FL_OLD || !m.exact[ifc])
      fail("rounds: the model did not relink flow X at the old tail within its round");

    // A leaves at its old-list serve and the round ends, so Y is new again
    // and goes ahead of the flows on the old list
    egr_ready = 4'(1 << ifc);
    while (m.flows[fa].queue.size() != 0 && cyc < 200000)
      step();
    egr_ready = 4'h0;
    wait_quiet();
    if (m.flows[fy].state != FL_OLDEMPTY)
      fail("rounds: flow Y is not old-empty after the first round");
    send(t[5], 64, ifc);
    wait_sent();
    wait_quiet();
    if (m.flows[fy].state != FL_NEW || !m.exact[ifc] || m.old_list[ifc].size() < 3)
      fail($sformatf("rounds: the model did not take flow Y as new ahead of %0d old flows",
                     m.old_list[ifc].size()));

    // Y is served first, empties, and comes back within the second round
    egr_ready = 4'(1 << ifc);
    while (m.flows[fy].queue.size() != 0 && cyc < 200000)
      step();
    egr_ready = 4'h0;
    wait_quiet();
    send(t[5], 64, ifc);
    wait_sent();
    wait_quiet();
    if (m.flows[fy].state != FL_OLD || !m.exact[ifc])
      fail("rounds: the model did not relink flow Y at the old tail within the second round");

    // the rest across several rounds, every serve in predicted order
    egr_ready = 4'(1 << ifc);
    wait_drained();
    served = deq_presentations - served;
    $display("rounds: %0d deliveries, %0d in predicted order", served, m.drr_checked[ifc] - base);
    if (m.drr_checked[ifc] - base != served)
      fail("rounds: deliveries not all checked against the predicted order");
    reg_write(A_QUANTUM + 12'(ifc), 1514);
  endtask

  // ==========================================================================
  // Test: CoDel drops and the control law past count 64
  // ==========================================================================

  task automatic test_codel();
    bit           used [NUM_FLOWS];
    logic [103:0] t0 [$];
    logic [103:0] t1 [$];
    int           fd;
    longint       start;

    boot();
    default_traffic();
    foreach (used[f])
      used[f] = 0;
    rx_pool_max = 8;

    set_time_unit(63);
    reg_write(A_TARGET, 2);
    reg_write(A_INTERVAL, 16);
    reg_write(A_BUF_CAP + 0, 2047);
    for (int n = 0; n < 64; n++)
      reg_write(A_LAW + 12'(n), n < 15 ? 0 : (n < 63 ? 2 : 1000));
    pick_tuples(0, 1, used, t0);
    pick_tuples(1, 1, used, t1);
    fd = flow_for(0, t0[0]);

    // backlog, then the flow is served at full rate with arrivals to match
    egr_ready = 4'h0;
    for (int k = 0; k < 420; k++)
      send(t0[0], 64 + rnd(64), 0);
    for (int k = 0; k < 40; k++)
      send(t1[0], 64, 1);
    wait_sent();
    auto_tuple[0] = t0;
    auto_tuple[1] = t1;
    auto_weight = '{1, 0, 0, 0};
    auto_len_max = 127;
    auto_source = 1;
    deq_ready_pct = 75;
    egr_ready = 4'h3;
    start = cyc;
    while (m.codel_count_min(fd) < 262 && cyc - start < 40000)
      step(64);
    $display("codel: drop count %0d after %0d cycles, %0d head drops", m.codel_count_min(fd), cyc - start,
             head_drops_seen);
    if (m.codel_count_min(fd) < 262)
      fail("codel: the drop count did not pass 256");
    if (max_drops_between < 3)
      fail("codel: no delivery window with three head drops");
    step(400);
    auto_source = 0;
    wait_drained();

    // re-entry within 16 intervals restarts from the previous run; with
    // LAW 0 at 10 units a restart at 1 would space the drops apart
    $display("codel: drop count %0d to %0d before re-entry", m.codel_count_min(fd), m.codel_count_max(fd));
    reg_write(A_LAW + 0, 10);
    egr_ready = 4'h0;
    for (int k = 0; k < 80; k++)
      send(t0[0], 64, 0);
    wait_sent();
    auto_source = 1;
    egr_ready = 4'h1;
    start = cyc;
    step(4000);
    auto_source = 0;
    wait_drained();
    $display("codel: drop count %0d after re-entry", m.codel_count_min(fd));
    m.codel_dump(fd);
    if (m.restarts_previous == 0)
      fail("codel: no entry into dropping restarted from the previous run");
    check_counters();
  endtask

  // ==========================================================================
  // Test: sparse flows among a bulk flow, back-to-back arrivals on one flow
  // ==========================================================================

  task automatic test_sparse();
    bit           used [NUM_FLOWS];
    logic [103:0] bulk [$];
    logic [103:0] sparse [$];
    longint       c0;
    longint       d0;
    int           fb;

    boot();
    default_traffic();
    foreach (used[f])
      used[f] = 0;
    rx_pool_max = 32;
    pick_tuples(0, 1, used, bulk);
    pick_tuples(0, 40, used, sparse);
    fb = flow_for(0, bulk[0]);

    egr_ready = 4'h0;
    for (int k = 0; k < 450; k++)
      send(bulk[0], 64 + rnd(1450), 0);
    wait_sent();
    wait_quiet();

    // sparse arrivals while the bulk flow drains at full rate
    max_gap = 0;
    gap_armed = 0;
    egr_ready = 4'h1;
    step(64);
    c0 = last_present;
    d0 = deq_presentations;
    gap_armed = 1;
    for (int k = 0; k < 40; k++) begin
      send(sparse[k], 64 + rnd(200), 0);
      step(40 + rnd(20));
    end
    gap_armed = 0;
    $display("sparse: %0d deliveries in %0d cycles, longest gap %0d cycles",
             deq_presentations - d0, last_present - c0, max_gap);
    if (m.held(fb) < 8)
      fail("sparse: the bulk flow ran dry during the measurement");
    if (max_gap > 8)
      fail($sformatf("sparse: %0d cycles between two deliveries, more than 8", max_gap));
    if (real'(last_present - c0) / real'(deq_presentations - d0) > 8.0)
      fail("sparse: fewer than one delivery every 8 cycles");
    wait_drained();

    // back-to-back arrivals on one flow, and interleaved with a second flow
    egr_ready = 4'h0;
    for (int k = 0; k < 24; k++)
      send(bulk[0], 64 + k, 0);
    for (int k = 0; k < 24; k++) begin
      send(sparse[0], 100 + k, 0);
      send(sparse[1], 200 + k, 0);
    end
    wait_sent();
    wait_quiet();
    egr_ready = 4'h1;
    wait_drained();
    for (int k = 0; k < 64; k++)
      send(sparse[2 + k % 2], 64 + k, 0);
    step(20);
    egr_ready = 4'h1;
    wait_drained();
    check_counters();

    sparse_churn(used);
  endtask

  // One-packet flows churn on interface 0 beside two flows on interface 1
  // that drop and rotate at every serve, with egr_ready[1] toggled at random.
  // A list head is then at times removed while the link to the flow behind it
  // still waits behind another link write. The number stream is set here, so
  // that the pattern does not move with the sections before it.
  task automatic sparse_churn(ref bit used [NUM_FLOWS]);
    logic [103:0] ts [$];

    rng_state = 64'h2545F4914F6CDD1E;
    set_time_unit(3);
    reg_write(A_TARGET, 1);
    reg_write(A_INTERVAL, 4);
    for (int n = 0; n < 64; n++)
      reg_write(A_LAW + 12'(n), 5);
    reg_write(A_QUANTUM + 1, 64);
    pick_tuples(0, 200, used, ts);
    auto_tuple[0] = ts;
    pick_tuples(1, 2, used, ts);
    auto_tuple[1] = ts;

    egr_ready = 4'h0;
    for (int k = 0; k < 80; k++)
      send(auto_tuple[1][k % 2], 64 + rnd(64), 1);
    wait_sent();
    auto_weight = '{1, 1, 0, 0};
    auto_len_max = 64;
    rx_pool_max = 32;
    auto_source = 1;
    repeat (20000) begin
      egr_ready = {2'b11, rnd(100) < 30, 1'b1};
      step();
    end
    auto_source = 0;
    egr_ready = 4'hF;
    wait_drained();
    check_counters();
  endtask

  // ==========================================================================
  // Test: cross-interface hash collisions
  // ==========================================================================

  task automatic test_collide();
    bit           used [NUM_FLOWS];
    logic [103:0] a0;
    logic [103:0] a1;
    logic [103:0] b0;
    logic [103:0] b1;
    logic [103:0] c2;
    logic [103:0] bulk [$];
    logic [103:0] other [$];
    int           fa;
    int           fb;

    boot();
    default_traffic();
    foreach (used[f])
      used[f] = 0;
    rx_pool_max = 32;
    reg_write(A_QUANTUM + 1, 700);

    // flow with packets of two interfaces
    load_cases();
    a0 = cases[0];
    a1 = cases[1];
    c2 = cases[2];
    fa = flow_for(0, a0);
    used[fa] = 1;
    used[flow_for(0, cases[3])] = 1;
    pick_tuples(1, 2, used, other);
    pick_tuples(0, 1, used, bulk);
    $display("collide: interface 0 and 1 tuples share flow %0d", fa);

    egr_ready = 4'h0;
    for (int k = 0; k < 3; k++)
      send(a0, 64 + k, 0);
    for (int k = 0; k < 2; k++)
      send(a1, 600 + k, 1);
    send(c2, 80, 2);
    for (int k = 0; k < 2; k++)
      send(a0, 70 + k, 0);
    for (int k = 0; k < 6; k++)
      send(other[0], 400, 1);
    wait_sent();
    wait_quiet();
    check_counters();

    // interface 0 delivers its head packets, then the flow moves to interface 1
    egr_ready = 4'h1;
    step(200);
    egr_ready = 4'h0;
    wait_quiet();
    check_counters();
    egr_ready = 4'h2;
    step(300);
    egr_ready = 4'h0;
    wait_quiet();
    check_counters();
    egr_ready = 4'h4;
    step(300);
    egr_ready = 4'h0;
    wait_quiet();
    check_counters();
    egr_ready = 4'h1;
    step(300);
    egr_ready = 4'h0;
    wait_quiet();
    check_counters();
    egr_ready = 4'hF;
    wait_drained();
    check_counters();

    // collision on an old-empty flow
    b0 = cases[3];
    b1 = cases[4];
    fb = flow_for(0, b0);
    egr_ready = 4'h0;
    wait_quiet();
    for (int k = 0; k < 40; k++)
      send(bulk[0], 64, 0);
    send(b0, 64, 0);
    for (int k = 0; k < 30; k++)
      send(bulk[0], 64, 0);
    wait_sent();
    wait_quiet();
    egr_ready = 4'h1;
    while (m.flows[fb].queue.size() != 0 && cyc < 300000)
      step();
    egr_ready = 4'h0;
    wait_quiet();
    if (m.flows[fb].state != FL_OLDEMPTY)
      fail("collide: the shared flow is not old-empty");
    for (int k = 0; k < 3; k++)
      send(b1, 500, 1);
    send(other[1], 300, 1);
    wait_sent();
    wait_quiet();
    check_counters();
    egr_ready = 4'h2;
    step(200);
    egr_ready = 4'h3;
    wait_drained();
    send(b0, 64, 0);
    send(b1, 64, 1);
    wait_sent();
    egr_ready = 4'hF;
    wait_drained();
    check_counters();
  endtask

  // ==========================================================================
  // Test: one interface stalled
  // ==========================================================================

  task automatic test_stall();
    bit           used [NUM_FLOWS];
    logic [103:0] ts [$];
    logic [103:0] c0;
    logic [103:0] c3;
    int           fc;
    longint       t0;
    longint       d0;
    real          cpp;

    boot();
    default_traffic();
    foreach (used[f])
      used[f] = 0;
    rx_pool_max = 16;
    load_cases();
    c0 = cases[5];
    c3 = cases[6];
    fc = flow_for(0, c0);
    used[fc] = 1;
    for (int i = 0; i < NUM_IFS; i++) begin
      pick_tuples(i, 16, used, ts);
      auto_tuple[i] = ts;
    end

    // fill: interface 3 reaches its cap and tail-drops
    egr_ready = 4'h0;
    auto_weight = '{1, 1, 1, 3};
    auto_source = 1;
    while (m.charge_lo(3) < 512 && cyc < 60000)
      step(32);
    auto_weight = '{1, 1, 1, 1};
    step(3000);
    auto_source = 0;
    wait_sent();
    wait_quiet();

    // a flow holding interface 0 packets takes interface 3 ones, charged to
    // interface 0 while interface 3 is full
    send(c0, 64, 0);
    send(c0, 64, 0);
    send(c3, 64, 3);
    send(c3, 64, 3);
    wait_sent();
    wait_quiet();
    check_counters();
    if (tail_drops_seen == 0)
      fail("stall: no tail drop at the cap of the stalled interface");

    // the others run at full rate, interface 3 stays stalled
    auto_source = 1;
    egr_ready = 4'h7;
    step(400);
    t0 = cyc;
    d0 = deq_transfers;
    rotation_last = -1;
    rotation_set = 4'h7;
    step(6000);
    rotation_set = 4'h0;
    cpp = real'(cyc - t0) / real'(deq_transfers - d0);
    $display("stall: %0.2f cycles per delivery with interface 3 stalled", cpp);
    for (int i = 0; i < 3; i++)
      if (m.charge_lo(i) < 8)
        fail($sformatf("stall: interface %0d ran dry during the measurement", i));
    if (cpp > 8.0)
      fail($sformatf("stall: %0.2f cycles per delivery, more than 8", cpp));
    auto_source = 0;
    egr_ready = 4'h0;
    wait_sent();
    wait_quiet();
    check_counters();
    if (m.charge_lo(3) <= 512)
      fail("stall: the moved flow did not take its charge to interface 3");
    egr_ready = 4'hF;
    wait_drained();
    check_counters();
  endtask

  // ==========================================================================
  // Test: egress ready as a level
  // ==========================================================================

  task automatic test_egress();
    bit           used [NUM_FLOWS];
    logic [103:0] ts [$];
    longint       lat;
    longint       worst;

    boot();
    default_traffic();
    foreach (used[f])
      used[f] = 0;
    for (int i = 0; i < NUM_IFS; i++) begin
      pick_tuples(i, 6, used, ts);
      auto_tuple[i] = ts;
    end

    // latency from a rising egr_ready, engine idle
    worst = 0;
    for (int i = 0; i < NUM_IFS; i++)
      for (int k = 0; k < 3; k++) begin
        latency_trial(i, auto_tuple[i][k], lat);
        if (lat > worst)
          worst = lat;
        if (lat > 8 || lat < 1)
          fail($sformatf("egress: first delivery %0d cycles after egr_ready[%0d] rose", lat, i));
      end
    $display("egress: worst latency %0d cycles", worst);

    // lowering egr_ready in mid-stream
    egr_ready = 4'h0;
    auto_source = 1;
    rx_pool_max = 16;
    while (m.outstanding() < 600 && cyc < 100000)
      step(16);
    for (int k = 0; k < 40; k++) begin
      egr_ready = 4'hF;
      step(20 + rnd(60));
      egr_ready[rnd(4)] = 1'b0;
      egr_ready[rnd(4)] = 1'b0;
      step(20 + rnd(60));
    end

    // fast toggling of every bit and of deq_ready
    deq_ready_pct = 70;
    for (int k = 0; k < 3000; k++) begin
      egr_ready = 4'(rnd(16));
      step(1 + rnd(3));
    end
    deq_ready_pct = 100;
    auto_source = 0;
    egr_ready = 4'hF;
    wait_drained();
    check_counters();
  endtask

  // ==========================================================================
  // Test: time-stamp wrap, long waits, stale flag, time unit
  // ==========================================================================

  // One trial: three packets at a fixed phase, egr_ready raised d cycles later;
  // 1 when the second packet is head-dropped
  bit wrap_used [NUM_FLOWS];

  // One trial: three packets of a fresh flow at a fixed phase of the unit,
  // egr_ready raised d cycles later; 1 when a head drop follows
  task automatic unit_trial(int unit_cycles, int d, output bit dropped);
    logic [103:0] t;
    longint       h0;
    t = random_tuple();
    while (wrap_used[flow_for(0, t)])
      t = random_tuple();
    wrap_used[flow_for(0, t)] = 1;
    egr_ready = 4'h0;
    while (cyc % unit_cycles != 5)
      step();
    send(t, 64, 0);
    send(t, 64, 0);
    send(t, 64, 0);
    if (d > 0)
      step(d);
    h0 = head_drops_seen;
    egr_ready = 4'h1;
    wait_drained();
    dropped = head_drops_seen != h0;
  endtask

  // Shortest wait that makes the arrivals count as above TARGET
  task automatic unit_boundary(int target, int unit_cycles, output int boundary);
    int lo;
    int hi;
    int mid;
    bit dropped;
    reg_write(A_TARGET, target);
    lo = (target - 1) * unit_cycles - 64;
    hi = (target + 1) * unit_cycles + 64;
    unit_trial(unit_cycles, lo, dropped);
    if (dropped)
      fail("wrap: head drop before the target time");
    unit_trial(unit_cycles, hi, dropped);
    if (!dropped)
      fail("wrap: no head drop after the target time");
    while (hi - lo > 1) begin
      mid = (lo + hi) / 2;
      unit_trial(unit_cycles, mid, dropped);
      if (dropped)
        hi = mid;
      else
        lo = mid;
    end
    boundary = hi;
  endtask

  // One trial at one-cycle units: three packets of a fresh flow in buffers
  // bank, bank + 4 and bank + 8, sent two cycles apart from a cycle of the
  // given parity, and egr_ready[0] raised d cycles after the first send; 1
  // when a head drop follows
  task automatic stamp_trial(int bank, int parity, int d, output bit dropped);
    logic [103:0] t;
    longint       c;
    longint       h0;
    int           n;

    t = random_tuple();
    while (wrap_used[flow_for(0, t)])
      t = random_tuple();
    wrap_used[flow_for(0, t)] = 1;
    egr_ready = 4'h0;
    n = 0;
    while ((m.owner[bank] != BUF_RX || m.owner[bank + 4] != BUF_RX || m.owner[bank + 8] != BUF_RX) && n < 2000) begin
      step();
      n++;
    end
    if (n >= 2000)
      fail($sformatf("wrap: buffers of bank %0d not back at the receive DMA", bank));

    step(16 + (cyc % 2 == parity ? 0 : 1));
    c = cyc;
    for (int j = 0; j < 3; j++) begin
      send(t, 64, 0, bank + 4 * j);
      step(2);
    end
    while (cyc < c + d)
      step();
    h0 = head_drops_seen;
    egr_ready = 4'h1;
    wait_flow(flow_for(0, t));
    egr_ready = 4'h0;
    dropped = head_drops_seen != h0;
  endtask

  // Time stamps to the cycle at PRESCALE 0. The drop boundary is found with
  // the first packet in link bank 0, and every bank and both parities of the
  // arrival cycle must drop at it and not one cycle before. The receive DMA
  // holds every free buffer, so that each trial can name its own.
  task automatic wrap_stamps();
    int lo;
    int hi;
    int mid;
    int misses;
    bit early;
    bit late;
    bit dropped;

    reg_write(A_INTERVAL, 0);
    reg_write(A_TARGET, 200);
    egr_ready = 4'h0;
    wait_quiet();
    rx_pool_max = NUM_BUFS;
    for (int n = 0; n < 10000 && m.free_count() != 0; n++)
      step();
    if (m.free_count() != 0)
      fail("wrap: the receive DMA could not take every free buffer");

    lo = 160;
    hi = 208;
    stamp_trial(0, 0, lo, dropped);
    if (dropped)
      fail("wrap: head drop at one-cycle units before the target time");
    stamp_trial(0, 0, hi, dropped);
    if (!dropped)
      fail("wrap: no head drop at one-cycle units after the target time");
    while (hi - lo > 1) begin
      mid = (lo + hi) / 2;
      stamp_trial(0, 0, mid, dropped);
      if (dropped)
        hi = mid;
      else
        lo = mid;
    end

    misses = 0;
    for (int bank = 0; bank < 4; bank++)
      for (int parity = 0; parity < 2; parity++) begin
        stamp_trial(bank, parity, hi - 1, early);
        stamp_trial(bank, parity, hi, late);
        if (early || !late) begin
          misses++;
          fail($sformatf("wrap: bank %0d, parity %0d: %0s at %0d cycles and %0s at %0d", bank, parity,
                         early ? "a drop" : "none", hi - 1, late ? "a drop" : "none", hi));
        end
      end
    $display("wrap: drop boundary at %0d cycles at one-cycle units, %0d of 8 bank and parity pairs off it",
             hi, misses);
    rx_pool_max = 8;
  endtask

  // Flow X on interface 0 runs alone to a drop count near 10, and re-enters
  // dropping soon after while flow Y on interface 2 shares the engine and
  // deq_ready is high one cycle in five, so that each serve of X waits. The
  // re-entry restarts from the previous run, and the first two drops lie
  // LAW 8 apart, not LAW 0.
  task automatic wrap_reentry();
    logic [103:0] ts [$];
    logic [103:0] xt;
    logic [103:0] yt;
    int           fx;
    int           fy;
    int           base;
    longint       spacing;

    pick_tuples(0, 1, wrap_used, ts);
    xt = ts[0];
    pick_tuples(2, 1, wrap_used, ts);
    yt = ts[0];
    fx = flow_for(0, xt);
    fy = flow_for(2, yt);

    egr_ready = 4'h0;
    for (int k = 0; k < 160; k++)
      send(xt, 64, 0);
    wait_sent();
    step(1500);
    egr_ready = 4'h1;
    wait_flow(fx);
    egr_ready = 4'h0;
    $display("wrap: flow X drop count %0d to %0d", m.codel_count_min(fx), m.codel_count_max(fx));

    base = m.restarts_previous;
    for (int k = 0; k < 80; k++) begin
      send(xt, 64, 0);
      send(yt, 64, 2);
    end
    wait_sent();
    step(1500);
    watch_drops.delete();
    watch_if = 0;
    deq_ready_period = 5;
    egr_ready = 4'h5;
    wait_flow(fx);
    wait_flow(fy);
    egr_ready = 4'h0;
    deq_ready_period = 0;
    watch_if = -1;
    spacing = watch_drops.size() < 2 ? 0 : watch_drops[1] - watch_drops[0];
    $display("wrap: flow X re-entered at drop count %0d to %0d, first two drops %0d cycles apart",
             m.codel_count_min(fx), m.codel_count_max(fx), spacing);
    if (m.restarts_previous == base || spacing == 0 || spacing > int'(m.reg_value(A_LAW)) / 2)
      fail("wrap: flow X did not restart from its previous run");
  endtask

  task automatic test_wrap();
    logic [103:0] ts [$];
    logic [103:0] st;
    logic [103:0] lt;
    logic [103:0] wt;
    longint       value_at_change;
    longint       value_wrap;
    int           e1;
    bit           early;
    bit           late;
    logic [103:0] dt;
    int           fs;
    int           fl;
    int           fd;
    longint       t0;
    longint       d_stopped;
    int           held_at_stop;
    longint       spacing;
    int           law0;

    boot();
    default_traffic();
    foreach (wrap_used[f])
      wrap_used[f] = 0;
    rx_pool_max = 8;

    // time unit: the drop boundary moves by exactly PRESCALE + 1 cycles, so
    // one unit more of TARGET drops at e1 + 1024 cycles and not a cycle before
    reg_write(A_INTERVAL, 0);
    unit_boundary(2, 1024, e1);
    reg_write(A_TARGET, 3);
    unit_trial(1024, e1 + 1023, early);
    unit_trial(1024, e1 + 1024, late);
    $display("wrap: drop boundary at %0d cycles, and for one unit more %0s at %0d and %0s at %0d", e1,
             early ? "a drop" : "none", e1 + 1023, late ? "a drop" : "none", e1 + 1024);
    if (early || !late)
      fail("wrap: the drop boundary did not move by 1024 cycles for one unit of TARGET at PRESCALE 1023");

    // one-cycle units, so that the counter wraps every 2^21 cycles
    value_at_change = (cyc - boot_release) / 1024;
    set_time_unit(0);
    value_wrap = cyc - 1100 + 2097152 - value_at_change;
    wrap_stamps();
    reg_write(A_TARGET, 1000);
    reg_write(A_INTERVAL, 400);
    reg_write(A_LAW + 0, 400);
    for (int n = 1; n < 64; n++)
      reg_write(A_LAW + 12'(n), 50);
    pick_tuples(1, 1, wrap_used, ts);
    st = ts[0];
    pick_tuples(0, 1, wrap_used, ts);
    lt = ts[0];
    pick_tuples(2, 1, wrap_used, ts);
    wt = ts[0];
    pick_tuples(3, 1, wrap_used, ts);
    dt = ts[0];
    fs = flow_for(1, st);
    fl = flow_for(0, lt);
    fd = flow_for(3, dt);

    // flow D on interface 3: a dropping run stopped with packets left
    egr_ready = 4'h0;
    for (int k = 0; k < 160; k++)
      send(dt, 64, 3);
    wait_sent();
    step(1500);
    egr_ready = 4'h8;
    while (m.codel_count_min(fd) < 3 && cyc < 200000)
      step();
    egr_ready = 4'h0;
    wait_quiet();
    d_stopped = cyc;
    held_at_stop = m.held(fd);
    $display("wrap: flow D stopped at drop count %0d to %0d with %0d packets", m.codel_count_min(fd),
             m.codel_count_max(fd), held_at_stop);
    if (!m.codel_dropping(fd) || held_at_stop < 16)
      fail("wrap: flow D is not dropping with packets left");

    wrap_reentry();

    // flow S on interface 1: a dropping run that ends with a count above 2
    egr_ready = 4'h0;
    for (int k = 0; k < 160; k++)
      send(st, 64, 1);
    wait_sent();
    step(1500);
    egr_ready = 4'h2;
    wait_flow(fs);
    egr_ready = 4'h0;
    t0 = cyc;
    $display("wrap: flow S drop count %0d to %0d", m.codel_count_min(fs), m.codel_count_max(fs));
    if (m.codel_count_min(fs) < 3)
      fail("wrap: flow S did not reach a drop count of 3");

    // INTERVAL at its largest legal value while S and D wait: 16 intervals
    // are 2^20 - 16 units
    reg_write(A_INTERVAL, 65535);

    // flow L on interface 0: thirty packets wait through the wrap, eighty
    // more arrive 1500 cycles before it is served
    for (int k = 0; k < 30; k++)
      send(lt, 64, 0);
    wait_sent();

    // D served 2^20 + 2^18 units after it stopped: its first-above and
    // drop-next times are past, not ahead, so it drops at once
    while (cyc < d_stopped + 1310720)
      step(64);
    watch_drops.delete();
    watch_if = 3;
    egr_ready = 4'h8;
    wait_flow(fd);
    egr_ready = 4'h0;
    watch_if = -1;
    $display("wrap: flow D %0d head drops of %0d packets after %0d cycles", watch_drops.size(), held_at_stop,
             cyc - d_stopped);
    if (watch_drops.size() < 3)
      fail("wrap: flow D past 2^20 units made fewer than three head drops");

    // flow W on interface 2: arrivals just before and after the counter value
    // wraps (a counter that starts at 0 at the core reset), all served well
    // within TARGET; a sojourn taken without the modulo would drop them
    while (cyc < value_wrap - 200)
      step(64);
    reg_write(A_INTERVAL, 8);
    while (cyc < value_wrap - 200)
      step();
    for (int k = 0; k < 50; k++) begin
      send(wt, 64, 2);
      step(8);
    end
    wait_sent();
    wait_quiet();
    egr_ready = 4'h4;
    wait_flow(flow_for(2, wt));
    egr_ready = 4'h0;
    reg_write(A_INTERVAL, 400);
    while (cyc < t0 + 2097152 - 3500)
      step(64);
    for (int k = 0; k < 160; k++)
      send(st, 64, 1);
    while (cyc < t0 + 2097152 - 1500)
      step();
    for (int k = 0; k < 80; k++)
      send(lt, 64, 0);
    wait_sent();
    while (cyc < t0 + 2097152 + 500)
      step();

    // the thirty are judged by their aliased sojourn, below TARGET, so the
    // first drop follows the first of the eighty by one interval
    egr_ready = 4'h1;
    wait_flow(fl);
    egr_ready = 4'h0;

    // S again: idle past 16 intervals with its drop-next time aliased to a
    // recent one, so only the stale flag restarts the run at a count of 1
    while (cyc < t0 + 2097152 + 2000)
      step();
    watch_drops.delete();
    watch_if = 1;
    egr_ready = 4'h2;
    wait_drained();
    watch_if = -1;
    $display("wrap: flow S drop count %0d to %0d after re-entry", m.codel_count_min(fs), m.codel_count_max(fs));
    if (m.restarts_stale == 0)
      fail("wrap: no entry into dropping was held to a count of 1 by the stale flag");

    // re-entry at a count of 1 spaces the first two drops by LAW 0, within
    // one serve and the report lag
    law0 = int'(m.reg_value(A_LAW));
    spacing = watch_drops.size() < 2 ? 0 : watch_drops[1] - watch_drops[0];
    $display("wrap: flow S first two drops after re-entry %0d cycles apart, LAW 0 is %0d", spacing, law0);
    if (spacing < law0 - 8 || spacing > law0 + 40)
      fail("wrap: flow S did not re-enter dropping at a count of 1");
    m.codel_dump(fs);
    m.codel_dump(fl);
    check_counters();
  endtask

  // ==========================================================================
  // Test: core reset alone in mid-traffic
  // ==========================================================================

  task automatic test_reset_core();
    bit           used [NUM_FLOWS];
    logic [103:0] ts [$];
    logic [31:0]  d;
    bit           ok;
    longint       rel;
    longint       reset_at;
    longint       ack_at;
    int           pending_missed;

    boot();
    pending_missed = 0;
    default_traffic();
    foreach (used[f])
      used[f] = 0;
    for (int i = 0; i < NUM_IFS; i++) begin
      pick_tuples(i, 8, used, ts);
      auto_tuple[i] = ts;
    end

    for (int round_no = 0; round_no < 2; round_no++) begin
      // non-reset register values and traffic in flight
      reg_write(A_QUANTUM + 2, 999);
      reg_write(A_TARGET, 777);
      reg_write(A_SEED + 0, 32'hCAFEF00D);
      step(APPEND_LAG + 8);
      for (int i = 0; i < NUM_IFS; i++) begin
        pick_tuples(i, 8, used, ts);
        auto_tuple[i] = ts;
      end
      auto_source = 1;
      egr_ready = 4'hF;
      deq_ready_pct = 60;
      step(3000 + rnd(500));
      egr_ready = 4'h5;
      step(500 + rnd(100));

      // a read pending across the reset is acknowledged after the sweep
      reset_at = -1;
      rel = -1;
      fork
        begin
          reg_access(1'b0, A_STATUS, 32'h0, d, ok, 600);
          ack_at = cyc;
          if (ok && d != 32'h1)
            fail($sformatf("reset_core: STATUS read %h across the core reset", d));
          if (ok && reset_at >= 0 && ack_at > reset_at && (rel < 0 || !sweep_done))
            fail("reset_core: register access acknowledged before the sweep ended");
          if (reset_at < 0 || ack_at <= reset_at)
            pending_missed++;
        end
        begin
          @(posedge reg_clk);
          core_reset_assert();
          reset_at = cyc;
          if (round_no == 0) begin
            loan_buf = 0;
            loan_tuple = auto_tuple[0][0];
          end
          step(6 + rnd(6));
          core_reset_release();
          rel = cyc;
        end
      join
      foreach (used[f])
        used[f] = 0;
      auto_source = 0;
      step(2);

      // first access after the release, then every register at reset
      wait_sweep();
      check_config();
      check_counters();
      default_traffic();
      for (int i = 0; i < NUM_IFS; i++) begin
        pick_tuples(i, 8, used, ts);
        auto_tuple[i] = ts;
      end
      auto_source = 1;
      egr_ready = 4'hF;
      step(3000);
      auto_source = 0;
      wait_drained();
      check_counters();
    end

    reset_core_lists(used);

    // access in the first register cycle after the core reset ends
    core_reset_assert();
    step(10);
    fork
      core_reset_release();
      begin
        @(posedge reg_clk);
        reg_check(A_ID);
        reg_check(A_PRESCALE);
      end
    join
    wait_sweep();
    check_counters();
    if (pending_missed == 2)
      fail("reset_core: no register access was pending across a core reset");
  endtask

  // Core reset while every interface serves flows from its old list, then
  // old lists built again from scratch and served in exact order
  task automatic reset_core_lists(ref bit used [NUM_FLOWS]);
    int     fids [$];
    int     rotated;
    int     checked;
    longint d0;

    rotating_backlog(used, fids);
    egr_ready = 4'hF;
    step(100);
    rotated = 0;
    foreach (fids[k])
      if (m.flows[fids[k]].state == FL_OLD)
        rotated++;
    if (rotated < 8)
      fail($sformatf("reset_core: only %0d flows on the old lists before the reset", rotated));
    core_reset_assert();
    step(6);
    core_reset_release();
    wait_sweep();
    check_counters();
    default_traffic();

    rotating_backlog(used, fids);
    checked = m.drr_checked[0] + m.drr_checked[1] + m.drr_checked[2] + m.drr_checked[3];
    d0 = deq_presentations;
    egr_ready = 4'hF;
    wait_drained();
    checked = m.drr_checked[0] + m.drr_checked[1] + m.drr_checked[2] + m.drr_checked[3] - checked;
    $display("reset_core: %0d deliveries after the reset, %0d in predicted order", deq_presentations - d0, checked);
    if (checked != deq_presentations - d0)
      fail("reset_core: deliveries after the reset not all in predicted order");
  endtask

  // Three flows of six 64-byte packets on every interface at QUANTUM 64,
  // queued with egress stalled, so that every serve rotates its flow
  task automatic rotating_backlog(ref bit used [NUM_FLOWS], output int fids [$]);
    logic [103:0] ts [NUM_IFS][$];
    logic [103:0] picked [$];

    egr_ready = 4'h0;
    wait_quiet();
    fids.delete();
    for (int i = 0; i < NUM_IFS; i++) begin
      reg_write(A_QUANTUM + 12'(i), 64);
      pick_tuples(i, 3, used, picked);
      ts[i] = picked;
      foreach (picked[k])
        fids.push_back(flow_for(i, picked[k]));
    end
    for (int n = 0; n < 6; n++)
      for (int i = 0; i < NUM_IFS; i++)
        foreach (ts[i][k])
          send(ts[i][k], 64, i);
    wait_sent();
    wait_quiet();
  endtask

  // ==========================================================================
  // Test: register-port reset alone
  // ==========================================================================

  task automatic test_reset_reg();
    bit           used [NUM_FLOWS];
    logic [103:0] ts [$];
    logic [31:0]  d;
    logic [31:0]  old_value;
    int           n;

    boot();
    default_traffic();
    foreach (used[f])
      used[f] = 0;
    for (int i = 0; i < NUM_IFS; i++) begin
      pick_tuples(i, 6, used, ts);
      auto_tuple[i] = ts;
    end
    reg_write(A_QUANTUM + 0, 1000);
    reg_write(A_BUF_CAP + 3, 300);
    auto_source = 1;
    egr_ready = 4'hF;
    step(500);

    for (int k = 0; k < 6; k++) begin
      // a write cut by the reset is made once or not at all
      reg_read(A_TARGET, old_value);
      @(negedge reg_clk);
      reg_we = 1'b1;
      reg_addr = A_TARGET;
      reg_wdata = 32'd1000 + 32'(k);
      reg_req = 1'b1;
      m.write_start(A_TARGET, 32'd1000 + 32'(k));
      repeat (k) @(posedge reg_clk);
      #1.1;
      reg_rst_n = 1'b0;
      #0.5;
      if (reg_ack || reg_rdata != 32'h0)
        fail("reset_reg: reg_ack or reg_rdata not cleared by the register-port reset");
      @(negedge reg_clk);
      reg_req = 1'b0;
      repeat (3 + k) @(posedge reg_clk);
      #2.2;
      reg_rst_n = 1'b1;
      step(20);
      reg_read(A_TARGET, d);
      if (d != old_value && d != 32'd1000 + 32'(k))
        fail($sformatf("reset_reg: TARGET reads %0d after a cut write of %0d over %0d", d, 1000 + k, old_value));
      m.write_resolved(A_TARGET, d);

      // a request held across the end of the reset is taken once after it
      @(negedge reg_clk);
      reg_rst_n = 1'b0;
      reg_we = 1'b0;
      reg_addr = A_ID;
      reg_req = 1'b1;
      repeat (4) @(posedge reg_clk);
      if (reg_ack)
        fail("reset_reg: request taken during the reset");
      #3.1;
      reg_rst_n = 1'b1;
      n = 0;
      forever begin
        @(posedge reg_clk);
        if (reg_ack)
          break;
        n++;
        if (n > 60) begin
          fail("reset_reg: request held across the reset end was not taken");
          break;
        end
      end
      if (reg_ack && reg_rdata != ID_VALUE)
        fail($sformatf("reset_reg: ID reads %h after the reset", reg_rdata));
      @(negedge reg_clk);
      reg_req = 1'b0;
      @(posedge reg_clk);
      @(posedge reg_clk);

      // first access after a plain reset pulse
      #1.7;
      reg_rst_n = 1'b0;
      repeat (2) @(posedge reg_clk);
      #4.0;
      reg_rst_n = 1'b1;
      reg_check(A_QUANTUM + 0);
      check_counters(24);
    end

    auto_source = 0;
    wait_drained();
    check_config();
    check_counters();
  endtask

  // ==========================================================================
  // Test: handshakes held and toggled
  // ==========================================================================

  task automatic test_handshake();
    bit           used [NUM_FLOWS];
    logic [103:0] ts [$];
    longint       e0;

    boot();
    default_traffic();
    foreach (used[f])
      used[f] = 0;
    for (int i = 0; i < NUM_IFS; i++) begin
      pick_tuples(i, 4, used, ts);
      auto_tuple[i] = ts;
    end

    // a burst of four is absorbed back to back
    rx_pool_max = 8;
    step(100);
    for (int k = 0; k < 4; k++)
      send(auto_tuple[0][0], 64, 0);
    e0 = enq_transfers;
    step(5);
    if (enq_transfers - e0 != 4)
      fail($sformatf("handshake: %0d of a burst of four taken in four cycles", enq_transfers - e0));
    wait_sent();

    // deq_ready held low with packets waiting, then toggled
    egr_ready = 4'hF;
    deq_ready_pct = 0;
    auto_source = 1;
    step(800);
    deq_ready_pct = 100;
    step(200);
    deq_ready_pct = 30;
    step(3000);
    deq_ready_pct = 100;

    // buf_ready held low, then toggled
    buf_ready_pct = 0;
    step(600);
    buf_ready_pct = 40;
    step(3000);
    buf_ready_pct = 100;

    // returns held back and released at once
    ret_delay_min = 500;
    ret_delay_max = 500;
    step(1500);
    ret_delay_min = 0;
    ret_delay_max = 3;
    step(1500);

    // everything toggled together
    deq_ready_pct = 50;
    buf_ready_pct = 50;
    for (int k = 0; k < 200; k++) begin
      egr_ready = 4'(rnd(16));
      step(10);
    end
    deq_ready_pct = 100;
    buf_ready_pct = 100;
    egr_ready = 4'hF;
    auto_source = 0;
    wait_drained();
    check_counters();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  string test_list [] = '{"workload", "regs", "order", "codel", "sparse", "collide", "stall", "egress",
                          "wrap", "reset_core", "reset_reg", "handshake"};
  bit    started;

  initial begin
    longint unsigned seed;
    bit known;
    m = new();
    finished = 0;
    started = 0;
    max_cycles = 100000;
    cyc = 0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    enq_valid = 1'b0;
    enq_tuple = '0;
    enq_buf = '0;
    enq_len = '0;
    enq_if = '0;
    buf_ready = 1'b0;
    deq_ready = 1'b0;
    ret_valid = 1'b0;
    ret_buf = '0;
    egr_ready = 4'h0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;
    loan_buf = -1;
    reset_seen = 0;
    law3_seen = 0;
    release_cyc = -1;
    loan_enqueued = 0;
    loan_handed = 0;
    loan_tuple = '0;
    sweep_done = 0;
    sweep_late = 0;
    buf_offered = 0;
    sweep_cycles = 0;
    deq_low_last = 0;
    for (int k = 0; k < 4; k++)
      present_hist[k] = 0;
    enq_transfers = 0;
    enq_valid_cycles = 0;
    deq_transfers = 0;
    deq_presentations = 0;
    head_drops_seen = 0;
    tail_drops_seen = 0;
    last_present = 0;
    max_gap = 0;
    drops_in_window = 0;
    max_drops_between = 0;
    rotation_set = 4'h0;
    rotation_last = -1;
    rotation_breaks = 0;
    steady_set = 4'h0;
    steady_checked = 0;
    steady_breaks = 0;
    watch_if = -1;
    prev_reg_ack = 0;
    reg_reset_seen = 0;
    prev_reg_req = 0;
    prev_reg_we = 0;
    prev_reg_rdata = 0;
    for (int i = 0; i < NUM_IFS; i++) begin
      egr_low_run[i] = 0;
      egr_high_since[i] = 0;
      egr_rise[i] = 0;
      lat_armed[i] = 0;
      lat_rise[i] = -1;
      lat_first[i] = -1;
      auto_weight[i] = 1;
    end
    reset_ports();
    default_traffic();

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9E3779B97F4A7C15 ^ (seed * 64'hBF58476D1CE4E5B9);
    if (rng_state == 0)
      rng_state = 1;
    if ($test$plusargs("verbose"))
      m.verbose = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    known = 0;
    foreach (test_list[k])
      if (test_list[k] == test_name)
        known = 1;
    if (!known) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    started = 1;
  end

  // One process per run, so that each stands alone
  initial begin
    wait (started);
    if (test_name == "workload") begin
      max_cycles = 140000;
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "regs") begin
      max_cycles = 200000;
      test_regs();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "order") begin
      max_cycles = 100000;
      test_order();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "codel") begin
      max_cycles = 120000;
      test_codel();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "sparse") begin
      max_cycles = 60000;
      test_sparse();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "collide") begin
      max_cycles = 60000;
      test_collide();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "stall") begin
      max_cycles = 100000;
      test_stall();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "egress") begin
      max_cycles = 100000;
      test_egress();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "wrap") begin
      max_cycles = 2400000;
      test_wrap();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_core") begin
      max_cycles = 100000;
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_reg") begin
      max_cycles = 100000;
      test_reset_reg();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "handshake") begin
      max_cycles = 100000;
      test_handshake();
      finish_run();
    end
  end

endmodule
