// ============================================================================
// aqm_model.sv: transaction-level reference model of Archway-AQM
// ============================================================================

package aqm_model_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int     NUM_FLOWS   = 1024;
  localparam int     NUM_BUFS    = 2048;
  localparam int     NUM_IFS     = 4;
  localparam int     NUM_READS   = 4;
  localparam longint TIME_RANGE  = 64'd1 << 21;
  localparam longint TIME_LEAD   = 64'd1 << 19;
  localparam longint TIME_AHEAD  = TIME_RANGE - TIME_LEAD;
  localparam int     COUNT_MAX   = 1023;

  // Observation windows in cycles.  A decision is made at most DECIDE_LAG
  // cycles before the port shows it while deq_ready runs (the bench widens
  // the window across deq_ready stalls), an arrival reaches its flow at most
  // APPEND_LAG cycles after the enq_* transfer, and its tail-drop report
  // follows within REPORT_LAG cycles.
  localparam longint DECIDE_LAG  = 40;
  localparam longint APPEND_LAG  = 96;
  localparam longint REPORT_LAG  = 160;
  localparam longint FREE_SKEW   = 24;
  localparam longint REORDER_LAG = 32;
  localparam longint SWEEP_VISIT = 32768;
  localparam int     IN_FLIGHT   = 64;
  localparam int     MAX_CANDIDATES = 256;

  typedef enum int {PKT_PEND, PKT_ACC, PKT_EXPDROP, PKT_DONE} pkt_status_e;
  typedef enum int {FL_IDLE, FL_NEW, FL_OLD, FL_OLDEMPTY, FL_UNKNOWN} flow_state_e;
  typedef enum int {BUF_FREE, BUF_RX, BUF_QUEUED, BUF_TX} buf_owner_e;
  typedef enum int {END_DELIVER, END_SWITCH, END_EMPTY} serve_end_e;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] A_ID         = 12'h000;
  localparam logic [11:0] A_STATUS     = 12'h001;
  localparam logic [11:0] A_PRESCALE   = 12'h002;
  localparam logic [11:0] A_TARGET     = 12'h003;
  localparam logic [11:0] A_INTERVAL   = 12'h004;
  localparam logic [11:0] A_FLOW_LIMIT = 12'h005;
  localparam logic [11:0] A_SEED       = 12'h008;
  localparam logic [11:0] A_QUANTUM    = 12'h00C;
  localparam logic [11:0] A_BUF_CAP    = 12'h010;
  localparam logic [11:0] A_BUF_USED   = 12'h014;
  localparam logic [11:0] A_COUNTERS   = 12'h020;
  localparam logic [11:0] A_LAW        = 12'h040;

  localparam logic [31:0] ID_VALUE     = 32'h41514D01;

  function automatic logic [31:0] seed_reset(int i);
    case (i)
      0:       return 32'hFFFFFFFF;
      1:       return 32'h1EDC6F41;
      2:       return 32'h82F63B78;
      default: return 32'h741B8CD7;
    endcase
  endfunction

  function automatic int law_reset(int n);
    real x;
    x = 11393.0 / $sqrt(real'(n + 1));
    return $rtoi(x + 0.5);
  endfunction

  // Mask of the writable bits, 0 for read-only and unused addresses
  function automatic logic [31:0] rw_mask(logic [11:0] a);
    if (a == A_PRESCALE)                  return 32'h0000FFFF;
    if (a == A_TARGET || a == A_INTERVAL) return 32'h001FFFFF;
    if (a == A_FLOW_LIMIT)                return 32'h000003FF;
    if (a >= A_SEED && a < A_SEED + 4)    return 32'hFFFFFFFF;
    if (a >= A_QUANTUM && a < A_QUANTUM + 4) return 32'h00001FFF;
    if (a >= A_BUF_CAP && a < A_BUF_CAP + 4) return 32'h00000FFF;
    if (a >= A_LAW && a < A_LAW + 64)     return 32'h001FFFFF;
    return 32'h0;
  endfunction

  function automatic logic [31:0] rw_reset(logic [11:0] a);
    if (a == A_PRESCALE)                  return 32'd1023;
    if (a == A_TARGET)                    return 32'd569;
    if (a == A_INTERVAL)                  return 32'd11393;
    if (a == A_FLOW_LIMIT)                return 32'd1023;
    if (a >= A_SEED && a < A_SEED + 4)    return seed_reset(a - A_SEED);
    if (a >= A_QUANTUM && a < A_QUANTUM + 4) return 32'd1514;
    if (a >= A_BUF_CAP && a < A_BUF_CAP + 4) return 32'd512;
    if (a >= A_LAW && a < A_LAW + 64)     return law_reset(a - A_LAW);
    return 32'h0;
  endfunction

  // ==========================================================================
  // Flow hash
  // ==========================================================================

  function automatic logic [31:0] crc32_tuple(logic [31:0] seed, logic [103:0] tuple);
    logic [31:0] c;
    logic        feedback;
    c = seed;
    for (int k = 103; k >= 0; k--) begin
      feedback = c[31] ^ tuple[k];
      c = {c[30:0], 1'b0};
      if (feedback)
        c = c ^ 32'h04C11DB7;
    end
    return c;
  endfunction

  function automatic int flow_of(logic [31:0] seed, logic [103:0] tuple);
    logic [31:0] c;
    c = crc32_tuple(seed, tuple);
    return int'(c[9:0]);
  endfunction

  // ==========================================================================
  // Modulo time helpers
  // ==========================================================================

  function automatic longint tmod(longint x);
    longint r;
    r = x % TIME_RANGE;
    if (r < 0)
      r += TIME_RANGE;
    return r;
  endfunction

  // Age of mark b at time a, in [-2^19, 2^21 - 2^19). A first-above or
  // drop-next mark lies less than TIME_LEAD units ahead of the time, so an
  // age of TIME_AHEAD or more, modulo 2^21, is a mark ahead.
  function automatic longint tdiff(longint a, longint b);
    longint d;
    d = tmod(a - b);
    if (d >= TIME_AHEAD)
      d -= TIME_RANGE;
    return d;
  endfunction

  // Longest run of t in [lo, hi] whose offset (t - base) mod 2^21 lies in
  // [from, to), and whether any t does
  function automatic longint offset_run(longint lo, longint hi, longint base,
                                        longint from, longint to);
    longint best;
    longint k0;
    longint s;
    longint e;
    longint a;
    longint b;
    best = 0;
    if (hi < lo || to <= from)
      return 0;
    k0 = (lo - base - to) / TIME_RANGE - 1;
    for (longint k = k0; k <= k0 + (hi - lo) / TIME_RANGE + 3; k++) begin
      s = base + from + k * TIME_RANGE;
      e = base + to + k * TIME_RANGE;
      a = (s > lo) ? s : lo;
      b = (e < hi + 1) ? e : hi + 1;
      if (b - a > best)
        best = b - a;
    end
    return best;
  endfunction

  // ==========================================================================
  // CoDel state of one flow, with time fields as intervals [lo, lo + width]
  // ==========================================================================

  typedef struct {
    bit      fa_set;
    longint  fa;
    longint  fa_w;
    longint  dn;
    longint  dn_w;
    int      count;
    int      lastcount;
    bit      dropping;
    bit      stale;
  } codel_t;

  typedef struct {
    int target;
    int interval;
    int law [64];
  } codel_params_t;

  function automatic bit codel_same(codel_t a, codel_t b);
    return a.fa_set == b.fa_set && (!a.fa_set || (a.fa == b.fa && a.fa_w == b.fa_w)) &&
           a.dn == b.dn && a.dn_w == b.dn_w && a.count == b.count &&
           a.lastcount == b.lastcount && a.dropping == b.dropping && a.stale == b.stale;
  endfunction

  // ==========================================================================
  // Packet and flow records
  // ==========================================================================

  class packet;
    int          buf_index;
    int          len;
    int          ifc;
    int          flow;
    longint      seq;
    longint      arrival;
    longint      ts_lo;
    longint      ts_hi;
    pkt_status_e status;
    bit          bypassed;
    int          outcome;
    longint      out_lo;
    longint      out_cyc;
  endclass

  class flow_rec;
    int          id;
    packet       queue [$];
    flow_state_e state;
    int          list_if;
    int          deficit;
    bit          deficit_known;
    int          tag_if;
    longint      tag_round [NUM_READS];
    bit          tag_known;
    codel_t      cand [$];
    packet       group [$];
    longint      group_first;
    int          group_if;
    longint      last_lo;
    longint      last_hi;
    longint      group_last;
    bit          blocked;
    longint      blocked_since;
    longint      head_since;

    function new(int i);
      id = i;
    endfunction
  endclass

  // ==========================================================================
  // The model
  // ==========================================================================

  class aqm_model;

    // Bench interface
    longint      cyc;
    int          errors;
    int          max_errors;
    bit          quiet [NUM_IFS];
    bit          verbose;

    // Registers, with the value before the last write and its window
    logic [31:0] reg_cur  [logic [11:0]];
    logic [31:0] reg_prev [logic [11:0]];
    longint      reg_wstart [logic [11:0]];
    longint      reg_wend   [logic [11:0]];
    longint      enq_count   [NUM_IFS];
    longint      deliver_count [NUM_IFS];
    longint      tail_count  [NUM_IFS];
    longint      head_count  [NUM_IFS];

    // INTERVAL values, oldest first: each may apply from the start of its
    // write and surely applies from its end
    int          interval_value [$];
    longint      interval_from [$];
    longint      interval_sure [$];

    // Time base
    longint      unit;
    longint      phase_lo;
    longint      phase_hi;

    // Buffers
    buf_owner_e  owner [NUM_BUFS];
    int          next_fresh;
    int          freed [$];
    longint      freed_at [NUM_BUFS];
    packet       by_buf [NUM_BUFS];

    // Flows and lists
    flow_rec     flows [NUM_FLOWS];
    int          blocked_list [$];
    packet       pending [$];
    longint      seq_next;
    bit          view [NUM_IFS];
    int          queued_all;
    bit          tally_done;
    int          tally_lo [NUM_IFS];
    int          tally_hi [NUM_IFS];
    int          tally_out [NUM_IFS];
    int          tally_in [NUM_IFS][NUM_IFS];
    longint      depends_at [NUM_IFS];
    bit          exact [NUM_IFS];
    int          new_list [NUM_IFS][$];
    int          old_list [NUM_IFS][$];
    longint      round [NUM_IFS][NUM_READS];
    int          marker [NUM_IFS][NUM_READS];
    longint      base_round [NUM_IFS][NUM_READS];
    int          drr_checked [NUM_IFS];

    // Coverage of the exact checks
    int          serves;
    int          serves_exact;
    int          restarts_previous;
    int          restarts_stale;
    bit          sim_previous;
    bit          sim_stale;

    // Choice enumeration for the CoDel search
    int unsigned choice_mask;
    int          choice_used;

    function new();
      max_errors = 5;
      verbose = 0;
      for (int f = 0; f < NUM_FLOWS; f++)
        flows[f] = new(f);
      reset(0);
    endfunction

    // ------------------------------------------------------------------------
    // Reports
    // ------------------------------------------------------------------------

    function void fail(string msg);
      errors++;
      if (errors <= max_errors)
        $display("BENCH FAIL cycle %0d: %s", cyc, msg);
    endfunction

    function void note(string msg);
      if (verbose)
        $display("model %0d: %s", cyc, msg);
    endfunction

    // ------------------------------------------------------------------------
    // Core reset: every buffer free, every flow idle, registers at reset
    // ------------------------------------------------------------------------

    function void reset(longint c);
      logic [11:0] a;
      cyc = c;
      reg_cur.delete();
      reg_prev.delete();
      reg_wstart.delete();
      reg_wend.delete();
      for (int k = 0; k < 4096; k++) begin
        a = 12'(k);
        if (rw_mask(a) != 0) begin
          reg_cur[a]    = rw_reset(a);
          reg_prev[a]   = rw_reset(a);
          reg_wstart[a] = -1;
          reg_wend[a]   = -1;
        end
      end
      interval_value.delete();
      interval_from.delete();
      interval_sure.delete();
      interval_value.push_back(int'(rw_reset(A_INTERVAL)));
      interval_from.push_back(c);
      interval_sure.push_back(c);
      for (int i = 0; i < NUM_IFS; i++) begin
        enq_count[i] = 0;
        deliver_count[i] = 0;
        tail_count[i] = 0;
        head_count[i] = 0;
        exact[i] = 1;
        new_list[i].delete();
        old_list[i].delete();
        drr_checked[i] = 0;
        for (int r = 0; r < NUM_READS; r++) begin
          round[i][r] = 0;
          marker[i][r] = -1;
          base_round[i][r] = 0;
        end
      end
      for (int b = 0; b < NUM_BUFS; b++) begin
        owner[b] = BUF_FREE;
        freed_at[b] = 0;
        by_buf[b] = null;
      end
      next_fresh = 0;
      freed.delete();
      pending.delete();
      blocked_list.delete();
      seq_next = 0;
      foreach (depends_at[i])
        depends_at[i] = -APPEND_LAG - 1;
      for (int f = 0; f < NUM_FLOWS; f++)
        clear_flow(flows[f]);
      rebase_time(c);
    endfunction

    function void clear_flow(flow_rec f);
      codel_t s;
      f.queue.delete();
      f.state = FL_IDLE;
      f.list_if = 0;
      f.deficit = 0;
      f.deficit_known = 1;
      f.tag_if = 0;
      f.tag_known = 1;
      for (int r = 0; r < NUM_READS; r++)
        f.tag_round[r] = 0;
      f.group.delete();
      f.group_first = 0;
      f.group_last = 0;
      f.group_if = 0;
      f.blocked = 0;
      f.blocked_since = 0;
      f.head_since = 0;
      s.fa_set = 0;
      s.fa = 0;
      s.fa_w = 0;
      s.dn = 0;
      s.dn_w = TIME_RANGE - 1;
      s.count = 0;
      s.lastcount = 0;
      s.dropping = 0;
      s.stale = 0;
      f.cand.delete();
      f.cand.push_back(s);
      f.last_lo = 0;
      f.last_hi = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Time base.  The origin is free, since every comparison is a difference,
    // so only the phase of the prescaler within a unit is unknown.
    // ------------------------------------------------------------------------

    function void rebase_time(longint c);
      unit = longint'(reg_cur[A_PRESCALE]) + 1;
      phase_lo = c;
      phase_hi = c + unit - 1;
    endfunction

    function void set_phase(longint lo, longint hi);
      phase_lo = lo;
      phase_hi = hi;
    endfunction

    function longint time_at(longint c, longint phase);
      longint x;
      x = c - phase;
      if (x >= 0)
        return x / unit;
      return -((-x + unit - 1) / unit);
    endfunction

    function longint time_lo(longint c);
      return time_at(c, phase_hi);
    endfunction

    function longint time_hi(longint c);
      return time_at(c, phase_lo);
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function logic [31:0] reg_value(logic [11:0] a);
      if (reg_cur.exists(a))
        return reg_cur[a];
      return 32'h0;
    endfunction

    // Lowest and highest value a decision in [lo, hi] may have used
    function int reg_min(logic [11:0] a, longint lo, longint hi);
      if (reg_written_in(a, lo, hi))
        return (reg_prev[a] < reg_cur[a]) ? int'(reg_prev[a]) : int'(reg_cur[a]);
      if (reg_wstart[a] >= 0 && hi < reg_wstart[a])
        return int'(reg_prev[a]);
      return int'(reg_cur[a]);
    endfunction

    function int reg_max(logic [11:0] a, longint lo, longint hi);
      if (reg_written_in(a, lo, hi))
        return (reg_prev[a] > reg_cur[a]) ? int'(reg_prev[a]) : int'(reg_cur[a]);
      if (reg_wstart[a] >= 0 && hi < reg_wstart[a])
        return int'(reg_prev[a]);
      return int'(reg_cur[a]);
    endfunction

    function bit reg_written_in(logic [11:0] a, longint lo, longint hi);
      if (reg_wstart[a] < 0)
        return 0;
      if (reg_wend[a] < 0)
        return hi >= reg_wstart[a];
      return hi >= reg_wstart[a] && lo <= reg_wend[a];
    endfunction

    function void write_start(logic [11:0] a, logic [31:0] d);
      if (rw_mask(a) == 0)
        return;
      reg_prev[a] = reg_cur[a];
      reg_cur[a] = d & rw_mask(a);
      reg_wstart[a] = cyc;
      reg_wend[a] = -1;
      if (a == A_INTERVAL) begin
        if (interval_value.size() == 64) begin
          void'(interval_value.pop_front());
          void'(interval_from.pop_front());
          void'(interval_sure.pop_front());
        end
        interval_value.push_back(int'(reg_cur[a]));
        interval_from.push_back(cyc);
        interval_sure.push_back(-1);
      end
      if (a == A_FLOW_LIMIT || (a >= A_BUF_CAP && a < A_BUF_CAP + 4))
        reopen_recent();
    endfunction

    // Arrivals whose decision may still follow a limit write or a wake-up:
    // their outcome is open again
    function void reopen_recent();
      packet p;
      flow_rec f;
      int pos;
      foreach (pending[k])
        if (pending[k].status == PKT_EXPDROP && pending[k].arrival + APPEND_LAG >= cyc) begin
          p = pending[k];
          f = flows[p.flow];
          pos = f.queue.size();
          foreach (f.queue[j])
            if (f.queue[j].seq > p.seq) begin
              pos = j;
              break;
            end
          f.queue.insert(pos, p);
          p.status = PKT_PEND;
          go_loose(p.ifc, "outcome of a recent arrival reopened");
          if (head_if(f) >= 0)
            go_loose(head_if(f), "outcome of a recent arrival reopened");
        end
      foreach (flows[fi])
        foreach (flows[fi].queue[j]) begin
          p = flows[fi].queue[j];
          if (p.status == PKT_ACC && p.outcome == 0 && p.arrival + APPEND_LAG >= cyc) begin
            p.status = PKT_PEND;
            pos = pending.size();
            foreach (pending[k])
              if (pending[k].seq > p.seq) begin
                pos = k;
                break;
              end
            pending.insert(pos, p);
            go_loose(p.ifc, "outcome of a recent arrival reopened");
            if (head_if(flows[fi]) >= 0)
              go_loose(head_if(flows[fi]), "outcome of a recent arrival reopened");
          end
        end
    endfunction

    function void write_done(logic [11:0] a);
      if (rw_mask(a) == 0)
        return;
      reg_wend[a] = cyc;
      if (a == A_INTERVAL)
        interval_sure[interval_sure.size() - 1] = cyc;
    endfunction

    // A write cut by the register-port reset: the bench reads back the value
    function void write_resolved(logic [11:0] a, logic [31:0] v);
      if (rw_mask(a) == 0)
        return;
      reg_cur[a] = v;
      reg_wend[a] = cyc;
      if (a == A_INTERVAL) begin
        interval_value[interval_value.size() - 1] = int'(v);
        interval_sure[interval_sure.size() - 1] = cyc;
      end
    endfunction

    // Expected read value; counters and BUF_USED return a range
    function void read_expect(logic [11:0] a, output longint lo, output longint hi);
      int i;
      lo = 0;
      hi = 0;
      if (a == A_ID) begin
        lo = ID_VALUE;
        hi = ID_VALUE;
      end else if (a == A_STATUS) begin
        lo = 1;
        hi = 1;
      end else if (rw_mask(a) != 0) begin
        lo = reg_cur[a];
        hi = reg_cur[a];
      end else if (a >= A_BUF_USED && a < A_BUF_USED + 4) begin
        i = a - A_BUF_USED;
        lo = charge_lo(i);
        hi = charge_hi(i);
      end else if (a >= A_COUNTERS && a < A_COUNTERS + 16) begin
        i = (a - A_COUNTERS) / 4;
        case ((a - A_COUNTERS) % 4)
          0: lo = enq_count[i];
          1: lo = deliver_count[i];
          2: lo = tail_count[i];
          default: lo = head_count[i];
        endcase
        hi = lo;
      end
    endfunction

    function bit is_counter(logic [11:0] a);
      return (a >= A_COUNTERS && a < A_COUNTERS + 16) || (a >= A_BUF_USED && a < A_BUF_USED + 4);
    endfunction

    // ------------------------------------------------------------------------
    // Interface charge (BUF_USED): packets of flows standing on each list
    // ------------------------------------------------------------------------

    function int head_if(flow_rec f);
      foreach (f.queue[k])
        if (!f.queue[k].bypassed)
          return f.queue[k].ifc;
      return -1;
    endfunction

    function int charge_lo(int i);
      int n;
      n = 0;
      foreach (flows[f])
        if (flows[f].queue.size() != 0 && head_if(flows[f]) == i)
          foreach (flows[f].queue[k])
            if (flows[f].queue[k].status == PKT_ACC)
              n++;
      return n;
    endfunction

    function int charge_hi(int i);
      int n;
      n = 0;
      foreach (flows[f])
        if (flows[f].queue.size() != 0)
          foreach (flows[f].queue[k])
            if (!flows[f].queue[k].bypassed &&
                (head_if(flows[f]) == i || flows[f].queue[k].status == PKT_PEND))
              n++;
      return n;
    endfunction

    // Charges for the decision of an arrival, taken once per arrival. A
    // running interface can move a flow, with its whole charge, to the
    // interface of its next packet before the arrival is decided: out is the
    // charge that may leave interface i, in[i][j] the charge that may come to
    // it from interface j.
    function void tally();
      flow_rec fr;
      packet   q;
      int      j;
      int      acc;
      int      live;
      int      open;
      bit      other;
      bit      for_if [NUM_IFS];
      tally_done = 1;
      for (int i = 0; i < NUM_IFS; i++) begin
        tally_lo[i] = 0;
        tally_hi[i] = 0;
        tally_out[i] = 0;
        for (int k = 0; k < NUM_IFS; k++)
          tally_in[i][k] = 0;
      end
      for (int f = 0; f < NUM_FLOWS; f++) begin
        fr = flows[f];
        if (fr.queue.size() == 0)
          continue;
        j = -1;
        acc = 0;
        live = 0;
        open = 0;
        foreach (for_if[i])
          for_if[i] = 0;
        foreach (fr.queue[k]) begin
          q = fr.queue[k];
          if (q.status == PKT_ACC)
            acc++;
          if (!q.bypassed) begin
            if (j < 0)
              j = q.ifc;
            live++;
            for_if[q.ifc] = 1;
            if (q.status == PKT_PEND)
              open++;
          end
        end
        for (int i = 0; i < NUM_IFS; i++)
          tally_hi[i] += (i == j) ? live : open;
        if (j >= 0) begin
          tally_lo[j] += acc;
          other = 0;
          for (int i = 0; i < NUM_IFS; i++)
            if (i != j && for_if[i]) begin
              tally_in[i][j] += live;
              other = 1;
            end
          if (other)
            tally_out[j] += acc;
        end
      end
    endfunction

    function int held(int f);
      int n;
      n = 0;
      foreach (flows[f].queue[k])
        if (flows[f].queue[k].status == PKT_ACC)
          n++;
      return n;
    endfunction

    // Oldest head among flows whose head packet is for interface i, from the
    // later of its arrival and the cycle at which it became the head
    function longint oldest_head(int i, output int fid);
      longint best;
      longint since;
      best = -1;
      fid = -1;
      foreach (flows[f])
        if (flows[f].queue.size() != 0 && head_if(flows[f]) == i)
          foreach (flows[f].queue[k])
            if (!flows[f].queue[k].bypassed && flows[f].queue[k].status == PKT_ACC) begin
              since = flows[f].queue[k].arrival;
              if (flows[f].head_since > since)
                since = flows[f].head_since;
              if (best < 0 || since < best) begin
                best = since;
                fid = f;
              end
              break;
            end
      return best;
    endfunction

    function void dump();
      foreach (flows[f])
        if (flows[f].queue.size() != 0) begin
          string t;
          t = "";
          foreach (flows[f].queue[k])
            if (k < 8)
              t = {t, $sformatf(" %0d:%0d:%s", flows[f].queue[k].buf_index, flows[f].queue[k].ifc,
                                flows[f].queue[k].status.name())};
          t = {t, $sformatf(" (%0d packets)", flows[f].queue.size())};
          $display("  flow %0d %s deficit %0d:%s", f, flows[f].state.name(), flows[f].deficit, t);
        end
      foreach (pending[k])
        $display("  open arrival buffer %0d flow %0d %s", pending[k].buf_index, pending[k].flow, pending[k].status.name());
      for (int i = 0; i < NUM_IFS; i++)
        $display("  interface %0d exact %0d new %p old %p", i, exact[i], new_list[i], old_list[i]);
    endfunction

    function int outstanding();
      int n;
      n = pending.size();
      foreach (flows[f])
        n += flows[f].queue.size();
      return n;
    endfunction

    // ------------------------------------------------------------------------
    // Free list
    // ------------------------------------------------------------------------

    function void free_buffer(int b, string why);
      if (owner[b] == BUF_FREE)
        fail($sformatf("buffer %0d freed twice (%s)", b, why));
      owner[b] = BUF_FREE;
      by_buf[b] = null;
      freed.push_back(b);
      freed_at[b] = cyc;
    endfunction

    function void ev_handout(int b);
      int pos;
      if (b < 0 || b >= NUM_BUFS) begin
        fail($sformatf("buf_index %0d out of range", b));
        return;
      end
      if (next_fresh < NUM_BUFS) begin
        if (b != next_fresh)
          fail($sformatf("hand-out %0d, expected %0d of the first pass", b, next_fresh));
        else
          next_fresh++;
        owner[b] = BUF_RX;
        return;
      end
      pos = -1;
      foreach (freed[k])
        if (freed[k] == b) begin
          pos = k;
          break;
        end
      if (pos < 0) begin
        fail($sformatf("hand-out of buffer %0d, which is not free (owner %s)", b, owner[b].name()));
        owner[b] = BUF_RX;
        return;
      end
      if (freed_at[b] - freed_at[freed[0]] > FREE_SKEW)
        fail($sformatf("hand-out of buffer %0d (freed at %0d) before buffer %0d (freed at %0d)",
                       b, freed_at[b], freed[0], freed_at[freed[0]]));
      freed.delete(pos);
      owner[b] = BUF_RX;
    endfunction

    function int free_count();
      return (NUM_BUFS - next_fresh) + freed.size();
    endfunction

    function void ev_return(int b);
      if (owner[b] != BUF_TX)
        fail($sformatf("bench returned buffer %0d that was not delivered", b));
      free_buffer(b, "return");
    endfunction

    // ------------------------------------------------------------------------
    // Enqueue
    // ------------------------------------------------------------------------

    function int inflight(int i);
      if (i < 0)
        return 0;
      return view[i] ? 0 : IN_FLIGHT;
    endfunction

    // Sure outcomes of an arrival at flow f over the window of its decision,
    // with the quiet flags of view
    function void classify(input flow_rec f, input int ifc, input int acc, input int pend, output bit drop_sure,
                           output bit accept_sure, output bit surely_held, output bit surely_empty, output int lif);
      int cnt_lo;
      int cnt_hi;
      int lim_lo;
      int lim_hi;
      int chg_lo;
      int chg_hi;
      int cap_lo;
      int cap_hi;
      bit limit_drop;
      bit limit_accept;
      bit cap_drop_sure;
      bit cap_accept_sure;

      lif = head_if(f);
      cnt_hi = acc + pend;
      cnt_lo = acc - inflight(lif);
      if (cnt_lo < 0)
        cnt_lo = 0;
      surely_held = cnt_lo >= 1;
      surely_empty = cnt_hi == 0;
      lim_lo = reg_min(A_FLOW_LIMIT, cyc, cyc + APPEND_LAG);
      lim_hi = reg_max(A_FLOW_LIMIT, cyc, cyc + APPEND_LAG);
      limit_drop = cnt_lo >= lim_hi;
      limit_accept = cnt_hi < lim_lo;

      // The charged interface is the one the flow stands on at the decision;
      // a running interface can first move the flow to that of a later packet
      if (surely_held || surely_empty) begin
        bit charged [NUM_IFS];
        foreach (charged[i])
          charged[i] = 0;
        if (surely_empty)
          charged[ifc] = 1;
        else begin
          charged[lif] = 1;
          if (!view[lif])
            foreach (f.queue[k])
              if (!f.queue[k].bypassed)
                charged[f.queue[k].ifc] = 1;
        end
        cap_drop_sure = 1;
        cap_accept_sure = 1;
        foreach (charged[ci])
          if (charged[ci] && queued_all + 1 < reg_min(A_BUF_CAP + 12'(ci), cyc, cyc + APPEND_LAG))
            cap_drop_sure = 0;
          else if (charged[ci]) begin
            if (!tally_done)
              tally();
            chg_lo = tally_lo[ci] - inflight(ci) - (view[ci] ? 0 : tally_out[ci]);
            chg_hi = tally_hi[ci];
            for (int j = 0; j < NUM_IFS; j++)
              if (j != ci && !view[j])
                chg_hi += tally_in[ci][j];
            cap_lo = reg_min(A_BUF_CAP + 12'(ci), cyc, cyc + APPEND_LAG);
            cap_hi = reg_max(A_BUF_CAP + 12'(ci), cyc, cyc + APPEND_LAG);
            if (chg_lo < cap_hi)
              cap_drop_sure = 0;
            if (chg_hi >= cap_lo)
              cap_accept_sure = 0;
          end
      end else begin
        cap_drop_sure = 0;
        cap_accept_sure = 0;
      end

      drop_sure = limit_drop || cap_drop_sure;
      accept_sure = limit_accept && cap_accept_sure;
    endfunction

    function void ev_enqueue(logic [103:0] tuple, int b, int len, int ifc);
      packet  p;
      flow_rec f;
      int     fid;
      int     lif;
      int     acc;
      int     pend;
      int     other_lif;
      bit     surely_held;
      bit     surely_empty;
      bit     drop_sure;
      bit     accept_sure;
      bit     other_held;
      bit     other_empty;
      bit     other_drop;
      bit     other_accept;

      if (owner[b] != BUF_RX)
        fail($sformatf("bench enqueued buffer %0d that it does not hold", b));
      owner[b] = BUF_QUEUED;
      enq_count[ifc]++;

      if (reg_written_in(A_SEED + ifc, cyc - APPEND_LAG, cyc + APPEND_LAG))
        fail("bench error: enqueue inside a SEED write window");
      fid = flow_of(reg_cur[A_SEED + ifc], tuple);
      f = flows[fid];

      p = new();
      p.buf_index = b;
      p.len = len;
      p.ifc = ifc;
      p.flow = fid;
      p.seq = seq_next++;
      p.arrival = cyc;
      p.ts_lo = time_lo(cyc);
      p.ts_hi = time_hi(cyc + 1);
      p.bypassed = 0;
      p.outcome = 0;
      p.out_lo = 0;
      p.out_cyc = 0;
      by_buf[b] = p;

      // An interface cannot reach its cap while every buffer out of the free
      // list together stays below it, and then its charge needs no tally
      queued_all = NUM_BUFS - free_count();
      tally_done = 0;
      acc = 0;
      pend = 0;
      foreach (f.queue[k])
        if (f.queue[k].status == PKT_ACC)
          acc++;
        else if (f.queue[k].status == PKT_PEND && !f.queue[k].bypassed)
          pend++;

      // An interface that starts to run within the window of the decision
      // could change a sure outcome, so the outcome depends on its quiet flag
      view = quiet;
      classify(f, ifc, acc, pend, drop_sure, accept_sure, surely_held, surely_empty, lif);
      if (drop_sure || accept_sure)
        for (int i = 0; i < NUM_IFS; i++)
          if (quiet[i]) begin
            view = quiet;
            view[i] = 0;
            classify(f, ifc, acc, pend, other_drop, other_accept, other_held, other_empty, other_lif);
            if (other_drop != drop_sure || other_accept != accept_sure || other_held != surely_held)
              depends_at[i] = cyc;
          end
      view = quiet;
      if (accept_sure && surely_empty && quiet[ifc])
        depends_at[ifc] = cyc;

      if (drop_sure) begin
        p.status = PKT_EXPDROP;
        pending.push_back(p);
        note($sformatf("enqueue buf %0d flow %0d if %0d: tail drop expected", b, fid, ifc));
        return;
      end

      if (f.queue.size() == 0)
        f.head_since = cyc;
      f.queue.push_back(p);
      if (accept_sure) begin
        p.status = PKT_ACC;
        link_arrival(f, p, surely_held, surely_empty);
        note($sformatf("enqueue buf %0d flow %0d if %0d: accepted", b, fid, ifc));
      end else begin
        p.status = PKT_PEND;
        pending.push_back(p);
        go_loose(ifc, "arrival outcome open");
        if (lif >= 0)
          go_loose(lif, "arrival outcome open");
        note($sformatf("enqueue buf %0d flow %0d if %0d: outcome open", b, fid, ifc));
      end
    endfunction

    // List effect of an accepted arrival
    function void link_arrival(flow_rec f, packet p, bit surely_held, bit surely_empty);
      int k;
      int in_round;
      k = p.ifc;
      if (surely_held && f.queue.size() > 1) begin
        return;
      end
      if (!surely_empty || !quiet[k]) begin
        go_loose(k, "arrival links a flow while the interface runs");
        f.state = FL_NEW;
        f.list_if = k;
        f.deficit_known = 0;
        return;
      end
      in_round = 0;
      if (f.state == FL_OLDEMPTY || f.state == FL_UNKNOWN) begin
        if (f.tag_if == k)
          in_round = within_round(f, k);
      end
      if (in_round == 2 || (in_round == 1 && !f.deficit_known)) begin
        go_loose(k, "old-empty re-arrival at an undecided round");
        f.state = FL_NEW;
        f.list_if = k;
        f.deficit_known = 0;
        return;
      end
      if (in_round == 1) begin
        f.state = FL_OLD;
        f.list_if = k;
        if (f.deficit <= 0) begin
          f.deficit += int'(reg_cur[A_QUANTUM + k]);
          if (f.deficit <= 0)
            f.deficit = 1;
        end
        if (exact[k])
          old_list[k].push_back(f.id);
        note($sformatf("flow %0d relinked at the old tail of %0d, deficit %0d", f.id, k, f.deficit));
      end else begin
        f.state = FL_NEW;
        f.list_if = k;
        f.deficit = int'(reg_cur[A_QUANTUM + k]);
        f.deficit_known = 1;
        if (exact[k])
          new_list[k].push_back(f.id);
      end
    endfunction

    // 1 in_round the tagged round, 0 past it, 2 undecided between readings
    function int within_round(flow_rec f, int k);
      int yes;
      int no;
      yes = 0;
      no = 0;
      for (int r = 0; r < NUM_READS; r++) begin
        if (f.tag_known) begin
          if (f.tag_round[r] == round[k][r])
            yes++;
          else
            no++;
        end else begin
          if (round[k][r] == base_round[k][r])
            yes++;
          else
            no++;
        end
      end
      if (no == 0)
        return f.tag_known ? 1 : 2;
      if (yes == 0)
        return 0;
      return 2;
    endfunction

    // ------------------------------------------------------------------------
    // Exact and loose tracking of the lists
    // ------------------------------------------------------------------------

    // An interface that starts to run while an arrival is still on its way
    // to its flow may serve that flow first, or change the charge that the
    // arrival is judged against, so its order and those outcomes are open
    function void wake(int i);
      if (cyc - depends_at[i] > APPEND_LAG)
        return;
      go_loose(i, "interface started with an arrival in flight");
      reopen_recent();
    endfunction

    function void go_loose(int i, string why);
      if (i < 0 || !exact[i])
        return;
      exact[i] = 0;
      note($sformatf("interface %0d order no longer predicted: %s", i, why));
    endfunction

    function void try_resync(int i);
      if (exact[i])
        return;
      foreach (pending[k])
        if (pending[k].status == PKT_PEND)
          return;
      foreach (flows[f])
        if (flows[f].queue.size() != 0 && head_if(flows[f]) == i)
          return;
      exact[i] = 1;
      new_list[i].delete();
      old_list[i].delete();
      for (int r = 0; r < NUM_READS; r++) begin
        base_round[i][r] = round[i][r];
        marker[i][r] = -1;
      end
      foreach (flows[f])
        if ((flows[f].state == FL_OLDEMPTY || flows[f].state == FL_UNKNOWN) && flows[f].tag_if == i) begin
          flows[f].state = FL_UNKNOWN;
          flows[f].tag_known = 0;
        end
      note($sformatf("interface %0d order predicted again", i));
    endfunction

    // ------------------------------------------------------------------------
    // Per-cycle work: flows waiting on a late outcome, closed report windows
    // ------------------------------------------------------------------------

    function void tick(longint c);
      cyc = c;
      for (int k = 0; k < blocked_list.size(); k++) begin
        flow_rec f;
        f = flows[blocked_list[k]];
        if (!f.blocked) begin
          blocked_list.delete(k);
          k--;
        end else if (cyc - f.blocked_since > REORDER_LAG) begin
          packet q;
          q = first_open(f);
          f.blocked = 0;
          blocked_list.delete(k);
          k--;
          if (q != null && q.status == PKT_PEND)
            q.bypassed = 1;
          else if (q != null) begin
            fail($sformatf("flow %0d: a later packet left the block, buffer %0d (enqueued at %0d) did not",
                           f.id, q.buf_index, q.arrival));
            remove_from_flow(q);
            q.status = PKT_DONE;
          end
          advance_flow(f);
        end
      end
      while (pending.size() != 0 && pending[0].arrival + REPORT_LAG < cyc) begin
        packet p;
        p = pending.pop_front();
        if (p.status == PKT_EXPDROP) begin
          fail($sformatf("no tail-drop report for buffer %0d (flow %0d, if %0d, enqueued at %0d)",
                         p.buf_index, p.flow, p.ifc, p.arrival));
          owner[p.buf_index] = BUF_FREE;
          freed.push_back(p.buf_index);
          freed_at[p.buf_index] = cyc;
        end else if (p.status == PKT_PEND) begin
          if (p.bypassed)
            fail($sformatf("buffer %0d of flow %0d was passed by a later packet and never dropped",
                           p.buf_index, p.flow));
          p.status = PKT_ACC;
          try_resync(p.ifc);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Drop reports, and outcomes taken in flow order
    // ------------------------------------------------------------------------

    function void ev_drop(int b, int len, int ifc, bit head, longint c_lo);
      packet p;
      p = by_buf[b];
      if (p == null || owner[b] != BUF_QUEUED) begin
        fail($sformatf("%s drop of buffer %0d, which is not queued", head ? "head" : "tail", b));
        return;
      end
      if (p.len != len || p.ifc != ifc)
        fail($sformatf("drop of buffer %0d reports len %0d if %0d, enqueued with len %0d if %0d",
                       b, len, ifc, p.len, p.ifc));
      if (head) begin
        head_count[p.ifc]++;
        if (p.status == PKT_EXPDROP || p.outcome != 0) begin
          fail($sformatf("head drop of buffer %0d, which was not queued in its flow", b));
          return;
        end
        p.outcome = 1;
        p.out_lo = (c_lo > p.arrival) ? c_lo : p.arrival;
        p.out_cyc = cyc;
        free_buffer(b, "head drop");
        advance_flow(flows[p.flow]);
      end else begin
        tail_count[p.ifc]++;
        if (p.status == PKT_ACC)
          fail($sformatf("tail drop of buffer %0d, which had to be accepted (flow %0d, if %0d)",
                         b, p.flow, p.ifc));
        else if (p.status != PKT_PEND && p.status != PKT_EXPDROP)
          fail($sformatf("tail drop of buffer %0d in state %s", b, p.status.name()));
        if (cyc > p.arrival + REPORT_LAG)
          fail($sformatf("tail drop of buffer %0d reported %0d cycles after its arrival", b, cyc - p.arrival));
        remove_from_flow(p);
        flows[p.flow].head_since = cyc;
        foreach (pending[k])
          if (pending[k] == p) begin
            pending.delete(k);
            break;
          end
        p.status = PKT_DONE;
        free_buffer(b, "tail drop");
        advance_flow(flows[p.flow]);
        try_resync(p.ifc);
      end
    endfunction

    function void remove_from_flow(packet p);
      flow_rec f;
      f = flows[p.flow];
      foreach (f.queue[k])
        if (f.queue[k] == p) begin
          f.queue.delete(k);
          return;
        end
    endfunction

    function packet first_open(flow_rec f);
      foreach (f.queue[k])
        if (!f.queue[k].bypassed)
          return f.queue[k];
      return null;
    endfunction

    // Outcomes are applied in flow order, since the drop port and deq_* may
    // show the packets of one serve a few cycles apart
    function void advance_flow(flow_rec f);
      packet q;
      bit    later;
      forever begin
        q = first_open(f);
        if (q == null)
          break;
        if (q.outcome == 0) begin
          later = 0;
          foreach (f.queue[k])
            if (f.queue[k].outcome != 0)
              later = 1;
          if (later && !f.blocked) begin
            f.blocked = 1;
            f.blocked_since = cyc;
            blocked_list.push_back(f.id);
          end
          break;
        end
        f.blocked = 0;
        f.head_since = cyc;
        while (f.queue[0] != q)
          void'(f.queue.pop_front());
        void'(f.queue.pop_front());
        if (q.status == PKT_PEND) begin
          q.status = PKT_ACC;
          foreach (pending[k])
            if (pending[k] == q) begin
              pending.delete(k);
              break;
            end
        end
        q.status = PKT_DONE;
        if (q.outcome == 1)
          apply_head_drop(f, q);
        else
          apply_delivery(f, q);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Head drops and deliveries
    // ------------------------------------------------------------------------

    function void apply_head_drop(flow_rec f, packet p);
      int nxt;
      if (f.group.size() == 0) begin
        f.group_first = p.out_lo;
        f.group_last = p.out_cyc;
        f.group_if = p.ifc;
        check_serve_head(f, p.ifc, "head drop");
      end
      if (p.out_lo < f.group_first)
        f.group_first = p.out_lo;
      if (p.out_cyc > f.group_last)
        f.group_last = p.out_cyc;
      if (f.group.size() >= 3)
        fail($sformatf("fourth head drop in one delivery on flow %0d (buffer %0d)", p.flow, p.buf_index));
      f.group.push_back(p);
      nxt = head_if(f);
      if (nxt < 0)
        close_serve(f, null, END_EMPTY, f.group_first, f.group_last);
      else if (nxt != f.group_if)
        close_serve(f, null, END_SWITCH, f.group_first, f.group_last);
    endfunction

    function void ev_deliver(int b, int len, int ifc, longint c_lo);
      packet p;
      p = by_buf[b];
      deliver_count[ifc]++;
      if (p == null || owner[b] != BUF_QUEUED || p.status == PKT_EXPDROP || p.outcome != 0) begin
        fail($sformatf("delivery of buffer %0d, which is not queued", b));
        return;
      end
      if (p.len != len || p.ifc != ifc)
        fail($sformatf("delivery of buffer %0d with len %0d if %0d, enqueued with len %0d if %0d",
                       b, len, ifc, p.len, p.ifc));
      p.outcome = 2;
      p.out_lo = (c_lo > p.arrival) ? c_lo : p.arrival;
      p.out_cyc = cyc;
      owner[b] = BUF_TX;
      by_buf[b] = null;
      advance_flow(flows[p.flow]);
    endfunction

    function void apply_delivery(flow_rec f, packet p);
      if (f.group.size() == 0) begin
        f.group_first = p.out_lo;
        f.group_last = p.out_cyc;
        f.group_if = p.ifc;
        check_serve_head(f, p.ifc, "delivery");
      end else if (f.group_if != p.ifc)
        fail($sformatf("delivery of buffer %0d for interface %0d closes a serve of interface %0d",
                       p.buf_index, p.ifc, f.group_if));
      if (p.out_lo < f.group_first)
        f.group_first = p.out_lo;
      if (p.out_cyc > f.group_last)
        f.group_last = p.out_cyc;
      close_serve(f, p, END_DELIVER, f.group_first, f.group_last);
    endfunction

    // Exact order: the served flow heads the new list, or the old list
    function void check_serve_head(flow_rec f, int i, string what);
      int expected;
      if (!exact[i])
        return;
      expected = -1;
      if (new_list[i].size() != 0)
        expected = new_list[i][0];
      else if (old_list[i].size() != 0)
        expected = old_list[i][0];
      drr_checked[i]++;
      if (expected != f.id) begin
        fail($sformatf("%s on interface %0d from flow %0d, expected flow %0d (new %p, old %p)",
                       what, i, f.id, expected, new_list[i], old_list[i]));
        go_loose(i, "order mismatch");
      end
    endfunction

    // ------------------------------------------------------------------------
    // End of one serve: CoDel check, then the list update
    // ------------------------------------------------------------------------

    function void close_serve(flow_rec f, packet delivered, serve_end_e how, longint c_first, longint c_last);
      packet pk [$];
      int    last [$];
      longint c_lo;
      longint nlo;
      longint nhi;
      int    sif;

      sif = f.group_if;
      foreach (f.group[k])
        pk.push_back(f.group[k]);
      if (delivered != null)
        pk.push_back(delivered);
      else if (how == END_SWITCH)
        foreach (f.queue[k])
          if (!f.queue[k].bypassed) begin
            pk.push_back(f.queue[k]);
            break;
          end

      c_lo = c_first;
      nlo = time_lo(c_lo);
      nhi = time_hi(c_last);

      foreach (pk[m])
        last.push_back(last_code(f, pk, m, c_lo, c_last));

      codel_search(f, pk, last, f.group.size(), how, sif, nlo, nhi, c_lo, c_last);
      note($sformatf("serve flow %0d if %0d: %0d drops, %s, time %0d..%0d, %0d states, %s%s", f.id, sif,
                     f.group.size(), how.name(), nlo, nhi, f.cand.size(), codel_text(f.cand[0]),
                     f.cand.size() > 1 ? {" | ", codel_text(f.cand[1])} : ""));

      f.group.delete();
      f.last_lo = nlo;
      f.last_hi = nhi;

      if (how == END_DELIVER)
        drr_update(f, delivered);
      else
        drr_switch(f, sif);
    endfunction

    // 1 when the packet was surely the last of its flow at its judgement,
    // 0 when a later accepted packet was surely there, 2 when either
    function int last_code(flow_rec f, packet pk [$], int m, longint c_lo, longint c_hi);
      bit maybe;
      maybe = 0;
      for (int k = m + 1; k < pk.size(); k++)
        if (pk[k].arrival + APPEND_LAG < c_lo)
          return 0;
        else
          maybe = 1;
      foreach (f.queue[k]) begin
        if (f.queue[k].bypassed || f.queue[k] == pk[pk.size() - 1])
          continue;
        if (f.queue[k].arrival >= c_hi)
          continue;
        if (f.queue[k].status == PKT_ACC && f.queue[k].arrival + APPEND_LAG < c_lo)
          return 0;
        maybe = 1;
      end
      return maybe ? 2 : 1;
    endfunction

    // ------------------------------------------------------------------------
    // CoDel search over the candidate states of a flow
    // ------------------------------------------------------------------------

    function bit choose();
      bit v;
      v = choice_mask[choice_used];
      choice_used++;
      return v;
    endfunction

    // 1 true, 0 false, else a choice
    function bit pick3(int v);
      if (v == 2)
        return choose();
      return v[0];
    endfunction

    function int spacing(codel_params_t p, int count);
      int c;
      int sh;
      c = count;
      sh = 0;
      while (c >= 64) begin
        c = c >> 2;
        sh++;
      end
      if (c < 1)
        c = 1;
      return p.law[c - 1] >> sh;
    endfunction

    // now >= x, with now in [nlo, nhi] and x in [xlo, xlo + xw]
    function int time_ge(longint nlo, longint nhi, longint xlo, longint xw);
      longint dmin;
      longint w;
      w = (nhi - nlo) + xw;
      if (w >= TIME_LEAD)
        return 2;
      dmin = tdiff(nlo, xlo + xw);
      if (dmin >= 0 && dmin + w < TIME_AHEAD)
        return 1;
      if (dmin + w < 0)
        return 0;
      return 2;
    endfunction

    // Judge one packet; returns ok_to_drop
    function bit judge(ref codel_t s, input packet p, input int last, input codel_params_t par,
                       input longint nlo, input longint nhi);
      longint slo;
      longint shi;
      int     below;
      bit     good;
      slo = nlo - p.ts_hi;
      shi = nhi - p.ts_lo;
      if (slo < 0)
        slo = 0;
      if (shi < slo)
        shi = slo;
      if (slo / TIME_RANGE != shi / TIME_RANGE)
        below = 2;
      else if (tmod(shi) < par.target)
        below = 1;
      else if (tmod(slo) >= par.target)
        below = 0;
      else
        below = 2;
      if (below == 1 || last == 1)
        good = 1;
      else if (below == 0 && last == 0)
        good = 0;
      else
        good = choose();
      if (good) begin
        s.fa_set = 0;
        return 0;
      end
      if (!s.fa_set) begin
        s.fa_set = 1;
        s.fa = tmod(nlo + par.interval);
        s.fa_w = nhi - nlo;
        return 0;
      end
      return pick3(time_ge(nlo, nhi, s.fa, s.fa_w));
    endfunction

    // Background pass: stale flag over the idle span since the last serve.
    // INTERVAL may have changed during the span, so each value is taken over
    // the cycles in which it surely, or possibly, was in force.
    function void stale_update(ref codel_t s, input flow_rec f, input longint nlo, input longint nhi);
      longint need;
      longint from;
      longint sure_run;
      longint maybe_run;
      longint run;
      longint lo;
      longint hi;
      int     last;
      if (s.dropping || s.stale)
        return;
      if (s.dn_w >= TIME_LEAD) begin
        if (s.count - s.lastcount > 1)
          s.stale = choose();
        return;
      end
      need = (SWEEP_VISIT + 2 * unit + 64 + unit - 1) / unit;
      sure_run = 0;
      maybe_run = 0;
      last = interval_value.size() - 1;
      foreach (interval_value[k]) begin
        from = 16 * longint'(interval_value[k]);

        if (interval_sure[k] >= 0) begin
          lo = time_hi(interval_sure[k]) + 1;
          if (lo < f.last_hi)
            lo = f.last_hi;
          hi = nlo;
          if (k < last && time_lo(interval_from[k + 1]) - 1 < hi)
            hi = time_lo(interval_from[k + 1]) - 1;
          run = offset_run(lo, hi, s.dn, from + s.dn_w, TIME_AHEAD);
          if (run > sure_run)
            sure_run = run;
        end

        lo = time_lo(interval_from[k]);
        if (lo < f.last_lo)
          lo = f.last_lo;
        hi = nhi;
        if (k < last && interval_sure[k + 1] >= 0 && time_hi(interval_sure[k + 1]) < hi)
          hi = time_hi(interval_sure[k + 1]);
        maybe_run += offset_run(lo, hi, s.dn, from, TIME_AHEAD + s.dn_w);
      end
      if (sure_run >= need)
        s.stale = 1;
      else if (maybe_run > 0)
        s.stale = choose();
    endfunction

    // One serve under the CoDel rules, with the stated choices
    function void serve_sim(input codel_t s0, input flow_rec f, input packet pk [$], input int last [$],
                            input int sif, input codel_params_t par, input longint nlo, input longint nhi,
                            output codel_t s, output int drops, output serve_end_e how);
      bit ok;
      int delta;
      int age_ok;
      longint dmin;
      longint w;

      s = s0;
      drops = 0;
      how = END_DELIVER;
      sim_previous = 0;
      sim_stale = 0;
      stale_update(s, f, nlo, nhi);
      if (pk.size() == 0) begin
        drops = 99;
        return;
      end
      ok = judge(s, pk[0], last[0], par, nlo, nhi);

      if (s.dropping) begin
        if (!ok)
          s.dropping = 0;
        while (s.dropping && pick3(time_ge(nlo, nhi, s.dn, s.dn_w))) begin
          if (drops == 3)
            break;
          drops++;
          if (s.count < COUNT_MAX)
            s.count++;
          if (drops >= pk.size()) begin
            how = END_EMPTY;
            return;
          end
          if (pk[drops].ifc != sif) begin
            if (choose()) begin
              ok = judge(s, pk[drops], last[drops], par, nlo, nhi);
              if (!ok)
                s.dropping = 0;
            end
            how = END_SWITCH;
            return;
          end
          ok = judge(s, pk[drops], last[drops], par, nlo, nhi);
          if (!ok)
            s.dropping = 0;
          else
            s.dn = tmod(s.dn + spacing(par, s.count));
        end
      end else if (ok) begin
        drops = 1;
        if (pk.size() < 2) begin
          how = END_EMPTY;
          return;
        end
        if (pk[1].ifc != sif) begin
          how = END_SWITCH;
          if (choose())
            void'(judge(s, pk[1], last[1], par, nlo, nhi));
        end else
          void'(judge(s, pk[1], last[1], par, nlo, nhi));
        s.dropping = 1;
        delta = s.count - s.lastcount;
        w = (nhi - nlo) + s.dn_w;
        dmin = tdiff(nlo, s.dn + s.dn_w);
        if (w >= TIME_LEAD)
          age_ok = 2;
        else if (dmin + w < 16 * longint'(par.interval))
          age_ok = 1;
        else if (dmin >= 16 * longint'(par.interval) && dmin + w < TIME_AHEAD)
          age_ok = 0;
        else
          age_ok = 2;
        if (delta > 1 && pick3(age_ok)) begin
          if (s.stale) begin
            s.count = 1;
            sim_stale = 1;
          end else begin
            s.count = delta;
            sim_previous = 1;
          end
        end else
          s.count = 1;
        s.dn = tmod(nlo + spacing(par, s.count));
        s.dn_w = nhi - nlo;
        s.lastcount = s.count;
        s.stale = 0;
      end
    endfunction

    function void params_for(longint c_lo, longint c_hi, bit use_prev, output codel_params_t p);
      logic [11:0] a;
      p.target = use_prev && reg_written_in(A_TARGET, c_lo, c_hi) ? int'(reg_prev[A_TARGET]) : int'(reg_cur[A_TARGET]);
      p.interval = use_prev && reg_written_in(A_INTERVAL, c_lo, c_hi) ? int'(reg_prev[A_INTERVAL]) : int'(reg_cur[A_INTERVAL]);
      for (int n = 0; n < 64; n++) begin
        a = A_LAW + 12'(n);
        p.law[n] = use_prev && reg_written_in(a, c_lo, c_hi) ? int'(reg_prev[a]) : int'(reg_cur[a]);
      end
    endfunction

    function bit params_open(longint c_lo, longint c_hi);
      if (reg_written_in(A_TARGET, c_lo, c_hi) || reg_written_in(A_INTERVAL, c_lo, c_hi))
        return 1;
      for (int n = 0; n < 64; n++)
        if (reg_written_in(A_LAW + 12'(n), c_lo, c_hi))
          return 1;
      return 0;
    endfunction

    function void codel_search(flow_rec f, packet pk [$], int last [$], int obs_drops, serve_end_e obs_how,
                               int sif, longint nlo, longint nhi, longint c_lo, longint c_hi);
      codel_t        next [$];
      codel_t        s;
      codel_params_t par;
      int            drops;
      serve_end_e    how;
      int            bits;
      bit            dup;
      int            variants;
      string         seen;
      int            hits;
      int            previous;
      int            stale;

      variants = params_open(c_lo, c_hi) ? 2 : 1;
      seen = "";
      hits = 0;
      previous = 0;
      stale = 0;
      foreach (f.cand[ci]) begin
        for (int v = 0; v < variants; v++) begin
          params_for(c_lo, c_hi, v == 1, par);
          bits = 0;
          for (int unsigned mask = 0; mask < (32'd1 << bits) || mask == 0; mask++) begin
            choice_mask = mask;
            choice_used = 0;
            serve_sim(f.cand[ci], f, pk, last, sif, par, nlo, nhi, s, drops, how);
            if (choice_used > bits)
              bits = choice_used;
            if (bits > 14)
              bits = 14;
            if (seen.len() < 200)
              seen = {seen, $sformatf(" %0d%s", drops, how == END_DELIVER ? "" : how == END_SWITCH ? "s" : "e")};
            if (drops != obs_drops || how != obs_how)
              continue;
            hits++;
            previous += sim_previous;
            stale += sim_stale;
            dup = 0;
            foreach (next[k])
              if (codel_same(next[k], s)) begin
                dup = 1;
                break;
              end
            if (!dup)
              next.push_back(s);
          end
        end
      end
      if (next.size() == 0) begin
        fail($sformatf("CoDel: flow %0d made %0d head drops (%s) at time %0d..%0d; the model allows%s (state %s)",
                       f.id, obs_drops, obs_how.name(), nlo, nhi, seen, codel_text(f.cand[0])));
        // keep going from the candidates as they were
        return;
      end
      if (next.size() > MAX_CANDIDATES) begin
        fail($sformatf("CoDel: flow %0d has %0d open states, more than the model follows", f.id, next.size()));
        next = next[0:MAX_CANDIDATES - 1];
      end
      f.cand = next;
      if (hits > 0 && previous == hits)
        restarts_previous++;
      if (hits > 0 && stale == hits)
        restarts_stale++;
      serves++;
      if (next.size() == 1)
        serves_exact++;
    endfunction

    function string codel_text(codel_t s);
      return $sformatf("fa %0d%s+%0d dn %0d+%0d count %0d last %0d dropping %0d stale %0d",
                       s.fa, s.fa_set ? "" : "(unset)", s.fa_w, s.dn, s.dn_w, s.count, s.lastcount,
                       s.dropping, s.stale);
    endfunction

    function void codel_dump(int fid);
      foreach (flows[fid].cand[k])
        $display("  flow %0d CoDel state %0d: %s", fid, k, codel_text(flows[fid].cand[k]));
    endfunction

    // Highest drop count the flow can hold now
    function int codel_count_max(int fid);
      int m;
      m = 0;
      foreach (flows[fid].cand[k])
        if (flows[fid].cand[k].count > m)
          m = flows[fid].cand[k].count;
      return m;
    endfunction

    // Dropping in every state the model holds
    function bit codel_dropping(int fid);
      foreach (flows[fid].cand[k])
        if (!flows[fid].cand[k].dropping)
          return 0;
      return 1;
    endfunction

    function int codel_count_min(int fid);
      int m;
      m = COUNT_MAX + 1;
      foreach (flows[fid].cand[k])
        if (flows[fid].cand[k].count < m)
          m = flows[fid].cand[k].count;
      return m;
    endfunction

    // ------------------------------------------------------------------------
    // Deficit round robin after a delivery
    // ------------------------------------------------------------------------

    function int list_remove(ref int q [$], input int fid);
      foreach (q[k])
        if (q[k] == fid) begin
          q.delete(k);
          return 1;
        end
      return 0;
    endfunction

    function void drr_update(flow_rec f, packet p);
      int  i;
      int  j;
      bit  from_old;
      bit  old_empty_before;
      int  tail_before;
      int  tail_after;
      longint round_before [NUM_READS];
      bit  adv [NUM_READS];
      int  next_if;
      bit  is_exact;

      i = p.ifc;
      is_exact = exact[i];
      from_old = is_exact && new_list[i].size() == 0;
      old_empty_before = old_list[i].size() == 0;
      tail_before = old_empty_before ? -1 : old_list[i][old_list[i].size() - 1];
      f.deficit -= p.len;
      next_if = head_if(f);

      if (is_exact) begin
        if (new_list[i].size() != 0 && new_list[i][0] == f.id)
          void'(new_list[i].pop_front());
        else if (old_list[i].size() != 0 && old_list[i][0] == f.id)
          void'(old_list[i].pop_front());
      end

      if (next_if < 0) begin
        // case 1: empty
        if (is_exact && !from_old) begin
          f.state = FL_OLDEMPTY;
          f.tag_if = i;
          f.tag_known = 1;
        end else if (is_exact) begin
          f.state = FL_IDLE;
        end else begin
          f.state = FL_UNKNOWN;
          f.tag_if = i;
          f.tag_known = 0;
        end
      end else if (next_if != i) begin
        // case 2: head for another interface
        j = next_if;
        if (f.deficit <= 0)
          f.deficit_known = 0;
        f.state = FL_OLD;
        f.list_if = j;
        if (exact[j] && quiet[j])
          old_list[j].push_back(f.id);
        else
          go_loose(j, "a flow moved in from another interface");
      end else if (f.deficit <= 0) begin
        // case 3: refill once and rotate
        f.deficit += int'(reg_cur[A_QUANTUM + i]);
        if (reg_written_in(A_QUANTUM + i, cyc - DECIDE_LAG, cyc))
          f.deficit_known = 0;
        if (f.deficit <= 0)
          f.deficit = 1;
        f.state = FL_OLD;
        if (is_exact) begin
          if (!f.deficit_known)
            go_loose(i, "deficit unknown at a refill");
          old_list[i].push_back(f.id);
        end
      end else begin
        // case 4: stays at the head
        if (is_exact) begin
          if (from_old)
            old_list[i].push_front(f.id);
          else
            new_list[i].push_front(f.id);
        end
      end

      if (!is_exact) begin
        try_resync(i);
        return;
      end

      // rounds, under every reading of the round rule
      tail_after = old_list[i].size() == 0 ? -1 : old_list[i][old_list[i].size() - 1];
      for (int r = 0; r < NUM_READS; r++) begin
        round_before[r] = round[i][r];
        adv[r] = 0;
        if (old_empty_before)
          adv[r] = 1;
        else if (from_old && marker[i][r] == f.id)
          adv[r] = 1;
        else if (from_old && marker[i][r] < 0)
          adv[r] = 1;
        if (adv[r]) begin
          round[i][r]++;
          marker[i][r] = r[0] ? tail_before : tail_after;
        end
      end
      if (next_if < 0 && !from_old)
        for (int r = 0; r < NUM_READS; r++)
          f.tag_round[r] = r[1] ? round_before[r] : round[i][r];
    endfunction

    // A serve that ended without a delivery: the flow's head moved on
    function void drr_switch(flow_rec f, int i);
      int j;
      j = head_if(f);
      if (exact[i]) begin
        void'(list_remove(new_list[i], f.id));
        void'(list_remove(old_list[i], f.id));
      end
      go_loose(i, "serve ended by head drops");
      if (j < 0) begin
        f.state = FL_UNKNOWN;
        f.tag_if = i;
        f.tag_known = 0;
        try_resync(i);
        return;
      end
      f.state = FL_OLD;
      f.list_if = j;
      if (f.deficit <= 0)
        f.deficit_known = 0;
      if (exact[j] && quiet[j] && f.deficit_known)
        old_list[j].push_back(f.id);
      else
        go_loose(j, "a flow moved in by head drops");
    endfunction

  endclass

endpackage
