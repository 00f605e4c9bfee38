package kudu_tb_pkg;

  import kudu_pkg::*;

  localparam int MODE_DIRECTED = 0;
  localparam int MODE_RANDOM   = 1;
  localparam int MODE_WORKLOAD = 2;

  localparam int VIA_ANY    = 0;
  localparam int VIA_DIRECT = 1;
  localparam int VIA_L2     = 2;

  localparam int EXPECT_ANY   = 0;
  localparam int EXPECT_GRANT = 1;
  localparam int EXPECT_RETRY = 2;

  localparam int HOST_ENTRIES    = 24; // tracker indices 0 to 23, then one internal entry a bank
  localparam int TRACKER_ENTRIES = 32;

  // RECORDS
  typedef struct {
    bit        live;
    bit        sent;         // transferred on lnk_snp
    longint    line;
    bit [1:0]  op;
    longint    sent_cycle;
    bit [3:0]  seen;         // tag states seen while in flight, one bit per state
    bit        to_l2;
    int        trk;
    bit        data_ok;
    int        buf_line;
    bit        l2_answered;
    bit [1:0]  expect_res;
    int        wait_upgrade; // L2 ID of a granted upgrade the snoop must wait for, or -1
    int        exp_res;      // directed: -1 any
    int        exp_via;
    bit        probe;        // counts for the miss latency
    bit        lost_record;
  } host_snoop_t;

  typedef struct {
    bit        live;
    bit        sent;         // transferred on l2_req
    longint    line;
    bit        op;
    longint    sent_cycle;
    bit        req_seen;
    longint    req_cycle;    // lnk_req transfer
    int        upgrade_id;
    longint    grant_cycle;  // host grant transfer, -1 before
    bit [1:0]  host_state;
    bit        touched;      // a snoop met it where either outcome is allowed
    bit        company;      // another upgrade to its set was live with it
    bit        overtaken;    // a snoop that had to wait for it went ahead
    bit        must_retry;
    string     why;
    int        outcome;
  } l2_upgrade_t;

  typedef struct {
    longint    due;
    bit [6:0]  upgrade_id;
    bit [1:0]  state;
    longint    line;
    int        l2_id;        // -1 for an injected grant
    bit [31:0] raw;
    bit        held;
    bit        bypass;       // offered even with a snoop to the line open
  } grant_item_t;

  // One use of a buffer line, from its reservation in an l2_snp until its
  // message and both beats have been transferred (or a clean answer).
  typedef struct {
    int        buf_line;
    int        owner;        // 1 host snoop, 2 back-invalidation
    int        snoop_id;
    longint    line;
    bit        answered;
    bit        dirty;
    bit [255:0] data0;
    bit [255:0] data1;
    int        beats_in;
    longint    in_cycle0;
    longint    in_cycle1;
    int        beats_out;
    bit        msg_seen;
    bit        tail;         // the host snoop's flight ends with this data
    longint    tail_sent;
    longint    created;
  } buffer_use_t;

  typedef struct {
    longint    due;
    int        trk;
    bit [1:0]  res;
    bit        stray;
  } l2_rsp_item_t;

  typedef struct {
    longint    due;
    int        buf_line;
    bit        beat;
    bit [255:0] data;
    bit        stray;
  } l2_dat_item_t;

  typedef struct {
    longint    line;
    bit [1:0]  op;
    int        exp_res;
    int        exp_via;
    bit        probe;
    bit        no_credit;
    bit        same_line;    // may follow an open snoop to the same line
  } snoop_item_t;

  typedef struct {
    longint    line;
    bit        op;
    int        outcome;
  } upgrade_item_t;

  class kudu_ref_model;

    // RUN STATE
    longint now;
    int     errors;
    int     max_errors;
    bit     debug;
    bit [3:0] gateway_id;

    // RANDOM NUMBERS
    bit [63:0] rng;

    // KNOBS
    int     mode;
    int     snoop_pct;
    int     upgrade_pct;
    int     miss_pct;
    int     grant_delay_min;
    int     grant_delay_max;
    bit     hold_grants;
    int     l2_delay_min;
    int     l2_delay_max;
    int     l2_drop_pct;
    int     l2_dirty_pct;
    int     l2_interleave_pct;
    int     dirty_snoop_pct;
    int     dirty_share;
    longint pool[$];

    // HOST
    int     credits;
    host_snoop_t snp[256];
    int     snp_by_line[longint];    // oldest open snoop to the line
    int     snp_next[256];           // next snoop to the same line, or -1
    bit     l2_force_dirty;          // the L2 answers the next snoop without data allowed as dirty
    bit     l2_force_res3;           // the L2 answers the next snoop with result 3
    bit     l2_dup_beat0;            // the L2 repeats beat 0 of its next dirty line
    int     last_dup_buf;
    int     last_forced_trk;
    int     live_snoops;
    grant_item_t grant_q[$];
    grant_item_t grant_hold;
    bit     grant_hold_valid;
    snoop_item_t host_snoop_q[$];
    int     forced_grant_state[longint];
    bit [255:0] host_mem[longint];

    // L2
    bit [1:0]   l2_state[longint];
    bit [255:0] l2_data0[longint];
    bit [255:0] l2_data1[longint];
    l2_upgrade_t upg[256];
    int     upg_by_line[longint];
    int     live_upgrades;          // transferred and not answered
    int     id_owner[128];          // upgrade ID index -> L2 ID
    upgrade_item_t l2_upgrade_q[$];
    l2_rsp_item_t l2_rsp_q[$];
    l2_rsp_item_t l2_rsp_hold;
    bit     l2_rsp_hold_valid;
    l2_dat_item_t l2_dat_q[$];
    l2_dat_item_t l2_dat_hold;
    bit     l2_dat_hold_valid;
    longint m_lines[$];             // lines granted M, for the workload

    // TAGS AS SEEN AT THE PORTS
    bit [1:0] tag_state[longint];
    int     set_upgrades[2048];
    int     set_live_upgrades[2048];    // upgrades offered and not answered on l2_gnt
    longint set_upgrade_end[2048];      // l2_gnt transfer of the last upgrade of the set
    int     set_live_snoops[2048];      // snoops offered and not answered on lnk_rsp
    longint set_snoop_end[2048];        // lnk_rsp transfer of the last snoop of the set
    int     set_victims[2048];
    bit     lost_record[longint];
    bit [1:0] workload_set_slots[2048]; // tag[1] values of workload lines in each set, so no victim is needed
    longint freed_slot_line[$];      // workload lines invalidated by a snoop, with the cycle their set slot frees
    longint freed_slot_due[$];
    longint clean_lines[$];          // workload lines the L2 holds in E, oldest grant first
    longint clean_since[$];
    int     clean_age;               // cycles a clean line stays in the L2 before it is dropped and acquired again
    int     dirty_target;            // the workload grants M while fewer dirty lines than this wait for a snoop
    int     dirty_owed;              // M grants chosen and not yet on l2_gnt

    // RANGE FLUSH
    bit     walk_active;             // from the start write's request until done is read
    bit     walk_strict;             // no upgrade victims expected: every BackInvalidate is the walk's
    longint walk_base;
    longint walk_limit;
    longint walk_hits[longint];      // line -> cycle of the walk's BackInvalidate
    longint walk_open[longint];      // walk line whose internal entry is not yet freed
    bit     walk_maybe_victim[longint]; // an upgrade to its set was live at its BackInvalidate
    bit     walk_exempt[longint];    // lines upgraded since the walk started, which may stay tracked
    int     retry_wait_upg[longint]; // line -> upgrade retried with no cause seen yet, which a later BackInvalidate may explain
    longint retry_wait_at[longint];
    int     walk_backinv;

    // TRACKERS AND BUFFER
    int     trk_owner[TRACKER_ENTRIES];
    longint trk_line[TRACKER_ENTRIES];
    int     trk_buf[TRACKER_ENTRIES];
    bit     l2_open[longint];        // line with an l2_snp not yet answered
    longint upg_end[longint];        // alias key -> l2_gnt transfer of its last upgrade
    int     entry_slack;             // cycles after l2_gnt within which the entry may still wait for its tag update read
    longint victim_open[longint];    // victim line -> cycle its BackInvalidate went out
    longint victim_closed[longint];  // victim line -> cycle its internal entry finished
    bit     wb_owed[longint];        // dirty victim whose WriteBack has not been seen
    longint snoop_tail[longint];     // line whose answered snoop still has data to send
    buffer_use_t uses[$];
    int     dat_order[$];
    int     dat_current;            // buffer line whose beat 0 left, or -1
    int     buffer_peak;
    int     buffer_in_use;

    // COUNTS
    int     cnt_snoop;
    int     cnt_snoop_nocredit;
    int     cnt_upgrade;
    int     cnt_retry;
    int     cnt_dirty;
    int     cnt_backinv;
    int     cnt_grants;
    int     cnt_l2_snoops;
    int     cnt_writebacks;
    int     cnt_responses;
    int     cnt_stale_sent;
    int     no_credit_cycles;
    longint round_trip_sum;          // lnk_req transfer to lnk_gnt transfer
    int     round_trip_count;
    int     acquire_latency_min;
    int     acquire_latency_max;
    int     grant_latency_min;
    int     grant_latency_max;
    longint latency_sum;
    int     latency_count;
    int     latency_max;
    int     probe_latency_max;
    int     probe_count;
    int     last_retry_l2_id;
    int     cnt_l2_dirty_lost;       // dirty lines the L2 dropped at core resets
    bit     l2_invalidate_pending;   // a core reset's invalidation has not run yet
    int     l2_rsp_lag;              // extra cycles before each l2_rsp, so data comes first

    function new();
      errors = 0;
      max_errors = 25;
      rng = 64'h9E3779B97F4A7C15;
      now = 0;
      gateway_id = 4'h0;
      mode = MODE_DIRECTED;
      snoop_pct = 0;
      upgrade_pct = 0;
      miss_pct = 30;
      grant_delay_min = 2;
      grant_delay_max = 6;
      hold_grants = 0;
      l2_delay_min = 0;
      l2_delay_max = 4;
      l2_drop_pct = 0;
      l2_dirty_pct = 0;
      l2_interleave_pct = 0;
      dirty_snoop_pct = 30;
      dirty_share = 0;
      entry_slack = 12;
      cnt_l2_dirty_lost = 0;
      l2_invalidate_pending = 0;
      l2_rsp_lag = 0;
      clean_age = 400;
      dirty_target = 48;
      reset_agents();
    endfunction

    // RANDOM NUMBERS
    function void seed(int unsigned value);
      rng = 64'h9E3779B97F4A7C15 ^ {32'h5bd1e995, value};
      if (rng == 0) rng = 1;
      void'(rand32());
      void'(rand32());
    endfunction

    function bit [31:0] rand32();
      rng = rng ^ (rng >> 12);
      rng = rng ^ (rng << 25);
      rng = rng ^ (rng >> 27);
      return 32'((rng * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    function int urange(int lo, int hi);
      if (hi <= lo) return lo;
      return lo + int'(rand32() % (hi - lo + 1));
    endfunction

    function bit chance(int pct);
      return int'(rand32() % 100) < pct;
    endfunction

    function bit [255:0] rand_beat();
      bit [255:0] value;
      for (int i = 0; i < 8; i++) value[32*i +: 32] = rand32();
      return value;
    endfunction

    // ERRORS
    function void fail(string msg);
      errors++;
      if (errors <= max_errors) $display("BENCH ERROR cycle %0d (%0t): %s", now, $time, msg);
    endfunction

    // LINE ADDRESSES
    function longint make_line(int bank, int set, bit [28:0] tag);
      bit [43:0] line;
      line[43:15] = tag;
      line[14:7] = 8'(set);
      line[6:4] = 3'(bank) ^ tag_fold(tag);
      line[3:0] = gateway_id;
      return longint'(line);
    endfunction

    function int bank_of(longint line);
      return int'(bank_hash(44'(line)));
    endfunction

    function int set_of(longint line);
      bit [43:0] l;
      l = 44'(line);
      return int'(l[14:7]);
    endfunction

    function int bankset(longint line);
      return bank_of(line) * 256 + set_of(line);
    endfunction

    // Lines equal in bank, set and tag[7:0] count as one line for waits and Retry.
    function int alias_key(longint line);
      bit [43:0] l;
      l = 44'(line);
      return bankset(line) * 256 + int'(l[22:15]);
    endfunction

    function bit is_alias(longint a, longint b);
      return a != b && alias_key(a) == alias_key(b);
    endfunction

    // An open, transferred host snoop to an alias of the line.
    function bit alias_snoop_open(longint line);
      for (int i = 0; i < 256; i++) if (snp[i].live && snp[i].sent && is_alias(snp[i].line, line)) return 1;
      foreach (snoop_tail[other]) if (is_alias(other, line)) return 1;
      return 0;
    endfunction

    // Lookups that never insert a key (a read of a missing key may create it).
    function int snp_id_of(longint line);
      if (snp_by_line.exists(line)) return snp_by_line[line];
      return -1;
    endfunction

    function int upg_id_of(longint line);
      if (upg_by_line.exists(line)) return upg_by_line[line];
      return -1;
    endfunction

    function bit upgrade_granted(longint line);
      int u;
      u = upg_id_of(line);
      if (u < 0) return 0;
      return upg[u].grant_cycle >= 0;
    endfunction

    function bit [1:0] tag_of(longint line);
      if (tag_state.exists(line)) return tag_state[line];
      return ST_I;
    endfunction

    function bit [1:0] l2_of(longint line);
      if (l2_state.exists(line)) return l2_state[line];
      return ST_I;
    endfunction

    function bit [255:0] mem_of(longint line, bit beat);
      if (host_mem.exists({line[62:0], beat})) return host_mem[{line[62:0], beat}];
      return {8{32'(line) ^ {31'h0, beat} ^ 32'h6b8b4567}};
    endfunction

    function string line_str(longint line);
      return $sformatf("line %011h (bank %0d set %0d)", 44'(line), bank_of(line), set_of(line));
    endfunction

    // AGENT RESET (core reset: the host and the L2 reset their channel state too)
    function void reset_agents();
      credits = 0;
      live_snoops = 0;
      live_upgrades = 0;
      l2_force_dirty = 0;
      l2_force_res3 = 0;
      l2_dup_beat0 = 0;
      last_dup_buf = -1;
      last_forced_trk = -1;
      for (int i = 0; i < 256; i++) begin
        snp_next[i] = -1;
        snp[i].live = 0;
        snp[i].sent = 0;
        upg[i].live = 0;
        upg[i].sent = 0;
      end
      for (int i = 0; i < 128; i++) id_owner[i] = -1;
      for (int i = 0; i < TRACKER_ENTRIES; i++) trk_owner[i] = -1;
      uses.delete();
      l2_open.delete();
      upg_end.delete();
      for (int i = 0; i < 2048; i++) begin
        set_upgrades[i] = 0;
        set_live_upgrades[i] = 0;
        set_upgrade_end[i] = -1000;
        set_live_snoops[i] = 0;
        set_snoop_end[i] = -1000;
        set_victims[i] = 0;
        workload_set_slots[i] = 2'b00;
      end
      snp_by_line.delete();
      upg_by_line.delete();
      grant_q.delete();
      grant_hold_valid = 0;
      l2_rsp_hold_valid = 0;
      l2_dat_hold_valid = 0;
      victim_open.delete();
      victim_closed.delete();
      wb_owed.delete();
      snoop_tail.delete();
      walk_active = 0;
      walk_strict = 0;
      walk_hits.delete();
      walk_open.delete();
      walk_maybe_victim.delete();
      walk_exempt.delete();
      retry_wait_upg.delete();
      retry_wait_at.delete();
      walk_backinv = 0;
      host_snoop_q.delete();
      l2_upgrade_q.delete();
      l2_rsp_q.delete();
      l2_dat_q.delete();
      tag_state.delete();
      lost_record.delete();
      m_lines.delete();
      freed_slot_line.delete();
      freed_slot_due.delete();
      clean_lines.delete();
      clean_since.delete();
      dirty_owed = 0;
      dat_order.delete();
      dat_current = -1;
      buffer_in_use = 0;
      buffer_peak = 0;
      cnt_snoop = 0;
      cnt_snoop_nocredit = 0;
      cnt_upgrade = 0;
      cnt_retry = 0;
      cnt_dirty = 0;
      cnt_backinv = 0;
      cnt_grants = 0;
      cnt_stale_sent = 0;
      cnt_l2_snoops = 0;
      cnt_writebacks = 0;
      cnt_responses = 0;
      latency_sum = 0;
      latency_count = 0;
      latency_max = 0;
      probe_latency_max = 0;
      probe_count = 0;
      last_retry_l2_id = -1;
    endfunction

    // The L2 invalidates every host line of this gateway's range in both
    // slices at a core reset. Dirty data there is lost, and the L2 reports
    // that to the system, not to the gateway.
    function void l2_invalidate_range(bit [3:0] id);
      longint lines[$];
      foreach (l2_state[line]) if (line[3:0] == id) lines.push_back(line);
      foreach (lines[i]) begin
        if (l2_state[lines[i]] == ST_M) cnt_l2_dirty_lost++;
        l2_state.delete(lines[i]);
        if (l2_data0.exists(lines[i])) l2_data0.delete(lines[i]);
        if (l2_data1.exists(lines[i])) l2_data1.delete(lines[i]);
      end
      l2_invalidate_pending = 0;
    endfunction

    // TAG STATE AS SEEN AT THE PORTS
    function void set_tag(longint line, bit [1:0] state);
      if (state == ST_I) begin
        if (tag_state.exists(line)) tag_state.delete(line);
      end else begin
        tag_state[line] = state;
      end
      if (snp_by_line.exists(line)) begin
        int id;
        id = snp_by_line[line];
        while (id >= 0) begin
          if (snp[id].sent) snp[id].seen[state] = 1'b1;
          id = snp_next[id];
        end
      end
    endfunction

    // BUFFER LINES
    function int lines_in_use();
      bit busy[64];
      int n;
      n = 0;
      foreach (busy[b]) busy[b] = 0;
      foreach (uses[i]) busy[uses[i].buf_line] = 1;
      foreach (busy[b]) if (busy[b]) n++;
      return n;
    endfunction

    // A buffer line is reused only after the message naming its last use has
    // been transferred and both beats have reached the gateway.
    function void claim_buffer(int b, int owner, int snoop_id, longint line);
      buffer_use_t u;
      foreach (uses[i]) begin
        if (uses[i].buf_line != b) continue;
        if (!uses[i].answered || !uses[i].dirty)
          fail($sformatf("buffer line %0d reserved again before the L2 answered its last use", b));
        else if (!uses[i].msg_seen)
          fail($sformatf("buffer line %0d reserved again before the message naming it was transferred", b));
        else if (uses[i].beats_in < 2)
          fail($sformatf("buffer line %0d reserved again before its data arrived", b));
      end
      u.buf_line = b;
      u.owner = owner;
      u.snoop_id = snoop_id;
      u.line = line;
      u.answered = 0;
      u.dirty = 0;
      u.data0 = '0;
      u.data1 = '0;
      u.beats_in = 0;
      u.in_cycle0 = 0;
      u.in_cycle1 = 0;
      u.beats_out = 0;
      u.msg_seen = 0;
      u.tail = 0;
      u.tail_sent = 0;
      u.created = now;
      uses.push_back(u);
      buffer_in_use = lines_in_use();
      if (buffer_in_use > buffer_peak) buffer_peak = buffer_in_use;
      if (buffer_in_use > TRACKER_ENTRIES)
        fail($sformatf("%0d buffer lines in use, more than the %0d tracker entries", buffer_in_use, TRACKER_ENTRIES));
    endfunction

    // The newest use of buffer line b, or -1.
    function int last_use(int b);
      for (int i = uses.size() - 1; i >= 0; i--) if (uses[i].buf_line == b) return i;
      return -1;
    endfunction

    // A clean or not-held answer frees the buffer line at once.
    function void free_clean(int b);
      int i;
      i = last_use(b);
      if (i >= 0 && !uses[i].dirty) uses.delete(i);
      buffer_in_use = lines_in_use();
    endfunction

    // A dirty line that has not yet left with its message and data.
    function bit dirty_pending(longint line, int except);
      foreach (uses[i]) if (i != except && uses[i].dirty && uses[i].line == line) return 1;
      return 0;
    endfunction

    // A dirty line reserved before `since` that has not yet left completely.
    function bit dirty_pending_before(longint line, longint since);
      foreach (uses[i]) if (uses[i].dirty && uses[i].line == line && uses[i].created < since) return 1;
      return 0;
    endfunction

    function void use_done(int i);
      longint line;
      line = uses[i].line;
      if (uses[i].owner == 2) close_victim(line);
      if (uses[i].tail) snoop_done(line, uses[i].tail_sent);
      uses.delete(i);
      buffer_in_use = lines_in_use();
    endfunction

    // A host snoop's flight has ended: upgrades to its line that the table
    // took while it was in flight lose.
    function void snoop_done(longint line, longint sent);
      for (int u = 0; u < 256; u++) begin
        if (!upg[u].live || !upg[u].sent || alias_key(upg[u].line) != alias_key(line)) continue;
        if (upg[u].sent_cycle >= sent) begin
          if (now >= upg[u].sent_cycle + 2) begin
            upg[u].must_retry = 1;
            upg[u].why = $sformatf("snoop to %s sent at %0d in flight until %0d, upgrade sent at %0d",
                                   upg[u].line == line ? "the line" : "an alias", sent, now, upg[u].sent_cycle);
          end else begin
            upg[u].touched = 1;
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // HOST SIDE
    // ------------------------------------------------------------------

    function bit snoop_line_ok(longint line);
      if (snp_by_line.exists(line)) return 0;
      // a grant being offered for the line goes first, so the snoop waits a cycle
      if (grant_hold_valid && grant_hold.line == line && grant_hold.l2_id >= 0) return 0;
      return 1;
    endfunction

    function int free_snoop_id();
      int id;
      for (int tries = 0; tries < 16; tries++) begin
        id = urange(0, 255);
        if (!snp[id].live) return id;
      end
      for (int i = 0; i < 256; i++) if (!snp[i].live) return i;
      return -1;
    endfunction

    function longint fresh_miss_line(int avoid_bank = -1);
      longint line;
      int bank;
      int set;
      bit [28:0] tag;
      for (int tries = 0; tries < 8; tries++) begin
        // one draw a statement, so every simulator makes the same lines
        if (avoid_bank < 0) begin
          bank = urange(0, 7);
        end else begin
          bank = urange(0, 6);
          if (bank >= avoid_bank) bank++;
        end
        set = urange(0, 255);
        // tag[7:6] = 2 and tag[0] = 1 keep a miss from aliasing the pool and
        // workload lines (tag[0] 0) and the directed lines of the tests, while
        // misses to one set alias each other only one time in 32
        tag = {5'h1f, 24'(rand32())};
        tag[7:6] = 2'b10;
        tag[0] = 1'b1;
        line = make_line(bank, set, tag);
        if (!tag_state.exists(line) && !l2_state.exists(line) && !snp_by_line.exists(line)) return line;
      end
      return line;
    endfunction

    // Picks the next snoop to offer on lnk_snp. Returns 0 when none. A
    // workload snoop keeps out of avoid_bank, the bank of the upgrade offered
    // in the same cycle.
    function bit next_snoop(output bit [95:0] data, output int id_out, input int avoid_bank = -1);
      snoop_item_t item;
      longint line;
      bit [1:0] op;
      int id;
      bit have;
      have = 0;
      data = '0;
      id_out = -1;
      if (host_snoop_q.size() > 0) begin
        item = host_snoop_q[0];
        if (!item.no_credit && credits == 0) return 0;
        if (item.no_credit && credits != 0) return 0;
        if (!(item.same_line && snp_by_line.exists(item.line)) && !snoop_line_ok(item.line)) begin
          if (debug) $display("%0d snoop to %011h held: by_line %0d hold %0d %011h", now, 44'(item.line), snp_by_line.exists(item.line), grant_hold_valid, 44'(grant_hold.line));
          return 0;
        end
        void'(host_snoop_q.pop_front());
        line = item.line;
        op = item.op;
        have = 1;
      end else if (mode == MODE_RANDOM || mode == MODE_WORKLOAD) begin
        if (credits == 0) begin
          no_credit_cycles++;
          return 0;
        end
        if (!chance(snoop_pct)) return 0;
        item.exp_res = -1;
        item.exp_via = VIA_ANY;
        item.probe = 0;
        item.no_credit = 0;
        if (mode == MODE_WORKLOAD) begin
          // dirty lines at an even spacing, dirty_snoop_pct of the snoops
          dirty_share += dirty_snoop_pct;

          // A share saved up while no dirty line was ready would come out as a
          // run of dirty snoops one a cycle, twice what lnk_dat can carry, so at
          // most two dirty snoops are owed at once.
          if (dirty_share > 200 + dirty_snoop_pct) dirty_share = 200 + dirty_snoop_pct;
          if (m_lines.size() > 0 && dirty_share >= 100 && bank_of(m_lines[0]) != avoid_bank && !set_upgrade_busy(bankset(m_lines[0]))) begin
            dirty_share -= 100;
            line = m_lines.pop_front();
            op = SNP_INVALID;
            have = snoop_line_ok(line) && l2_of(line) == ST_M && !upg_by_line.exists(line);
          end
          for (int tries = 0; tries < 4 && !have; tries++) begin
            line = fresh_miss_line(avoid_bank);
            op = 2'(urange(0, 1));
            have = snoop_line_ok(line) && !set_upgrade_busy(bankset(line));
          end
        end else begin
          for (int tries = 0; tries < 4 && !have; tries++) begin
            if (pool.size() == 0 || chance(miss_pct)) line = fresh_miss_line();
            else line = pool[urange(0, pool.size() - 1)];
            have = snoop_line_ok(line);
          end
          op = 2'(urange(0, 3));
        end
      end
      if (!have) return 0;
      id = free_snoop_id();
      if (id < 0) return 0;
      snp[id].live = 1;
      snp[id].sent = 0;
      snp[id].line = line;
      snp[id].op = op;
      snp[id].seen = '0;
      snp[id].to_l2 = 0;
      snp[id].trk = -1;
      snp[id].data_ok = 0;
      snp[id].buf_line = -1;
      snp[id].l2_answered = 0;
      snp[id].expect_res = 0;
      snp[id].wait_upgrade = -1;
      snp[id].exp_res = item.exp_res;
      snp[id].exp_via = item.exp_via;
      snp[id].probe = item.probe;
      snp[id].lost_record = 0;
      snp_next[id] = -1;
      if (snp_by_line.exists(line)) begin
        int tail;
        tail = snp_by_line[line];
        while (snp_next[tail] >= 0) tail = snp_next[tail];
        snp_next[tail] = id;
      end else begin
        snp_by_line[line] = id;
      end
      live_snoops++;
      if (!item.no_credit) set_live_snoops[bankset(line)]++;
      if (item.no_credit) begin
        // dropped by the gateway: no response is expected
        snp[id].live = 0;
        if (snp_by_line[line] == id) snp_by_line.delete(line);
        live_snoops--;
      end else begin
        credits--;
      end
      data = '0;
      data[43:0] = 44'(line);
      data[51:44] = 8'(id);
      data[53:52] = op;
      id_out = id;
      return 1;
    endfunction

    // lnk_snp transfer
    function void snoop_sent(bit [95:0] data, bit no_credit);
      int id;
      longint line;
      id = int'(data[51:44]);
      line = longint'(data[43:0]);
      if (no_credit) begin
        cnt_snoop_nocredit++;
        return;
      end
      cnt_snoop++;
      if (!snp[id].live) return;
      snp[id].sent = 1;
      snp[id].sent_cycle = now;
      snp[id].seen = '0;
      snp[id].seen[tag_of(line)] = 1'b1;
      if (lost_record.exists(line)) snp[id].seen[ST_I] = 1'b1;
      // an upgrade to the line or an alias that the host has not granted yet
      // loses; a lost upgrade is not waited for, even once its grant is in
      for (int u = 0; u < 256; u++) begin
        if (!upg[u].live || !upg[u].sent || alias_key(upg[u].line) != alias_key(line)) continue;
        if (upg[u].grant_cycle < 0 || upg[u].grant_cycle > now) begin
          upg[u].must_retry = 1;
          upg[u].why = $sformatf("snoop %0d to %s sent at %0d, upgrade sent at %0d and not granted",
                                 id, upg[u].line == line ? "the line" : "an alias", now, upg[u].sent_cycle);
        end else if (!upg[u].must_retry) begin
          snp[id].wait_upgrade = u;
        end
      end
    endfunction

    function void on_credit();
      credits++;
      if (credits > SNP_CREDITS) fail($sformatf("host holds %0d credits", credits));
    endfunction

    function void on_lnk_rsp(bit [31:0] data);
      int id;
      bit [1:0] res;
      int b;
      longint line;
      int data_use;
      id = int'(data[7:0]);
      res = data[9:8];
      b = int'(data[15:10]);
      cnt_responses++;
      if (data[31:16] != 0) fail("lnk_rsp has unused bits set");
      // interface, Messages: lnk_rsp's buffer line field is 0 for results 0 and 1
      if ((res == RES_I || res == RES_S) && b != 0)
        fail($sformatf("lnk_rsp for snoop ID %0d: result %0d without data names buffer line %0d, expected 0", id, res, b));
      if (!snp[id].live || !snp[id].sent) begin
        fail($sformatf("lnk_rsp for snoop ID %0d, which is not outstanding", id));
        return;
      end
      line = snp[id].line;
      data_use = -1;
      if (snp[id].wait_upgrade >= 0 && upg[snp[id].wait_upgrade].live && alias_key(upg[snp[id].wait_upgrade].line) == alias_key(line))
        upg[snp[id].wait_upgrade].overtaken = 1;
      if (dirty_pending(line, snp[id].to_l2 && snp[id].data_ok ? last_use(snp[id].buf_line) : -1))
        fail($sformatf("response to snoop %0d for %s ahead of an earlier dirty line's message or data", id, line_str(line)));
      if (snp[id].to_l2) begin
        if (!snp[id].l2_answered) begin
          fail($sformatf("snoop %0d answered on lnk_rsp before the L2 answered it", id));
        end else if (res != snp[id].expect_res) begin
          fail($sformatf("snoop %0d to %s: response %0d, expected %0d from the L2 answer", id, line_str(line), res, snp[id].expect_res));
        end
        if (res == RES_I_DATA || res == RES_S_DATA) begin
          if (b != snp[id].buf_line) fail($sformatf("snoop %0d: response names buffer line %0d, data went to %0d", id, b, snp[id].buf_line));
          else data_use = message_for(b, 1, id, line);
        end
        if (snp[id].exp_via == VIA_DIRECT) fail($sformatf("snoop %0d to %s went to the L2, expected an answer from the tags", id, line_str(line)));
      end else begin
        if (snp[id].exp_via == VIA_L2) fail($sformatf("snoop %0d to %s answered from the tags, expected a snoop to the L2", id, line_str(line)));
        case (res)
          RES_I: begin
            if (!snp[id].seen[ST_I] && !snp[id].lost_record)
              fail($sformatf("snoop %0d to %s answered I from the tags, tags hold it (seen %b)", id, line_str(line), snp[id].seen));
            if (l2_of(line) != ST_I && !lost_record.exists(line))
              fail($sformatf("inclusion: snoop %0d answered I while the L2 holds %s in state %0d", id, line_str(line), l2_of(line)));
          end
          RES_S: begin
            if (snp[id].op != SNP_SHARED) fail($sformatf("snoop %0d (op %0d) answered S from the tags", id, snp[id].op));
            else if (!snp[id].seen[ST_S]) fail($sformatf("snoop %0d to %s answered S from the tags, tag state not S (seen %b)", id, line_str(line), snp[id].seen));
            if (l2_of(line) == ST_E || l2_of(line) == ST_M)
              fail($sformatf("snoop %0d answered S from the tags while the L2 holds %s in state %0d", id, line_str(line), l2_of(line)));
          end
          default: fail($sformatf("snoop %0d answered with data (%0d) without a snoop to the L2", id, res));
        endcase
        if (lost_record.exists(line) && res == RES_I) begin
          // the record is gone; the L2 copy is dropped as software would after the error
          if (l2_state.exists(line)) l2_state.delete(line);
          lost_record.delete(line);
          set_tag(line, ST_I);
        end
      end
      if (snp[id].exp_res >= 0 && res != 2'(snp[id].exp_res))
        fail($sformatf("snoop %0d to %s: response %0d, test expects %0d", id, line_str(line), res, snp[id].exp_res));
      if (!snp[id].to_l2 && res == RES_I) begin
        int latency;
        latency = int'(now - snp[id].sent_cycle);
        latency_sum += latency;
        latency_count++;
        if (latency > latency_max) latency_max = latency;
        if (snp[id].probe && latency > probe_latency_max) probe_latency_max = latency;
        if (snp[id].probe) probe_count++;
      end
      // the snoop is in flight until its response and its data have left
      if (data_use >= 0 && uses[data_use].beats_out < 2) begin
        uses[data_use].tail = 1;
        uses[data_use].tail_sent = snp[id].sent_cycle;
        snoop_tail[line] = snp[id].sent_cycle;
      end else begin
        snoop_done(line, snp[id].sent_cycle);
        if (data_use >= 0) use_done(data_use);
      end
      if (snp[id].trk >= 0 && snp[id].trk < HOST_ENTRIES && trk_owner[snp[id].trk] == id) trk_owner[snp[id].trk] = -1;
      if (is_workload_line(line) && snp[id].op != SNP_SHARED && tag_of(line) == ST_I) begin
        freed_slot_line.push_back(line);
        freed_slot_due.push_back(now + 64);
      end
      snp[id].live = 0;
      if (snp_by_line[line] != id) begin
        fail($sformatf("snoop %0d to %s answered before the earlier snoop %0d to the same line", id, line_str(line), snp_by_line[line]));
        for (int j = 0; j < 256; j++) if (snp_next[j] == id) snp_next[j] = snp_next[id];
      end else if (snp_next[id] >= 0) begin
        snp_by_line[line] = snp_next[id];
      end else begin
        snp_by_line.delete(line);
      end
      snp_next[id] = -1;
      live_snoops--;
      if (set_live_snoops[bankset(line)] > 0) set_live_snoops[bankset(line)]--;
      set_snoop_end[bankset(line)] = now;
    endfunction

    // The message naming buffer line b goes with the oldest use of b that has
    // not had its message. Returns that use, or -1.
    function int message_for(int b, int owner, int snoop_id, longint line);
      foreach (uses[i]) begin
        if (uses[i].buf_line != b || uses[i].msg_seen || !uses[i].dirty) continue;
        if (uses[i].owner != owner || (owner == 1 && uses[i].snoop_id != snoop_id)) begin
          fail($sformatf("message for buffer line %0d does not match its oldest use", b));
          return -1;
        end
        if (44'(uses[i].line) != 44'(line))
          fail($sformatf("message for buffer line %0d names %011h, the data belongs to %011h", b, 44'(line), 44'(uses[i].line)));
        uses[i].msg_seen = 1;
        return i;
      end
      fail($sformatf("message names buffer line %0d, which holds no dirty line waiting for one", b));
      return -1;
    endfunction

    function void on_lnk_req(bit [95:0] data);
      bit [2:0] op;
      longint line;
      int upgrade_id;
      int b;
      op = data[53:51];
      line = longint'(data[43:0]);
      upgrade_id = int'(data[50:44]);
      b = int'(data[59:54]);
      if (op == LREQ_WRITEBACK) begin
        int i;
        cnt_writebacks++;
        if (data[95:60] != 0) fail("WriteBack has unused bits set");
        if (data[50:44] != 0) fail("WriteBack upgrade ID field is not 0");
        if (data[3:0] != gateway_id) fail($sformatf("WriteBack gateway field %0h, gateway ID is %0h", data[3:0], gateway_id));
        i = message_for(b, 2, -1, line);
        if (i >= 0) begin
          if (dirty_pending(line, i)) fail($sformatf("WriteBack of %s ahead of an earlier dirty line", line_str(line)));
          if (wb_owed.exists(line)) wb_owed.delete(line);
          if (uses[i].beats_out == 2) use_done(i);
        end
        return;
      end
      if (op != LREQ_ACQ_SHARED && op != LREQ_ACQ_UNIQUE) begin
        fail($sformatf("lnk_req with op %0d", op));
        return;
      end
      if (data[95:54] != 0) fail("Acquire has unused bits set");
      if (upg_id_of(line) >= 0) begin
        if (dirty_pending_before(line, upg[upg_id_of(line)].sent_cycle))
          fail($sformatf("Acquire for %s ahead of the WriteBack or response and data of an earlier dirty line", line_str(line)));
      end
      if (!upg_by_line.exists(line)) begin
        fail($sformatf("Acquire for %s, which has no upgrade outstanding", line_str(line)));
        return;
      end else begin
        int u;
        u = upg_by_line[line];
        if (!upg[u].sent) fail("Acquire before its l2_req transfer");
        if (upg[u].req_seen) begin
          fail($sformatf("second Acquire for %s", line_str(line)));
          return;
        end
        if (op != (upg[u].op ? LREQ_ACQ_UNIQUE : LREQ_ACQ_SHARED)) fail($sformatf("Acquire op %0d for an L2 op %0d", op, upg[u].op));
        if (id_owner[upgrade_id[5:0]] >= 0) fail($sformatf("upgrade index %0d sent while still in use", upgrade_id[5:0]));
        if (upgrade_id[5:0] >= 48) fail($sformatf("upgrade index %0d out of range", upgrade_id[5:0]));
        id_owner[upgrade_id[5:0]] = u;
        upg[u].req_seen = 1;
        upg[u].req_cycle = now;
        if (now - upg[u].sent_cycle > acquire_latency_max) acquire_latency_max = int'(now - upg[u].sent_cycle);
        if (now - upg[u].sent_cycle < acquire_latency_min) acquire_latency_min = int'(now - upg[u].sent_cycle);
        upg[u].upgrade_id = upgrade_id;
        begin
          grant_item_t g;
          g.due = now + urange(grant_delay_min, grant_delay_max);
          g.upgrade_id = 7'(upgrade_id);
          if (forced_grant_state.exists(line)) g.state = 2'(forced_grant_state[line]);
          else if (upg[u].op == ACQ_SHARED) g.state = chance(70) ? ST_S : ST_E;
          else if (mode == MODE_WORKLOAD) g.state = (m_lines.size() + dirty_owed < dirty_target) ? ST_M : ST_E;
          else g.state = chance(70) ? ST_M : ST_E;
          if (mode == MODE_WORKLOAD && g.state == ST_M) dirty_owed++;
          g.line = line;
          g.l2_id = u;
          g.raw = {23'h0, g.state, g.upgrade_id};
          g.held = hold_grants;
          g.bypass = 0;
          grant_q.push_back(g);
        end
      end
    endfunction

    // Picks the next grant to offer on lnk_gnt and holds it until its transfer.
    function bit next_grant(output bit [31:0] data);
      data = '0;
      foreach (grant_q[i]) begin
        if (grant_q[i].due > now) continue;
        if (grant_q[i].l2_id >= 0) begin
          if (grant_q[i].held) continue;
          // a home agent does not grant a line while its own snoop to it is open
          if (snp_by_line.exists(grant_q[i].line) && !grant_q[i].bypass) continue;
        end
        grant_hold = grant_q[i];
        grant_hold_valid = 1;
        grant_q.delete(i);
        data = grant_hold.raw;
        return 1;
      end
      return 0;
    endfunction

    function void release_grant(longint line);
      foreach (grant_q[i]) if (grant_q[i].line == line) grant_q[i].held = 0;
    endfunction

    function void release_grant_now(longint line);
      foreach (grant_q[i]) if (grant_q[i].line == line) begin
        grant_q[i].held = 0;
        grant_q[i].bypass = 1;
        grant_q[i].due = now;
      end
    endfunction

    function void release_all_grants();
      foreach (grant_q[i]) grant_q[i].held = 0;
    endfunction

    function bit grant_waiting(longint line);
      foreach (grant_q[i]) if (grant_q[i].line == line) return 1;
      return 0;
    endfunction

    function void inject_grant(bit [31:0] raw);
      grant_item_t g;
      g.due = now;
      g.upgrade_id = raw[6:0];
      g.state = raw[8:7];
      g.line = -1;
      g.l2_id = -1;
      g.raw = raw;
      g.held = 0;
      g.bypass = 0;
      grant_q.push_front(g);
    endfunction

    function void grant_sent();
      grant_item_t g;
      g = grant_hold;
      grant_hold_valid = 0;
      if (g.l2_id < 0) begin
        cnt_stale_sent++;
        return;
      end
      if (!upg[g.l2_id].live || !upg[g.l2_id].req_seen) begin
        fail("bench: grant for an upgrade that is gone");
        return;
      end
      upg[g.l2_id].grant_cycle = now;
      upg[g.l2_id].host_state = g.state;
      round_trip_sum += now - upg[g.l2_id].req_cycle;
      round_trip_count++;
      if (snp_id_of(g.line) >= 0 && !g.bypass) begin
        if (snp[snp_id_of(g.line)].sent && snp[snp_id_of(g.line)].sent_cycle < now)
          fail("bench: grant sent while a snoop to the line is open");
      end
    endfunction

    function void on_lnk_dat(bit [255:0] data, bit last, int b);
      int i;
      i = -1;
      foreach (uses[k]) begin
        if (uses[k].buf_line == b && uses[k].dirty && uses[k].beats_out < 2) begin
          i = k;
          break;
        end
      end
      if (i < 0) begin
        fail($sformatf("lnk_dat beat for buffer line %0d, which holds no dirty data", b));
        return;
      end
      if (uses[i].beats_out == 0) begin
        if (dat_current >= 0) fail($sformatf("lnk_dat line %0d starts before line %0d ended", b, dat_current));
        if (dat_order.size() == 0 || dat_order[0] != b) begin
          fail($sformatf("lnk_dat line %0d out of order (expected %0d)", b, dat_order.size() ? dat_order[0] : -1));
          foreach (dat_order[k]) if (dat_order[k] == b) begin dat_order.delete(k); break; end
        end else begin
          void'(dat_order.pop_front());
        end
        if (last) fail($sformatf("lnk_dat beat 0 of line %0d has last set", b));
        if (uses[i].beats_in < 1 || now < uses[i].in_cycle0 + 3)
          fail($sformatf("lnk_dat beat 0 of line %0d less than 3 cycles after it arrived", b));
        if (data != uses[i].data0) fail($sformatf("lnk_dat beat 0 of buffer line %0d corrupted", b));
        uses[i].beats_out = 1;
        dat_current = b;
      end else begin
        if (dat_current != b) fail($sformatf("lnk_dat beat 1 of line %0d after another line started", b));
        if (!last) fail($sformatf("lnk_dat beat 1 of line %0d without last", b));
        if (uses[i].beats_in < 2 || now < uses[i].in_cycle1 + 3)
          fail($sformatf("lnk_dat beat 1 of line %0d less than 3 cycles after it arrived", b));
        if (data != uses[i].data1) fail($sformatf("lnk_dat beat 1 of buffer line %0d corrupted", b));
        host_mem[{uses[i].line[62:0], 1'b0}] = uses[i].data0;
        host_mem[{uses[i].line[62:0], 1'b1}] = uses[i].data1;
        cnt_dirty++;
        dat_current = -1;
        uses[i].beats_out = 2;
        if (uses[i].msg_seen) begin
          if (uses[i].tail && snoop_tail.exists(uses[i].line)) snoop_tail.delete(uses[i].line);
          use_done(i);
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // L2 SIDE
    // ------------------------------------------------------------------

    function int free_l2_id(longint line);
      int slice;
      int base;
      int id;
      slice = int'(line[7]);
      base = slice * 128;
      for (int tries = 0; tries < 16; tries++) begin
        id = base + urange(0, 127);
        if (!upg[id].live) return id;
      end
      for (int i = 0; i < 128; i++) if (!upg[base + i].live) return base + i;
      return -1;
    endfunction

    function bit upgrade_line_ok(longint line, bit op);
      if (upg_by_line.exists(line)) return 0;
      if (l2_of(line) == ST_E || l2_of(line) == ST_M) return 0;
      if (l2_of(line) == ST_S && op == ACQ_SHARED) return 0;
      return 1;
    endfunction

    function bit is_workload_line(longint line);
      bit [43:0] l;
      l = 44'(line);
      return l[43:39] == 5'h0a;
    endfunction

    // The workload's snoops and upgrades keep out of sets where the other
    // kind is in flight, so that they meet nothing that the specification
    // makes wait. The margins cover the entry's tag update and the snoop's data.
    function bit set_upgrade_busy(int key);
      return set_live_upgrades[key] > 0 || now < set_upgrade_end[key] + 16;
    endfunction

    function bit set_snoop_busy(int key);
      return set_live_snoops[key] > 0 || now < set_snoop_end[key] + 24;
    endfunction

    // A new workload line in a set with a free way, so no victim is needed.
    function longint workload_new_line(int avoid_bank);
      int bank;
      int set;
      int slot;
      bit [28:0] tag;
      // slots of lines invalidated a while ago are free again
      while (freed_slot_line.size() > 0 && freed_slot_due[0] <= now) begin
        longint old;
        old = freed_slot_line.pop_front();
        void'(freed_slot_due.pop_front());
        workload_set_slots[bankset(old)][old[16]] = 1'b0;
      end
      for (int tries = 0; tries < 32; tries++) begin
        bank = urange(0, 7);
        if (bank == avoid_bank) continue;
        set = urange(0, 255);
        // set 250 is kept for the lone-upgrade probes
        if (set == 250 || workload_set_slots[bank * 256 + set] == 2'b11) continue;
        if (set_upgrade_busy(bank * 256 + set) || set_snoop_busy(bank * 256 + set)) continue;
        slot = workload_set_slots[bank * 256 + set][0] ? 1 : 0;
        tag[28:7] = {5'h0a, 17'(rand32())};
        tag[6:0] = 7'(rand32());
        // tag[1] is the line's slot in its set, so the two lines of a set never alias
        tag[1:0] = {slot[0], 1'b0};
        workload_set_slots[bank * 256 + set][slot] = 1'b1;
        return make_line(bank, set, tag);
      end
      return -1;
    endfunction

    // The oldest clean workload line that the L2 has held for clean_age
    // cycles. The L2 drops it silently (allowed for a clean line) and
    // acquires it again, so the upgrade finds its line in the tags. This
    // keeps the tags from filling in a long workload.
    function longint workload_clean_line(int avoid_bank);
      for (int i = 0; i < clean_lines.size() && i < 4; i++) begin
        longint line;
        if (clean_since[i] + clean_age > now) break;
        line = clean_lines[i];
        if (bank_of(line) == avoid_bank || set_upgrade_busy(bankset(line)) || set_snoop_busy(bankset(line))) continue;
        clean_lines.delete(i);
        clean_since.delete(i);
        if (l2_of(line) != ST_E || upg_by_line.exists(line) || snp_by_line.exists(line)) return -1;
        l2_state.delete(line);
        if (l2_data0.exists(line)) l2_data0.delete(line);
        if (l2_data1.exists(line)) l2_data1.delete(line);
        return line;
      end
      return -1;
    endfunction

    // Picks the next upgrade to offer on l2_req.
    function bit next_upgrade(output bit [95:0] data, input int snoop_bank);
      upgrade_item_t item;
      longint line;
      bit op;
      int id;
      bit have;
      have = 0;
      data = '0;
      item.outcome = EXPECT_ANY;
      if (l2_upgrade_q.size() > 0) begin
        item = l2_upgrade_q[0];
        if (upg_by_line.exists(item.line)) return 0;
        void'(l2_upgrade_q.pop_front());
        line = item.line;
        op = item.op;
        have = 1;
      end else if (mode == MODE_WORKLOAD) begin
        if (!chance(upgrade_pct)) return 0;
        line = workload_clean_line(snoop_bank);
        if (line < 0) line = workload_new_line(snoop_bank);
        op = ACQ_UNIQUE;
        have = line >= 0;
      end else if (mode == MODE_RANDOM) begin
        if (!chance(upgrade_pct) || pool.size() == 0) return 0;
        for (int tries = 0; tries < 4 && !have; tries++) begin
          line = pool[urange(0, pool.size() - 1)];
          op = 1'(urange(0, 1));
          have = upgrade_line_ok(line, op);
        end
      end
      if (!have) return 0;
      id = free_l2_id(line);
      if (id < 0) return 0;
      upg[id].live = 1;
      upg[id].sent = 0;
      upg[id].line = line;
      upg[id].op = op;
      upg[id].req_seen = 0;
      upg[id].req_cycle = -1;
      upg[id].upgrade_id = -1;
      upg[id].grant_cycle = -1;
      upg[id].host_state = 0;
      upg[id].touched = 0;
      upg[id].company = 0;
      upg[id].overtaken = 0;
      upg[id].must_retry = 0;
      upg[id].outcome = item.outcome;
      upg_by_line[line] = id;
      set_live_upgrades[bankset(line)]++;
      data[43:0] = 44'(line);
      data[51:44] = 8'(id);
      data[52] = op;
      return 1;
    endfunction

    // l2_req transfer
    function void upgrade_sent(bit [95:0] data);
      int u;
      longint line;
      u = int'(data[51:44]);
      line = longint'(data[43:0]);
      cnt_upgrade++;
      live_upgrades++;
      if (walk_active) walk_exempt[line] = 1;
      set_upgrades[bankset(line)]++;
      if (!upg[u].live) return;
      upg[u].sent = 1;
      upg[u].sent_cycle = now;
      for (int i = 0; i < 256; i++) begin
        if (i != u && upg[i].live && upg[i].sent && bankset(upg[i].line) == bankset(line)) begin
          upg[i].company = 1;
          upg[u].company = 1;
        end
      end
    endfunction

    function void on_l2_gnt(bit [31:0] data);
      int u;
      bit [1:0] res;
      longint line;
      bit snoop_open;
      u = int'(data[7:0]);
      res = data[9:8];
      if (data[31:10] != 0) fail("l2_gnt has unused bits set");
      if (!upg[u].live || !upg[u].sent) begin
        fail($sformatf("l2_gnt for L2 ID %0d, which has no upgrade outstanding", u));
        return;
      end
      line = upg[u].line;
      snoop_open = snp_id_of(line) >= 0;
      if (snoop_open) snoop_open = snp[snp_id_of(line)].sent;
      if (snoop_tail.exists(line)) snoop_open = 1;
      if (alias_snoop_open(line)) snoop_open = 1;
      if (res == L2GNT_RETRY) begin
        cnt_retry++;
        last_retry_l2_id = u;
        if (upg[u].outcome == EXPECT_GRANT) fail($sformatf("upgrade %0d to %s retried, test expects a grant", u, line_str(line)));
        if (upg[u].req_seen && upg[u].grant_cycle < 0) fail($sformatf("upgrade %0d to %s retried before the host granted it", u, line_str(line)));
        // an earlier upgrade of the line stays live to the second edge after its
        // l2_gnt, or later until its bank reads the row for its tag update
        if (!upg[u].touched && !upg[u].must_retry && !upg[u].company && !snoop_open && !victim_met(line, upg[u].sent_cycle) &&
            !(upg_end.exists(alias_key(line)) && upg_end[alias_key(line)] + 2 + entry_slack >= upg[u].sent_cycle + 1)) begin
          // The Retry of an upgrade that a victim or a walk hit made lose may come
          // before the BackInvalidate, so it waits for the next one of its bank.
          if (alias_tracked(line)) begin
            retry_wait_upg[line] = u;
            retry_wait_at[line] = now;
          end else begin
            fail($sformatf("upgrade %0d to %s retried, but no snoop or other upgrade to its set met it", u, line_str(line)));
          end
        end
      end else begin
        cnt_grants++;
        if (upg[u].overtaken) fail($sformatf("a snoop to %s that came after the host grant went ahead of its l2_gnt (DR-2)", line_str(line)));
        if (upg[u].must_retry) fail($sformatf("upgrade %0d to %s granted (host grant at %0d), but a snoop met it first: %s", u, line_str(line), upg[u].grant_cycle, upg[u].why));
        else if (snoop_tail.exists(line) && snoop_tail[line] <= upg[u].sent_cycle)
          fail($sformatf("upgrade %0d to %s granted while the data of an earlier snoop to the line is in flight", u, line_str(line)));
        else if (snoop_open && snp_id_of(line) >= 0 && snp[snp_id_of(line) < 0 ? 0 : snp_id_of(line)].sent_cycle <= upg[u].sent_cycle)
          fail($sformatf("upgrade %0d to %s granted while snoop %0d, sent at %0d before the upgrade at %0d, is open",
                         u, line_str(line), snp_id_of(line), snp[snp_id_of(line)].sent_cycle, upg[u].sent_cycle));
        if (upg[u].outcome == EXPECT_RETRY) fail($sformatf("upgrade %0d to %s granted, test expects a retry", u, line_str(line)));
        if (!upg[u].req_seen || upg[u].grant_cycle < 0) begin
          fail($sformatf("upgrade %0d to %s granted on l2_gnt without a host grant", u, line_str(line)));
        end else if (res != upg[u].host_state) begin
          fail($sformatf("upgrade %0d to %s: l2_gnt state %0d, host granted %0d", u, line_str(line), res, upg[u].host_state));
        end
        if (upg[u].op == ACQ_UNIQUE && res == ST_S) fail("AcquireUnique granted S");
        if (upg[u].grant_cycle >= 0) begin
          if (now - upg[u].grant_cycle > grant_latency_max) grant_latency_max = int'(now - upg[u].grant_cycle);
          if (now - upg[u].grant_cycle < grant_latency_min) grant_latency_min = int'(now - upg[u].grant_cycle);
        end
        // the L2 takes the line
        l2_state[line] = res;
        if (res == ST_M) begin
          l2_data0[line] = rand_beat();
          l2_data1[line] = rand_beat();
          if (is_workload_line(line)) begin
            m_lines.push_back(line);
            if (dirty_owed > 0) dirty_owed--;
          end
        end else begin
          if (res == ST_E && is_workload_line(line)) begin
            clean_lines.push_back(line);
            clean_since.push_back(now);
          end
          l2_data0[line] = mem_of(line, 0);
          l2_data1[line] = mem_of(line, 1);
        end
        // the tags were written before l2_gnt; a snoop that waited sees only that
        if (snp_by_line.exists(line)) begin
          int id;
          id = snp_by_line[line];
          if (snp[id].sent && snp[id].wait_upgrade == u) snp[id].seen = '0;
        end
        set_tag(line, res);
        if (lost_record.exists(line)) lost_record.delete(line);
      end
      if (upg[u].req_seen && upg[u].upgrade_id >= 0) id_owner[upg[u].upgrade_id[5:0]] = -1;
      upg_end[alias_key(line)] = now;
      if (set_live_upgrades[bankset(line)] > 0) set_live_upgrades[bankset(line)]--;
      set_upgrade_end[bankset(line)] = now;
      upg[u].live = 0;
      upg_by_line.delete(line);
      live_upgrades--;
    endfunction

    function void on_l2_snp(bit [95:0] data);
      longint line;
      int trk;
      bit [1:0] op;
      int b;
      bit data_ok;
      bit [1:0] held;
      bit [1:0] answer;
      bit forced;
      int id;
      line = longint'(data[43:0]);
      trk = int'(data[48:44]);
      op = data[50:49];
      b = int'(data[56:51]);
      data_ok = data[57];
      id = -1;
      cnt_l2_snoops++;
      if (data[95:58] != 0) fail("l2_snp has unused bits set");
      // interface, Messages: l2_snp's buffer line field is 0 when data allowed is 0
      if (!data_ok && b != 0)
        fail($sformatf("l2_snp for %011h without data allowed names buffer line %0d, expected 0", 44'(line), b));
      if (data[3:0] != gateway_id) fail($sformatf("l2_snp line %011h has gateway field %0h, ID is %0h", 44'(line), data[3:0], gateway_id));
      if (trk >= TRACKER_ENTRIES) begin
        fail($sformatf("l2_snp tracker index %0d", trk));
        return;
      end
      if (trk_owner[trk] >= 0) fail($sformatf("l2_snp reuses tracker index %0d before its answer", trk));
      if (trk < HOST_ENTRIES) begin
        if (op == L2SNP_BACKINV || op == 2'd3) begin
          fail($sformatf("l2_snp op %0d with host tracker index %0d", op, trk));
          return;
        end
        if (!snp_by_line.exists(line)) begin
          fail($sformatf("l2_snp for %s with no host snoop to it open", line_str(line)));
          return;
        end
        id = snp_by_line[line];
        if (!snp[id].sent || snp[id].to_l2) begin
          fail($sformatf("second l2_snp for host snoop %0d", id));
          return;
        end
        if (snp[id].wait_upgrade >= 0 && upg[snp[id].wait_upgrade].live && alias_key(upg[snp[id].wait_upgrade].line) == alias_key(line))
          upg[snp[id].wait_upgrade].overtaken = 1;
        if (op != (snp[id].op == SNP_SHARED ? L2SNP_SHARED : L2SNP_INVALID))
          fail($sformatf("l2_snp op %0d for host op %0d", op, snp[id].op));
        if (!(snp[id].seen[ST_E] || snp[id].seen[ST_M] || (snp[id].seen[ST_S] && snp[id].op != SNP_SHARED)))
          fail($sformatf("snoop %0d to %s sent to the L2 although the tags did not need it (seen %b)", id, line_str(line), snp[id].seen));
        if (data_ok && !(snp[id].seen[ST_E] || snp[id].seen[ST_M]))
          fail($sformatf("snoop %0d reserved a buffer line for tag state S", id));
        if (!data_ok && !snp[id].seen[ST_S])
          fail($sformatf("snoop %0d to %s sent without a buffer line for tag state E or M", id, line_str(line)));
        snp[id].to_l2 = 1;
        snp[id].trk = trk;
        snp[id].data_ok = data_ok;
        snp[id].buf_line = data_ok ? b : -1;
        trk_owner[trk] = id;
        trk_line[trk] = line;
        trk_buf[trk] = data_ok ? b : -1;
        if (data_ok) claim_buffer(b, 1, id, line);
        if (l2_open.exists(line)) fail($sformatf("second l2_snp for %s before the L2 answered the first", line_str(line)));
        l2_open[line] = 1;
        set_tag(line, op == L2SNP_SHARED ? ST_S : ST_I);
      end else begin
        if (op != L2SNP_BACKINV) begin
          fail($sformatf("l2_snp op %0d with internal tracker index %0d", op, trk));
          return;
        end
        cnt_backinv++;
        if (tag_of(line) == ST_I) fail($sformatf("BackInvalidate of %s, which the tags do not hold", line_str(line)));
        if (data_ok != (tag_of(line) == ST_E || tag_of(line) == ST_M))
          fail($sformatf("BackInvalidate of %s in tag state %0d with data allowed %0d", line_str(line), tag_of(line), data_ok));
        if (trk != HOST_ENTRIES + bank_of(line))
          fail($sformatf("BackInvalidate of %s with tracker index %0d, not its bank's internal entry %0d", line_str(line), trk, HOST_ENTRIES + bank_of(line)));
        // A victim or walk hit holds its bank's internal entry until freed, so
        // the one that made an upgrade lose is the next BackInvalidate of that bank.
        begin
          longint settled[$];
          foreach (retry_wait_upg[other]) begin
            if (bank_of(other) != bank_of(line)) continue;
            settled.push_back(other);
            if (alias_key(other) != alias_key(line))
              fail($sformatf("upgrade %0d to %s retried at %0d with no cause seen, and the next BackInvalidate of its bank is of %s",
                             retry_wait_upg[other], line_str(other), retry_wait_at[other], line_str(line)));
          end
          foreach (settled[i]) begin
            retry_wait_upg.delete(settled[i]);
            retry_wait_at.delete(settled[i]);
          end
        end
        if (in_walk_range(line)) begin
          // the walk's, or a victim that the walk would have taken anyway
          walk_hits[line] = now;
          walk_open[line] = now;
          if (set_live_upgrades[bankset(line)] > 0) walk_maybe_victim[line] = 1;
          else if (walk_maybe_victim.exists(line)) walk_maybe_victim.delete(line);
          walk_backinv++;
        end else begin
          if (walk_strict)
            fail($sformatf("flush: BackInvalidate of %s outside the range %011h to %011h, with no upgrade that needs a victim",
                           line_str(line), 44'(walk_base), 44'(walk_limit)));
          set_victims[bankset(line)]++;
          if (set_victims[bankset(line)] > set_upgrades[bankset(line)])
            fail($sformatf("BackInvalidate of %s without an upgrade to its set%s", line_str(line), walk_active ? ", and outside the flush range" : ""));
        end
        // a lost upgrade writes no tag, so its reservation may already be gone
        if (upg_id_of(line) >= 0 && upg[upg_id_of(line) < 0 ? 0 : upg_id_of(line)].req_seen &&
            !upg[upg_id_of(line) < 0 ? 0 : upg_id_of(line)].must_retry && !upg[upg_id_of(line) < 0 ? 0 : upg_id_of(line)].touched)
          fail($sformatf("BackInvalidate of %s, which its own live upgrade has reserved", line_str(line)));
        // the victim marks lost every upgrade of its line without a grant (DR-15)
        for (int u = 0; u < 256; u++) begin
          if (!upg[u].live || !upg[u].sent || alias_key(upg[u].line) != alias_key(line)) continue;
          if (upg[u].line == line) begin
            upg[u].must_retry = 1;
            upg[u].why = $sformatf("its line was chosen as a victim, BackInvalidate at %0d", now);
          end else begin
            upg[u].touched = 1;
          end
        end
        trk_owner[trk] = 1000;
        trk_line[trk] = line;
        victim_open[line] = now;
        trk_buf[trk] = data_ok ? b : -1;
        if (data_ok) claim_buffer(b, 2, -1, line);
        if (l2_open.exists(line)) fail($sformatf("second l2_snp for %s before the L2 answered the first", line_str(line)));
        l2_open[line] = 1;
        set_tag(line, ST_I);
      end

      // the L2 answers from what it holds now
      held = l2_of(line);
      if (held == ST_M && !data_ok) fail($sformatf("l2_snp to dirty %s without data allowed", line_str(line)));
      if (held == ST_I) answer = L2RES_NOT_HELD;
      else if (held == ST_M && data_ok) answer = L2RES_DIRTY;
      else answer = L2RES_CLEAN;
      if (id >= 0) begin
        if (answer == L2RES_DIRTY) snp[id].expect_res = (op == L2SNP_SHARED) ? RES_S_DATA : RES_I_DATA;
        else if (answer == L2RES_CLEAN && op == L2SNP_SHARED) snp[id].expect_res = RES_S;
        else snp[id].expect_res = RES_I;
      end
      // protocol errors injected: the gateway takes these answers as clean
      forced = 0;
      if (l2_force_dirty && !data_ok && held != ST_I) begin
        l2_force_dirty = 0;
        forced = 1;
        last_forced_trk = trk;
      end
      if (l2_force_res3 && held != ST_I) begin
        l2_force_res3 = 0;
        forced = 1;
        last_forced_trk = trk;
        answer = L2RES_CLEAN;
        if (id >= 0) snp[id].expect_res = (op == L2SNP_SHARED) ? RES_S : RES_I;
      end
      if (data_ok) begin
        int i;
        i = last_use(b);
        uses[i].answered = 1;
        if (answer == L2RES_DIRTY) begin
          uses[i].dirty = 1;
          uses[i].data0 = l2_data0[line];
          uses[i].data1 = l2_data1[line];
          if (trk >= HOST_ENTRIES) wb_owed[line] = 1;
        end
      end
      if (held != ST_I) begin
        if (op == L2SNP_SHARED) begin
          l2_state[line] = ST_S;
          if (held == ST_M) begin
            host_mem[{line[62:0], 1'b0}] = l2_data0[line];
            host_mem[{line[62:0], 1'b1}] = l2_data1[line];
          end
        end else begin
          l2_state.delete(line);
        end
      end
      begin
        l2_rsp_item_t r;
        longint due;
        due = now + urange(l2_delay_min, l2_delay_max) + l2_rsp_lag;
        r.due = due;
        r.trk = trk;
        r.res = !forced ? answer : (data_ok ? 2'd3 : L2RES_DIRTY);
        r.stray = 0;
        l2_rsp_q.push_back(r);
        if (answer == L2RES_DIRTY) begin
          l2_dat_item_t d;
          d.due = now + urange(l2_delay_min, l2_delay_max);
          d.buf_line = b;
          d.stray = 0;
          d.beat = 0;
          d.data = l2_data0[line];
          if (chance(l2_interleave_pct) && l2_dat_q.size() > 0) begin
            l2_dat_q.insert(l2_dat_q.size() - 1, d);
          end else begin
            l2_dat_q.push_back(d);
          end
          if (l2_dup_beat0) begin
            // protocol error injected: a second beat 0, which the gateway drops
            l2_dup_beat0 = 0;
            last_dup_buf = b;
            d.data = rand_beat();
            d.stray = 1;
            l2_dat_q.push_back(d);
            d.stray = 0;
          end
          d.beat = 1;
          d.data = l2_data1[line];
          l2_dat_q.push_back(d);
        end
      end
    endfunction

    function bit next_l2_rsp(output bit [31:0] data);
      data = '0;
      foreach (l2_rsp_q[i]) begin
        if (l2_rsp_q[i].due > now) continue;
        l2_rsp_hold = l2_rsp_q[i];
        l2_rsp_hold_valid = 1;
        l2_rsp_q.delete(i);
        data[4:0] = 5'(l2_rsp_hold.trk);
        data[6:5] = l2_rsp_hold.res;
        return 1;
      end
      return 0;
    endfunction

    function void l2_rsp_sent();
      l2_rsp_item_t r;
      int trk;
      r = l2_rsp_hold;
      l2_rsp_hold_valid = 0;
      if (r.stray) return;
      trk = r.trk;
      if (l2_open.exists(trk_line[trk])) l2_open.delete(trk_line[trk]);
      if (trk < HOST_ENTRIES) begin
        int id;
        id = trk_owner[trk];
        if (id >= 0 && id < 256) begin
          snp[id].l2_answered = 1;
          if (snp[id].data_ok && r.res != L2RES_DIRTY) free_clean(snp[id].buf_line);
        end
      end else begin
        if (trk_buf[trk] >= 0 && r.res != L2RES_DIRTY) free_clean(trk_buf[trk]);
        if (r.res != L2RES_DIRTY) close_victim(trk_line[trk]);
        trk_owner[trk] = -1;
      end
    endfunction

    function void close_victim(longint line);
      if (victim_open.exists(line)) victim_open.delete(line);
      if (walk_open.exists(line)) walk_open.delete(line);
      victim_closed[line] = now;
    endfunction

    function bit victim_met(longint line, longint since);
      foreach (victim_open[other]) if (alias_key(other) == alias_key(line)) return 1;
      foreach (victim_closed[other])
        if (alias_key(other) == alias_key(line) && victim_closed[other] + 2 >= since) return 1;
      return 0;
    endfunction

    function bit next_l2_dat(output bit [255:0] data, output bit last, output int b);
      data = '0;
      last = 0;
      b = 0;
      // beats of one line keep their order
      foreach (l2_dat_q[i]) begin
        if (l2_dat_q[i].due > now) continue;
        if (l2_dat_q[i].beat == 1) begin
          bit earlier;
          earlier = 0;
          for (int j = 0; j < i; j++) if (l2_dat_q[j].buf_line == l2_dat_q[i].buf_line) earlier = 1;
          if (earlier) continue;
        end
        l2_dat_hold = l2_dat_q[i];
        l2_dat_hold_valid = 1;
        l2_dat_q.delete(i);
        data = l2_dat_hold.data;
        last = l2_dat_hold.beat;
        b = l2_dat_hold.buf_line;
        return 1;
      end
      return 0;
    endfunction

    function void l2_dat_sent();
      l2_dat_hold_valid = 0;
      if (l2_dat_hold.stray) return;
      foreach (uses[i]) begin
        if (uses[i].buf_line == l2_dat_hold.buf_line && uses[i].dirty && uses[i].beats_in == int'(l2_dat_hold.beat)) begin
          if (l2_dat_hold.beat == 0) begin
            uses[i].in_cycle0 = now;
            dat_order.push_back(l2_dat_hold.buf_line);
          end else begin
            uses[i].in_cycle1 = now;
          end
          uses[i].beats_in++;
          break;
        end
      end
    endfunction

    // Silent L2 behaviour: drops of clean lines and writes to E lines.
    function void l2_background();
      longint line;
      if (pool.size() == 0) return;
      if (l2_drop_pct > 0 && chance(l2_drop_pct)) begin
        line = pool[urange(0, pool.size() - 1)];
        if ((l2_of(line) == ST_S || l2_of(line) == ST_E) && !upg_by_line.exists(line)) l2_state.delete(line);
      end
      if (l2_dirty_pct > 0 && chance(l2_dirty_pct)) begin
        line = pool[urange(0, pool.size() - 1)];
        if (l2_of(line) == ST_E) begin
          l2_state[line] = ST_M;
          l2_data0[line] = rand_beat();
          l2_data1[line] = rand_beat();
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // RANGE FLUSH
    // ------------------------------------------------------------------

    // base <= line <= limit over the 44 bits, gateway ID included
    function bit in_range(longint line, longint base, longint limit);
      bit [43:0] l;
      bit [43:0] b;
      bit [43:0] m;
      l = 44'(line);
      b = 44'(base);
      m = 44'(limit);
      return l >= b && l <= m;
    endfunction

    function bit in_walk_range(longint line);
      return walk_active && in_range(line, walk_base, walk_limit);
    endfunction

    // Called when the start write is offered: the walk can begin from then on.
    // Upgrades live now may be granted after the walk has passed their set.
    function void walk_begin(longint base, longint limit);
      walk_active = 1;
      walk_base = base;
      walk_limit = limit;
      walk_hits.delete();
      walk_open.delete();
      walk_maybe_victim.delete();
      walk_exempt.delete();
      retry_wait_upg.delete();
      retry_wait_at.delete();
      walk_backinv = 0;
      for (int u = 0; u < 256; u++) if (upg[u].live) walk_exempt[upg[u].line] = 1;
    endfunction

    // Called when a STATUS read returns done. Every internal entry of the walk
    // has been freed, and no line in range that no upgrade touched during the
    // walk is still tracked. An entry still open may be an upgrade's victim
    // when an upgrade to its set was live at its BackInvalidate.
    function void walk_done(string what);
      retry_wait_check($sformatf("flush %s", what), 1);
      foreach (walk_open[line])
        if (!walk_maybe_victim.exists(line)) fail($sformatf("flush %s: done read while the walk's BackInvalidate of %s (cycle %0d) has not finished", what, line_str(line), walk_open[line]));
      foreach (tag_state[line])
        if (in_walk_range(line) && !walk_exempt.exists(line) && !lost_record.exists(line))
          fail($sformatf("flush %s: %s in range is still tracked in state %0d after done", what, line_str(line), tag_state[line]));
      walk_active = 0;
    endfunction

    function bit alias_tracked(longint line);
      foreach (tag_state[other]) if (alias_key(other) == alias_key(line) && tag_state[other] != ST_I) return 1;
      return 0;
    endfunction

    // At done only lines in range must have had their BackInvalidate.
    function void retry_wait_check(string what, bit in_range_only);
      longint settled[$];
      foreach (retry_wait_upg[line]) begin
        if (in_range_only && !in_walk_range(line)) continue;
        fail($sformatf("upgrade %0d to %s retried at %0d, but no snoop or other upgrade to its set met it, and no BackInvalidate of the line followed (%s)",
                       retry_wait_upg[line], line_str(line), retry_wait_at[line], what));
        settled.push_back(line);
      end
      foreach (settled[i]) begin
        retry_wait_upg.delete(settled[i]);
        retry_wait_at.delete(settled[i]);
      end
    endfunction

    // ------------------------------------------------------------------
    // QUIESCENCE AND END CHECKS
    // ------------------------------------------------------------------

    function bit idle();
      if (live_snoops != 0 || host_snoop_q.size() != 0) return 0;
      foreach (upg[i]) if (upg[i].live) return 0;
      if (l2_upgrade_q.size() != 0 || grant_q.size() != 0 || grant_hold_valid) return 0;
      if (l2_rsp_q.size() != 0 || l2_dat_q.size() != 0 || l2_rsp_hold_valid || l2_dat_hold_valid) return 0;
      if (uses.size() != 0) return 0;
      for (int t = HOST_ENTRIES; t < TRACKER_ENTRIES; t++) if (trk_owner[t] >= 0) return 0;
      return 1;
    endfunction

    function string idle_report();
      int n_upg;
      n_upg = 0;
      foreach (upg[i]) if (upg[i].live) n_upg++;
      return $sformatf("snoops %0d queued %0d, upgrades %0d queued %0d, grants %0d, l2_rsp %0d, l2_dat %0d, buffer lines %0d",
                       live_snoops, host_snoop_q.size(), n_upg, l2_upgrade_q.size(), grant_q.size(),
                       l2_rsp_q.size(), l2_dat_q.size(), buffer_in_use);
    endfunction

    function void final_checks();
      int count[int];
      retry_wait_check("at the end", 0);
      foreach (uses[i]) fail($sformatf("buffer line %0d still in use at the end (%011h)", uses[i].buf_line, 44'(uses[i].line)));
      foreach (wb_owed[line]) fail($sformatf("dirty victim %011h never written back", 44'(line)));
      foreach (tag_state[line]) begin
        int key;
        key = bankset(line);
        if (count.exists(key)) count[key]++;
        else count[key] = 1;
        if (count[key] > 2) fail($sformatf("set %0d of bank %0d tracks more than two lines", key % 256, key / 256));
      end
      if (credits != SNP_CREDITS) fail($sformatf("host holds %0d credits at the end, expected 16", credits));
    endfunction

  endclass

endpackage
