`timescale 1ns/1ps

module kudu_sgw_tb;

  import kudu_pkg::*;
  import kudu_tb_pkg::*;

  // CLOCKS AND RESETS
  real  period_ns = 1.25;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // PINS
  logic                lnk_snp_valid = 1'b0;
  logic [WIDE_W-1:0]   lnk_snp_data = '0;
  logic                lnk_snp_ready;
  logic                lnk_snp_credit;
  logic                lnk_rsp_valid;
  logic [NARROW_W-1:0] lnk_rsp_data;
  logic                lnk_rsp_ready = 1'b0;
  logic                lnk_req_valid;
  logic [WIDE_W-1:0]   lnk_req_data;
  logic                lnk_req_ready = 1'b0;
  logic                lnk_gnt_valid = 1'b0;
  logic [NARROW_W-1:0] lnk_gnt_data = '0;
  logic                lnk_gnt_ready;
  logic                lnk_dat_valid;
  logic [BEAT_W-1:0]   lnk_dat_data;
  logic                lnk_dat_last;
  logic [BUF_W-1:0]    lnk_dat_id;
  logic                lnk_dat_ready = 1'b0;
  logic                l2_snp_valid;
  logic [WIDE_W-1:0]   l2_snp_data;
  logic                l2_snp_ready = 1'b0;
  logic                l2_gnt_valid;
  logic [NARROW_W-1:0] l2_gnt_data;
  logic                l2_gnt_ready = 1'b0;
  logic                l2_req_valid = 1'b0;
  logic [WIDE_W-1:0]   l2_req_data = '0;
  logic                l2_req_ready;
  logic                l2_rsp_valid = 1'b0;
  logic [NARROW_W-1:0] l2_rsp_data = '0;
  logic                l2_rsp_ready;
  logic                l2_dat_valid = 1'b0;
  logic [BEAT_W-1:0]   l2_dat_data = '0;
  logic                l2_dat_last = 1'b0;
  logic [BUF_W-1:0]    l2_dat_id = '0;
  logic                l2_dat_ready;
  logic                reg_req = 1'b0;
  logic                reg_we = 1'b0;
  logic [15:0]         reg_addr = '0;
  logic [31:0]         reg_wdata = '0;
  logic                reg_ack;
  logic [31:0]         reg_rdata;
  logic                scan_en = 1'b0;
  logic                test_mode = 1'b0;
  logic [15:0]         scan_in = '0;
  logic [15:0]         scan_out;

  kudu_sgw dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .lnk_snp_valid  (lnk_snp_valid),
    .lnk_snp_data   (lnk_snp_data),
    .lnk_snp_ready  (lnk_snp_ready),
    .lnk_snp_credit (lnk_snp_credit),
    .lnk_rsp_valid  (lnk_rsp_valid),
    .lnk_rsp_data   (lnk_rsp_data),
    .lnk_rsp_ready  (lnk_rsp_ready),
    .lnk_req_valid  (lnk_req_valid),
    .lnk_req_data   (lnk_req_data),
    .lnk_req_ready  (lnk_req_ready),
    .lnk_gnt_valid  (lnk_gnt_valid),
    .lnk_gnt_data   (lnk_gnt_data),
    .lnk_gnt_ready  (lnk_gnt_ready),
    .lnk_dat_valid  (lnk_dat_valid),
    .lnk_dat_data   (lnk_dat_data),
    .lnk_dat_last   (lnk_dat_last),
    .lnk_dat_id     (lnk_dat_id),
    .lnk_dat_ready  (lnk_dat_ready),
    .l2_snp_valid   (l2_snp_valid),
    .l2_snp_data    (l2_snp_data),
    .l2_snp_ready   (l2_snp_ready),
    .l2_gnt_valid   (l2_gnt_valid),
    .l2_gnt_data    (l2_gnt_data),
    .l2_gnt_ready   (l2_gnt_ready),
    .l2_req_valid   (l2_req_valid),
    .l2_req_data    (l2_req_data),
    .l2_req_ready   (l2_req_ready),
    .l2_rsp_valid   (l2_rsp_valid),
    .l2_rsp_data    (l2_rsp_data),
    .l2_rsp_ready   (l2_rsp_ready),
    .l2_dat_valid   (l2_dat_valid),
    .l2_dat_data    (l2_dat_data),
    .l2_dat_last    (l2_dat_last),
    .l2_dat_id      (l2_dat_id),
    .l2_dat_ready   (l2_dat_ready),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // REGISTER MAP
  localparam bit [15:0] A_CTRL        = 16'h0000;
  localparam bit [15:0] A_STATUS      = 16'h0004;
  localparam bit [15:0] A_ERR         = 16'h0008;
  localparam bit [15:0] A_ERR_INFO    = 16'h000C;
  localparam bit [15:0] A_CNT_SNOOP   = 16'h0010;
  localparam bit [15:0] A_CNT_UPGRADE = 16'h0014;
  localparam bit [15:0] A_CNT_RETRY   = 16'h0018;
  localparam bit [15:0] A_CNT_DIRTY   = 16'h001C;
  localparam bit [15:0] A_CNT_BACKINV = 16'h0020;
  localparam bit [15:0] A_FLUSH       = 16'h0040;
  localparam bit [15:0] A_BASE_LO     = 16'h0040;
  localparam bit [15:0] A_BASE_HI     = 16'h0044;
  localparam bit [15:0] A_LIMIT_LO    = 16'h0048;
  localparam bit [15:0] A_LIMIT_HI    = 16'h004C;
  localparam bit [15:0] A_FLUSH_CTRL  = 16'h0050;
  localparam bit [15:0] A_RSTAT       = 16'h0800;

  // UPGRADE TABLE DEPTH (the default of UPG_DEPTH, which the bench does not override)
  localparam int TABLE_DEPTH = 32;

  // CHANNEL INDICES FOR READY CONTROL
  localparam int R_LNK_RSP = 0;
  localparam int R_LNK_REQ = 1;
  localparam int R_LNK_DAT = 2;
  localparam int R_L2_SNP  = 3;
  localparam int R_L2_GNT  = 4;

  // BENCH STATE
  kudu_ref_model model;
  string  test_name = "";
  int     seed = 1;
  longint cycle = 0;
  longint max_cycles = 20000;
  bit     trace = 1'b0;
  bit     agents_on = 1'b0;
  int     ready_pct[5];
  int     ready_force[5];
  bit     finished = 1'b0;
  bit     final_revision = 1'b0;  // +revision=final: the range flush registers exist

  // core reset control and observation
  int     core_reset_request = 0;     // cycles of core reset to apply
  int     core_reset_left = 0;
  longint core_fall_cycle = -100;
  longint core_rise_cycle = -100;
  bit     core_reset_acted = 1'b0;    // the first reset has reached the outputs
  bit     enable_pending = 1'b0;      // a CTRL write with enable has started
  bit     expect_enabled = 1'b0;      // inputs must be enabled now
  bit     work_since_reset = 1'b0;    // an input transfer since the last core reset
  bit     credit_run_check = 1'b0;
  int     credit_run = 0;
  longint first_ready_cycle = -1;
  longint first_gnt_cycle = -1;
  longint first_req_cycle = -1;
  longint first_snp_cycle = -1;
  longint first_credit_cycle = -1;
  bit     prev_snp_ready = 1'b0;

  // input driver state
  bit         snp_v = 0;
  bit [95:0]  snp_d = '0;
  bit         snp_no_credit = 0;
  int         snp_bank = -1;
  int         req_bank = -1;
  bit         gnt_v = 0;
  bit [31:0]  gnt_d = '0;
  bit         req_v = 0;
  bit [95:0]  req_d = '0;
  bit         rsp_v = 0;
  bit [31:0]  rsp_d = '0;
  bit         dat_v = 0;
  bit [255:0] dat_d = '0;
  bit         dat_l = 0;
  int         dat_i = 0;

  // previous cycle of each output channel, for the hold rule
  bit         prev_valid[5];
  bit         prev_ready[5];
  bit [255:0] prev_data[5];

  // table depth as seen at l2_req
  int     table_depth_seen = 0;
  int     low_ready_run = 0;
  int     gnt_recent[2] = '{0, 0};
  int     update_bank[$];   // granted entries that may wait for their tag update read
  longint update_sent[$];   // their l2_gnt transfer
  bit     update_read[$];   // the bank has had a slot for the read
  int     max_live_upgrades = 0;

  // workload measurement
  bit     window_open = 1'b0;
  int     probe_worst = 0;
  int     last_nocredit_id = -1;
  longint window_cycles = 0;
  int     window_snoops = 0;
  int     window_upgrades = 0;
  int     window_dirty = 0;
  int     window_grants = 0;
  longint window_full_cycles = 0;    // l2_req offered, inputs enabled, l2_req_ready low
  longint window_idle_cycles = 0;    // no upgrade offered
  longint window_pair_cycles = 0;    // a snoop and an upgrade taken at one edge
  longint window_shared_cycles = 0;  // the same, in one bank
  realtime window_start_ns = 0.0;
  realtime window_end_ns = 0.0;

  // directed observations
  int     backinv_seen = 0;
  longint last_backinv_line = -1;
  int     backinv_lines[longint];
  longint backinv_cycle[longint];    // line -> edge of its BackInvalidate transfer
  int     l2_gnt_result[longint];    // line -> result of its last l2_gnt transfer
  longint watch_line = -1;
  longint watch_l2_snp_cycle = -1;
  longint watch_l2_gnt_cycle = -1;
  longint watch_snp_line = -1;
  longint watch_snp_cycle = -1;
  longint watch_req_line = -1;
  longint watch_req_cycle = -1;
  longint watch_rsp_cycle = -1;
  longint watch_writeback_cycle = -1;

  // a link that takes lnk_req in the first slow_link_open cycles of every slow_link_period
  int     slow_link_period = 0;
  int     slow_link_open = 2;

  // the L2's invalidation of this gateway's range at a core reset
  longint l2_invalidate_cycle = -1;
  bit [3:0] l2_invalidate_id = 4'h0;

  // values sampled at the last edge, for the test sequences
  event       core_tick;
  event       reg_tick;
  bit         s_l2_snp_valid = 0;
  bit [95:0]  s_l2_snp_data = '0;
  bit         s_l2_req_ready = 0;
  bit         s_lnk_snp_ready = 0;
  bit         s_l2_rsp_ready = 0;
  bit         s_l2_gnt_valid = 0;
  bit         s_lnk_req_valid = 0;
  bit         s_lnk_req_ready = 0;
  bit         s_reg_ack = 0;
  bit [31:0]  s_reg_rdata = '0;

  // register master
  bit     reg_abort = 1'b0;
  int     reg_reset_request = 0;
  longint reg_cycle = 0;
  longint reg_rise_cycle = -100;
  longint reg_fall_cycle = 0;
  bit     prev_reg_ack = 1'b0;

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // the register clock starts at an odd phase against the core clock
  initial begin
    #3.71;
    forever begin
      #5.0;
      clk_reg = ~clk_reg;
    end
  end

  // ------------------------------------------------------------------
  // CORE-SIDE AGENTS, SCOREBOARD HOOKS AND PORT CHECKS
  // ------------------------------------------------------------------

  function automatic bit ready_value(int index);
    if (index == R_LNK_REQ && slow_link_period > 0) return (cycle % slow_link_period) < slow_link_open;
    if (ready_force[index] >= 0) return ready_force[index][0];
    return model.chance(ready_pct[index]);
  endfunction

  function automatic void check_output(int index, string name, logic valid, logic ready, logic [255:0] data);
    if (core_reset_acted && rst_core_n && core_rise_cycle < cycle) begin
      if ($isunknown(valid)) model.fail($sformatf("%s_valid is unknown", name));
      else if (valid && $isunknown(data)) model.fail($sformatf("%s data is unknown while valid", name));
      if (prev_valid[index] && !prev_ready[index] && cycle > core_rise_cycle + 1) begin
        if (valid !== 1'b1) model.fail($sformatf("%s_valid dropped before its transfer", name));
        else if (data !== prev_data[index]) model.fail($sformatf("%s data changed before its transfer", name));
      end
    end
    prev_valid[index] = (valid === 1'b1);
    prev_ready[index] = ready;
    prev_data[index] = data;
  endfunction

  // ------------------------------------------------------------------
  // PORT MONITORS
  // ------------------------------------------------------------------
  // These follow the transfers at the pins only, with the L2 and host models
  // for what the agents hold, and run in every test.

  // one use of a buffer line, from its reservation in an l2_snp until its
  // message and both beats have been transferred toward the host
  typedef struct {
    int         buf_line;
    bit         victim;
    longint     line;
    int         trk;
    bit         answered;
    bit         dirty;
    bit         msg;
    int         beats_in;
    int         beats_out;
    bit [255:0] data0;
    bit [255:0] data1;
    bit         l2_dirty;    // the L2 held the line dirty when the l2_snp left
  } mon_use_t;

  int       mon_errors = 0;
  bit       mon_snp_open[256];
  longint   mon_snp_line[256];
  longint   mon_snp_cycle[256];
  bit       mon_snp_to_l2[256];
  bit       mon_trk_busy[TRACKER_ENTRIES];
  longint   mon_trk_line[TRACKER_ENTRIES];
  bit       mon_trk_data[TRACKER_ENTRIES];
  int       mon_trk_buf[TRACKER_ENTRIES];
  longint   mon_l2_open[longint];      // line -> tracker index of its open l2_snp
  longint   mon_victim_open[longint];  // victim line -> cycle of its BackInvalidate
  mon_use_t mon_uses[$];
  int       mon_msgs[64];              // messages naming each buffer line
  int       mon_lines[64];             // two-beat lines sent with each buffer line
  bit       mon_acq_open[64];          // Acquire sent, host grant not yet transferred
  bit [6:0] mon_acq_id[64];
  longint   mon_acq_line[64];
  bit       mon_l2req_live[256];
  longint   mon_l2req_line[256];
  int       mon_host_gnt[longint];     // line -> state the host granted its request
  longint   mon_watchdog_limit = 3000;

  function automatic void mon_fail(string msg);
    mon_errors++;
    model.errors++;
    if (mon_errors <= 20) $display("BENCH FAIL cycle %0d: %s", cycle, msg);
  endfunction

  function automatic void mon_reset();
    foreach (mon_snp_open[i]) begin
      mon_snp_open[i] = 0;
      mon_snp_to_l2[i] = 0;
    end
    foreach (mon_trk_busy[t]) mon_trk_busy[t] = 0;
    mon_l2_open.delete();
    update_bank.delete();
    update_sent.delete();
    update_read.delete();
    mon_victim_open.delete();
    mon_uses.delete();
    foreach (mon_msgs[b]) begin
      mon_msgs[b] = 0;
      mon_lines[b] = 0;
      mon_acq_open[b] = 0;
    end
    foreach (mon_l2req_live[u]) mon_l2req_live[u] = 0;
    mon_host_gnt.delete();
  endfunction

  // oldest use of buffer line b that may still send the given part
  function automatic int mon_use_for(int b, bit want_msg, int beats);
    foreach (mon_uses[i]) begin
      if (mon_uses[i].buf_line != b) continue;
      if (mon_uses[i].answered && !mon_uses[i].dirty) continue;
      if (want_msg && !mon_uses[i].msg) return i;
      if (!want_msg && mon_uses[i].beats_out == beats) return i;
    end
    return -1;
  endfunction

  function automatic int mon_newest_use(int b);
    for (int i = mon_uses.size() - 1; i >= 0; i--) if (mon_uses[i].buf_line == b) return i;
    return -1;
  endfunction

  function automatic void mon_use_finished(int i);
    if (mon_uses[i].victim && mon_victim_open.exists(mon_uses[i].line)) mon_victim_open.delete(mon_uses[i].line);
    mon_uses.delete(i);
  endfunction

  // a dirty copy of the line that has not reached the host: in the L2, or
  // taken by a BackInvalidate whose WriteBack has not been transferred
  function automatic bit mon_dirty_elsewhere(longint line);
    if (model.l2_of(line) == ST_M && !model.lost_record.exists(line)) return 1;
    foreach (mon_uses[i])
      if (mon_uses[i].victim && mon_uses[i].line == line && (mon_uses[i].answered ? mon_uses[i].dirty : mon_uses[i].l2_dirty) && !mon_uses[i].msg) return 1;
    return 0;
  endfunction

  // a message (response with data or WriteBack) naming buffer line b
  function automatic void mon_message(int b, longint line, bit victim, string what);
    int i;
    if (mon_lines[b] < mon_msgs[b])
      mon_fail($sformatf("buffer line %0d: %s is its message %0d, sent before line %0d with that ID finished on lnk_dat",
                         b, what, mon_msgs[b] + 1, mon_msgs[b]));
    mon_msgs[b]++;
    i = mon_use_for(b, 1'b1, 0);
    if (i < 0) begin
      mon_fail($sformatf("buffer line %0d: %s names it, and no dirty line waits there for a message", b, what));
      return;
    end
    if (44'(mon_uses[i].line) != 44'(line) || mon_uses[i].victim != victim)
      mon_fail($sformatf("buffer line %0d: %s for %011h pairs with the data of %011h", b, what, 44'(line), 44'(mon_uses[i].line)));
    mon_uses[i].msg = 1;
    if (mon_uses[i].beats_out == 2) mon_use_finished(i);
  endfunction

  // Called once a cycle out of reset, before the bench's own bookkeeping.
  // Within one edge the checks take lnk_gnt before lnk_req, and lnk_rsp before
  // lnk_req and lnk_dat, so a response in the same cycle as a WriteBack counts
  // as passing it.
  function automatic void monitor_step();
    // l2_req
    if (req_v && l2_req_ready) begin
      mon_l2req_live[int'(req_d[51:44])] = 1;
      mon_l2req_line[int'(req_d[51:44])] = longint'(req_d[43:0]);
    end

    // lnk_snp (a snoop without a credit is dropped and gets no response)
    if (snp_v && lnk_snp_ready && !snp_no_credit) begin
      int id;
      id = int'(snp_d[51:44]);
      mon_snp_open[id] = 1;
      mon_snp_line[id] = longint'(snp_d[43:0]);
      mon_snp_cycle[id] = cycle;
      mon_snp_to_l2[id] = 0;
    end

    // lnk_gnt: the host's answer to one Acquire
    if (gnt_v && lnk_gnt_ready && model.grant_hold_valid && model.grant_hold.l2_id >= 0 && gnt_d[8:7] != 2'd0) begin
      int index;
      index = int'(gnt_d[5:0]);
      if (mon_acq_open[index] && mon_acq_id[index] == gnt_d[6:0]) mon_acq_open[index] = 0;
      mon_host_gnt[model.grant_hold.line] = int'(gnt_d[8:7]);
    end

    // lnk_rsp
    if (lnk_rsp_valid && lnk_rsp_ready) begin
      int id;
      bit [1:0] res;
      longint line;
      id = int'(lnk_rsp_data[7:0]);
      res = lnk_rsp_data[9:8];
      if (mon_snp_open[id]) begin
        line = mon_snp_line[id];
        if ((res == RES_I || res == RES_S) && mon_dirty_elsewhere(line))
          mon_fail($sformatf("coherence: snoop %0d to %011h answered %s without data while a dirty copy is in the %s",
                             id, 44'(line), res == RES_I ? "I" : "S", model.l2_of(line) == ST_M ? "L2" : "gateway, its WriteBack not sent"));
        if (mon_victim_open.exists(line))
          mon_fail($sformatf("order: response to snoop %0d for %011h passes the WriteBack or data of its BackInvalidate at cycle %0d",
                             id, 44'(line), mon_victim_open[line]));
        if (res == RES_I && !mon_snp_to_l2[id] && model.l2_of(line) != ST_I && !model.lost_record.exists(line))
          mon_fail($sformatf("inclusion: snoop %0d to %011h answered I without an l2_snp while the L2 holds the line in state %0d (core reset at cycle %0d)",
                             id, 44'(line), model.l2_of(line), core_fall_cycle));
        if (res == RES_I_DATA || res == RES_S_DATA) mon_message(int'(lnk_rsp_data[15:10]), line, 1'b0, $sformatf("response to snoop %0d", id));
        mon_snp_open[id] = 0;
      end
    end

    // lnk_req
    if (lnk_req_valid && lnk_req_ready) begin
      longint line;
      line = longint'(lnk_req_data[43:0]);
      if (lnk_req_data[53:51] == LREQ_WRITEBACK) begin
        mon_message(int'(lnk_req_data[59:54]), line, 1'b1, "WriteBack");
      end else begin
        int index;
        index = int'(lnk_req_data[49:44]);
        if (mon_acq_open[index])
          mon_fail($sformatf("upgrade index %0d on lnk_req again (ID %02h for %011h) before the host granted its request of ID %02h for %011h",
                             index, lnk_req_data[50:44], 44'(line), mon_acq_id[index], 44'(mon_acq_line[index])));
        mon_acq_open[index] = 1;
        mon_acq_id[index] = lnk_req_data[50:44];
        mon_acq_line[index] = line;
      end
    end

    // lnk_dat
    if (lnk_dat_valid && lnk_dat_ready) begin
      int b;
      int i;
      b = int'(lnk_dat_id);
      i = mon_use_for(b, 1'b0, lnk_dat_last ? 1 : 0);
      if (!lnk_dat_last && mon_msgs[b] < mon_lines[b])
        mon_fail($sformatf("buffer line %0d: line %0d with that ID starts on lnk_dat before the message of line %0d was sent",
                           b, mon_lines[b] + 1, mon_lines[b]));
      if (i < 0) begin
        mon_fail($sformatf("buffer line %0d: beat on lnk_dat with no dirty line there", b));
      end else begin
        if (lnk_dat_data != (lnk_dat_last ? mon_uses[i].data1 : mon_uses[i].data0) || mon_uses[i].beats_in <= (lnk_dat_last ? 1 : 0))
          mon_fail($sformatf("buffer line %0d: beat %0d on lnk_dat is not the data of %011h", b, lnk_dat_last, 44'(mon_uses[i].line)));
        mon_uses[i].beats_out++;
        if (lnk_dat_last) begin
          mon_lines[b]++;
          if (mon_uses[i].msg) mon_use_finished(i);
        end
      end
    end

    // l2_snp
    if (l2_snp_valid && l2_snp_ready) begin
      longint line;
      int trk;
      line = longint'(l2_snp_data[43:0]);
      trk = int'(l2_snp_data[48:44]);
      if (mon_l2_open.exists(line))
        mon_fail($sformatf("coherence: two l2_snp open for %011h (tracker %0d, then %0d)", 44'(line), mon_l2_open[line], trk));
      mon_l2_open[line] = trk;
      if (trk < TRACKER_ENTRIES) begin
        mon_trk_busy[trk] = 1;
        mon_trk_line[trk] = line;
        mon_trk_data[trk] = l2_snp_data[57];
        mon_trk_buf[trk] = int'(l2_snp_data[56:51]);
        if (trk < HOST_ENTRIES) begin
          longint oldest;
          oldest = -1;
          foreach (mon_snp_open[id])
            if (mon_snp_open[id] && !mon_snp_to_l2[id] && mon_snp_line[id] == line && (oldest < 0 || mon_snp_cycle[id] < mon_snp_cycle[oldest])) oldest = id;
          if (oldest >= 0) mon_snp_to_l2[oldest] = 1;
        end else begin
          mon_victim_open[line] = cycle;
        end
        if (l2_snp_data[57]) begin
          mon_use_t u;
          u.buf_line = int'(l2_snp_data[56:51]);
          u.victim = trk >= HOST_ENTRIES;
          u.line = line;
          u.trk = trk;
          u.answered = 0;
          u.dirty = 0;
          u.msg = 0;
          u.beats_in = 0;
          u.beats_out = 0;
          u.data0 = '0;
          u.data1 = '0;
          u.l2_dirty = model.l2_of(line) == ST_M;
          mon_uses.push_back(u);
        end
      end
    end

    // l2_rsp (an answer for a tracker index with nothing open is the L2's error)
    if (rsp_v && l2_rsp_ready) begin
      int trk;
      bit dirty;
      trk = int'(rsp_d[4:0]);
      if (trk < TRACKER_ENTRIES && mon_trk_busy[trk]) begin
        mon_trk_busy[trk] = 0;
        if (mon_l2_open.exists(mon_trk_line[trk])) mon_l2_open.delete(mon_trk_line[trk]);
        dirty = mon_trk_data[trk] && rsp_d[6:5] == L2RES_DIRTY;
        if (mon_trk_data[trk]) begin
          int i;
          i = mon_newest_use(mon_trk_buf[trk]);
          if (i >= 0 && mon_uses[i].trk == trk && !mon_uses[i].answered) begin
            mon_uses[i].answered = 1;
            mon_uses[i].dirty = dirty;
            if (!dirty) mon_uses.delete(i);
          end
        end
        if (trk >= HOST_ENTRIES && !dirty && mon_victim_open.exists(mon_trk_line[trk])) mon_victim_open.delete(mon_trk_line[trk]);
      end
    end

    // l2_dat: a beat the gateway drops (no beat 0 first, or a second one) is not stored
    if (dat_v && l2_dat_ready) begin
      int i;
      i = mon_newest_use(dat_i);
      if (i >= 0 && !(mon_uses[i].answered && !mon_uses[i].dirty)) begin
        if (!dat_l && mon_uses[i].beats_in == 0) begin
          mon_uses[i].data0 = dat_d;
          mon_uses[i].beats_in = 1;
        end else if (dat_l && mon_uses[i].beats_in == 1) begin
          mon_uses[i].data1 = dat_d;
          mon_uses[i].beats_in = 2;
        end
      end
    end

    // l2_gnt: a granted state only for the request whose line the host granted
    if (l2_gnt_valid && l2_gnt_ready) begin
      int u;
      longint line;
      u = int'(l2_gnt_data[7:0]);
      if (mon_l2req_live[u]) begin
        line = mon_l2req_line[u];
        if (l2_gnt_data[9:8] != L2GNT_RETRY) begin
          if (!mon_host_gnt.exists(line))
            mon_fail($sformatf("l2_gnt gives state %0d to L2 request %0d for %011h, whose Acquire the host has not granted",
                               l2_gnt_data[9:8], u, 44'(line)));
          else if (mon_host_gnt[line] != int'(l2_gnt_data[9:8]))
            mon_fail($sformatf("l2_gnt gives state %0d to L2 request %0d for %011h, the host granted %0d",
                               l2_gnt_data[9:8], u, 44'(line), mon_host_gnt[line]));
        end
        if (mon_host_gnt.exists(line)) mon_host_gnt.delete(line);
        mon_l2req_live[u] = 0;
      end
    end

    // watchdog: every snoop is answered, whatever the host does with lnk_req
    if (cycle % 64 == 0) begin
      foreach (mon_snp_open[id])
        if (mon_snp_open[id] && cycle - mon_snp_cycle[id] > mon_watchdog_limit) begin
          mon_fail($sformatf("watchdog: snoop %0d to %011h open for more than %0d cycles", id, 44'(mon_snp_line[id]), mon_watchdog_limit));
          mon_snp_open[id] = 0;
        end
    end
  endfunction

  // Every message that names a buffer line has been paired with one line of data.
  function automatic void monitor_final();
    foreach (mon_msgs[b])
      if (mon_msgs[b] != mon_lines[b])
        mon_fail($sformatf("buffer line %0d named by %0d messages and sent as %0d lines", b, mon_msgs[b], mon_lines[b]));
    foreach (mon_uses[i])
      mon_fail($sformatf("buffer line %0d still holds %011h at the end", mon_uses[i].buf_line, 44'(mon_uses[i].line)));
  endfunction

  task automatic core_step();
    bit in_reset;
    bit reset_window;
    int live;

    cycle++;
    model.now = cycle;
    in_reset = (rst_core_n == 1'b0);

    // CORE RESET SEQUENCING
    if (core_reset_request > 0 && !in_reset) begin
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      rst_core_n <= 1'b0;
      core_fall_cycle = cycle;
      // the link layer and the L2 reset their channel state with the gateway
      model.reset_agents();
      model.l2_invalidate_pending = 1;
      l2_invalidate_cycle = cycle + 24;
      l2_invalidate_id = model.gateway_id;
      snp_v = 0;
      gnt_v = 0;
      req_v = 0;
      rsp_v = 0;
      dat_v = 0;
      lnk_snp_valid <= 1'b0;
      lnk_gnt_valid <= 1'b0;
      l2_req_valid <= 1'b0;
      l2_rsp_valid <= 1'b0;
      l2_dat_valid <= 1'b0;
      lnk_rsp_ready <= 1'b0;
      lnk_req_ready <= 1'b0;
      lnk_dat_ready <= 1'b0;
      l2_snp_ready <= 1'b0;
      l2_gnt_ready <= 1'b0;
      expect_enabled = 0;
      enable_pending = 0;
      work_since_reset = 0;
      for (int i = 0; i < 5; i++) prev_valid[i] = 0;
      mon_reset();
      return;
    end
    if (in_reset && core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_core_n <= 1'b1;
        core_rise_cycle = cycle;
      end
    end

    if (model.l2_invalidate_pending && cycle >= l2_invalidate_cycle) model.l2_invalidate_range(l2_invalidate_id);

    // RESET CHECKS
    reset_window = in_reset || (core_fall_cycle >= 0 && cycle < core_fall_cycle + 4);
    // readies are low from the second edge after the fall, valid outputs from the third
    if (in_reset && cycle >= core_fall_cycle + 3) begin
      if (lnk_snp_ready !== 1'b0 || lnk_gnt_ready !== 1'b0 || l2_req_ready !== 1'b0 ||
          l2_rsp_ready !== 1'b0 || l2_dat_ready !== 1'b0)
        model.fail("a ready is not low during core reset");
    end
    if (in_reset && cycle >= core_fall_cycle + 4) begin
      core_reset_acted = 1;
      if (lnk_rsp_valid !== 1'b0 || lnk_req_valid !== 1'b0 || lnk_dat_valid !== 1'b0 ||
          l2_snp_valid !== 1'b0 || l2_gnt_valid !== 1'b0 || lnk_snp_credit !== 1'b0)
        model.fail("a valid output or the credit is not low during core reset");
    end
    if (reset_window) return;

    if (core_reset_acted) begin
      // readies and credits after reset: low through the clear and until enable
      if ($isunknown({lnk_snp_ready, lnk_gnt_ready, l2_req_ready, l2_rsp_ready, l2_dat_ready, lnk_snp_credit}))
        model.fail($sformatf("a ready or the credit is unknown: %b", {lnk_snp_ready, lnk_gnt_ready, l2_req_ready, l2_rsp_ready, l2_dat_ready, lnk_snp_credit}));
      if (!enable_pending || cycle < core_rise_cycle + 256) begin
        if (lnk_snp_ready || lnk_gnt_ready || l2_req_ready || l2_rsp_ready || l2_dat_ready)
          model.fail("a ready is high before the tag clear ends and enable is set");
        if (lnk_snp_credit) model.fail("a credit returned before enable");
      end
      if (!(lnk_snp_ready == lnk_gnt_ready && lnk_snp_ready == l2_rsp_ready && lnk_snp_ready == l2_dat_ready))
        model.fail($sformatf("input readies disagree: snp %b gnt %b rsp %b dat %b", lnk_snp_ready, lnk_gnt_ready, l2_rsp_ready, l2_dat_ready));
      if (l2_req_ready && !lnk_snp_ready) model.fail("l2_req_ready high while the inputs are disabled");
      if (expect_enabled && lnk_snp_ready !== 1'b1) model.fail("inputs not enabled after CTRL.enable was written");
      if (!work_since_reset && (lnk_rsp_valid || lnk_req_valid || lnk_dat_valid || l2_snp_valid || l2_gnt_valid))
        model.fail("an output is valid after reset before any work");
      if (lnk_snp_ready && first_ready_cycle < 0) first_ready_cycle = cycle;
      if (lnk_snp_credit && !lnk_snp_ready && !prev_snp_ready) model.fail("credit returned while the inputs are disabled");
    end

    prev_snp_ready = (lnk_snp_ready === 1'b1);
    check_output(R_LNK_RSP, "lnk_rsp", lnk_rsp_valid, lnk_rsp_ready, 256'(lnk_rsp_data));
    check_output(R_LNK_REQ, "lnk_req", lnk_req_valid, lnk_req_ready, 256'(lnk_req_data));
    check_output(R_LNK_DAT, "lnk_dat", lnk_dat_valid, lnk_dat_ready, lnk_dat_data ^ {249'h0, lnk_dat_last, lnk_dat_id});
    check_output(R_L2_SNP, "l2_snp", l2_snp_valid, l2_snp_ready, 256'(l2_snp_data));
    check_output(R_L2_GNT, "l2_gnt", l2_gnt_valid, l2_gnt_ready, 256'(l2_gnt_data));

    // CREDITS
    if (lnk_snp_credit === 1'b1) begin
      model.on_credit();
      if (credit_run_check) begin
        credit_run++;
        if (credit_run == 16) credit_run_check = 0;
      end
    end else if (credit_run_check && credit_run > 0) begin
      model.fail($sformatf("credits after enable not on 16 consecutive cycles (run of %0d)", credit_run));
      credit_run_check = 0;
    end

    // A full table shows as l2_req_ready low while an upgrade is offered
    // with the inputs enabled.
    if (window_open) begin
      if (!req_v) window_idle_cycles++;
      else if (lnk_snp_ready && !l2_req_ready) window_full_cycles++;
    end

    // snoop and upgrade taken at one edge, and those of them in one bank
    if (window_open && snp_v && lnk_snp_ready && req_v && l2_req_ready) begin
      window_pair_cycles++;
      if (model.bank_of(longint'(snp_d[43:0])) == model.bank_of(longint'(req_d[43:0]))) window_shared_cycles++;
    end

    // INPUT TRANSFERS AT THIS EDGE
    if (trace) begin
      if (gnt_v && lnk_gnt_ready) $display("%0d lnk_gnt %08h", cycle, gnt_d);
      if (snp_v && lnk_snp_ready) $display("%0d lnk_snp line %011h id %0d op %0d", cycle, snp_d[43:0], snp_d[51:44], snp_d[53:52]);
      if (req_v && l2_req_ready) $display("%0d l2_req line %011h id %0d op %0d", cycle, req_d[43:0], req_d[51:44], req_d[52]);
      if (rsp_v && l2_rsp_ready) $display("%0d l2_rsp trk %0d res %0d", cycle, rsp_d[4:0], rsp_d[6:5]);
      if (dat_v && l2_dat_ready) $display("%0d l2_dat buf %0d last %0d", cycle, dat_i, dat_l);
      if (l2_gnt_valid && l2_gnt_ready) $display("%0d l2_gnt id %0d res %0d", cycle, l2_gnt_data[7:0], l2_gnt_data[9:8]);
      if (l2_snp_valid && l2_snp_ready) $display("%0d l2_snp line %011h trk %0d op %0d buf %0d ok %0d", cycle, l2_snp_data[43:0], l2_snp_data[48:44], l2_snp_data[50:49], l2_snp_data[56:51], l2_snp_data[57]);
      if (lnk_req_valid && lnk_req_ready) $display("%0d lnk_req line %011h id %02h op %0d buf %0d", cycle, lnk_req_data[43:0], lnk_req_data[50:44], lnk_req_data[53:51], lnk_req_data[59:54]);
      if (lnk_rsp_valid && lnk_rsp_ready) $display("%0d lnk_rsp id %0d res %0d buf %0d", cycle, lnk_rsp_data[7:0], lnk_rsp_data[9:8], lnk_rsp_data[15:10]);
      if (lnk_dat_valid && lnk_dat_ready) $display("%0d lnk_dat buf %0d last %0d", cycle, lnk_dat_id, lnk_dat_last);
    end
    monitor_step();
    if (lnk_snp_credit === 1'b1 && first_credit_cycle < 0) first_credit_cycle = cycle;
    if (gnt_v && lnk_gnt_ready && first_gnt_cycle < 0) first_gnt_cycle = cycle;
    if (req_v && l2_req_ready && first_req_cycle < 0) first_req_cycle = cycle;
    if (snp_v && lnk_snp_ready && first_snp_cycle < 0) first_snp_cycle = cycle;
    if (gnt_v && lnk_gnt_ready) begin
      model.grant_sent();
      gnt_v = 0;
      work_since_reset = 1;
    end
    if (snp_v && lnk_snp_ready && longint'(snp_d[43:0]) == watch_snp_line) watch_snp_cycle = cycle;
    if (req_v && l2_req_ready && longint'(req_d[43:0]) == watch_req_line) watch_req_cycle = cycle;
    if (snp_v && lnk_snp_ready) begin
      if (window_open) window_snoops++;
      if (snp_no_credit) last_nocredit_id = int'(snp_d[51:44]);
      model.snoop_sent(snp_d, snp_no_credit);
      snp_v = 0;
      work_since_reset = 1;
    end
    if (req_v && l2_req_ready) begin
      model.upgrade_sent(req_d);
      req_v = 0;
      work_since_reset = 1;
      if (window_open) window_upgrades++;
    end
    if (rsp_v && l2_rsp_ready) begin
      model.l2_rsp_sent();
      rsp_v = 0;
      work_since_reset = 1;
    end
    if (dat_v && l2_dat_ready) begin
      model.l2_dat_sent();
      dat_v = 0;
      work_since_reset = 1;
    end

    // OUTPUT TRANSFERS AT THIS EDGE (grants before snoops: the L2 applies them first)
    if (l2_gnt_valid && l2_gnt_ready) begin
      if (l2_gnt_data[9:8] != 0 && window_open) window_grants++;
      if (watch_line >= 0 && model.upg_id_of(watch_line) == int'(l2_gnt_data[7:0]))
        watch_l2_gnt_cycle = cycle;
      if (model.upg[int'(l2_gnt_data[7:0])].live) l2_gnt_result[model.upg[int'(l2_gnt_data[7:0])].line] = int'(l2_gnt_data[9:8]);
      model.on_l2_gnt(l2_gnt_data);
    end
    if (l2_snp_valid && l2_snp_ready) begin
      if (l2_snp_data[50:49] == L2SNP_BACKINV) begin
        backinv_seen++;
        last_backinv_line = longint'(l2_snp_data[43:0]);
        backinv_lines[last_backinv_line] = 1;
        backinv_cycle[last_backinv_line] = cycle;
      end
      if (watch_line >= 0 && longint'(l2_snp_data[43:0]) == watch_line) watch_l2_snp_cycle = cycle;
      model.on_l2_snp(l2_snp_data);
    end
    if (lnk_req_valid && lnk_req_ready && lnk_req_data[53:51] == LREQ_WRITEBACK && longint'(lnk_req_data[43:0]) == watch_snp_line)
      watch_writeback_cycle = cycle;
    if (lnk_rsp_valid && lnk_rsp_ready && model.snp[lnk_rsp_data[7:0]].live && model.snp[lnk_rsp_data[7:0]].line == watch_snp_line)
      watch_rsp_cycle = cycle;
    if (lnk_req_valid && lnk_req_ready) model.on_lnk_req(lnk_req_data);
    if (lnk_rsp_valid && lnk_rsp_ready) model.on_lnk_rsp(lnk_rsp_data);
    if (lnk_dat_valid && lnk_dat_ready) begin
      if (lnk_dat_last && window_open) window_dirty++;
      model.on_lnk_dat(lnk_dat_data, lnk_dat_last, int'(lnk_dat_id));
    end
    if (window_open) window_cycles++;

    // TABLE DEPTH AS SEEN AT THE PORT
    // An entry stays until the second edge after its l2_gnt transfer, and a
    // granted one also until its bank reads the row for its tag update. Snoop
    // lookups go first in the bank, so the read is taken to wait while a snoop
    // to that bank may be in its lookup (transferred two or more edges ago and
    // neither answered nor sent to the L2), and a bank reads one row a cycle.
    // The ready register may be low while up to two entries are free.
    if (update_bank.size() > 0) begin
      bit bank_busy[8];
      bit bank_used[8];
      foreach (bank_busy[b]) begin
        bank_busy[b] = 0;
        bank_used[b] = 0;
      end
      foreach (mon_snp_open[id])
        if (mon_snp_open[id] && !mon_snp_to_l2[id] && cycle - mon_snp_cycle[id] >= 2)
          bank_busy[model.bank_of(mon_snp_line[id])] = 1;
      foreach (update_bank[i]) begin
        if (update_read[i] || bank_busy[update_bank[i]] || bank_used[update_bank[i]]) continue;
        update_read[i] = 1;
        bank_used[update_bank[i]] = 1;
      end
      for (int i = update_bank.size() - 1; i >= 0; i--) begin
        if (!update_read[i] || cycle < update_sent[i] + 3) continue;
        update_bank.delete(i);
        update_sent.delete(i);
        update_read.delete(i);
      end
    end
    live = model.live_upgrades + gnt_recent[0] + gnt_recent[1] + update_bank.size();
    if (model.live_upgrades > max_live_upgrades) max_live_upgrades = model.live_upgrades;
    if (lnk_snp_ready && !l2_req_ready && req_v && model.live_upgrades > table_depth_seen) table_depth_seen = model.live_upgrades;
    if (lnk_snp_ready && !l2_req_ready && live <= TABLE_DEPTH - 3) begin
      low_ready_run++;
      if (low_ready_run == 2) model.fail($sformatf("l2_req_ready low with %0d of %0d entries free", TABLE_DEPTH - live, TABLE_DEPTH));
    end else begin
      low_ready_run = 0;
    end
    if (model.live_upgrades > TABLE_DEPTH) model.fail($sformatf("%0d upgrades held, more than %0d", model.live_upgrades, TABLE_DEPTH));
    gnt_recent[1] = gnt_recent[0];
    gnt_recent[0] = (l2_gnt_valid && l2_gnt_ready && l2_gnt_data[9:8] == 0) ? 1 : 0;
    if (l2_gnt_valid && l2_gnt_ready && l2_gnt_data[9:8] != 0) begin
      update_bank.push_back(model.bank_of(mon_l2req_line[int'(l2_gnt_data[7:0])]));
      update_sent.push_back(cycle);
      update_read.push_back(0);
    end

    // L2 BACKGROUND
    if (agents_on) model.l2_background();

    // NEW INPUTS
    if (agents_on) begin
      if (!snp_v) begin
        int id;
        snp_no_credit = (model.host_snoop_q.size() > 0 && model.host_snoop_q[0].no_credit);
        if (model.next_snoop(snp_d, id, req_v ? req_bank : -1)) begin
          snp_v = 1;
          snp_bank = model.bank_of(longint'(snp_d[43:0]));
        end else begin
          snp_bank = -1;
        end
      end
      if (!gnt_v) gnt_v = model.next_grant(gnt_d);
      if (!req_v) begin
        req_v = model.next_upgrade(req_d, snp_v ? snp_bank : -1);
        req_bank = req_v ? model.bank_of(longint'(req_d[43:0])) : -1;
      end
      if (!rsp_v) rsp_v = model.next_l2_rsp(rsp_d);
      if (!dat_v) dat_v = model.next_l2_dat(dat_d, dat_l, dat_i);
    end
    lnk_snp_valid <= snp_v;
    lnk_snp_data <= snp_d;
    lnk_gnt_valid <= gnt_v;
    lnk_gnt_data <= gnt_d;
    l2_req_valid <= req_v;
    l2_req_data <= req_d;
    l2_rsp_valid <= rsp_v;
    l2_rsp_data <= rsp_d;
    l2_dat_valid <= dat_v;
    l2_dat_data <= dat_d;
    l2_dat_last <= dat_l;
    l2_dat_id <= 6'(dat_i);

    // READIES TOGGLED AT RANDOM
    lnk_rsp_ready <= ready_value(R_LNK_RSP);
    lnk_req_ready <= ready_value(R_LNK_REQ);
    lnk_dat_ready <= ready_value(R_LNK_DAT);
    l2_snp_ready <= ready_value(R_L2_SNP);
    l2_gnt_ready <= ready_value(R_L2_GNT);

    if (cycle > max_cycles) begin
      model.fail($sformatf("watchdog: %0d cycles", cycle));
      finish_run();
    end
    if (model.errors > model.max_errors) finish_run();
  endtask

  always @(posedge clk_core) begin
    s_l2_snp_valid = (l2_snp_valid === 1'b1);
    s_l2_snp_data = l2_snp_data;
    s_l2_req_ready = (l2_req_ready === 1'b1);
    s_lnk_snp_ready = (lnk_snp_ready === 1'b1);
    s_l2_rsp_ready = (l2_rsp_ready === 1'b1);
    s_l2_gnt_valid = (l2_gnt_valid === 1'b1);
    s_lnk_req_valid = (lnk_req_valid === 1'b1);
    s_lnk_req_ready = (lnk_req_ready === 1'b1);
    if (!finished) core_step();
    -> core_tick;
  end

  // ------------------------------------------------------------------
  // REGISTER PORT MASTER AND CHECKS
  // ------------------------------------------------------------------

  always @(posedge clk_reg) begin
    reg_cycle++;
    if (reg_reset_request > 0 && rst_reg_n) begin
      rst_reg_n <= 1'b0;
      reg_req <= 1'b0;
      reg_abort = 1;
      reg_fall_cycle = reg_cycle;
    end else if (!rst_reg_n && reg_reset_request > 0) begin
      reg_reset_request--;
      if (reg_reset_request == 0) begin
        rst_reg_n <= 1'b1;
        reg_rise_cycle = reg_cycle;
      end
    end
    if (!rst_reg_n) begin
      // reg_ack is low from the second clk_reg edge after the fall
      if (reg_cycle >= reg_fall_cycle + 3 && reg_ack !== 1'b0) model.fail("reg_ack not low during register reset");
    end else if (reg_cycle > 3 && reg_cycle <= reg_rise_cycle + 2) begin
      if (reg_ack !== 1'b0) model.fail("reg_ack high within two edges after register reset");
    end else if (reg_cycle > 3) begin
      if ($isunknown(reg_ack)) model.fail("reg_ack is unknown");
      if (reg_ack && !reg_req) model.fail("reg_ack without reg_req");
      if (reg_ack && prev_reg_ack) model.fail("reg_ack longer than one cycle");
      if (reg_ack && !reg_we && $isunknown(reg_rdata)) model.fail($sformatf("reg_rdata unknown with reg_ack on a read of %04h", reg_addr));
    end
    prev_reg_ack = (reg_ack === 1'b1);
    s_reg_ack = (reg_ack === 1'b1);
    s_reg_rdata = reg_rdata;
    -> reg_tick;
  end

  // One register access; returns 0 if a register reset cut it off.
  task automatic reg_access(input bit we, input bit [15:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit ok);
    int waited;
    bit core_was_in_reset;
    ok = 0;
    rdata = '0;
    reg_abort = 0;
    @(reg_tick);
    while (!rst_reg_n) @(reg_tick);
    reg_req <= 1'b1;
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= wdata;
    if (we && addr == A_CTRL && wdata[0]) enable_pending = 1;
    waited = 0;
    core_was_in_reset = !rst_core_n;
    forever begin
      @(reg_tick);
      if (reg_abort) return;
      waited++;
      if (!rst_core_n) core_was_in_reset = 1;
      if (s_reg_ack) break;
      if (waited > 2000) begin
        model.fail($sformatf("register access to %04h not acknowledged", addr));
        reg_req <= 1'b0;
        return;
      end
    end
    // the count starts one edge before the gateway sees reg_req
    if (!core_was_in_reset && waited > 12 + 1 && addr != A_RSTAT)
      model.fail($sformatf("register access to %04h took %0d clk_reg cycles", addr, waited));
    if (addr == A_RSTAT && waited > 2 + 1)
      model.fail($sformatf("RSTAT access took %0d clk_reg cycles", waited));
    rdata = s_reg_rdata;
    reg_req <= 1'b0;
    ok = 1;
    @(reg_tick);
  endtask

  // Offers the access at once, without waiting for the next clk_reg edge.
  task automatic reg_access_now(input bit we, input bit [15:0] addr, input bit [31:0] wdata,
                                output bit [31:0] rdata, output bit ok);
    int waited;
    ok = 0;
    rdata = '0;
    reg_abort = 0;
    reg_req <= 1'b1;
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= wdata;
    waited = 0;
    forever begin
      @(reg_tick);
      if (reg_abort) return;
      waited++;
      if (s_reg_ack) break;
      if (waited > 2000) begin
        model.fail($sformatf("register access to %04h not acknowledged", addr));
        reg_req <= 1'b0;
        return;
      end
    end
    if (waited > 12 + 1) model.fail($sformatf("first access after register reset took %0d clk_reg cycles", waited));
    rdata = s_reg_rdata;
    reg_req <= 1'b0;
    ok = 1;
    @(reg_tick);
  endtask

  task automatic reg_write(input bit [15:0] addr, input bit [31:0] value);
    bit [31:0] unused;
    bit ok;
    reg_access(1'b1, addr, value, unused, ok);
    if (!ok) model.fail($sformatf("register write to %04h lost", addr));
  endtask

  // A write returns the value the register held before it.
  task automatic reg_write_old(input bit [15:0] addr, input bit [31:0] value, input bit [31:0] mask, input bit [31:0] old, input string what);
    bit [31:0] previous;
    bit ok;
    reg_access(1'b1, addr, value, previous, ok);
    if (!ok) model.fail($sformatf("register write to %04h lost", addr));
    else if ((previous & mask) != (old & mask))
      model.fail($sformatf("%s: write to %04h returned %08h, the value before was %08h under mask %08h", what, addr, previous, old, mask));
  endtask

  task automatic reg_read(input bit [15:0] addr, output bit [31:0] value);
    bit ok;
    reg_access(1'b0, addr, '0, value, ok);
    if (!ok) model.fail($sformatf("register read of %04h lost", addr));
  endtask

  task automatic reg_expect(input bit [15:0] addr, input bit [31:0] mask, input bit [31:0] value, input string what);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask))
      model.fail($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h", what, addr, data, value, mask));
  endtask

  // ------------------------------------------------------------------
  // TEST HELPERS
  // ------------------------------------------------------------------

  task automatic wait_core(int n);
    repeat (n) @(core_tick);
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, model.errors);
    end
    $finish;
  endtask

  task automatic set_readies(int pct);
    for (int i = 0; i < 5; i++) begin
      ready_pct[i] = pct;
      ready_force[i] = -1;
    end
  endtask

  // Brings the gateway up: waits for the tag clear, writes the ID and enable.
  task automatic bring_up(bit [3:0] id, bit early_enable);
    bit [31:0] data;
    int polls;
    model.gateway_id = id;
    if (!early_enable) begin
      polls = 0;
      do begin
        longint started;
        started = cycle;
        reg_read(A_STATUS, data);
        polls++;
        if (!data[0] && started > core_rise_cycle + 264) model.fail("STATUS.clear_done not set 264 cycles after reset");
      end while (!data[0] && polls < 100);
      if (!data[0]) model.fail("STATUS.clear_done never set");
    end
    // software enables the gateway only after the L2 has invalidated its range
    while (model.l2_invalidate_pending) @(core_tick);
    credit_run_check = 1;
    credit_run = 0;
    reg_write(A_CTRL, {24'h0, id, 4'b0001});
    if (early_enable) begin
      while (cycle < core_rise_cycle + 270) @(core_tick);
    end
    @(core_tick);
    expect_enabled = 1;
    // STATUS.done of a walk that ran before enable may be 1 in the final revision
    reg_expect(A_STATUS, final_revision ? 32'h3 : 32'h7, 32'h3, "STATUS after enable");
    if (model.credits + model.live_snoops < SNP_CREDITS && model.cnt_snoop_nocredit == 0)
      model.fail($sformatf("host holds %0d credits after enable, expected 16", model.credits));
  endtask

  // Waits until the bench and the gateway are quiet.
  task automatic drain(int limit);
    int quiet;
    longint start;
    quiet = 0;
    start = cycle;
    while (quiet < 20) begin
      @(core_tick);
      if (model.idle() && !snp_v && !gnt_v && !req_v && !rsp_v && !dat_v &&
          !lnk_rsp_valid && !lnk_req_valid && !lnk_dat_valid && !l2_snp_valid && !l2_gnt_valid &&
          model.credits == SNP_CREDITS)
        quiet++;
      else
        quiet = 0;
      if (cycle - start > limit) begin
        model.fail($sformatf("no drain after %0d cycles: %s, credits %0d", limit, model.idle_report(), model.credits));
        return;
      end
    end
  endtask

  task automatic check_counters(string what);
    reg_expect(A_CNT_SNOOP, 32'hffffffff, 32'(model.cnt_snoop), {what, " CNT_SNOOP"});
    reg_expect(A_CNT_UPGRADE, 32'hffffffff, 32'(model.cnt_upgrade), {what, " CNT_UPGRADE"});
    reg_expect(A_CNT_RETRY, 32'hffffffff, 32'(model.cnt_retry), {what, " CNT_RETRY"});
    reg_expect(A_CNT_DIRTY, 32'hffffffff, 32'(model.cnt_dirty), {what, " CNT_DIRTY"});
    reg_expect(A_CNT_BACKINV, 32'hffffffff, 32'(model.cnt_backinv), {what, " CNT_BACKINV"});
  endtask

  function automatic void snoop(longint line, bit [1:0] op, int exp_res, int exp_via, bit same_line = 1'b0);
    snoop_item_t item;
    item.line = line;
    item.op = op;
    item.exp_res = exp_res;
    item.exp_via = exp_via;
    item.probe = 0;
    item.no_credit = 0;
    item.same_line = same_line;
    model.host_snoop_q.push_back(item);
  endfunction

  function automatic void upgrade(longint line, bit op, int expect_outcome);
    upgrade_item_t item;
    item.line = line;
    item.op = op;
    item.outcome = expect_outcome;
    model.l2_upgrade_q.push_back(item);
  endfunction

  task automatic wait_snoops(int limit);
    longint start;
    start = cycle;
    while (model.live_snoops != 0 || model.host_snoop_q.size() != 0 || snp_v) begin
      @(core_tick);
      if (cycle - start > limit) begin
        model.fail($sformatf("snoops not answered after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_upgrades(int limit);
    longint start;
    bit busy;
    start = cycle;
    do begin
      @(core_tick);
      busy = model.l2_upgrade_q.size() != 0 || req_v;
      foreach (model.upg[i]) if (model.upg[i].live) busy = 1;
      if (cycle - start > limit) begin
        model.fail($sformatf("upgrades not answered after %0d cycles", limit));
        return;
      end
    end while (busy);
  endtask

  // The L2 takes a line in the given state through an upgrade that must be granted.
  task automatic prepare_line(longint line, bit [1:0] state);
    model.forced_grant_state[line] = state;
    upgrade(line, state == ST_S ? ACQ_SHARED : ACQ_UNIQUE, EXPECT_GRANT);
    wait_upgrades(400);
    if (model.l2_of(line) != state) model.fail($sformatf("prepare: %s is in L2 state %0d, wanted %0d", model.line_str(line), model.l2_of(line), state));
  endtask

  // ------------------------------------------------------------------
  // TESTS
  // ------------------------------------------------------------------

  function automatic void make_pool(int banks, int sets, int tags, int set_base);
    model.pool.delete();
    for (int b = 0; b < banks; b++)
      for (int s = 0; s < sets; s++)
        for (int t = 0; t < tags; t++)
          model.pool.push_back(model.make_line(b, set_base + s * 37, 29'(t * 977 + b * 13 + s + 1) & ~29'h1));
  endfunction

  task automatic random_knobs();
    model.mode = MODE_RANDOM;
    model.snoop_pct = 45;
    model.upgrade_pct = 45;
    model.miss_pct = 25;
    model.grant_delay_min = 1;
    model.grant_delay_max = 25;
    model.l2_delay_min = 0;
    model.l2_delay_max = 8;
    model.l2_drop_pct = 3;
    model.l2_dirty_pct = 10;
    model.l2_interleave_pct = 30;
    set_readies(50);
  endtask

  // Snoops every line that the L2 or the tags hold, so a lost record shows.
  task automatic sweep_held();
    longint lines[$];
    int n;
    foreach (model.l2_state[line]) lines.push_back(line);
    foreach (model.tag_state[line]) if (!model.l2_state.exists(line)) lines.push_back(line);
    n = 0;
    foreach (lines[i]) begin
      snoop(lines[i], 2'(n % 2), -1, VIA_ANY);
      n++;
    end
    wait_snoops(100 + 10 * n);
    drain(1000);
  endtask

  // Ends random traffic, drains, then snoops every pool line once.
  task automatic sweep_and_drain(string what);
    model.mode = MODE_DIRECTED;
    set_readies(70);
    drain(3000);
    foreach (model.pool[i]) snoop(model.pool[i], 2'(i % 2), -1, VIA_ANY);
    wait_snoops(4000);
    drain(3000);
    check_counters(what);
  endtask

  // Reads the counters while traffic runs: each value lies between the
  // bench's counts shortly before the request and at the acknowledge.
  task automatic read_counters_live(int reads);
    bit [31:0] value;
    int low;
    int high;
    bit [15:0] addr;
    for (int i = 0; i < reads; i++) begin
      addr = (i % 2) ? A_CNT_UPGRADE : A_CNT_SNOOP;
      low = (i % 2) ? model.cnt_upgrade : model.cnt_snoop;
      reg_read(addr, value);
      high = (i % 2) ? model.cnt_upgrade : model.cnt_snoop;
      if (int'(value) < low - 4 || int'(value) > high)
        model.fail($sformatf("counter %04h read %0d during traffic, outside %0d to %0d", addr, value, low, high));
      repeat (3) @(reg_tick);
    end
  endtask

  task automatic test_random();
    make_pool(8, 3, 3, 5);
    random_knobs();
    fork
      wait_core(2500);
      read_counters_live(12);
    join
    sweep_and_drain("random");
    $display("random: %0d snoops, %0d upgrades, %0d retries, %0d grants, %0d back-invalidations, %0d dirty lines, peak buffer %0d",
             model.cnt_snoop, model.cnt_upgrade, model.cnt_retry, model.cnt_grants, model.cnt_backinv, model.cnt_dirty, model.buffer_peak);
  endtask

  // The workload with a host that grants `delay` cycles after it samples
  // lnk_req, measured over `length` cycles after `warm` cycles.
  task automatic workload_window(int delay, int warm, int length);
    model.mode = MODE_WORKLOAD;
    model.grant_delay_min = delay;
    model.grant_delay_max = delay;
    wait_core(warm);
    model.no_credit_cycles = 0;
    model.acquire_latency_max = 0;
    model.grant_latency_max = 0;
    model.acquire_latency_min = 1000;
    model.grant_latency_min = 1000;
    model.latency_sum = 0;
    model.latency_count = 0;
    model.latency_max = 0;
    model.round_trip_sum = 0;
    model.round_trip_count = 0;
    window_cycles = 0;
    window_snoops = 0;
    window_upgrades = 0;
    window_dirty = 0;
    window_grants = 0;
    window_full_cycles = 0;
    window_idle_cycles = 0;
    window_pair_cycles = 0;
    window_shared_cycles = 0;
    window_open = 1;
    window_start_ns = $realtime;
    wait_core(length);
    window_open = 0;
    window_end_ns = $realtime;
  endtask

  // Edges of the window that took a snoop and an upgrade to one bank. The
  // workload offers them to different banks, so this is printed and not checked.
  task automatic shared_bank_report(string what);
    $display("%s: snoop and upgrade to one bank at %0d of %0d edges that took both (%0.4f)", what,
             window_shared_cycles, window_pair_cycles, real'(window_shared_cycles) / real'(window_pair_cycles > 0 ? window_pair_cycles : 1));
  endtask

  // Upgrade rate at a longer host round trip, for the plan's table. It
  // prints the rate and fails nothing.
  task automatic round_trip_phase(int round_trip);
    real rate;
    real measured;
    workload_window(round_trip - 1, 400, 2000);
    model.mode = MODE_DIRECTED;
    drain(3000);
    rate = real'(window_upgrades) / real'(window_cycles);
    measured = real'(model.round_trip_sum) / real'(model.round_trip_count > 0 ? model.round_trip_count : 1);
    $display("workload: round trip %0.1f cycles (host grant delay %0d): %0.4f upgrades a cycle over %0d cycles, l2_req_ready low for a full table in %0d cycles",
             measured, round_trip - 1, rate, window_cycles, window_full_cycles);
  endtask

  task automatic test_workload();
    real gbps;
    real snoops_per_cycle;
    real upgrades_per_cycle;
    real round_trip;
    longint full_cycles;
    longint idle_cycles;
    max_cycles = 40000;
    model.snoop_pct = 100;
    model.upgrade_pct = 100;
    model.dirty_snoop_pct = 28;
    model.l2_delay_min = 0;
    model.l2_delay_max = 1;
    set_readies(100);

    // one steady window after the warm-up, with the host granting 8 cycles
    // after it samples lnk_req
    workload_window(8, 800, 10000);
    // the steady window, for the power activity
    $display("FIGURE window_start_ns %0.1f", window_start_ns);
    $display("FIGURE window_end_ns %0.1f", window_end_ns);
    full_cycles = window_full_cycles;
    idle_cycles = window_idle_cycles;
    snoops_per_cycle = real'(window_snoops) / real'(window_cycles);
    gbps = real'(window_dirty) * 64.0 / (real'(window_cycles) * period_ns);
    upgrades_per_cycle = real'(window_upgrades) / real'(window_cycles);
    round_trip = real'(model.round_trip_sum) / real'(model.round_trip_count > 0 ? model.round_trip_count : 1);
    $display("workload: window %0d cycles, %0d snoops, %0d upgrades, %0d grants, %0d dirty lines, %0d cycles without a credit",
             window_cycles, window_snoops, window_upgrades, window_grants, window_dirty, model.no_credit_cycles);
    $display("workload: lnk_req to lnk_gnt round trip %0.1f cycles, l2_req_ready low for a full table in %0d cycles",
             round_trip, full_cycles);
    $display("workload: loaded miss latency max %0d cycles, mean %0.2f over %0d answers from the tags",
             model.latency_max, real'(model.latency_sum) / real'(model.latency_count > 0 ? model.latency_count : 1), model.latency_count);
    $display("workload: l2_req to lnk_req %0d to %0d cycles, lnk_gnt to l2_gnt %0d to %0d cycles",
             model.acquire_latency_min, model.acquire_latency_max, model.grant_latency_min, model.grant_latency_max);
    shared_bank_report("workload");
    model.mode = MODE_DIRECTED;
    drain(3000);

    // upgrade rate against the host round trip, for information only
    for (int rtt = 8; rtt <= 20; rtt += 4) round_trip_phase(rtt);
    model.grant_delay_min = 1;
    model.grant_delay_max = 2;

    // the latency figure is taken without contention
    for (int i = 0; i < 8; i++) begin
      snoop_item_t item;
      item.line = model.fresh_miss_line();
      item.op = 2'(i % 2);
      item.exp_res = RES_I;
      item.exp_via = VIA_DIRECT;
      item.probe = 1;
      item.no_credit = 0;
      item.same_line = 0;
      model.probe_latency_max = 0;
      model.host_snoop_q.push_back(item);
      wait_snoops(100);
      wait_core(20);
      if (model.probe_latency_max > probe_worst) probe_worst = model.probe_latency_max;
    end
    drain(500);

    // an upgrade alone: request 8 cycles after l2_req, l2_gnt 3 after the grant
    for (int i = 0; i < 4; i++) begin
      longint line;
      line = model.make_line(i, 250, 29'(29'h6f00 + i));
      model.forced_grant_state[line] = ST_E;
      model.acquire_latency_max = 0;
      model.grant_latency_max = 0;
      model.acquire_latency_min = 1000;
      model.grant_latency_min = 1000;
      upgrade(line, ACQ_UNIQUE, EXPECT_GRANT);
      wait_upgrades(100);
      wait_core(10);
      if (model.acquire_latency_max != 8 || model.acquire_latency_min != 8)
        model.fail($sformatf("lone upgrade: lnk_req %0d cycles after l2_req, expected 8", model.acquire_latency_max));
      if (model.grant_latency_max != 3 || model.grant_latency_min != 3)
        model.fail($sformatf("lone upgrade: l2_gnt %0d cycles after lnk_gnt, expected 3", model.grant_latency_max));
    end
    sweep_held();
    check_counters("workload");

    $display("FIGURE dirty_gbps %0.2f", gbps);
    $display("FIGURE snoop_lookups_per_cycle %0.4f", snoops_per_cycle);
    $display("FIGURE upgrades_per_cycle %0.4f", upgrades_per_cycle);
    $display("FIGURE snoop_miss_latency_cycles %0d", probe_worst);
    if (gbps < 12.8) model.fail($sformatf("dirty data %0.2f GB/s, below 12.8", gbps));
    if (snoops_per_cycle < 1.0) model.fail($sformatf("%0.4f snoop lookups a cycle, below 1.0", snoops_per_cycle));
    if (upgrades_per_cycle < 1.0) model.fail($sformatf("%0.4f upgrades a cycle, below 1.0", upgrades_per_cycle));
    if (full_cycles != 0) model.fail($sformatf("l2_req_ready low for a full table in %0d cycles of the window", full_cycles));
    if (idle_cycles != 0) model.fail($sformatf("bench: no upgrade offered in %0d cycles of the window", idle_cycles));
    if (probe_worst > 8 || probe_worst == 0) model.fail($sformatf("snoop miss latency %0d cycles, above 8", probe_worst));
    if (model.cnt_retry != 0) model.fail($sformatf("%0d retries in the workload, whose upgrades meet nothing", model.cnt_retry));
    if (model.cnt_backinv != 0) model.fail($sformatf("%0d back-invalidations in the workload, whose sets have room", model.cnt_backinv));
  endtask


  initial begin
    for (int i = 0; i < 5; i++) begin
      ready_pct[i] = 100;
      ready_force[i] = -1;
      prev_valid[i] = 0;
      prev_ready[i] = 0;
      prev_data[i] = '0;
    end
    model = new();
    mon_reset();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    begin
      string revision;
      if ($value$plusargs("revision=%s", revision)) final_revision = (revision == "final");
    end
    trace = $test$plusargs("trace");
    model.debug = trace;
    model.seed(seed);
    $display("kudu_sgw_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // both domains in reset at the start; the core stays in reset until the
    // register domain's reset has acted, so no unknown request reaches it
    core_reset_left = 64;
    core_fall_cycle = 0;
    reg_reset_request = 6;
    wait (rst_core_n === 1'b1);
    while (!rst_reg_n) @(reg_tick);
    agents_on = 1;
    bring_up(4'h5, 1'b0);

    // One run may name several tests, joined by '+' (test=races+upg_window),
    // which run one after another in the order given: the bench has twelve
    // runs at most.
    begin
      string tests[$];
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == "+") begin
          tests.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
      foreach (tests[t]) run_test(tests[t]);
    end

    monitor_final();
    model.final_checks();
    finish_run();
  end

  task automatic run_test(string name);
    if (name == "") model.fail("empty test name");
    case (name)
      "workload":   test_workload();
      "random":     test_random();
      "core_reset": test_core_reset();
      "reg_reset":  test_reg_reset();
      "races":      test_races();
      "upg_window": test_upg_window();
      "full_table": test_full_table();
      "bank_stall": test_bank_stall();
      "errors":     test_errors();
      "buffer":     test_buffer();
      "flush":      test_flush();
      "flush_reset": test_flush_reset();
      default:      model.fail($sformatf("unknown test %s", name));
    endcase
  endtask


  // ------------------------------------------------------------------
  // CORE RESET ALONE
  // ------------------------------------------------------------------

  task automatic core_reset_mid_traffic(int length, bit [3:0] new_id, bit early_enable);
    bit [31:0] data;
    int stale_index;
    bit [31:0] stale_raw;
    longint old_lines[$];
    longint first_upgrade;
    longint first_snoop_line;
    bit got;

    // a grant the host still owes from before the reset
    stale_raw = {23'h0, 2'b10, 7'h41};
    foreach (model.upg[i]) if (model.upg[i].live && model.upg[i].req_seen) stale_raw = {23'h0, 2'b11, 7'(model.upg[i].upgrade_id)};
    foreach (model.l2_state[line]) old_lines.push_back(line);
    model.mode = MODE_DIRECTED;

    @(negedge clk_core);
    core_reset_request = length;
    wait (rst_core_n === 1'b0);
    if (length >= 40) begin
      // RSTAT is answered from the register domain while the core is in reset
      repeat (3) @(reg_tick);
      reg_read(A_RSTAT, data);
      if (data[1:0] != 2'b11) model.fail($sformatf("RSTAT during core reset reads %0h, expected 3", data[1:0]));
      reg_write(A_RSTAT, 32'h1);
      reg_read(A_RSTAT, data);
      if (data[1:0] != 2'b11) model.fail($sformatf("RSTAT after clearing during core reset reads %0h, expected 3", data[1:0]));
      // a core register access waits for the reset to end
      if (!rst_core_n) begin
        reg_read(A_CTRL, data);
        if (cycle <= core_rise_cycle) model.fail("CTRL read answered during core reset");
        if (data[7:0] != 8'h00) model.fail($sformatf("CTRL read across the reset reads %02h, expected 0", data[7:0]));
      end
    end
    wait (rst_core_n === 1'b1);

    // the new gateway ID changes every line address in [3:0]
    model.gateway_id = new_id;
    make_pool(8, 3, 3, 5);
    model.grant_delay_min = 1;
    model.grant_delay_max = 3;
    model.l2_delay_min = 0;
    model.l2_delay_max = 0;
    set_readies(100);

    // accesses offered before the inputs open, so each goes in the first cycle allowed
    model.inject_grant(stale_raw);
    first_upgrade = model.make_line(3, 77, 29'h0abcd);
    model.forced_grant_state[first_upgrade] = ST_M;
    upgrade(first_upgrade, ACQ_UNIQUE, EXPECT_GRANT);
    first_snoop_line = old_lines.size() > 0 ? old_lines[0] : model.make_line(1, 9, 29'h777);
    first_snoop_line[3:0] = new_id;
    snoop(first_snoop_line, SNP_INVALID, RES_I, VIA_DIRECT);
    first_ready_cycle = -1;
    first_gnt_cycle = -1;
    first_req_cycle = -1;
    first_snp_cycle = -1;
    first_credit_cycle = -1;

    reg_read(A_CTRL, data);
    if (data[7:0] != 8'h00) model.fail($sformatf("CTRL after core reset reads %02h, expected 0", data[7:0]));
    reg_expect(A_ERR, 32'hf, 32'h0, "ERR after core reset");
    reg_expect(A_ERR_INFO, 32'hffffffff, 32'h0, "ERR_INFO after core reset");
    check_counters("after core reset");
    // a reset shorter than 20 ns plus two core cycles may pass the register domain unseen
    if (real'(length) * period_ns >= 20.0 + 2.0 * period_ns) reg_expect(A_RSTAT, 32'h3, 32'h1, "RSTAT after core reset");
    reg_write(A_RSTAT, 32'h1);
    reg_expect(A_RSTAT, 32'h3, 32'h0, "RSTAT after clearing");

    bring_up(new_id, early_enable);
    wait_upgrades(200);
    wait_snoops(200);
    if (model.cnt_stale_sent != 1) model.fail("stale grant was not taken");
    if (model.cnt_snoop != 1 || model.cnt_upgrade != 1) model.fail("first accesses after reset not taken");
    if (first_ready_cycle < core_rise_cycle + 256) model.fail("inputs opened before 256 cycles of tag clear");
    if (first_gnt_cycle != first_ready_cycle || first_req_cycle != first_ready_cycle)
      model.fail($sformatf("first grant at %0d and upgrade at %0d, inputs open at %0d", first_gnt_cycle, first_req_cycle, first_ready_cycle));
    if (first_snp_cycle != first_credit_cycle + 1)
      model.fail($sformatf("first snoop at %0d, first credit at %0d", first_snp_cycle, first_credit_cycle));
    if (first_credit_cycle != first_ready_cycle + 1)
      model.fail($sformatf("first credit at %0d, inputs open at %0d", first_credit_cycle, first_ready_cycle));
    reg_expect(A_ERR, 32'hf, 32'h4, "ERR after the stale grant");
    reg_expect(A_ERR_INFO, 32'hffffffff, stale_raw, "ERR_INFO of the stale grant");
    reg_write(A_ERR, 32'hf);

    // the L2 answers the first snoop that reaches it in the first cycle it can
    snoop(first_upgrade, SNP_SHARED, RES_S_DATA, VIA_L2);
    wait_snoops(200);

    // every old line was cleared from the tags
    foreach (old_lines[i]) begin
      longint line;
      line = old_lines[i];
      line[3:0] = new_id;
      if (line != first_upgrade) snoop(line, 2'(i % 2), RES_I, VIA_DIRECT);
    end
    wait_snoops(2000);
  endtask

  // Dirty victim: its WriteBack carries the gateway ID now in CTRL.
  task automatic dirty_victim(int bank, int set);
    longint a;
    longint b;
    longint c;
    int count_before;
    a = model.make_line(bank, set, 29'h1a001);
    b = model.make_line(bank, set, 29'h1a002);
    c = model.make_line(bank, set, 29'h1a003);
    prepare_line(a, ST_M);
    prepare_line(b, ST_M);
    count_before = model.cnt_writebacks;
    prepare_line(c, ST_E);
    drain(500);
    if (model.cnt_writebacks != count_before + 1) model.fail($sformatf("expected one WriteBack of a dirty victim, saw %0d", model.cnt_writebacks - count_before));
  endtask

  // Case of the second plan review: the L2 holds modified, exclusive and
  // shared lines of this gateway's range, one snoop is open, and the core is
  // reset with the gateway ID kept. The L2 invalidates the range at the reset
  // and software enables the gateway only after that, so every old line is
  // answered I from the cleared tags.
  task automatic reset_drops_l2_lines(int index, int length);
    longint lines[$];
    bit [1:0] states[4] = '{ST_M, ST_E, ST_M, ST_S};
    int lost_before;
    int dirty_held;
    directed_knobs();
    drain(3000);
    for (int i = 0; i < 8; i++) begin
      lines.push_back(model.make_line(i, 30 + index, 29'(29'hc800 + 16 * index + i)));
      prepare_line(lines[i], states[i % 4]);
    end
    ready_force[R_LNK_RSP] = 0;
    snoop(lines[0], SNP_SHARED, -1, VIA_ANY);
    wait_core(30);
    dirty_held = 0;
    foreach (model.l2_state[line]) if (model.l2_state[line] == ST_M) dirty_held++;
    if (dirty_held < 3) model.fail($sformatf("bench: the L2 holds %0d dirty lines before the reset, expected 3 or more", dirty_held));
    lost_before = model.cnt_l2_dirty_lost;
    @(negedge clk_core);
    core_reset_request = length;
    wait (rst_core_n === 1'b0);
    wait (rst_core_n === 1'b1);
    set_readies(100);
    bring_up(model.gateway_id, 1'b0);
    $display("core_reset: %0d dirty lines of the range dropped by the L2 at the reset", model.cnt_l2_dirty_lost - lost_before);
    if (model.cnt_l2_dirty_lost - lost_before != dirty_held)
      model.fail($sformatf("bench: the L2 dropped %0d dirty lines at the reset, it held %0d", model.cnt_l2_dirty_lost - lost_before, dirty_held));
    foreach (lines[i]) snoop(lines[i], 2'(i % 2), RES_I, VIA_DIRECT);
    wait_snoops(300);
    // the lines come back through upgrades as usual
    prepare_line(lines[0], ST_M);
    prepare_line(lines[3], ST_S);
    snoop(lines[0], SNP_INVALID, RES_I_DATA, VIA_L2);
    snoop(lines[3], SNP_SHARED, RES_S, VIA_DIRECT);
    wait_snoops(200);
    drain(500);
  endtask

  task automatic test_core_reset();
    make_pool(8, 3, 3, 5);
    random_knobs();
    wait_core(900);
    core_reset_mid_traffic(240, 4'ha, 1'b1);
    random_knobs();
    wait_core(700);
    model.mode = MODE_DIRECTED;
    set_readies(100);
    drain(3000);
    dirty_victim(4, 201);
    check_counters("after the first core reset");

    // a short reset, at the minimum length, in mid-traffic
    random_knobs();
    wait_core(500);
    core_reset_mid_traffic(4, 4'h3, 1'b0);
    random_knobs();
    wait_core(600);
    model.mode = MODE_DIRECTED;
    set_readies(100);
    drain(3000);
    dirty_victim(6, 17);

    // resets with dirty lines in the L2 and the gateway ID kept
    reset_drops_l2_lines(0, 40);
    reset_drops_l2_lines(1, 4);
    sweep_and_drain("core_reset");
  endtask

  // ------------------------------------------------------------------
  // REGISTER RESET ALONE
  // ------------------------------------------------------------------

  task automatic test_reg_reset();
    bit [31:0] data;
    bit ok;
    int delays[4] = '{1, 2, 4, 7};
    make_pool(8, 3, 3, 5);
    random_knobs();
    model.snoop_pct = 30;
    model.upgrade_pct = 30;
    reg_write(A_RSTAT, 32'h1);
    reg_expect(A_RSTAT, 32'h3, 32'h0, "RSTAT cleared");
    foreach (delays[i]) begin
      fork
        begin
          // this access is cut off by the register reset
          reg_access(i % 2, i % 2 ? A_CTRL : A_CNT_SNOOP, 32'h51, data, ok);
        end
        begin
          repeat (delays[i]) @(reg_tick);
          reg_reset_request = 3 + i;
        end
      join
      while (rst_reg_n !== 1'b0) @(reg_tick);
      wait (rst_reg_n === 1'b1);
      // the first access, offered with the edge that ends the reset
      reg_access_now(1'b0, A_CTRL, 32'h0, data, ok);
      if (!ok) model.fail("first access after register reset lost");
      else if (data[7:0] != 8'h51) model.fail($sformatf("CTRL reads %02h after register reset, expected 51", data[7:0]));
      reg_expect(A_RSTAT, 32'h3, 32'h0, "RSTAT after register reset");
      reg_expect(A_STATUS, 32'h3, 32'h3, "STATUS after register reset");
      wait_core(200);
    end
    // a write straight after a register reset
    reg_reset_request = 4;
    wait (rst_reg_n === 1'b0);
    wait (rst_reg_n === 1'b1);
    reg_access_now(1'b1, A_ERR, 32'hf, data, ok);
    if (!ok) model.fail("first write after register reset lost");
    reg_expect(A_CTRL, 32'hf3, 32'h51, "CTRL kept through register resets");
    wait_core(300);
    sweep_and_drain("reg_reset");
  endtask

  // ------------------------------------------------------------------
  // REQUESTS THAT MEET
  // ------------------------------------------------------------------

  task automatic wait_line_requested(longint line, int limit);
    longint start;
    start = cycle;
    while (!model.grant_waiting(line)) begin
      @(core_tick);
      if (cycle - start > limit) begin
        model.fail($sformatf("no Acquire for %s", model.line_str(line)));
        return;
      end
    end
  endtask

  task automatic directed_knobs();
    model.mode = MODE_DIRECTED;
    model.grant_delay_min = 2;
    model.grant_delay_max = 4;
    model.l2_delay_min = 1;
    model.l2_delay_max = 3;
    model.l2_interleave_pct = 0;
    set_readies(100);
  endtask

  // Snoop and upgrade to one line with their transfers offset by k cycles.
  task automatic snoop_upgrade_offset(int k, bit held, int index);
    longint line;
    int snoop_id;
    int upgrade_l2;
    line = model.make_line(index % 8, 40 + index, 29'(29'h2000 + index));
    if (held) prepare_line(line, ST_S);
    drain(300);
    @(negedge clk_core);
    if (k >= 0) begin
      snoop(line, held ? SNP_INVALID : SNP_SHARED, RES_I, held ? VIA_L2 : VIA_DIRECT);
      repeat (k) @(negedge clk_core);
      upgrade(line, held ? ACQ_UNIQUE : ACQ_SHARED, EXPECT_RETRY);
    end else begin
      upgrade(line, held ? ACQ_UNIQUE : ACQ_SHARED, EXPECT_RETRY);
      repeat (-k) @(negedge clk_core);
      snoop(line, held ? SNP_INVALID : SNP_SHARED, RES_I, held ? VIA_L2 : VIA_DIRECT);
    end
    wait_core(3);
    snoop_id = model.snp_id_of(line);
    upgrade_l2 = model.upg_id_of(line);
    if (snoop_id >= 0 && upgrade_l2 >= 0 && model.snp[snoop_id].sent && model.upg[upgrade_l2].sent) begin
      if (model.upg[upgrade_l2].sent_cycle - model.snp[snoop_id].sent_cycle != k)
        model.fail($sformatf("bench: offset %0d wanted, %0d made", k, model.upg[upgrade_l2].sent_cycle - model.snp[snoop_id].sent_cycle));
    end else begin
      model.fail("bench: snoop and upgrade not both transferred");
    end
    wait_snoops(300);
    wait_upgrades(300);
    // the lost upgrade left the tags as the snoop made them
    snoop(line, SNP_SHARED, RES_I, VIA_DIRECT);
    wait_snoops(100);
  endtask

  task automatic test_races();
    longint a;
    longint x;
    longint y;
    longint b;
    int count_before;
    longint start;
    max_cycles = 60000;
    directed_knobs();

    // two lost upgrades and a third within one host round trip
    review_index_cases();

    // DR-1: two upgrades to one set granted in reverse order
    a = model.make_line(2, 10, 29'h100a);
    x = model.make_line(2, 10, 29'h100b);
    y = model.make_line(2, 10, 29'h100c);
    prepare_line(a, ST_S);
    model.hold_grants = 1;
    model.forced_grant_state[x] = ST_M;
    model.forced_grant_state[y] = ST_E;
    count_before = backinv_seen;
    upgrade(x, ACQ_UNIQUE, EXPECT_GRANT);
    upgrade(y, ACQ_UNIQUE, EXPECT_GRANT);
    wait_line_requested(x, 200);
    wait_line_requested(y, 200);
    wait_core(20);
    if (backinv_seen != count_before + 1 || last_backinv_line != a)
      model.fail($sformatf("DR-1: expected a BackInvalidate of %s, the only way not reserved", model.line_str(a)));
    model.hold_grants = 0;
    model.release_grant(y);
    start = cycle;
    while (model.upg_id_of(y) >= 0 && cycle - start < 200) @(core_tick);
    wait_core(5);
    model.release_grant(x);
    wait_upgrades(200);
    snoop(x, SNP_INVALID, RES_I_DATA, VIA_L2);
    snoop(y, SNP_SHARED, RES_S, VIA_L2);
    snoop(a, SNP_SHARED, RES_I, VIA_DIRECT);
    wait_snoops(200);

    // DR-1: a snoop to the other way between an upgrade's lookup and its grant
    a = model.make_line(4, 20, 29'h200a);
    b = model.make_line(4, 20, 29'h200b);
    prepare_line(a, ST_S);
    prepare_line(b, ST_M);
    model.hold_grants = 1;
    model.forced_grant_state[a] = ST_E;
    upgrade(a, ACQ_UNIQUE, EXPECT_GRANT);
    wait_line_requested(a, 200);
    snoop(b, SNP_INVALID, RES_I_DATA, VIA_L2);
    wait_snoops(200);
    model.hold_grants = 0;
    model.release_grant(a);
    wait_upgrades(200);
    snoop(b, SNP_SHARED, RES_I, VIA_DIRECT);
    snoop(a, SNP_SHARED, RES_S, VIA_L2);
    wait_snoops(200);

    // DR-2: grant, then a snoop to the line while l2_gnt_ready is low
    x = model.make_line(5, 30, 29'h300a);
    model.forced_grant_state[x] = ST_M;
    ready_force[R_L2_GNT] = 0;
    upgrade(x, ACQ_UNIQUE, EXPECT_GRANT);
    start = cycle;
    while (!model.upgrade_granted(x) && cycle - start < 200) @(core_tick);
    wait_core(3);
    watch_line = x;
    watch_l2_snp_cycle = -1;
    watch_l2_gnt_cycle = -1;
    snoop(x, SNP_INVALID, RES_I_DATA, VIA_L2);
    wait_core(60);
    if (model.live_snoops == 0) model.fail("DR-2: snoop answered while the grant waited on l2_gnt");
    if (!s_l2_gnt_valid) model.fail("DR-2: l2_gnt not offered");
    ready_force[R_L2_GNT] = -1;
    wait_snoops(200);
    if (!(watch_l2_gnt_cycle > 0 && watch_l2_snp_cycle > watch_l2_gnt_cycle))
      model.fail($sformatf("DR-2: l2_gnt at %0d, l2_snp at %0d", watch_l2_gnt_cycle, watch_l2_snp_cycle));
    watch_line = -1;

    // snoop and upgrade to one line in one cycle and in adjacent cycles
    for (int k = -2; k <= 2; k++) begin
      snoop_upgrade_offset(k, 1'b1, 2 * (k + 2));
      snoop_upgrade_offset(k, 1'b0, 2 * (k + 2) + 1);
    end

    // a grant one or two cycles after the snoop: the upgrade loses
    snoop_then_grant(0, 1);
    snoop_then_grant(1, 2);

    // grant one cycle before a snoop: the snoop waits and sees the grant
    grant_then_snoop(0, 0, ST_E, SNP_INVALID, RES_I);
    grant_then_snoop(1, 1, ST_M, SNP_SHARED, RES_S_DATA);
    grant_then_snoop(2, 3, ST_M, SNP_SHARED, RES_S_DATA);
    grant_then_snoop(3, 1, ST_S, SNP_INVALID, RES_I);
    for (int gap = 1; gap <= 4; gap++) grant_then_snoop(3 + gap, gap, ST_E, SNP_SHARED, RES_S);

    // the protocol models' traces
    victim_of_tracked_line();
    writeback_before_acquire();
    response_with_request_held();
    for (int gap = 0; gap < 6; gap++) grant_update_then_snoop(gap, gap);

    // two snoops to one line are answered in order
    two_snoops_one_line();

    // back-invalidation against a host snoop to the victim
    backinv_then_snoop();
    snoop_then_backinv();

    // DR-15: a victim takes the line of a waiting upgrade
    begin
      int taken;
      int hit;
      taken = 0;
      for (int gap = 0; gap < 3; gap++) begin
        victim_takes_waiting_upgrade(gap, gap, hit);
        taken += hit;
      end
      if (taken == 0) model.fail("DR-15: no variant chose the line of a waiting upgrade as its victim");
      victim_takes_alias_upgrade(3);
    end

    // DR-16: lnk_req_ready rises around the edge at which a snoop makes the upgrade lost
    for (int offset = -1; offset <= 1; offset++) request_ready_at_loss(offset + 1, offset);

    // a snoop does not wait for the Retry of a lost upgrade whose grant is in
    lost_upgrade_snoop_no_wait(3);

    // DR-24: a snoop and an upgrade to lines that alias
    alias_snoop_loses_upgrade(0);
    alias_snoop_waits_for_grant(1);
    alias_upgrade_meets_snoop(2);

    // lines told apart by bank alone
    for (int round = 0; round < 2; round++) same_set_other_bank(round);

    // a tracker entry outlasts its response until its data has left
    for (int index = 0; index < 16; index++) response_before_data(index);
    for (int bank = 0; bank < 8; bank++) writeback_before_data(bank);

    // cases from the second plan review
    review_snoop_cases();

    drain(1000);
    sweep_held();
    check_counters("races");
  endtask

  // ------------------------------------------------------------------
  // TWO UPGRADES TO ONE SET: THE VICTIM WINDOW
  // ------------------------------------------------------------------
  // Interface, Two upgrades to one line or one set: an upgrade taken after the
  // edge at which another upgrade's lookup in its set is chosen for issue, up
  // to and including the edge at which that lookup's decision is recorded, is
  // retried if the lookup chooses a valid victim. Upgrade A of a third line of
  // a set that holds two valid lines is transferred on l2_req at edge u. The
  // table takes it at u+1 and, with nothing else in the table, chooses its
  // lookup for issue at u+2. The victim is loaded into the bank's internal
  // tracker entry at the edge after the decision is recorded (interface,
  // Range flush walk, on the right to the internal entry), and its
  // BackInvalidate is transferred on l2_snp, whose ready is high, at the edge
  // after that, so the decision edge is two edges before that transfer.
  // Upgrade B of a fourth line of the set is transferred at u+d, and the table
  // takes it at u+d+1.

  int upg_window_tag = 0;    // tags used so far, so every line of a trial is new
  int upg_window_miss = 0;   // snoop lines used so far

  // One trial. With snoops above 0, that many snoop misses to other sets of
  // the bank are transferred on lnk_snp from edge u+snoop_at, one an edge.
  // Snoop lookups take the bank ahead of upgrade lookups, so they hold A's
  // lookup in the bank.
  // Returns the decision edge less u, or -1 when no victim was seen.
  task automatic upg_window_trial(int bank, int set, int d, int snoops, int snoop_at, output int decision_after);
    longint v1;
    longint v2;
    longint a;
    longint b;
    longint c0;
    longint u;
    longint decision;
    longint issue_edge;
    longint take_b;
    int ua;
    int ub;
    int set_backinvs;
    bit expect_retry;
    bit got_retry;
    string outcome;
    bit [28:0] tag;
    tag = 29'(29'h7000 + 4 * upg_window_tag);
    upg_window_tag++;
    v1 = model.make_line(bank, set, tag);
    v2 = model.make_line(bank, set, tag + 29'd1);
    a = model.make_line(bank, set, tag + 29'd2);
    b = model.make_line(bank, set, tag + 29'd3);
    decision_after = -1;
    prepare_line(v1, ST_S);
    prepare_line(v2, ST_S);
    drain(300);
    model.forced_grant_state[a] = ST_E;
    model.forced_grant_state[b] = ST_E;
    backinv_cycle.delete();
    if (l2_gnt_result.exists(b)) l2_gnt_result.delete(b);
    if (l2_gnt_result.exists(a)) l2_gnt_result.delete(a);

    // A is enqueued at the negedge after edge c0 and transferred at c0+2;
    // anything enqueued j negedges later is transferred j edges later.
    @(negedge clk_core);
    c0 = cycle;
    for (int j = 0; j <= d || j <= snoop_at; j++) begin
      if (j == 0) upgrade(a, ACQ_UNIQUE, EXPECT_GRANT);
      if (j == d) upgrade(b, ACQ_UNIQUE, EXPECT_ANY);
      if (snoops > 0 && j == snoop_at) begin
        for (int k = 0; k < snoops; k++) begin
          snoop(model.make_line(bank, 200 + (upg_window_miss % 40), 29'(29'h7800 + upg_window_miss)), SNP_SHARED, RES_I, VIA_DIRECT);
          upg_window_miss++;
        end
      end
      @(negedge clk_core);
    end
    wait_core(3);
    ua = model.upg_id_of(a);
    ub = model.upg_id_of(b);
    if (ua < 0 || ub < 0 || !model.upg[ua < 0 ? 0 : ua].sent || !model.upg[ub < 0 ? 0 : ub].sent) begin
      model.fail($sformatf("upg_window: bench: A or B of bank %0d not transferred", bank));
      return;
    end
    u = model.upg[ua].sent_cycle;
    if (model.upg[ub].sent_cycle != u + d)
      model.fail($sformatf("upg_window: bench: B of bank %0d transferred at u+%0d, not u+%0d", bank, model.upg[ub].sent_cycle - u, d));
    wait_upgrades(600);
    wait_snoops(300);
    drain(300);

    // The decision edge, from the first BackInvalidate of a line of the set
    // after u. Earlier tests of the same run may have left a line of their
    // own in the set, so any line of the set counts, not only v1 and v2.
    decision = -1;
    set_backinvs = 0;
    foreach (backinv_cycle[line]) begin
      if (model.bank_of(line) == bank && model.set_of(line) == set && backinv_cycle[line] > u) begin
        set_backinvs++;
        if (decision < 0 || backinv_cycle[line] - 2 < decision) decision = backinv_cycle[line] - 2;
      end
    end
    if (decision < 0) begin
      $error("upg_window: bank %0d d %0d: A's lookup chose no valid victim", bank, d);
      model.fail($sformatf("upg_window: bank %0d d %0d: no BackInvalidate of a line of set %0d", bank, d, set));
      return;
    end
    decision_after = int'(decision - u);
    if (snoops == 0 && decision != u + 6)
      model.fail($sformatf("upg_window: bank %0d d %0d: decision at u+%0d without snoops, not u+6", bank, d, decision_after));
    if (snoops > 0 && decision != u + 6 + snoops)
      model.fail($sformatf("upg_window: bench: bank %0d d %0d: %0d snoops held A's lookup for %0d cycles", bank, d, snoops, decision_after - 6));

    // the expected outcome of B from the observed edges
    issue_edge = u + 2;
    take_b = u + d + 1;
    expect_retry = take_b > issue_edge && take_b <= decision;
    if (!l2_gnt_result.exists(b) || !l2_gnt_result.exists(a)) begin
      $error("upg_window: bank %0d d %0d: no l2_gnt seen for A or B", bank, d);
      model.fail($sformatf("upg_window: bank %0d d %0d: no l2_gnt for A or B", bank, d));
      return;
    end
    if (l2_gnt_result[a] == L2GNT_RETRY) model.fail($sformatf("upg_window: bank %0d d %0d: A retried", bank, d));
    got_retry = l2_gnt_result[b] == L2GNT_RETRY;
    outcome = got_retry ? "Retry" : "granted";
    $display("upg_window: bank %0d d %0d held %0d: A issued u+2, decided u+%0d, B taken u+%0d, expected %s, B %s",
             bank, d, decision_after - 6, decision_after, d + 1, expect_retry ? "Retry" : "granted", outcome);
    if (got_retry != expect_retry) begin
      $error("upg_window: bank %0d d %0d held %0d: B taken at u+%0d, decision at u+%0d: expected %s, got %s",
             bank, d, decision_after - 6, d + 1, decision_after, expect_retry ? "Retry" : "grant", outcome);
      model.fail($sformatf("upg_window: bank %0d d %0d: B %s, expected %s", bank, d, outcome, expect_retry ? "Retry" : "grant"));
    end
    // B that is not retried takes the other line as its victim
    if (!got_retry && set_backinvs < 2)
      model.fail($sformatf("upg_window: bank %0d d %0d: B granted without a second BackInvalidate", bank, d));
  endtask

  task automatic test_upg_window();
    int set;
    int decided;
    int last;
    max_cycles = 200000;
    directed_knobs();
    for (int bank = 0; bank < 8; bank++) begin
      set = 20;
      // A's lookup alone: decision at u+6
      for (int d = 1; d <= 8; d++) begin
        upg_window_trial(bank, set, d, 0, 0, decided);
        set++;
      end
      // A's lookup held in the bank by one, two and three snoop lookups,
      // which move the decision edge by as many cycles. B is taken from u+2
      // to two edges after the observed decision edge.
      for (int snoops = 1; snoops <= 3; snoops++) begin
        last = 8;
        for (int d = 1; d <= last; d++) begin
          upg_window_trial(bank, set, d, snoops, 1, decided);
          set++;
          if (decided > 0) last = decided + 1;
        end
      end
    end
    drain(1000);
    check_counters("upg_window");
  endtask

  // Lines with one set and one tag in two banks are different lines, so
  // neither upgrade is retried for the other. In the second round the first
  // lines take the upper half of the table.
  task automatic same_set_other_bank(int round);
    longint line;
    drain(300);
    model.hold_grants = 1;
    if (round == 1) begin
      for (int j = 0; j < 16; j++) begin
        line = model.make_line(0, 200 + j, 29'(29'h9f00 + j));
        model.forced_grant_state[line] = ST_E;
        upgrade(line, ACQ_UNIQUE, EXPECT_GRANT);
      end
    end
    for (int j = 0; j < 16; j++) begin
      line = model.make_line(1, 200 + 16 * round + j, 29'(29'h9e00 + 16 * round + j));
      model.forced_grant_state[line] = ST_E;
      upgrade(line, ACQ_UNIQUE, EXPECT_GRANT);
    end
    wait_line_requested(line, 400);
    if (round == 1) begin
      for (int j = 0; j < 16; j++) model.release_grant(model.make_line(0, 200 + j, 29'(29'h9f00 + j)));
      wait_core(100);
    end
    for (int j = 0; j < 16; j++) begin
      line = model.make_line(4, 200 + 16 * round + j, 29'(29'h9e00 + 16 * round + j));
      model.forced_grant_state[line] = ST_E;
      upgrade(line, ACQ_UNIQUE, EXPECT_GRANT);
    end
    wait_line_requested(line, 400);
    model.hold_grants = 0;
    model.release_all_grants();
    wait_upgrades(600);
  endtask

  // A dirty snoop whose response leaves while lnk_dat is held: a later snoop
  // to the line waits until the data has left, so its response comes after.
  // Misses ahead of it, held on lnk_rsp, move it up the tracker.
  task automatic response_before_data(int index);
    longint line;
    line = model.make_line(3, 152 + index, 29'(29'h4180 + index));
    prepare_line(line, ST_M);
    drain(300);
    ready_force[R_LNK_RSP] = 0;
    ready_force[R_LNK_DAT] = 0;
    @(negedge clk_core);
    for (int i = 0; i < index; i++) snoop(model.fresh_miss_line(), SNP_SHARED, RES_I, VIA_DIRECT);
    snoop(line, SNP_INVALID, RES_I_DATA, VIA_L2);
    snoop(line, SNP_SHARED, RES_I, VIA_DIRECT, 1'b1);
    wait_core(40 + index);
    ready_force[R_LNK_RSP] = 1;
    wait_core(40);
    ready_force[R_LNK_DAT] = 1;
    wait_snoops(300);
    ready_force[R_LNK_RSP] = -1;
    ready_force[R_LNK_DAT] = -1;
  endtask

  // Two lines differing above tag[7:0] compare equal in the table.
  function automatic longint alias_of(longint line);
    bit [43:0] l;
    l = 44'(line);
    return model.make_line(model.bank_of(line), model.set_of(line), l[43:15] ^ 29'h400);
  endfunction

  // V and W in S in one set, W reserved by its own upgrade. Upgrade X to a new
  // line and upgrade UV of V follow gap cycles apart. If X's lookup comes first
  // it takes V as its victim and UV must end in Retry, with no Acquire or with
  // its Retry after the host grant; if UV's comes first X finds both ways
  // reserved. The model fails a grant of UV after V's BackInvalidate.
  task automatic victim_takes_waiting_upgrade(int index, int gap, output int taken);
    longint v;
    longint w;
    longint x;
    int uv;
    bit uv_requested;
    string victim_name;
    string upgrade_state;
    v = model.make_line(2, 8'h41 + index, 29'(29'h6100 + 4 * index));
    w = model.make_line(2, 8'h41 + index, 29'(29'h6101 + 4 * index));
    x = model.make_line(2, 8'h41 + index, 29'(29'h6102 + 4 * index));
    prepare_line(v, ST_S);
    prepare_line(w, ST_S);
    drain(200);
    model.hold_grants = 1;
    model.forced_grant_state[w] = ST_E;
    model.forced_grant_state[x] = ST_E;
    model.forced_grant_state[v] = ST_M;
    upgrade(w, ACQ_UNIQUE, EXPECT_GRANT);
    wait_line_requested(w, 200);
    backinv_lines.delete();
    @(negedge clk_core);
    upgrade(x, ACQ_UNIQUE, EXPECT_ANY);
    repeat (gap) @(negedge clk_core);
    upgrade(v, ACQ_UNIQUE, EXPECT_ANY);
    wait_core(40);
    uv = model.upg_id_of(v);
    uv_requested = uv >= 0 && model.upg[uv < 0 ? 0 : uv].req_seen;
    taken = backinv_lines.exists(v) ? 1 : 0;
    victim_name = taken ? "V" : (backinv_lines.size() > 0 ? "another line" : "none");
    upgrade_state = uv < 0 ? "ended" : (uv_requested ? "sent to the host" : "waiting");
    $display("races: DR-15 gap %0d: victim %s, upgrade of V %s", gap, victim_name, upgrade_state);
    model.hold_grants = 0;
    model.release_all_grants();
    wait_upgrades(300);
    drain(300);
    snoop(v, SNP_SHARED, -1, VIA_ANY);
    snoop(w, SNP_SHARED, -1, VIA_ANY);
    snoop(x, SNP_SHARED, -1, VIA_ANY);
    wait_snoops(300);
    drain(300);
  endtask

  // V in S with the other way free. An upgrade of an alias of V reserves the
  // free way and waits for its grant. Upgrade X then takes V as its victim,
  // which makes the alias upgrade lost: it ends in Retry after its grant.
  task automatic victim_takes_alias_upgrade(int index);
    longint v;
    longint other;
    longint x;
    longint start;
    v = model.make_line(2, 8'h41 + index, 29'(29'h6100 + 4 * index));
    x = model.make_line(2, 8'h41 + index, 29'(29'h6102 + 4 * index));
    other = alias_of(v);
    prepare_line(v, ST_S);
    drain(200);
    model.hold_grants = 1;
    model.forced_grant_state[other] = ST_E;
    model.forced_grant_state[x] = ST_E;
    upgrade(other, ACQ_UNIQUE, EXPECT_RETRY);
    wait_line_requested(other, 200);
    backinv_lines.delete();
    upgrade(x, ACQ_UNIQUE, EXPECT_GRANT);
    start = cycle;
    while (!backinv_lines.exists(v) && cycle - start < 200) @(core_tick);
    if (!backinv_lines.exists(v)) model.fail("DR-15: V was not taken as the victim");
    wait_core(10);
    model.hold_grants = 0;
    model.release_all_grants();
    wait_upgrades(300);
    drain(300);
    snoop(x, SNP_SHARED, RES_S, VIA_L2);
    snoop(v, SNP_SHARED, RES_I, VIA_DIRECT);
    wait_snoops(300);
    drain(300);
  endtask

  // The upgrade's Acquire waits in the lnk_req output stage, and a snoop makes
  // the upgrade lost. lnk_req_ready rises so that the Acquire is transferred one
  // edge before, at or after the edge at which the snoop leaves the queue. The
  // Acquire counts as sent, so the upgrade ends in Retry after its grant and
  // its entry takes no stale grant.
  task automatic request_ready_at_loss(int index, int offset);
    longint line;
    longint start;
    int u;
    int id;
    line = model.make_line(3, 200 + index, 29'(29'h6a00 + index));
    prepare_line(line, ST_S);
    drain(200);
    ready_force[R_LNK_REQ] = 0;
    model.forced_grant_state[line] = ST_E;
    upgrade(line, ACQ_UNIQUE, EXPECT_RETRY);
    start = cycle;
    while (!s_lnk_req_valid && cycle - start < 100) @(core_tick);
    wait_core(2);
    // offered at the next edge, transferred at the one after, leaves two edges later
    snoop(line, SNP_SHARED, RES_S, VIA_DIRECT);
    repeat (2 + offset) @(core_tick);
    ready_force[R_LNK_REQ] = 1;
    wait_core(4);
    ready_force[R_LNK_REQ] = -1;
    u = model.upg_id_of(line);
    id = model.snp_id_of(line);
    if (u >= 0 && model.upg[u].req_seen && id >= 0 && model.snp[id].sent) begin
      if (model.upg[u].req_cycle - model.snp[id].sent_cycle != 2 + offset)
        model.fail($sformatf("bench: DR-16 Acquire %0d cycles after the snoop, wanted %0d",
                             model.upg[u].req_cycle - model.snp[id].sent_cycle, 2 + offset));
    end else if (u >= 0 && !model.upg[u].req_seen) begin
      model.fail("DR-16: the Acquire in the output stage was not transferred when lnk_req_ready rose");
    end
    wait_snoops(200);
    wait_upgrades(300);
    reg_expect(A_ERR, 32'hf, 32'h0, "DR-16: no stale grant");
    snoop(line, SNP_INVALID, RES_I, VIA_L2);
    wait_snoops(200);
  endtask

  // A snoop makes an upgrade lost, the host then grants it and its Retry is held
  // on l2_gnt. A second snoop to the line is answered from the tags at once.
  task automatic lost_upgrade_snoop_no_wait(int index);
    longint x;
    longint start;
    x = model.make_line(1, 220 + index, 29'(29'h6f00 + index));
    prepare_line(x, ST_S);
    drain(200);
    model.hold_grants = 1;
    model.forced_grant_state[x] = ST_E;
    upgrade(x, ACQ_UNIQUE, EXPECT_RETRY);
    wait_line_requested(x, 200);
    ready_force[R_L2_GNT] = 0;
    snoop(x, SNP_SHARED, RES_S, VIA_DIRECT);
    wait_snoops(200);
    model.hold_grants = 0;
    model.release_grant(x);
    start = cycle;
    while (!model.upgrade_granted(x) && cycle - start < 200) @(core_tick);
    wait_core(3);
    snoop(x, SNP_SHARED, RES_S, VIA_DIRECT);
    wait_core(30);
    if (model.upg_id_of(x) < 0) model.fail("bench: the Retry of the lost upgrade was not held");
    else if (model.live_snoops != 0) model.fail("a snoop waited for the Retry of a lost upgrade whose grant had arrived");
    ready_force[R_L2_GNT] = -1;
    wait_snoops(200);
    wait_upgrades(200);
  endtask

  // An upgrade waits for its grant and a snoop to an alias leaves the queue:
  // the upgrade is lost and ends in Retry after its grant, and the alias is
  // answered from its own tag state.
  task automatic alias_snoop_loses_upgrade(int index);
    longint x;
    longint other;
    x = model.make_line(0, 220 + index, 29'(29'h6c00 + index));
    other = alias_of(x);
    prepare_line(x, ST_S);
    drain(200);
    model.hold_grants = 1;
    model.forced_grant_state[x] = ST_E;
    upgrade(x, ACQ_UNIQUE, EXPECT_RETRY);
    wait_line_requested(x, 200);
    snoop(other, SNP_INVALID, RES_I, VIA_DIRECT);
    wait_snoops(200);
    model.hold_grants = 0;
    model.release_grant(x);
    wait_upgrades(300);
    snoop(x, SNP_SHARED, RES_S, VIA_DIRECT);
    wait_snoops(200);
  endtask

  // A granted upgrade waits on l2_gnt and a snoop to an alias arrives: the
  // snoop waits until the upgrade ends, and is then answered from its own line.
  task automatic alias_snoop_waits_for_grant(int index);
    longint x;
    longint other;
    longint start;
    x = model.make_line(5, 220 + index, 29'(29'h6d00 + index));
    other = alias_of(x);
    prepare_line(other, ST_S);
    drain(200);
    model.forced_grant_state[x] = ST_M;
    ready_force[R_L2_GNT] = 0;
    upgrade(x, ACQ_UNIQUE, EXPECT_GRANT);
    start = cycle;
    while (!model.upgrade_granted(x) && cycle - start < 200) @(core_tick);
    wait_core(3);
    snoop(other, SNP_SHARED, RES_S, VIA_DIRECT);
    wait_core(40);
    if (model.live_snoops == 0) model.fail("DR-24: a snoop to an alias was answered while the granted upgrade waited on l2_gnt");
    ready_force[R_L2_GNT] = -1;
    wait_snoops(200);
    wait_upgrades(200);
    snoop(x, SNP_SHARED, RES_S_DATA, VIA_L2);
    wait_snoops(200);
  endtask

  // A snoop to a dirty line waits on the L2 and an upgrade to an alias that the
  // tags also hold arrives: the upgrade is retried and both tags keep their state.
  task automatic alias_upgrade_meets_snoop(int index);
    longint x;
    longint other;
    longint start;
    x = model.make_line(6, 220 + index, 29'(29'h6e00 + index));
    other = alias_of(x);
    prepare_line(x, ST_S);
    prepare_line(other, ST_M);
    drain(200);
    ready_force[R_L2_SNP] = 0;
    snoop(other, SNP_SHARED, RES_S_DATA, VIA_L2);
    start = cycle;
    while (!(s_l2_snp_valid && s_l2_snp_data[43:0] == 44'(other)) && cycle - start < 100) @(core_tick);
    upgrade(x, ACQ_UNIQUE, EXPECT_RETRY);
    wait_core(20);
    ready_force[R_L2_SNP] = -1;
    wait_snoops(200);
    wait_upgrades(200);
    snoop(x, SNP_SHARED, RES_S, VIA_DIRECT);
    snoop(other, SNP_INVALID, RES_I, VIA_L2);
    wait_snoops(200);
  endtask

  // Grant, then a snoop to the line gap cycles later (0: both in one cycle, which
  // the grant wins because a grant in its pin register counts as granted).
  task automatic grant_then_snoop(int index, int gap, bit [1:0] state, bit [1:0] op, int exp_res);
    longint line;
    longint start;
    line = model.make_line(7, 140 + index, 29'(29'h4000 + index));
    model.forced_grant_state[line] = state;
    model.hold_grants = 1;
    upgrade(line, state == ST_S ? ACQ_SHARED : ACQ_UNIQUE, EXPECT_GRANT);
    wait_line_requested(line, 200);
    @(negedge clk_core);
    model.hold_grants = 0;
    if (gap == 0) begin
      model.release_grant_now(line);
      snoop(line, op, exp_res, VIA_L2);
    end else begin
      model.release_grant(line);
      start = cycle;
      while (!(model.grant_hold_valid && model.grant_hold.line == line) && cycle - start < 50) @(negedge clk_core);
      repeat (gap - 1) @(negedge clk_core);
      snoop(line, op, exp_res, VIA_L2);
    end
    wait_core(4);
    if (model.snp_id_of(line) >= 0 && model.upg_id_of(line) >= 0) begin
      if (model.snp[model.snp_id_of(line)].sent_cycle - model.upg[model.upg_id_of(line)].grant_cycle != gap)
        model.fail($sformatf("bench: grant to snoop gap %0d wanted, %0d made", gap,
                             model.snp[model.snp_id_of(line)].sent_cycle - model.upg[model.upg_id_of(line)].grant_cycle));
    end
    wait_snoops(200);
    wait_upgrades(200);
  endtask

  // A snoop, then the host's grant gap cycles later, offered although the
  // snoop is open: the upgrade is retried and the tags stay as they were.
  task automatic snoop_then_grant(int index, int gap);
    longint line;
    line = model.make_line(6, 180 + index, 29'(29'h4800 + index));
    prepare_line(line, ST_S);
    model.forced_grant_state[line] = ST_E;
    model.hold_grants = 1;
    upgrade(line, ACQ_UNIQUE, EXPECT_RETRY);
    wait_line_requested(line, 200);
    @(negedge clk_core);
    snoop(line, SNP_SHARED, RES_S, VIA_DIRECT);
    repeat (gap) @(negedge clk_core);
    model.hold_grants = 0;
    model.release_grant_now(line);
    wait_snoops(200);
    wait_upgrades(200);
    // the tag stays S, so a SnpInvalid goes to the L2, which still holds S
    snoop(line, SNP_INVALID, RES_I, VIA_L2);
    wait_snoops(200);
  endtask

  // F dirty in the L2 with tag E, A clean with tag S, in one set.
  task automatic dirty_and_clean(longint f, longint a);
    prepare_line(f, ST_E);
    model.l2_state[f] = ST_M;
    model.l2_data0[f] = model.rand_beat();
    model.l2_data1[f] = model.rand_beat();
    prepare_line(a, ST_S);
  endtask

  // Model trace: a line whose snoop waits on the L2 is never the victim.
  task automatic victim_of_tracked_line();
    longint f;
    longint a;
    longint b;
    longint start;
    int count_before;
    f = model.make_line(5, 160, 29'h5100);
    a = model.make_line(5, 160, 29'h5101);
    b = model.make_line(5, 160, 29'h5102);
    dirty_and_clean(f, a);
    ready_force[R_L2_SNP] = 0;
    snoop(f, SNP_SHARED, RES_S_DATA, VIA_L2);
    start = cycle;
    while (!(s_l2_snp_valid && s_l2_snp_data[43:0] == 44'(f)) && cycle - start < 100) @(core_tick);
    count_before = backinv_seen;
    upgrade(b, ACQ_SHARED, EXPECT_GRANT);
    wait_core(30);
    ready_force[R_L2_SNP] = -1;
    wait_snoops(300);
    wait_upgrades(300);
    // F may be the victim only once its snoop has left the tracker; the L2 model
    // fails a BackInvalidate that reaches it while F is still dirty
    if (backinv_seen != count_before + 1 || (last_backinv_line != a && last_backinv_line != f))
      model.fail($sformatf("victim of a tracked line: expected one BackInvalidate in the set of %s", model.line_str(a)));
    drain(500);
  endtask

  // Model trace: the WriteBack of a dirty victim goes ahead of an Acquire for it.
  task automatic writeback_before_acquire();
    longint f;
    longint a;
    longint b;
    longint start;
    f = model.make_line(6, 161, 29'h5200);
    a = model.make_line(6, 161, 29'h5201);
    b = model.make_line(6, 161, 29'h5202);
    dirty_and_clean(f, a);
    // A's own upgrade reserves its way, so F is the only victim
    model.hold_grants = 1;
    model.forced_grant_state[a] = ST_E;
    upgrade(a, ACQ_UNIQUE, EXPECT_GRANT);
    wait_line_requested(a, 200);
    model.forced_grant_state[b] = ST_S;
    upgrade(b, ACQ_SHARED, EXPECT_GRANT);
    start = cycle;
    while (!(last_backinv_line == f) && cycle - start < 200) @(core_tick);
    if (last_backinv_line != f) model.fail("writeback before acquire: F was not the victim");
    ready_force[R_LNK_REQ] = 0;
    upgrade(f, ACQ_SHARED, EXPECT_RETRY);
    wait_core(40);
    ready_force[R_LNK_REQ] = -1;
    model.hold_grants = 0;
    model.release_all_grants();
    wait_upgrades(300);
    drain(500);
  endtask

  // Model trace: a snoop response never waits behind a held lnk_req.
  task automatic response_with_request_held();
    longint a;
    longint start;
    a = model.make_line(0, 162, 29'h5300);
    ready_force[R_LNK_REQ] = 0;
    upgrade(a, ACQ_UNIQUE, EXPECT_RETRY);
    start = cycle;
    while (!s_lnk_req_valid && cycle - start < 100) @(core_tick);
    snoop(a, SNP_INVALID, RES_I, VIA_DIRECT);
    wait_snoops(100);
    if (s_lnk_req_ready || !s_lnk_req_valid) model.fail("bench: lnk_req was not held");
    ready_force[R_LNK_REQ] = -1;
    wait_upgrades(300);
  endtask

  // Model trace: a grant update and a same-set snoop lookup meet in the bank.
  task automatic grant_update_then_snoop(int index, int gap);
    longint f;
    longint a;
    longint b;
    longint start;
    f = model.make_line(1, 170 + index, 29'h5400);
    a = model.make_line(1, 170 + index, 29'h5401);
    b = model.make_line(1, 170 + index, 29'h5402);
    prepare_line(a, ST_S);
    drain(200);
    model.hold_grants = 1;
    model.forced_grant_state[b] = ST_S;
    @(negedge clk_core);
    snoop(f, SNP_INVALID, RES_I, VIA_DIRECT);
    upgrade(b, ACQ_SHARED, EXPECT_GRANT);
    wait_line_requested(b, 200);
    model.hold_grants = 0;
    model.release_grant(b);
    start = cycle;
    while (!(model.grant_hold_valid && model.grant_hold.line == b) && cycle - start < 50) @(negedge clk_core);
    repeat (gap) @(negedge clk_core);
    snoop(a, SNP_SHARED, RES_S, VIA_DIRECT);
    wait_snoops(200);
    wait_upgrades(200);
    snoop(b, SNP_INVALID, RES_I, VIA_L2);
    wait_snoops(200);
  endtask

  task automatic two_snoops_one_line();
    longint line;
    line = model.make_line(3, 150, 29'h4100);
    prepare_line(line, ST_M);
    @(negedge clk_core);
    snoop(line, SNP_SHARED, RES_S_DATA, VIA_L2);
    snoop(line, SNP_INVALID, RES_I, VIA_L2, 1'b1);
    snoop(line, SNP_SHARED, RES_I, VIA_DIRECT, 1'b1);
    wait_snoops(300);
    line = model.make_line(4, 151, 29'h4101);
    prepare_line(line, ST_S);
    @(negedge clk_core);
    snoop(line, SNP_SHARED, RES_S, VIA_DIRECT);
    snoop(line, SNP_SHARED, RES_S, VIA_DIRECT, 1'b1);
    snoop(line, 2'd3, RES_I, VIA_L2, 1'b1);
    wait_snoops(300);
  endtask

  task automatic backinv_then_snoop();
    longint v1;
    longint v2;
    longint z;
    longint victim;
    longint start;
    v1 = model.make_line(1, 50, 29'h500a);
    v2 = model.make_line(1, 50, 29'h500b);
    z = model.make_line(1, 50, 29'h500c);
    prepare_line(v1, ST_M);
    prepare_line(v2, ST_M);
    ready_force[R_L2_SNP] = 0;
    upgrade(z, ACQ_UNIQUE, EXPECT_GRANT);
    start = cycle;
    while (!(s_l2_snp_valid && s_l2_snp_data[50:49] == L2SNP_BACKINV) && cycle - start < 200) @(core_tick);
    if (!s_l2_snp_valid) begin
      model.fail("no BackInvalidate offered");
      ready_force[R_L2_SNP] = -1;
      return;
    end
    victim = longint'(s_l2_snp_data[43:0]);
    if (victim != v1 && victim != v2) model.fail("victim is not a line of the set");
    @(negedge clk_core);
    snoop(victim, SNP_INVALID, RES_I, VIA_DIRECT);
    wait_core(40);
    if (model.live_snoops == 0) model.fail("snoop to the victim answered before its BackInvalidate completed");
    ready_force[R_L2_SNP] = -1;
    wait_snoops(300);
    wait_upgrades(300);
    drain(500);
  endtask

  // A dirty victim whose WriteBack leaves while lnk_dat is held: a host
  // snoop to it waits until the data has left, so its response comes after.
  task automatic writeback_before_data(int bank);
    longint v1;
    longint v2;
    longint z;
    longint victim;
    longint start;
    v1 = model.make_line(bank, 253, 29'(29'h5a00 + 4 * bank));
    v2 = model.make_line(bank, 253, 29'(29'h5a01 + 4 * bank));
    z = model.make_line(bank, 253, 29'(29'h5a02 + 4 * bank));
    prepare_line(v1, ST_M);
    prepare_line(v2, ST_M);
    drain(300);
    ready_force[R_LNK_REQ] = 0;
    ready_force[R_LNK_DAT] = 0;
    upgrade(z, ACQ_UNIQUE, EXPECT_GRANT);
    start = cycle;
    while (!(s_l2_snp_valid && s_l2_snp_data[50:49] == L2SNP_BACKINV) && cycle - start < 200) @(core_tick);
    if (!s_l2_snp_valid) begin
      model.fail("held WriteBack: no BackInvalidate offered");
      ready_force[R_LNK_REQ] = -1;
      ready_force[R_LNK_DAT] = -1;
      return;
    end
    victim = longint'(s_l2_snp_data[43:0]);
    @(negedge clk_core);
    snoop(victim, SNP_SHARED, RES_I, VIA_DIRECT);
    wait_core(40);
    ready_force[R_LNK_REQ] = 1;
    wait_core(40);
    ready_force[R_LNK_DAT] = 1;
    wait_snoops(300);
    wait_upgrades(300);
    ready_force[R_LNK_REQ] = -1;
    ready_force[R_LNK_DAT] = -1;
    drain(500);
  endtask

  task automatic snoop_then_backinv();
    longint w1;
    longint w2;
    longint z;
    w1 = model.make_line(7, 60, 29'h600a);
    w2 = model.make_line(7, 60, 29'h600b);
    z = model.make_line(7, 60, 29'h600c);
    prepare_line(w1, ST_M);
    prepare_line(w2, ST_M);
    ready_force[R_L2_SNP] = 0;
    snoop(w1, SNP_SHARED, -1, VIA_L2);
    wait_core(15);
    upgrade(z, ACQ_UNIQUE, EXPECT_GRANT);
    wait_core(40);
    ready_force[R_L2_SNP] = -1;
    wait_snoops(300);
    wait_upgrades(300);
    drain(500);
  endtask

  // ------------------------------------------------------------------
  // FULL SETS, FULL TABLE
  // ------------------------------------------------------------------

  task automatic test_full_table();
    longint line;
    int retries_before;
    longint start;
    int full_run;
    directed_knobs();
    model.l2_delay_max = 6;
    // 56 sets with both ways dirty, more than the deepest table
    for (int i = 0; i < 56; i++) begin
      for (int w = 0; w < 2; w++) begin
        line = model.make_line(i % 8, 100 + i / 8 * 3, 29'(29'h7000 + 2 * i + w));
        model.forced_grant_state[line] = ST_M;
        upgrade(line, ACQ_UNIQUE, EXPECT_GRANT);
      end
    end
    wait_upgrades(3000);

    // one upgrade a set, each needing a victim, with the host holding its grants;
    // two sets get a second upgrade and one set a third
    retries_before = model.cnt_retry;
    model.hold_grants = 1;
    for (int i = 0; i < 56; i++) begin
      upgrade(model.make_line(i % 8, 100 + i / 8 * 3, 29'(29'h7100 + i)), ACQ_UNIQUE, EXPECT_GRANT);
      if (i < 2) upgrade(model.make_line(i % 8, 100 + i / 8 * 3, 29'(29'h7200 + i)), ACQ_UNIQUE, EXPECT_ANY);
    end
    upgrade(model.make_line(0, 100, 29'h7300), ACQ_UNIQUE, EXPECT_ANY);
    start = cycle;
    full_run = 0;
    while (full_run < 40 && cycle - start < 1500) begin
      @(core_tick);
      if (req_v && s_lnk_snp_ready && !s_l2_req_ready) full_run++;
      else full_run = 0;
    end
    if (full_run < 40) model.fail("upgrade table never filled with l2_req held valid");
    $display("full_table: table depth seen at l2_req %0d, most upgrades held %0d", table_depth_seen, max_live_upgrades);
    if (table_depth_seen < TABLE_DEPTH - 2 || max_live_upgrades > TABLE_DEPTH)
      model.fail($sformatf("table full at %0d upgrades, at most %0d held, for a depth of %0d", table_depth_seen, max_live_upgrades, TABLE_DEPTH));

    // responses and snoops still flow while the table is full
    for (int i = 0; i < 20; i++) snoop(model.fresh_miss_line(), 2'(i % 2), RES_I, VIA_DIRECT);
    snoop(model.make_line(5, 103, 29'h7000 + 26), SNP_SHARED, -1, VIA_ANY);
    wait_snoops(400);
    wait_core(100);
    for (int t = HOST_ENTRIES; t < TRACKER_ENTRIES; t++) if (model.trk_owner[t] >= 0) model.fail($sformatf("internal entry %0d still busy with the table full", t));
    if (!(req_v && !s_l2_req_ready)) model.fail("table no longer full before grants were released");

    model.hold_grants = 0;
    model.release_all_grants();
    wait_upgrades(4000);
    drain(2000);
    $display("full_table: %0d retries, %0d back-invalidations, %0d writebacks", model.cnt_retry - retries_before, model.cnt_backinv, model.cnt_writebacks);
    fill_with_answers_held();
    sweep_held();
    check_counters("full_table");
  endtask

  // Entries whose tag update is written while their l2_gnt is held stay in
  // the table, so the table still fills at its depth.
  task automatic fill_with_answers_held();
    longint start;
    int full_run;
    directed_knobs();
    drain(1000);
    ready_force[R_L2_GNT] = 0;
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      longint line;
      line = model.make_line(i % 8, 240 + i / 8, 29'(29'ha600 + i));
      model.forced_grant_state[line] = ST_E;
      upgrade(line, ACQ_UNIQUE, EXPECT_GRANT);
    end
    wait_core(200);
    ready_force[R_L2_GNT] = -1;
    wait_upgrades(1000);
    drain(1000);
    model.hold_grants = 1;
    for (int i = 0; i < 40; i++) begin
      longint line;
      line = model.make_line(i % 8, 245 + i / 8, 29'(29'ha700 + i));
      model.forced_grant_state[line] = ST_E;
      upgrade(line, ACQ_UNIQUE, EXPECT_GRANT);
    end
    start = cycle;
    full_run = 0;
    while (full_run < 40 && cycle - start < 600) begin
      @(core_tick);
      if (req_v && s_lnk_snp_ready && !s_l2_req_ready) full_run++;
      else full_run = 0;
    end
    if (full_run < 40) model.fail("answers held: upgrade table never filled with l2_req held valid");
    if (max_live_upgrades > TABLE_DEPTH)
      model.fail($sformatf("answers held: %0d upgrades held for a depth of %0d", max_live_upgrades, TABLE_DEPTH));
    ready_force[R_L2_GNT] = -1;
    model.hold_grants = 0;
    model.release_all_grants();
    wait_upgrades(3000);
    drain(2000);
  endtask

  // ------------------------------------------------------------------
  // SAME-SET STALL AGAINST ANOTHER BANK
  // ------------------------------------------------------------------

  task automatic test_bank_stall();
    longint a;
    longint b;
    longint c;
    max_cycles = 60000;
    directed_knobs();
    model.l2_delay_min = 1;
    model.l2_delay_max = 1;
    for (int variant = 0; variant < 2; variant++) begin
      for (int d = 0; d <= 6; d++) begin
        a = model.make_line(2, 70 + 8 * variant + d, 29'(29'h8000 + 16 * variant + d));
        b = model.make_line(2, 70 + 8 * variant + d, 29'(29'h8100 + 16 * variant + d));
        c = model.make_line(6, 70 + 8 * variant + d, 29'(29'h8200 + 16 * variant + d));
        if (variant == 0) begin
          // owed write of A's downgrade stalls B
          prepare_line(a, ST_M);
          prepare_line(b, ST_S);
          if (d % 2) prepare_line(c, ST_E);
        end
        drain(300);
        @(negedge clk_core);
        if (variant == 0) snoop(a, SNP_SHARED, RES_S_DATA, VIA_L2);
        else snoop(a, SNP_SHARED, RES_I, VIA_DIRECT);
        @(negedge clk_core);
        if (variant == 0) snoop(b, SNP_SHARED, RES_S, VIA_DIRECT);
        else snoop(b, SNP_INVALID, RES_I, VIA_DIRECT);
        repeat (d) @(negedge clk_core);
        if (variant == 0 && d % 2) snoop(c, SNP_INVALID, RES_I, VIA_L2);
        else snoop(c, SNP_SHARED, RES_I, VIA_DIRECT);
        wait_snoops(200);
      end
    end
    // upgrades and grant updates against a stream of snoops
    upgrade_among_snoops(6);
    upgrade_among_snoops(1);
    for (int index = 0; index < TABLE_DEPTH; index++) update_behind_snoops(index);

    // a lookup put back for want of the internal entry
    for (int index = 0; index < TABLE_DEPTH; index++) victim_lookup_put_back(3, index);

    // an entry freed while put back is taken by an upgrade that needs no victim
    for (int lead = -1; lead <= 1; lead++) put_back_entry_reused(5, lead + 1, lead, 11);

    // a grant update behind snoops, by an entry whose index another bank read last
    update_after_other_bank(29);

    drain(500);
    sweep_held();
    check_counters("bank_stall");
  endtask

  // Misses to one bank, one a cycle, in sets 160 to 191.
  function automatic void snoop_stream(int bank, int count, int tag_base);
    for (int i = 0; i < count; i++)
      snoop(model.make_line(bank, 160 + i % 32, 29'(tag_base + i)), 2'(i % 2), RES_I, VIA_DIRECT);
  endfunction

  // An upgrade lookup passed over by a snoop in every cycle takes the slot
  // after its eighth skip, long before the stream ends.
  task automatic upgrade_among_snoops(int bank);
    longint line;
    line = model.make_line(bank, 230, 29'(29'h9a00 + bank));
    model.forced_grant_state[line] = ST_E;
    drain(300);
    @(negedge clk_core);
    snoop_stream(bank, 64, 29'h9b00 + 29'(bank * 64));
    wait_core(12);
    model.acquire_latency_max = 0;
    upgrade(line, ACQ_UNIQUE, EXPECT_GRANT);
    wait_upgrades(400);
    if (model.acquire_latency_max > 8 + 9 + 4)
      model.fail($sformatf("upgrade among snoops to bank %0d: lnk_req %0d cycles after l2_req", bank, model.acquire_latency_max));
    wait_snoops(400);
  endtask

  // Upgrades to bank 7 held before their grant, so that the next upgrade
  // takes table index `count`. A snoop to each line later makes it lost.
  task automatic hold_low_entries(int count);
    longint line;
    model.hold_grants = 1;
    for (int j = 0; j < count; j++) upgrade(model.make_line(7, j, 29'(29'hb000 + j)), ACQ_UNIQUE, EXPECT_ANY);
    if (count > 0) wait_line_requested(model.make_line(7, count - 1, 29'(29'hb000 + count - 1)), 400);
  endtask

  task automatic release_low_entries(int count);
    for (int j = 0; j < count; j++) snoop(model.make_line(7, j, 29'(29'hb000 + j)), SNP_SHARED, RES_I, VIA_DIRECT);
    wait_snoops(400);
    model.hold_grants = 0;
    model.release_all_grants();
    wait_upgrades(600);
  endtask

  // A grant update waits in bank 2 behind a stream of snoops while the other
  // banks write their own updates. A snoop to the first line at the end of
  // the stream still waits for that update and sees the granted state.
  task automatic update_behind_snoops(int index);
    longint held;
    longint others[$];
    int banks[7] = '{0, 1, 3, 4, 5, 6, 7};
    held = model.make_line(2, 232, 29'(29'h9c00 + index));
    model.forced_grant_state[held] = ST_E;
    for (int j = 0; j < 7 && index + 1 + j < TABLE_DEPTH; j++) begin
      others.push_back(model.make_line(banks[j], 232, 29'(29'h9c40 + 8 * index + j)));
      model.forced_grant_state[others[j]] = ST_E;
    end
    drain(300);
    hold_low_entries(index);
    upgrade(held, ACQ_UNIQUE, EXPECT_GRANT);
    foreach (others[j]) upgrade(others[j], ACQ_UNIQUE, EXPECT_GRANT);
    wait_line_requested(held, 200);
    foreach (others[j]) wait_line_requested(others[j], 200);
    @(negedge clk_core);
    snoop_stream(2, 40, 29'h9d00 + 29'(index * 64));
    snoop(held, SNP_SHARED, RES_S, VIA_L2);
    wait_core(6);
    model.release_grant(held);
    foreach (others[j]) begin
      wait_core(2);
      model.release_grant(others[j]);
    end
    wait_snoops(400);
    release_low_entries(index);
  endtask

  // A lookup that needs a victim while its bank's internal entry is busy is
  // put back and not tried again until the entry is free. Until then misses
  // to its set meet no lookup and keep the uncontended latency.
  task automatic victim_lookup_put_back(int bank, int index);
    longint first;
    longint second;
    longint start;
    for (int w = 0; w < 2; w++) begin
      prepare_line(model.make_line(bank, 240, 29'(29'ha100 + 2 * index + w)), ST_S);
      prepare_line(model.make_line(bank, 241, 29'(29'ha200 + 2 * index + w)), ST_S);
    end
    first = model.make_line(bank, 240, 29'(29'ha300 + index));
    second = model.make_line(bank, 241, 29'(29'ha400 + index));
    model.forced_grant_state[first] = ST_E;
    model.forced_grant_state[second] = ST_E;
    drain(300);
    hold_low_entries(index);
    model.hold_grants = 0;
    ready_force[R_L2_SNP] = 0;
    @(negedge clk_core);
    upgrade(first, ACQ_UNIQUE, EXPECT_GRANT);
    if (index == TABLE_DEPTH - 1) begin
      // the first held entry is freed, so the second upgrade takes index 0
      wait_line_requested(first, 200);
      snoop(model.make_line(7, 0, 29'hb000), SNP_SHARED, RES_I, VIA_DIRECT);
      wait_snoops(200);
      model.release_grant(model.make_line(7, 0, 29'hb000));
      start = cycle;
      while (model.upg_id_of(model.make_line(7, 0, 29'hb000)) >= 0 && cycle - start < 200) @(negedge clk_core);
    end
    upgrade(second, ACQ_UNIQUE, EXPECT_GRANT);
    start = cycle;
    while (!(s_l2_snp_valid && s_l2_snp_data[50:49] == L2SNP_BACKINV) && cycle - start < 100) @(negedge clk_core);
    if (!s_l2_snp_valid) model.fail("put back: no BackInvalidate for the first upgrade");
    // the second lookup is put back within a few cycles
    wait_core(20);
    for (int i = 0; i < 6; i++) begin
      snoop_item_t item;
      item.line = model.make_line(bank, 241, 29'(29'ha540 + 29'h100 * i + index));
      item.op = 2'(i % 2);
      item.exp_res = RES_I;
      item.exp_via = VIA_DIRECT;
      item.probe = 1;
      item.no_credit = 0;
      item.same_line = 0;
      model.probe_latency_max = 0;
      model.host_snoop_q.push_back(item);
      wait_snoops(100);
      if (model.probe_latency_max > 7)
        model.fail($sformatf("put back: miss to the waiting lookup's set answered in %0d cycles", model.probe_latency_max));
      repeat (i % 3) @(negedge clk_core);
    end
    ready_force[R_L2_SNP] = -1;
    start = cycle;
    while (model.upg_id_of(first) >= 0 || model.upg_id_of(second) >= 0) begin
      @(core_tick);
      if (cycle - start > 600) begin
        model.fail("put back: upgrades not answered after 600 cycles");
        break;
      end
    end
    release_low_entries(index);
  endtask

  // An upgrade put back for want of its bank's internal entry loses to a
  // snoop while it waits, so its entry is freed while marked as put back. The
  // next upgrade takes that entry as soon as it is free: its l2_req is
  // transferred `lead` cycles before the Retry's l2_gnt. It needs no victim
  // and must not wait for the internal entry, which a held BackInvalidate
  // keeps busy. With `low` entries held, the entry reused is entry low + 1.
  task automatic put_back_entry_reused(int bank, int index, int lead, int low);
    longint first;
    longint second;
    longint third;
    longint start;
    int set;
    int u;
    set = 192 + 3 * index;
    for (int w = 0; w < 2; w++) begin
      prepare_line(model.make_line(bank, set, 29'(29'ha800 + 16 * index + w)), ST_S);
      prepare_line(model.make_line(bank, set + 1, 29'(29'ha804 + 16 * index + w)), ST_S);
    end
    first = model.make_line(bank, set, 29'(29'ha808 + 16 * index));
    second = model.make_line(bank, set + 1, 29'(29'ha809 + 16 * index));
    third = model.make_line(bank, set + 2, 29'(29'ha80a + 16 * index));
    model.forced_grant_state[first] = ST_E;
    model.forced_grant_state[third] = ST_E;
    drain(300);
    hold_low_entries(low);
    model.hold_grants = 1;
    ready_force[R_L2_SNP] = 0;
    @(negedge clk_core);
    upgrade(first, ACQ_UNIQUE, EXPECT_GRANT);
    start = cycle;
    while (!(s_l2_snp_valid && s_l2_snp_data[50:49] == L2SNP_BACKINV) && cycle - start < 100) @(negedge clk_core);
    if (!s_l2_snp_valid) model.fail("put back and reused: no BackInvalidate for the first upgrade");
    upgrade(second, ACQ_UNIQUE, EXPECT_RETRY);
    wait_core(20);
    ready_force[R_L2_GNT] = 0;
    snoop(second, SNP_SHARED, RES_I, VIA_DIRECT);
    wait_snoops(100);
    start = cycle;
    while (!s_l2_gnt_valid && cycle - start < 100) @(core_tick);
    if (!s_l2_gnt_valid) model.fail("put back and reused: no Retry for the waiting upgrade");
    @(negedge clk_core);
    if (lead >= 0) begin
      upgrade(third, ACQ_UNIQUE, EXPECT_GRANT);
      repeat (lead) @(negedge clk_core);
      ready_force[R_L2_GNT] = -1;
    end else begin
      ready_force[R_L2_GNT] = -1;
      repeat (-lead) @(negedge clk_core);
      upgrade(third, ACQ_UNIQUE, EXPECT_GRANT);
    end
    wait_core(8 + 8);
    u = model.upg_id_of(third);
    if (u < 0 || !model.upg[u < 0 ? 0 : u].req_seen)
      model.fail($sformatf("put back and reused, lead %0d: an upgrade that needs no victim waited for the busy internal entry", lead));
    ready_force[R_L2_SNP] = -1;
    model.release_grant(first);
    model.release_grant(third);
    start = cycle;
    while ((model.upg_id_of(first) >= 0 || model.upg_id_of(third) >= 0) && cycle - start < 300) @(core_tick);
    release_low_entries(low);
    drain(300);
  endtask

  // Entry 29 last read bank 5 for a lookup and a grant update, and then takes
  // an upgrade in bank 2 whose grant update waits there behind a stream of
  // snoops. A snoop to its line at the end of the stream waits for that update
  // and sees the granted state.
  task automatic update_after_other_bank(int index);
    longint first;
    longint held;
    longint start;
    first = model.make_line(5, 233, 29'(29'h9e80 + index));
    held = model.make_line(2, 233, 29'(29'h9e90 + index));
    model.forced_grant_state[first] = ST_E;
    model.forced_grant_state[held] = ST_E;
    drain(300);
    hold_low_entries(index);
    upgrade(first, ACQ_UNIQUE, EXPECT_GRANT);
    wait_line_requested(first, 200);
    model.release_grant(first);
    start = cycle;
    while (model.upg_id_of(first) >= 0 && cycle - start < 200) @(core_tick);
    wait_core(4);
    upgrade(held, ACQ_UNIQUE, EXPECT_GRANT);
    wait_line_requested(held, 200);
    @(negedge clk_core);
    snoop_stream(2, 40, 29'h9f80 + 29'(index * 64));
    snoop(held, SNP_SHARED, RES_S, VIA_L2);
    wait_core(6);
    model.release_grant(held);
    wait_snoops(400);
    release_low_entries(index);
  endtask

  // ------------------------------------------------------------------
  // ERRORS AND REGISTERS
  // ------------------------------------------------------------------

  task automatic clear_errors();
    reg_write(A_ERR, 32'hf);
    reg_expect(A_ERR, 32'hf, 32'h0, "ERR cleared");
  endtask

  task automatic test_errors();
    bit [31:0] data;
    longint p;
    longint q;
    longint r;
    int u;
    int count_before;
    longint start;
    bit [15:0] unmapped[12] = '{16'h0024, 16'h0030, 16'h0100, 16'h0804, 16'h1000, 16'hfffc,
                                16'h0001, 16'h0006, 16'h000d, 16'h0802, 16'h8000, 16'h8800};
    directed_knobs();

    // register map
    reg_expect(A_CTRL, 32'hf3, 32'h51, "CTRL after bring-up");
    reg_expect(A_STATUS, 32'h7, 32'h3, "STATUS after bring-up");
    reg_expect(A_ERR, 32'hf, 32'h0, "ERR after reset");
    check_counters("after reset");
    reg_write_old(A_STATUS, 32'h0, 32'h7, 32'h3, "STATUS");
    reg_expect(A_STATUS, 32'h7, 32'h3, "STATUS is read only");
    reg_write_old(A_CTRL, 32'h51, 32'hf3, 32'h51, "CTRL");
    reg_write(A_CNT_SNOOP, 32'h1234);
    reg_expect(A_CNT_SNOOP, 32'hffffffff, 32'h0, "CNT_SNOOP is read only");
    reg_write(A_ERR_INFO, 32'h5a5);
    if (final_revision) begin
      // range registers keep their fields, FLUSH_CTRL without bit 0 does nothing
      reg_write_old(A_BASE_LO, 32'hffffffff, 32'hffffffff, 32'h0, "BASE_LO");
      reg_write_old(A_BASE_HI, 32'hffffffff, 32'hffffffff, 32'h0, "BASE_HI");
      reg_write_old(A_LIMIT_LO, 32'hffffffff, 32'hffffffff, 32'h0, "LIMIT_LO");
      reg_write_old(A_LIMIT_HI, 32'hffffffff, 32'hffffffff, 32'h0, "LIMIT_HI");
      reg_expect(A_BASE_LO, 32'hffffffff, 32'hffffffff, "BASE_LO read back");
      reg_expect(A_BASE_HI, 32'hffffffff, 32'h00000fff, "BASE_HI read back");
      reg_expect(A_LIMIT_LO, 32'hffffffff, 32'hffffffff, "LIMIT_LO read back");
      reg_expect(A_LIMIT_HI, 32'hffffffff, 32'h00000fff, "LIMIT_HI read back");
      reg_write_old(A_FLUSH_CTRL, 32'hfffffffe, 32'hffffffff, 32'h0, "FLUSH_CTRL");
      reg_expect(A_FLUSH_CTRL, 32'hffffffff, 32'h0, "FLUSH_CTRL after a write without start");
      reg_expect(A_STATUS, 32'h7, 32'h3, "STATUS without a flush");
      for (int i = 0; i < 4; i++) reg_write(A_FLUSH + 16'(4 * i), 32'h0);
      reg_expect(A_BASE_HI, 32'hffffffff, 32'h0, "BASE_HI written 0");
    end else begin
      for (int i = 0; i < 5; i++) begin
        reg_write(A_FLUSH + 16'(4 * i), 32'hffffffff);
        reg_expect(A_FLUSH + 16'(4 * i), 32'hffffffff, 32'h0, "FLUSH register in the base revision");
      end
    end
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hffffffff);
      reg_expect(unmapped[i], 32'hffffffff, 32'h0, "unmapped address");
    end
    reg_expect(A_CTRL, 32'hf3, 32'h51, "CTRL after writes elsewhere");
    reg_expect(A_ERR, 32'hf, 32'h0, "ERR after writes elsewhere");

    // tag parity error from CTRL.inject_parity
    p = model.make_line(3, 90, 29'h9001);
    reg_write_old(A_CTRL, 32'h53, 32'hf3, 32'h51, "CTRL before inject_parity");
    reg_expect(A_CTRL, 32'hf3, 32'h53, "inject_parity set");
    reg_write_old(A_CTRL, 32'h51, 32'hf3, 32'h53, "CTRL with inject_parity");
    reg_expect(A_CTRL, 32'hf3, 32'h53, "writing 0 to inject_parity has no effect");
    prepare_line(p, ST_M);
    reg_expect(A_CTRL, 32'hf3, 32'h51, "inject_parity cleared itself");
    model.lost_record[p] = 1;
    snoop(p, SNP_INVALID, RES_I, VIA_DIRECT);
    wait_snoops(200);
    if (trace) $display("parity snoop: credits %0d live %0d queued %0d snp_v %0d", model.credits, model.live_snoops, model.host_snoop_q.size(), snp_v);
    reg_expect(A_ERR, 32'hf, 32'h1, "ERR after a parity error");
    reg_write_old(A_ERR, 32'h0, 32'hf, 32'h1, "ERR");
    reg_expect(A_ERR, 32'hf, 32'h1, "ERR after writing 0");
    reg_expect(A_ERR_INFO, 32'hffffffff, {21'h0, 3'(model.bank_of(p)), 8'(model.set_of(p))}, "ERR_INFO of the parity error");
    clear_errors();
    // the bad way was rewritten as zero, so the set has room without a victim
    count_before = backinv_seen;
    q = model.make_line(3, 90, 29'h9002);
    r = model.make_line(3, 90, 29'h9003);
    prepare_line(q, ST_E);
    prepare_line(r, ST_E);
    if (backinv_seen != count_before) model.fail("the way with bad parity was not freed");
    snoop(q, SNP_SHARED, RES_S, VIA_L2);
    snoop(r, SNP_INVALID, RES_I, VIA_L2);
    wait_snoops(200);

    // snoop without a credit: responses held until the host has used every credit
    ready_force[R_LNK_RSP] = 0;
    begin
      int quiet;
      int sent;
      quiet = 0;
      sent = 0;
      while (quiet < 30 && sent < 64) begin
        @(core_tick);
        if (model.credits > 0 && model.host_snoop_q.size() == 0 && !snp_v) begin
          snoop(model.fresh_miss_line(), 2'(sent % 2), RES_I, VIA_DIRECT);
          sent++;
          quiet = 0;
        end else if (model.credits == 0 && model.host_snoop_q.size() == 0 && !snp_v) begin
          quiet++;
        end
      end
      $display("errors: %0d snoops sent before the credits ran out", sent);
      if (model.credits != 0) model.fail($sformatf("host still holds %0d credits with responses held", model.credits));
    end
    begin
      snoop_item_t item;
      item.line = model.fresh_miss_line();
      item.op = SNP_SHARED;
      item.exp_res = -1;
      item.exp_via = VIA_ANY;
      item.probe = 0;
      item.no_credit = 1;
      item.same_line = 0;
      model.host_snoop_q.push_back(item);
    end
    start = cycle;
    while ((model.host_snoop_q.size() != 0 || snp_v) && cycle - start < 200) @(core_tick);
    wait_core(20);
    ready_force[R_LNK_RSP] = -1;
    wait_snoops(400);
    drain(500);
    reg_expect(A_ERR, 32'hf, 32'h2, "ERR after a snoop without credit");
    reg_expect(A_ERR_INFO, 32'hffffffff, 32'(last_nocredit_id), "ERR_INFO of the snoop without credit");
    clear_errors();

    // stale grant with nothing outstanding; its unused bits are ignored
    model.inject_grant({23'h5a5a5, 2'b10, 7'h3f});
    wait_core(20);
    reg_expect(A_ERR, 32'hf, 32'h4, "ERR after a stale grant");
    reg_expect(A_ERR_INFO, 32'hffffffff, {23'h0, 2'b10, 7'h3f}, "ERR_INFO of a stale grant");
    clear_errors();

    // malformed and wrong-generation grants leave the upgrade waiting
    r = model.make_line(0, 91, 29'h9100);
    model.forced_grant_state[r] = ST_E;
    model.hold_grants = 1;
    upgrade(r, ACQ_UNIQUE, EXPECT_GRANT);
    wait_line_requested(r, 200);
    u = model.upg_id_of(r) >= 0 ? model.upg[model.upg_id_of(r) < 0 ? 0 : model.upg_id_of(r)].upgrade_id : 0;
    model.inject_grant({23'h0, 2'b00, 7'(u)});
    wait_core(20);
    reg_expect(A_ERR, 32'hf, 32'h4, "ERR after a malformed grant");
    reg_expect(A_ERR_INFO, 32'hffffffff, {23'h0, 2'b00, 7'(u)}, "ERR_INFO of a malformed grant");
    clear_errors();
    model.inject_grant({23'h0, 2'b11, 7'(u) ^ 7'h40});
    wait_core(20);
    reg_expect(A_ERR, 32'hf, 32'h4, "ERR after a grant of the wrong generation");
    reg_expect(A_ERR_INFO, 32'hffffffff, {23'h0, 2'b11, 7'(u) ^ 7'h40}, "ERR_INFO of a grant of the wrong generation");
    clear_errors();
    if (!model.upg_by_line.exists(r)) model.fail("upgrade ended on a malformed or stale grant");
    model.hold_grants = 0;
    model.release_grant(r);
    wait_upgrades(200);
    // the same grant again is stale
    model.inject_grant({23'h0, 2'b10, 7'(u)});
    wait_core(20);
    reg_expect(A_ERR, 32'hf, 32'h4, "ERR after a repeated grant");
    clear_errors();

    // L2 protocol errors: a response and a data line nobody asked for
    begin
      l2_rsp_item_t item;
      item.due = cycle;
      item.trk = 5;
      item.res = L2RES_CLEAN;
      item.stray = 1;
      model.l2_rsp_q.push_back(item);
    end
    wait_core(20);
    reg_expect(A_ERR, 32'hf, 32'h8, "ERR after a stray l2_rsp");
    reg_expect(A_ERR_INFO, 32'hffffffff, 32'h5, "ERR_INFO of a stray l2_rsp (tracker index)");
    clear_errors();
    for (int beat = 0; beat < 2; beat++) begin
      l2_dat_item_t item;
      item.due = cycle;
      item.buf_line = 9;
      item.beat = 1'(beat);
      item.data = model.rand_beat();
      item.stray = 1;
      model.l2_dat_q.push_back(item);
    end
    wait_core(30);
    reg_expect(A_ERR, 32'hf, 32'h8, "ERR after a stray l2_dat line");
    reg_expect(A_ERR_INFO, 32'hffffffff, 32'h9, "ERR_INFO of a stray l2_dat line (buffer line)");
    clear_errors();

    // a dirty answer to a snoop without data allowed is taken as clean
    q = model.make_line(5, 93, 29'h9300);
    prepare_line(q, ST_S);
    model.l2_force_dirty = 1;
    snoop(q, SNP_INVALID, RES_I, VIA_L2);
    wait_snoops(200);
    if (model.l2_force_dirty) model.fail("bench: no snoop without data allowed reached the L2");
    reg_expect(A_ERR, 32'hf, 32'h8, "ERR after a dirty answer without data allowed");
    reg_expect(A_ERR_INFO, 32'hffffffff, 32'(model.last_forced_trk), "ERR_INFO of a dirty answer without data allowed (tracker index)");
    clear_errors();

    // an answer with result 3 is taken as clean
    q = model.make_line(5, 94, 29'h9400);
    prepare_line(q, ST_M);
    model.l2_force_res3 = 1;
    snoop(q, SNP_SHARED, RES_S, VIA_L2);
    wait_snoops(200);
    drain(300);
    if (model.l2_force_res3) model.fail("bench: no snoop reached the L2 for the result 3 case");
    reg_expect(A_ERR, 32'hf, 32'h8, "ERR after an l2_rsp with result 3");
    reg_expect(A_ERR_INFO, 32'hffffffff, 32'(model.last_forced_trk), "ERR_INFO of an l2_rsp with result 3 (tracker index)");
    clear_errors();

    // a second beat 0 for a reserved line is dropped
    q = model.make_line(6, 95, 29'h9500);
    prepare_line(q, ST_M);
    model.l2_dup_beat0 = 1;
    snoop(q, SNP_INVALID, RES_I_DATA, VIA_L2);
    wait_snoops(200);
    drain(300);
    reg_expect(A_ERR, 32'hf, 32'h8, "ERR after a second beat 0");
    reg_expect(A_ERR_INFO, 32'hffffffff, 32'(model.last_dup_buf), "ERR_INFO of a second beat 0 (buffer line)");
    clear_errors();

    // disable and enable again with work in flight
    q = model.make_line(4, 92, 29'h9200);
    prepare_line(q, ST_M);
    ready_force[R_L2_SNP] = 0;
    snoop(q, SNP_SHARED, RES_S_DATA, VIA_L2);
    wait_core(20);
    expect_enabled = 0;
    reg_write(A_CTRL, 32'h50);
    wait_core(4);
    if (s_lnk_snp_ready || s_l2_rsp_ready) model.fail("inputs still enabled after CTRL.enable cleared");
    reg_expect(A_STATUS, 32'h3, 32'h1, "STATUS while disabled");
    ready_force[R_L2_SNP] = -1;
    wait_core(40);
    reg_write(A_CTRL, 32'h51);
    wait_core(4);
    expect_enabled = 1;
    wait_snoops(300);
    drain(500);
    sweep_held();
    check_counters("errors");
  endtask

  // ------------------------------------------------------------------
  // DIRTY BUFFER
  // ------------------------------------------------------------------

  task automatic test_buffer();
    longint lines[$];
    longint start;
    max_cycles = 60000;
    directed_knobs();
    model.l2_delay_min = 0;
    model.l2_delay_max = 1;
    // A tracker entry keeps its buffer line until the message and both beats have
    // left, so with lnk_dat held every one of the 32 entries can hold a dirty line:
    // 24 host snoops and one back-invalidation in each bank.
    for (int i = 0; i < HOST_ENTRIES; i++) begin
      lines.push_back(model.make_line(i % 8, 150 + i / 8, 29'(29'ha000 + i)));
      model.forced_grant_state[lines[i]] = ST_M;
      upgrade(lines[i], ACQ_UNIQUE, EXPECT_GRANT);
    end
    for (int bank = 0; bank < 8; bank++) begin
      for (int way = 0; way < 2; way++) begin
        longint line;
        line = model.make_line(bank, 160, 29'(29'ha100 + 2 * bank + way));
        model.forced_grant_state[line] = ST_M;
        upgrade(line, ACQ_UNIQUE, EXPECT_GRANT);
      end
    end
    wait_upgrades(3000);
    ready_force[R_LNK_DAT] = 0;
    foreach (lines[i]) snoop(lines[i], SNP_INVALID, RES_I_DATA, VIA_L2);
    for (int bank = 0; bank < 8; bank++) upgrade(model.make_line(bank, 160, 29'(29'ha200 + bank)), ACQ_UNIQUE, EXPECT_GRANT);
    start = cycle;
    while (model.buffer_in_use < TRACKER_ENTRIES && cycle - start < 1500) @(core_tick);
    if (model.buffer_in_use != TRACKER_ENTRIES)
      model.fail($sformatf("%0d buffer lines in use with lnk_dat held, expected one for each of the %0d tracker entries", model.buffer_in_use, TRACKER_ENTRIES));
    wait_core(60);
    if (model.buffer_peak != TRACKER_ENTRIES) model.fail($sformatf("buffer lines in use peaked at %0d, expected %0d", model.buffer_peak, TRACKER_ENTRIES));
    ready_pct[R_LNK_DAT] = 40;
    ready_force[R_LNK_DAT] = -1;
    wait_snoops(3000);
    wait_upgrades(3000);
    drain(2000);

    // a stream of dirty lines: writes and reads meet on the buffer RAMs
    lines.delete();
    for (int i = 0; i < 96; i++) begin
      lines.push_back(model.make_line(i % 8, 20 + i / 8, 29'(29'hb000 + i)));
      model.forced_grant_state[lines[i]] = ST_M;
      upgrade(lines[i], ACQ_UNIQUE, EXPECT_GRANT);
    end
    wait_upgrades(3000);
    model.l2_delay_min = 0;
    model.l2_delay_max = 0;
    model.l2_interleave_pct = 50;
    ready_pct[R_LNK_DAT] = 80;
    foreach (lines[i]) snoop(lines[i], 2'(i % 2), i % 2 ? RES_I_DATA : RES_S_DATA, VIA_L2);
    wait_snoops(3000);
    drain(2000);
    $display("buffer: %0d dirty lines, peak %0d buffer lines", model.cnt_dirty, model.buffer_peak);
    review_buffer_cases();
    sweep_held();
    check_counters("buffer");
  endtask


  // ------------------------------------------------------------------
  // CASES FROM THE SECOND PLAN REVIEW
  // ------------------------------------------------------------------

  // Cycles of the lnk_snp transfer of watch_snp_line and of the l2_req
  // transfer of watch_req_line.
  task automatic watch_transfers(longint snoop_line, longint request_line);
    watch_snp_line = snoop_line;
    watch_req_line = request_line;
    watch_snp_cycle = -1;
    watch_req_cycle = -1;
    watch_rsp_cycle = -1;
    watch_writeback_cycle = -1;
  endtask

  // V modified and W in one set, W reserved by its own upgrade, so upgrade X
  // of a new line in the set can only take V as its victim. A host snoop to V
  // is transferred `offset` cycles after X's l2_req (negative: before it).
  task automatic victim_against_snoop(int index, int offset, bit [1:0] op);
    longint v;
    longint w;
    longint x;
    v = model.make_line(index % 8, 100 + index, 29'(29'hd000 + 4 * index));
    w = model.make_line(index % 8, 100 + index, 29'(29'hd001 + 4 * index));
    x = model.make_line(index % 8, 100 + index, 29'(29'hd002 + 4 * index));
    prepare_line(v, ST_M);
    prepare_line(w, ST_S);
    drain(200);
    model.hold_grants = 1;
    model.forced_grant_state[w] = ST_E;
    model.forced_grant_state[x] = ST_E;
    upgrade(w, ACQ_UNIQUE, EXPECT_ANY);
    wait_line_requested(w, 200);
    watch_transfers(v, x);
    backinv_lines.delete();
    @(negedge clk_core);
    if (offset >= 0) begin
      upgrade(x, ACQ_UNIQUE, EXPECT_ANY);
      repeat (offset) @(negedge clk_core);
      snoop(v, op, -1, VIA_ANY);
    end else begin
      snoop(v, op, -1, VIA_ANY);
      repeat (-offset) @(negedge clk_core);
      upgrade(x, ACQ_UNIQUE, EXPECT_ANY);
    end
    wait_core(6);
    if (watch_snp_cycle < 0 || watch_req_cycle < 0 || watch_snp_cycle - watch_req_cycle != offset)
      model.fail($sformatf("bench: snoop %0d cycles after the upgrade wanted, %0d made", offset, watch_snp_cycle - watch_req_cycle));
    wait_core(40);
    model.hold_grants = 0;
    model.release_all_grants();
    wait_snoops(600);
    wait_upgrades(600);
    drain(500);
    begin
      string op_name;
      string outcome;
      op_name = op == SNP_SHARED ? "SnpShared" : "SnpInvalid";
      outcome = backinv_lines.exists(v) ? "V back-invalidated" : "no victim";
      $display("races: victim against snoop %s, offset %0d: %s", op_name, offset, outcome);
    end
    snoop(v, SNP_SHARED, -1, VIA_ANY);
    snoop(w, SNP_INVALID, -1, VIA_ANY);
    snoop(x, SNP_INVALID, -1, VIA_ANY);
    wait_snoops(300);
    drain(300);
  endtask

  // Upgrades A and B each lose to a snoop after their Acquire, and C follows,
  // all within one host round trip. A lost entry keeps its index until the
  // host's grant for it, so C never takes A's index and A's grant ends A alone.
  task automatic lost_index_reuse(int index, int delay, bit [1:0] op);
    longint a;
    longint b;
    longint c;
    longint start;
    a = model.make_line(index % 8, 200 + index, 29'(29'he000 + 4 * index));
    b = model.make_line((index + 3) % 8, 200 + index, 29'(29'he001 + 4 * index));
    c = model.make_line((index + 5) % 8, 200 + index, 29'(29'he002 + 4 * index));
    model.grant_delay_min = delay;
    model.grant_delay_max = delay;
    drain(300);
    model.forced_grant_state[a] = ST_E;
    model.forced_grant_state[b] = ST_M;
    model.forced_grant_state[c] = ST_E;
    start = cycle;
    upgrade(a, ACQ_UNIQUE, EXPECT_RETRY);
    wait_line_requested(a, 100);
    snoop(a, op, RES_I, VIA_DIRECT);
    wait_snoops(100);
    upgrade(b, ACQ_UNIQUE, EXPECT_RETRY);
    wait_line_requested(b, 100);
    snoop(b, op, RES_I, VIA_DIRECT);
    wait_snoops(100);
    upgrade(c, ACQ_UNIQUE, EXPECT_GRANT);
    wait_line_requested(c, 100);
    if (model.upgrade_granted(a) || model.upg_id_of(a) < 0 || model.upg_id_of(b) < 0 || model.upg_id_of(c) < 0)
      model.fail($sformatf("bench: the host granted A within %0d cycles, before C's Acquire", cycle - start));
    else
      $display("races: lost upgrades A and B took IDs %02h and %02h, C took %02h, %0d cycles after A's l2_req",
               model.upg[model.upg_id_of(a)].upgrade_id, model.upg[model.upg_id_of(b)].upgrade_id,
               model.upg[model.upg_id_of(c)].upgrade_id, cycle - start);
    wait_upgrades(4 * delay + 200);
    model.grant_delay_min = 2;
    model.grant_delay_max = 4;
    snoop(c, SNP_SHARED, RES_S, VIA_L2);
    snoop(a, SNP_SHARED, RES_I, VIA_DIRECT);
    snoop(b, SNP_INVALID, RES_I, VIA_DIRECT);
    wait_snoops(200);
  endtask

  // The host takes lnk_req a few cycles in every `period`, whatever its
  // snoops are doing. A dirty victim's WriteBack waits there, behind the
  // Acquires of other upgrades, and a host snoop to the victim, with misses
  // behind it, arrives meanwhile.
  task automatic writeback_slow_link(int index, int period, bit [1:0] op, bit slow_data);
    longint v1;
    longint v2;
    longint z;
    longint victim;
    longint start;
    int bank;
    bank = index % 8;
    v1 = model.make_line(bank, 140 + index, 29'(29'hf000 + 4 * index));
    v2 = model.make_line(bank, 140 + index, 29'(29'hf001 + 4 * index));
    z = model.make_line(bank, 140 + index, 29'(29'hf002 + 4 * index));
    prepare_line(v1, ST_M);
    prepare_line(v2, ST_M);
    drain(300);
    slow_link_period = period;
    slow_link_open = 2;
    if (slow_data) ready_pct[R_LNK_DAT] = 30;
    model.forced_grant_state[z] = ST_E;
    upgrade(z, ACQ_UNIQUE, EXPECT_GRANT);
    for (int j = 1; j <= 3; j++) begin
      longint other;
      other = model.make_line((bank + j) % 8, 140 + index, 29'(29'hf100 + 4 * index + j));
      model.forced_grant_state[other] = ST_E;
      upgrade(other, ACQ_UNIQUE, EXPECT_GRANT);
    end
    start = cycle;
    backinv_lines.delete();
    while (backinv_lines.size() == 0 && cycle - start < 300) @(core_tick);
    if (backinv_lines.size() == 0) model.fail("slow link: no BackInvalidate");
    victim = last_backinv_line;
    watch_transfers(victim, -1);
    @(negedge clk_core);
    snoop(victim, op, RES_I, VIA_DIRECT);
    for (int j = 0; j < 3; j++) snoop(model.fresh_miss_line(), 2'(j % 2), RES_I, VIA_DIRECT);
    wait_snoops(4000);
    $display("buffer: slow link %0d: snoop to the victim at %0d, its WriteBack at %0d, response at %0d",
             period, watch_snp_cycle, watch_writeback_cycle, watch_rsp_cycle);
    wait_upgrades(2000);
    slow_link_period = 0;
    ready_pct[R_LNK_DAT] = 100;
    drain(1000);
    snoop(v1, SNP_SHARED, -1, VIA_ANY);
    snoop(v2, SNP_SHARED, -1, VIA_ANY);
    wait_snoops(300);
  endtask

  // Snoop A's data reaches the gateway `lag` cycles before its l2_rsp and
  // leaves on lnk_dat while lnk_rsp is held. Further dirty snoops then take
  // buffer lines. With `writeback` A is instead a dirty victim whose WriteBack
  // is held on lnk_req.
  task automatic early_data_reuse(int index, int lag, bit writeback);
    longint a;
    longint w1;
    longint x;
    longint lines[$];
    longint start;
    int dirty_before;
    w1 = model.make_line(index % 8, 90 + index, 29'(29'hc200 + 4 * index));
    a = model.make_line(index % 8, 90 + index, 29'(29'hc201 + 4 * index));
    x = model.make_line(index % 8, 90 + index, 29'(29'hc202 + 4 * index));
    for (int i = 0; i < 5; i++) begin
      lines.push_back(model.make_line((index + i) % 8, 60 + index, 29'(29'hc100 + 8 * index + i)));
      prepare_line(lines[i], ST_M);
    end
    if (writeback) prepare_line(w1, ST_S);
    prepare_line(a, ST_M);
    drain(300);
    dirty_before = model.cnt_dirty;
    model.l2_rsp_lag = lag;
    model.l2_delay_min = 0;
    model.l2_delay_max = 0;
    if (writeback) begin
      // W1's own upgrade reserves its way, so X takes A as its victim
      ready_force[R_LNK_REQ] = 0;
      model.forced_grant_state[x] = ST_E;
      model.forced_grant_state[w1] = ST_E;
      model.hold_grants = 1;
      upgrade(w1, ACQ_UNIQUE, EXPECT_ANY);
      start = cycle;
      while (!s_lnk_req_valid && cycle - start < 100) @(core_tick);
      ready_force[R_LNK_REQ] = 1;
      wait_core(3);
      ready_force[R_LNK_REQ] = 0;
      upgrade(x, ACQ_UNIQUE, EXPECT_ANY);
    end else begin
      ready_force[R_LNK_RSP] = 0;
      snoop(a, SNP_INVALID, RES_I_DATA, VIA_L2);
    end
    start = cycle;
    while (model.cnt_dirty == dirty_before && cycle - start < 200) @(core_tick);
    if (model.cnt_dirty == dirty_before) model.fail("early data: the first line did not leave on lnk_dat");
    model.l2_rsp_lag = 0;
    ready_force[R_LNK_RSP] = 0;
    foreach (lines[i]) snoop(lines[i], 2'(i % 2), i % 2 ? RES_I_DATA : RES_S_DATA, VIA_L2);
    wait_core(60);
    begin
      string used;
      used = "";
      if (!writeback && model.snp_id_of(a) >= 0) used = $sformatf(" A %0d,", model.snp[model.snp_id_of(a)].buf_line);
      foreach (lines[i]) if (model.snp_id_of(lines[i]) >= 0) used = {used, $sformatf(" %0d", model.snp[model.snp_id_of(lines[i])].buf_line)};
      if (writeback) used = {" (WriteBack held)", used};
      $display("buffer: early data, lag %0d: buffer lines%s with the responses held", lag, used);
    end
    ready_force[R_LNK_RSP] = -1;
    ready_force[R_LNK_REQ] = -1;
    model.hold_grants = 0;
    model.release_all_grants();
    wait_snoops(600);
    wait_upgrades(600);
    model.l2_delay_min = 1;
    model.l2_delay_max = 3;
    drain(500);
  endtask

  // Case 1, run at the end of the races test: a host snoop to the victim
  // against the upgrade that chooses it.
  task automatic review_snoop_cases();
    directed_knobs();

    for (int offset = -8; offset <= 8; offset++) begin
      victim_against_snoop(2 * (offset + 8), offset, SNP_SHARED);
      victim_against_snoop(2 * (offset + 8) + 1, offset, SNP_INVALID);
    end
    directed_knobs();
  endtask

  // Case 2, run at the start of the races test.
  task automatic review_index_cases();
    lost_index_reuse(0, 120, SNP_SHARED);
    lost_index_reuse(1, 160, SNP_INVALID);
    lost_index_reuse(2, 200, SNP_SHARED);
    directed_knobs();
  endtask

  // Cases 3 and 4, run at the end of the buffer test.
  task automatic review_buffer_cases();
    directed_knobs();

    // a dirty victim's WriteBack on a slow link, snooped meanwhile
    writeback_slow_link(0, 150, SNP_SHARED, 1'b0);
    writeback_slow_link(1, 300, SNP_INVALID, 1'b0);
    writeback_slow_link(2, 200, SNP_SHARED, 1'b1);
    writeback_slow_link(3, 500, SNP_INVALID, 1'b1);

    // data ahead of its response, buffer lines taken again
    for (int lag = 0; lag < 3; lag++) early_data_reuse(lag, 10 + 15 * lag, 1'b0);
    early_data_reuse(4, 10, 1'b1);
    directed_knobs();
  endtask


  // ------------------------------------------------------------------
  // RANGE FLUSH (final revision)
  // ------------------------------------------------------------------

  localparam int FLUSH_UPDATE_FIRST = 28;
  localparam int FLUSH_UPDATE_LAST = 40;
  localparam int FLUSH_UPGRADE_FIRST = 31;
  localparam int FLUSH_UPGRADE_LAST = 37;
  localparam int FLUSH_SNOOP_FIRST = 31;
  localparam int FLUSH_SNOOP_LAST = 42;

  int     flush_expected = 0;     // lines in range tracked at the start of the walk
  longint flush_start_cycle = 0;
  longint flush_cycles = 0;       // start acknowledge to the read that saw done
  bit     flush_running = 0;

  function automatic longint range_edge(bit [28:0] tag, bit last);
    return longint'({tag, last ? 15'h7fff : 15'h0000});
  endfunction

  // A miss in a given bank and set, apart from every line the bench makes.
  function automatic longint miss_in_set(int bank, int set);
    bit [28:0] tag;
    tag = {5'h1f, 24'(model.rand32())};
    tag[7:6] = 2'b10;
    tag[0] = 1'b1;
    return model.make_line(bank, set, tag);
  endfunction

  task automatic flush_write_range(longint base, longint limit);
    bit [43:0] b;
    bit [43:0] l;
    b = 44'(base);
    l = 44'(limit);
    reg_write(A_BASE_LO, b[31:0]);
    reg_write(A_BASE_HI, {20'h0, b[43:32]});
    reg_write(A_LIMIT_LO, l[31:0]);
    reg_write(A_LIMIT_HI, {20'h0, l[43:32]});
  endtask

  task automatic flush_expect_range(longint base, longint limit, string what);
    bit [43:0] b;
    bit [43:0] l;
    b = 44'(base);
    l = 44'(limit);
    reg_expect(A_BASE_LO, 32'hffffffff, b[31:0], {what, " BASE_LO"});
    reg_expect(A_BASE_HI, 32'hffffffff, {20'h0, b[43:32]}, {what, " BASE_HI"});
    reg_expect(A_LIMIT_LO, 32'hffffffff, l[31:0], {what, " LIMIT_LO"});
    reg_expect(A_LIMIT_HI, 32'hffffffff, {20'h0, l[43:32]}, {what, " LIMIT_HI"});
  endtask

  // Starts a walk with the range registers as they stand, which must hold
  // base and limit. A walk of 2,048 bank sets outlasts a register access, so
  // the next reads see busy 1 and done 0.
  task automatic flush_go(longint base, longint limit, string what);
    bit [31:0] previous;
    bit [31:0] data;
    bit ok;
    flush_expected = 0;
    foreach (model.tag_state[line]) if (model.in_range(line, base, limit)) flush_expected++;
    model.walk_begin(base, limit);
    reg_access(1'b1, A_FLUSH_CTRL, 32'h1, previous, ok);
    flush_start_cycle = cycle;
    flush_running = 1;
    if (!ok) model.fail($sformatf("flush %s: start write lost", what));
    else if (previous[1:0] != 2'b00) model.fail($sformatf("flush %s: start write returned FLUSH_CTRL %08h, expected idle", what, previous));
    reg_read(A_FLUSH_CTRL, data);
    if (data[1:0] != 2'b10) model.fail($sformatf("flush %s: FLUSH_CTRL reads %08h after the start, expected busy", what, data));
    reg_read(A_STATUS, data);
    if (data[2]) model.fail($sformatf("flush %s: STATUS.done still 1 after the start", what));
  endtask

  task automatic flush_start(longint base, longint limit, string what);
    flush_write_range(base, limit);
    flush_go(base, limit, what);
  endtask

  // Polls STATUS until done, then holds the walk against the model: every
  // walk entry finished, nothing in range still tracked, busy 0.
  task automatic flush_wait(string what, int limit);
    bit [31:0] data;
    longint start;
    start = cycle;
    forever begin
      reg_read(A_STATUS, data);
      if (data[2]) break;
      if (cycle - start > limit) begin
        model.fail($sformatf("flush %s: STATUS.done not set %0d cycles after the start", what, cycle - flush_start_cycle));
        model.walk_active = 0;
        flush_running = 0;
        return;
      end
    end
    flush_cycles = cycle - flush_start_cycle;
    flush_running = 0;
    model.walk_done(what);
    if (model.walk_strict && model.walk_backinv != flush_expected)
      model.fail($sformatf("flush %s: %0d BackInvalidates, and %0d lines in range were tracked at the start", what, model.walk_backinv, flush_expected));
    reg_read(A_FLUSH_CTRL, data);
    if (data[1:0] != 2'b00) model.fail($sformatf("flush %s: FLUSH_CTRL reads %08h after done, expected 0", what, data));
    if (model.walk_strict)
      $display("flush %s: %0d of %0d lines in range back-invalidated, done read %0d cycles after the start",
               what, model.walk_backinv, flush_expected, flush_cycles);
    else
      $display("flush %s: %0d lines in range tracked at the start, %0d BackInvalidates in range by the walk and by victims, done read %0d cycles after the start",
               what, flush_expected, model.walk_backinv, flush_cycles);
  endtask

  // Lines of one set each, in the given banks and sets, in states M, E and S by turn.
  task automatic flush_lines(ref longint lines[$], input int banks[$], input int sets[$], input bit [28:0] tag_base);
    bit [1:0] states[3] = '{ST_M, ST_E, ST_S};
    lines.delete();
    foreach (banks[i]) begin
      lines.push_back(model.make_line(banks[i], sets[i], tag_base + 29'(2 * i)));
      prepare_line(lines[i], states[i % 3]);
    end
  endtask

  task automatic test_flush();
    final_revision = 1;
    max_cycles = 400000;
    flush_mid_traffic();
    flush_edges();
    flush_bank_hash_edges();
    flush_base_high_tag();
    flush_while_busy();
    flush_among_upgrade_retries();
    flush_update_meets_walk();
    flush_other_bank_waits('{5, 1}, 1'b0, 29, '{0, 2, 3, 4, 6, 7}, 29'h1e000, "other bank waits");
    flush_other_bank_waits('{6, 2}, 1'b0, 29, '{0, 1, 3, 4, 5, 7}, 29'h1f000, "other bank waits, banks 6 and 2 held");
    flush_other_bank_waits('{3, 7}, 1'b1, 28, '{0, 1, 2, 4, 5, 6}, 29'h1f800, "other bank waits, entries 4 to 31, banks 3 and 7 held");
    flush_other_bank_waits('{4, 0}, 1'b1, 28, '{1, 2, 3, 5, 6, 7}, 29'h1b000, "other bank waits, entries 4 to 31, banks 4 and 0 held");
    flush_upgrade_meets_walk();
    flush_snoop_meets_walk(SNP_SHARED);
    flush_snoop_meets_walk(SNP_INVALID);
    model.walk_strict = 0;
    drain(2000);
    sweep_held();
    check_counters("flush");
  endtask

  // Random snoops and upgrades to pool lines inside and outside the range,
  // with a walk started in the middle of them. Lines that an upgrade took
  // during the walk may stay; every other line in range is gone at done.
  task automatic flush_mid_traffic();
    longint base;
    longint limit;
    int in_range_count;
    int out_range_count;
    int writebacks_before;
    make_pool(8, 3, 3, 5);
    random_knobs();
    wait_core(900);
    // pool tags are t * 977 + small, so the range takes t = 0 and 1 and leaves t = 2
    base = range_edge(29'h0, 1'b0);
    limit = range_edge(29'd1500, 1'b1);
    in_range_count = 0;
    out_range_count = 0;
    foreach (model.tag_state[line]) begin
      if (model.in_range(line, base, limit)) in_range_count++;
      else out_range_count++;
    end
    if (in_range_count < 4 || out_range_count < 2) model.fail($sformatf("bench: %0d lines in range and %0d outside tracked sent_before the flush", in_range_count, out_range_count));
    writebacks_before = model.cnt_writebacks;
    flush_start(base, limit, "mid-traffic");
    flush_wait("mid-traffic", 40000);
    $display("flush mid-traffic: %0d lines in range and %0d outside tracked before, %0d lines upgraded since the start, %0d WriteBacks",
             in_range_count, out_range_count, model.walk_exempt.size(), model.cnt_writebacks - writebacks_before);
    if (model.walk_backinv == 0) model.fail("flush mid-traffic: the walk back-invalidated nothing");
    wait_core(300);
    sweep_and_drain("flush mid-traffic");
  endtask

  // Range edges with no other traffic: every BackInvalidate must be the walk's.
  task automatic flush_edges();
    longint a[$];
    longint b[$];
    longint line;
    int cnt_before;
    int wb_before;
    directed_knobs();
    drain(2000);
    model.walk_strict = 1;
    // in range: the first and last set of banks 0 and 7, and a middle one;
    // out of range: a line with a higher tag in each of those sets
    flush_lines(a, '{0, 0, 7, 7, 3}, '{0, 255, 0, 255, 128}, 29'h1c000);
    flush_lines(b, '{0, 0, 7, 7, 3}, '{0, 255, 0, 255, 128}, 29'h1c800);
    drain(500);

    // one line, the first set of bank 0, dirty: its data is held on lnk_dat
    // until long after the walk has passed every set, and done must wait for it
    wb_before = model.cnt_writebacks;
    ready_force[R_LNK_DAT] = 0;
    flush_start(a[0], a[0], "one line");
    fork
      flush_wait("one line", 20000);
      begin
        wait_core(4000);
        ready_force[R_LNK_DAT] = -1;
      end
    join
    if (model.cnt_writebacks != wb_before + 1) model.fail($sformatf("flush one line: %0d WriteBacks for a modified line", model.cnt_writebacks - wb_before));
    if (flush_cycles < 4000) model.fail($sformatf("flush one line: done read %0d cycles after the start, while lnk_dat held the line's data", flush_cycles));

    // one line, the last set of bank 7, whose L2 answer comes late
    model.l2_rsp_lag = 3000;
    flush_start(a[3], a[3], "last set");
    flush_wait("last set", 20000);
    model.l2_rsp_lag = 0;
    if (flush_cycles < 3000) model.fail($sformatf("flush last set: done read %0d cycles after the start, before the L2 answered", flush_cycles));

    // the rest of the first block, across first and last sets
    flush_start(range_edge(29'h1c000, 1'b0), range_edge(29'h1c0ff, 1'b1), "first and last sets");
    flush_wait("first and last sets", 20000);

    // the whole space takes every tracked line
    flush_lines(a, '{0, 0, 7, 7, 3}, '{0, 255, 0, 255, 128}, 29'h1c000);
    drain(500);
    flush_start(44'h0, 44'hfff_ffff_ffff, "whole space");
    flush_wait("whole space", 20000);
    if (model.tag_state.size() != 0) model.fail($sformatf("flush whole space: %0d lines still tracked", model.tag_state.size()));

    // ranges that hold none of this gateway's lines send nothing
    flush_lines(a, '{0, 0, 7, 7, 3}, '{0, 255, 0, 255, 128}, 29'h1c000);
    drain(500);
    line = a[4];
    line[3:0] = model.gateway_id ^ 4'h1;
    cnt_before = model.cnt_l2_snoops;
    flush_start(line, line, "other gateway");
    flush_wait("other gateway", 20000);
    flush_start(a[4] + 1, a[4], "limit below base");
    flush_wait("limit below base", 20000);
    flush_start(44'hfff_ffff_ffff, 44'h0, "limit 0, base all ones");
    flush_wait("limit 0, base all ones", 20000);
    if (model.cnt_l2_snoops != cnt_before) model.fail($sformatf("flush of empty ranges: %0d l2_snp sent", model.cnt_l2_snoops - cnt_before));
  endtask

  // Single-line ranges at both ways of one set of bank 7. The walk rebuilds
  // bits [6:4] of each line from the bank and the tag, so a range of one line
  // and a range of that line with bit 6 flipped tell a wrong rebuild apart in
  // either way.
  task automatic flush_bank_hash_edges();
    longint lines[$];
    longint other;
    directed_knobs();
    drain(1000);
    model.walk_strict = 1;
    flush_lines(lines, '{7, 7}, '{9, 9}, 29'h1c600);
    drain(500);
    foreach (lines[i]) begin
      other = lines[i] ^ 64'h40;
      flush_start(other, other, $sformatf("bank 7 way %0d, bit 6 flipped", i));
      flush_wait($sformatf("bank 7 way %0d, bit 6 flipped", i), 20000);
      flush_start(lines[i], lines[i], $sformatf("bank 7 way %0d", i));
      flush_wait($sformatf("bank 7 way %0d", i), 20000);
    end
    drain(1000);
  endtask

  // Three lines of one set and one tag with line bit 42 (tag bit 27) set,
  // whose bits [6:4] are 2, 3 and 4, and a range that starts at the middle
  // one. The walk rebuilds bit 4 of a line with the base tag from the fold of
  // every tag bit, so a fold that drops bit 27 moves the base edge by one
  // line in either direction.
  task automatic flush_base_high_tag();
    bit [28:0] tag;
    longint lines[3];
    directed_knobs();
    drain(1000);
    model.walk_strict = 1;
    tag = 29'h0801c680;
    foreach (lines[i]) begin
      lines[i] = model.make_line(int'(3'(i + 2) ^ tag_fold(tag)), 12, tag);
      prepare_line(lines[i], i == 0 ? ST_M : ST_E);
    end
    drain(500);
    flush_start(lines[1], range_edge(tag, 1'b1), "base tag bit 27");
    flush_wait("base tag bit 27", 20000);
    if (!model.walk_hits.exists(lines[1]))
      model.fail($sformatf("flush base tag bit 27: the base, %s, was not back-invalidated by the walk", model.line_str(lines[1])));
    drain(1000);
  endtask

  // Bank 4 kept busy in every cycle: snoop misses to sets 240 to 243 in four
  // cycles of five, and upgrades to sets 250 to 253 in the rest, each retried
  // because held upgrades reserve both ways of its set. No snoop is ever
  // waiting, so the walk's count must give it an upgrade cycle within about
  // a dozen cycles in each set. The walk must reach set 100 of bank 4 before
  // the stream ends after 4,000 cycles, about three times that wait a set,
  // and then waits at set 250 for the held upgrades.
  task automatic flush_among_upgrade_retries();
    longint target;
    longint held[$];
    longint start;
    int sets[4] = '{250, 251, 252, 253};
    int sent;
    int snooped;
    directed_knobs();
    drain(1000);
    model.walk_strict = 0;
    target = model.make_line(4, 100, 29'h1d800);
    prepare_line(target, ST_E);
    model.hold_grants = 1;
    foreach (sets[i])
      for (int w = 0; w < 2; w++) begin
        held.push_back(model.make_line(4, sets[i], 29'(29'h1db00 + 2 * i + w)));
        upgrade(held[$], ACQ_UNIQUE, EXPECT_GRANT);
      end
    foreach (held[i]) wait_line_requested(held[i], 400);
    model.hold_grants = 0;
    flush_start(range_edge(29'h1d800, 1'b0), range_edge(29'h1d8ff, 1'b1), "among upgrade retries");
    start = cycle;
    sent = 0;
    snooped = 0;
    while (cycle - start < 4000) begin
      if (model.l2_upgrade_q.size() < 4) begin
        upgrade(model.make_line(4, sets[sent % 4], 29'(29'h1dc00 + sent)), ACQ_UNIQUE, EXPECT_RETRY);
        sent++;
      end
      if ((cycle - start) % 5 < 4 && model.host_snoop_q.size() < 2) begin
        snoop(miss_in_set(4, 240 + snooped % 4), SNP_SHARED, RES_I, VIA_DIRECT);
        snooped++;
      end
      @(core_tick);
    end
    if (!model.walk_hits.exists(target))
      model.fail($sformatf("flush among upgrade retries: no walk BackInvalidate of %s in %0d cycles, while %0d snoops and %0d retried upgrades kept the bank busy",
                           model.line_str(target), cycle - start, snooped, sent));
    else
      $display("flush among upgrade retries: walk BackInvalidate of bank 4 set 100 %0d cycles after the start, among %0d snoops and %0d retried upgrades",
               model.walk_hits[target] - start, snooped, sent);
    wait_snoops(1000);
    wait_core(300);
    model.release_all_grants();
    flush_wait("among upgrade retries", 20000);
    wait_upgrades(3000);
    drain(3000);
  endtask

  // An upgrade of bank 6 set 2, looked up before the walk starts, reserves
  // its way until its grant update. Its host grant is released at a range
  // of offsets from the start, so that the grant update's read meets the
  // walk's arrival at the set. The walk must not finish the set while the
  // upgrade holds its way, so the granted line is back-invalidated by the
  // walk whatever the offset.
  task automatic flush_update_meets_walk();
    longint line;
    longint start;
    for (int offset = FLUSH_UPDATE_FIRST; offset <= FLUSH_UPDATE_LAST; offset++) begin
      directed_knobs();
      drain(1000);
      model.walk_strict = 1;
      line = model.make_line(6, 2, 29'(29'h1d810 + offset - FLUSH_UPDATE_FIRST));
      model.forced_grant_state[line] = ST_E;
      model.hold_grants = 1;
      upgrade(line, ACQ_UNIQUE, EXPECT_GRANT);
      wait_line_requested(line, 400);
      model.hold_grants = 0;
      flush_write_range(range_edge(29'h1d800, 1'b0), range_edge(29'h1d8ff, 1'b1));
      start = cycle;
      fork
        flush_go(range_edge(29'h1d800, 1'b0), range_edge(29'h1d8ff, 1'b1), $sformatf("update meets walk, offset %0d", offset));
        begin
          while (cycle < start + offset) @(core_tick);
          model.release_grant_now(line);
        end
      join
      // the line is tracked from its grant on, after the start
      flush_expected++;
      flush_wait($sformatf("update meets walk, offset %0d", offset), 20000);
      if (!model.walk_hits.exists(line))
        model.fail($sformatf("flush update meets walk, offset %0d: %s, granted while its way was reserved, was not back-invalidated by the walk", offset, model.line_str(line)));
      model.forced_grant_state.delete(line);
    end
  endtask

  // An AcquireUnique of a shared line in range, bank 6 set 2, sent at a
  // range of offsets from the start write, so that its lookup comes in the
  // cycle before, at or after the walk's lookup of the set. Either the walk
  // sees the reservation and takes the line after the grant, or it takes
  // the line first and the upgrade is retried.
  task automatic flush_upgrade_meets_walk();
    longint line;
    longint start;
    string what;
    for (int offset = FLUSH_UPGRADE_FIRST; offset <= FLUSH_UPGRADE_LAST; offset++) begin
      directed_knobs();
      drain(1000);
      model.walk_strict = 0;
      what = $sformatf("upgrade meets walk, offset %0d", offset);
      line = model.make_line(6, 2, 29'(29'h1d880 + 2 * (offset - FLUSH_UPGRADE_FIRST)));
      prepare_line(line, ST_S);
      model.forced_grant_state.delete(line);
      drain(300);
      flush_write_range(range_edge(29'h1d800, 1'b0), range_edge(29'h1d8ff, 1'b1));
      start = cycle;
      fork
        flush_go(range_edge(29'h1d800, 1'b0), range_edge(29'h1d8ff, 1'b1), what);
        begin
          while (cycle < start + offset) @(core_tick);
          upgrade(line, ACQ_UNIQUE, EXPECT_ANY);
        end
      join
      flush_wait(what, 20000);
      wait_upgrades(2000);
    end
  endtask

  // Two banks keep the walk at set 0: the internal entry of each holds a
  // victim whose BackInvalidate waits for l2_snp_ready, and more upgrades of
  // set 0 of the first bank wait for their lookups behind that victim. The
  // other banks have nothing of set 0 to flush and no upgrade of their own,
  // so each finishes set 0 at once and must not look it up again. A line of
  // set 0 in range in each of them, acquired after that, stays tracked
  // although the walk is still at set 0.
  //
  // The victims' upgrades are granted at once and leave the table, so the
  // waiting upgrades take entries 0 to 28 and the late lines pass through
  // the last three. With blocked set, two upgrades of set 200 held at
  // l2_gnt keep entries 0 and 1, and the victims' upgrades 2 and 3, while
  // the waiting upgrades are taken, so that those reach entry 31. The calls
  // rotate the held banks, so that every bank finishes the set while an
  // upgrade of every entry waits in another bank.
  task automatic flush_other_bank_waits(int stalled[2], bit blocked, int waiting, int others[$], bit [28:0] tag_base, string what);
    longint line;
    longint late[$];
    longint start;
    directed_knobs();
    drain(1000);
    wait_upgrades(3000);
    model.walk_strict = 0;
    foreach (stalled[s])
      for (int w = 0; w < 2; w++)
        prepare_line(model.make_line(stalled[s], 0, 29'(tag_base + 29'h400 + 2 * w)), ST_E);
    drain(500);

    // blocking upgrades
    if (blocked) begin
      ready_force[R_L2_GNT] = 0;
      for (int k = 0; k < 2; k++)
        upgrade(model.make_line(stalled[k], 200, 29'(tag_base + 29'h600 + 2 * k)), ACQ_UNIQUE, EXPECT_GRANT);
      start = cycle;
      while (!s_l2_gnt_valid && cycle - start < 1000) @(core_tick);
      if (!s_l2_gnt_valid) model.fail($sformatf("flush %s: no grant of a blocking upgrade offered", what));
      wait_core(50);
    end

    // victims and waiting upgrades
    ready_force[R_L2_SNP] = 0;
    foreach (stalled[s]) begin
      upgrade(model.make_line(stalled[s], 0, 29'(tag_base + 29'h410)), ACQ_UNIQUE, EXPECT_ANY);
      wait_core(20);
    end
    start = cycle;
    while (!s_l2_snp_valid && cycle - start < 1000) @(core_tick);
    if (!s_l2_snp_valid) model.fail($sformatf("flush %s: no victim BackInvalidate offered", what));
    for (int k = 0; k < waiting; k++) begin
      upgrade(model.make_line(stalled[0], 0, 29'(tag_base + 29'h412 + 2 * k)), ACQ_UNIQUE, EXPECT_ANY);
      @(core_tick);
    end
    wait_core(100);
    if (blocked) ready_force[R_L2_GNT] = -1;

    // late lines in the other banks
    flush_start(range_edge(tag_base, 1'b0), range_edge(29'(tag_base + 29'hff), 1'b1), what);
    wait_core(300);
    late.delete();
    foreach (others[b]) begin
      line = model.make_line(others[b], 0, 29'(tag_base + 29'h20));
      late.push_back(line);
      model.forced_grant_state[line] = ST_E;
      upgrade(line, ACQ_UNIQUE, EXPECT_GRANT);
    end
    wait_core(1200);
    foreach (late[i])
      if (model.l2_of(late[i]) != ST_E)
        model.fail($sformatf("flush %s: %s not granted in 1200 cycles", what, model.line_str(late[i])));
    ready_force[R_L2_SNP] = -1;
    flush_wait(what, 40000);
    foreach (late[i]) begin
      if (model.walk_hits.exists(late[i]))
        model.fail($sformatf("flush %s: %s was back-invalidated by the walk, though acquired after its bank had finished set 0",
                             what, model.line_str(late[i])));
      model.forced_grant_state.delete(late[i]);
    end
    wait_upgrades(8000);
    drain(1000);

    // A second walk over all the tags used here empties set 0 of every bank
    // again, so that the next call finds a free way for each late line.
    flush_start(range_edge(tag_base, 1'b0), range_edge(29'(tag_base + 29'h7ff), 1'b1), {what, ", clean-up"});
    flush_wait({what, ", clean-up"}, 20000);
    drain(1000);
  endtask

  // A snoop to a modified line in range, bank 3 set 2, sent at a range of
  // offsets from the start write, so that it reaches the queue head around
  // the cycle in which the walk request of its set is raised. A snoop that
  // leaves the head before the request is raised is answered as if no walk
  // ran. Once the request is raised the snoop waits at the head, and after a
  // walk hit it is answered I only after the walk's WriteBack and data.
  task automatic flush_snoop_meets_walk(bit [1:0] op);
    longint line;
    longint start;
    string what;
    for (int offset = FLUSH_SNOOP_FIRST; offset <= FLUSH_SNOOP_LAST; offset++) begin
      directed_knobs();
      drain(1000);
      model.walk_strict = 0;
      what = $sformatf("snoop %s meets walk, offset %0d", op == SNP_SHARED ? "SnpShared" : "SnpInvalid", offset);
      line = model.make_line(3, 2, 29'(29'h1d840 + 2 * (offset - FLUSH_SNOOP_FIRST) + op));
      prepare_line(line, ST_M);
      drain(300);
      flush_write_range(range_edge(29'h1d800, 1'b0), range_edge(29'h1d8ff, 1'b1));
      start = cycle;
      fork
        flush_go(range_edge(29'h1d800, 1'b0), range_edge(29'h1d8ff, 1'b1), what);
        begin
          while (cycle < start + offset) @(core_tick);
          snoop(line, op, -1, VIA_ANY);
        end
      join
      flush_wait(what, 20000);
      wait_snoops(2000);
    end
  endtask

  // A start while busy is ignored, and range writes while busy read back at
  // once but reach only the next walk. l2_snp_ready held low keeps the first
  // walk busy at its first hit in each bank.
  task automatic flush_while_busy();
    longint a[$];
    longint c[$];
    longint start;
    bit [31:0] data;
    directed_knobs();
    drain(1000);
    flush_lines(a, '{1, 2, 5, 6}, '{30, 31, 32, 33}, 29'h1c400);
    flush_lines(c, '{1, 2, 5, 6}, '{30, 31, 32, 33}, 29'h1d400);
    drain(500);
    ready_force[R_L2_SNP] = 0;
    flush_start(range_edge(29'h1c400, 1'b0), range_edge(29'h1c4ff, 1'b1), "while busy");
    start = cycle;
    while (!s_l2_snp_valid && cycle - start < 3000) @(core_tick);
    if (!s_l2_snp_valid) model.fail("flush while busy: no BackInvalidate offered");
    // the new range goes in first, so that a start taken while busy would
    // walk it and show on l2_snp
    flush_write_range(range_edge(29'h1d400, 1'b0), range_edge(29'h1d4ff, 1'b1));
    flush_expect_range(range_edge(29'h1d400, 1'b0), range_edge(29'h1d4ff, 1'b1), "range written while busy");
    reg_write_old(A_FLUSH_CTRL, 32'h1, 32'h3, 32'h2, "start while busy");
    reg_expect(A_FLUSH_CTRL, 32'h3, 32'h2, "busy after a start while busy");
    reg_expect(A_STATUS, 32'h4, 32'h0, "done after a start while busy");
    wait_core(100);
    ready_force[R_L2_SNP] = -1;
    flush_wait("while busy", 20000);
    // the start while busy left no second walk behind
    wait_core(1500);
    reg_expect(A_FLUSH_CTRL, 32'h3, 32'h0, "no walk from a start while busy");
    reg_expect(A_STATUS, 32'h4, 32'h4, "done after the walk");
    // the next start takes the range written while busy
    flush_go(range_edge(29'h1d400, 1'b0), range_edge(29'h1d4ff, 1'b1), "range written while busy");
    flush_wait("range written while busy", 20000);
  endtask

  task automatic test_flush_reset();
    final_revision = 1;
    max_cycles = 90000;
    flush_core_reset();
    flush_reg_reset();
    flush_workload();
    model.walk_strict = 0;
    model.mode = MODE_DIRECTED;
    drain(3000);
    sweep_held();
    check_counters("flush_reset");
  endtask

  // Core reset alone in mid-walk: the walk ends, the flush registers reset,
  // and a register access waiting across the reset is served after it. A
  // start served in the first cycle after a reset runs over the cleared tags.
  task automatic flush_core_reset();
    longint lines[$];
    longint start;
    bit [31:0] data;
    bit ok;
    int sent_before;
    directed_knobs();
    drain(1000);
    model.walk_strict = 1;
    flush_lines(lines, '{0, 1, 2, 3, 4, 5, 6, 7}, '{60, 60, 60, 60, 61, 61, 61, 61}, 29'h1e000);
    drain(500);
    ready_pct[R_L2_SNP] = 10;
    sent_before = backinv_seen;
    flush_start(range_edge(29'h1e000, 1'b0), range_edge(29'h1e0ff, 1'b1), "core reset");
    start = cycle;
    while (backinv_seen < sent_before + 2 && cycle - start < 3000) @(core_tick);
    if (backinv_seen < sent_before + 2) model.fail("flush core reset: the walk sent no BackInvalidate sent_before the reset");
    $display("flush core reset: reset after %0d BackInvalidates of the walk", backinv_seen - sent_before);

    // reset in mid-walk; a read of BASE_LO waits for it and returns the reset value
    @(negedge clk_core);
    core_reset_request = 40;
    wait (rst_core_n === 1'b0);
    flush_running = 0;
    repeat (3) @(reg_tick);
    reg_read(A_BASE_LO, data);
    if (cycle <= core_rise_cycle) model.fail("flush core reset: BASE_LO read answered during the core reset");
    if (data != 32'h0) model.fail($sformatf("flush core reset: BASE_LO read across the reset returned %08h, expected 0", data));
    wait (rst_core_n === 1'b1);
    reg_expect(A_FLUSH_CTRL, 32'hffffffff, 32'h0, "FLUSH_CTRL after a core reset in mid-walk");
    reg_expect(A_STATUS, 32'h4, 32'h0, "STATUS.done after a core reset in mid-walk");
    flush_expect_range(44'h0, 44'h0, "after a core reset");
    set_readies(100);
    bring_up(model.gateway_id, 1'b0);
    // the reset cleared the tags and the L2 dropped the range
    foreach (lines[i]) snoop(lines[i], 2'(i % 2), RES_I, VIA_DIRECT);
    wait_snoops(300);

    // a start offered during a second reset is served in the first cycle
    // after it; its walk waits for the tag clear and finds nothing
    @(negedge clk_core);
    core_reset_request = 40;
    wait (rst_core_n === 1'b0);
    repeat (3) @(reg_tick);
    sent_before = model.cnt_l2_snoops;
    model.walk_begin(44'h0, 44'h0);
    flush_expected = 0;
    reg_access(1'b1, A_FLUSH_CTRL, 32'h1, data, ok);
    flush_start_cycle = cycle;
    if (!ok || cycle <= core_rise_cycle) model.fail("flush core reset: start write not served after the reset");
    else if (data != 32'h0) model.fail($sformatf("flush core reset: start write after the reset returned %08h, expected 0", data));
    wait (rst_core_n === 1'b1);
    flush_wait("start after a core reset", 20000);
    if (model.cnt_l2_snoops != sent_before) model.fail("flush core reset: the walk after the reset sent an l2_snp");
    set_readies(100);
    bring_up(model.gateway_id, 1'b0);
    model.walk_strict = 0;
  endtask

  // Register reset alone in mid-walk: the walk and the flush registers go on.
  task automatic flush_reg_reset();
    longint lines[$];
    longint base;
    longint limit;
    longint empty;
    bit [31:0] data;
    bit ok;
    directed_knobs();
    drain(1000);
    model.walk_strict = 1;
    flush_lines(lines, '{0, 1, 2, 3, 4, 5, 6, 7}, '{80, 80, 80, 80, 81, 81, 81, 81}, 29'h1e400);
    drain(500);
    base = range_edge(29'h1e400, 1'b0);
    limit = range_edge(29'h1e4ff, 1'b1);
    ready_force[R_L2_SNP] = 0;
    flush_start(base, limit, "register reset");
    wait_core(100);
    fork
      reg_access(1'b0, A_FLUSH_CTRL, 32'h0, data, ok);
      begin
        repeat (2) @(reg_tick);
        reg_reset_request = 4;
      end
    join
    while (rst_reg_n !== 1'b0) @(reg_tick);
    wait (rst_reg_n === 1'b1);
    // the first access, offered with the edge that ends the reset
    reg_access_now(1'b0, A_FLUSH_CTRL, 32'h0, data, ok);
    if (!ok) model.fail("flush register reset: first access after the reset lost");
    else if (data[1:0] != 2'b10) model.fail($sformatf("flush register reset: FLUSH_CTRL reads %08h after the reset, expected busy", data));
    flush_expect_range(base, limit, "after a register reset");
    reg_expect(A_STATUS, 32'h4, 32'h0, "STATUS.done after a register reset in mid-walk");
    ready_force[R_L2_SNP] = -1;
    flush_wait("register reset", 20000);

    // a start write cut off by a register reset may or may not start a walk;
    // software reads FLUSH_CTRL and starts again if busy is 0
    empty = lines[0];
    empty[3:0] = model.gateway_id ^ 4'h2;
    flush_write_range(empty, empty);
    model.walk_begin(empty, empty);
    flush_expected = 0;
    fork
      reg_access(1'b1, A_FLUSH_CTRL, 32'h1, data, ok);
      begin
        repeat (3) @(reg_tick);
        reg_reset_request = 4;
      end
    join
    while (rst_reg_n !== 1'b0) @(reg_tick);
    wait (rst_reg_n === 1'b1);
    reg_access_now(1'b0, A_FLUSH_CTRL, 32'h0, data, ok);
    if (!ok) model.fail("flush register reset: first access after the second reset lost");
    if (data[1]) $display("flush register reset: the cut start write started a walk");
    else $display("flush register reset: the cut start write started no walk, or its walk has ended");
    if (!data[1]) flush_go(empty, empty, "start again after a register reset");
    else flush_start_cycle = cycle;
    flush_wait("cut start", 20000);
    model.walk_strict = 0;
  endtask

  // The workload with a walk in progress, then misses probed during a walk.
  task automatic flush_workload();
    longint lines[$];
    longint empty;
    real base_rate;
    real walk_rate;
    real base_latency;
    real walk_latency;
    int probes;
    directed_knobs();
    drain(1000);
    flush_lines(lines, '{0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 2, 3}, '{90, 90, 90, 90, 91, 91, 91, 91, 92, 92, 92, 92}, 29'h1e800);
    drain(500);
    // the workload puts no line of its own in these sets, so it needs no victim there
    foreach (lines[i]) model.workload_set_slots[model.bankset(lines[i])] = 2'b11;
    model.snoop_pct = 100;
    model.upgrade_pct = 100;
    model.dirty_snoop_pct = 28;
    model.l2_delay_min = 0;
    model.l2_delay_max = 1;
    set_readies(100);

    // the same length of workload without and then with a walk
    workload_window(8, 800, 2000);
    base_rate = real'(window_snoops) / real'(window_cycles);
    base_latency = real'(model.latency_sum) / real'(model.latency_count > 0 ? model.latency_count : 1);
    $display("flush workload: without a walk %0.4f snoop lookups and %0.4f upgrades a cycle over %0d cycles, loaded miss latency max %0d mean %0.2f",
             base_rate, real'(window_upgrades) / real'(window_cycles), window_cycles, model.latency_max, base_latency);
    fork
      workload_window(8, 0, 100000);
      begin
        flush_start(range_edge(29'h1e800, 1'b0), range_edge(29'h1e8ff, 1'b1), "in the workload");
        flush_wait("in the workload", 60000);
        window_open = 0;
      end
    join_any
    disable fork;
    window_open = 0;
    walk_rate = real'(window_snoops) / real'(window_cycles);
    walk_latency = real'(model.latency_sum) / real'(model.latency_count > 0 ? model.latency_count : 1);
    $display("flush workload: with a walk %0.4f snoop lookups and %0.4f upgrades a cycle over %0d cycles, loaded miss latency max %0d mean %0.2f, %0d cycles without a credit",
             walk_rate, real'(window_upgrades) / real'(window_cycles), window_cycles, model.latency_max, walk_latency, model.no_credit_cycles);
    shared_bank_report("flush workload");
    if (walk_rate < 1.0) model.fail($sformatf("flush workload: %0.4f snoop lookups a cycle while the walk runs, below 1.0", walk_rate));
    model.mode = MODE_DIRECTED;
    drain(3000);

    // misses probed one at a time while a walk runs on an otherwise idle
    // gateway, each in a set half the walk away from where it should be
    empty = lines[0];
    empty[3:0] = model.gateway_id ^ 4'h4;
    directed_knobs();
    flush_start(empty, empty, "timing");
    flush_wait("timing", 20000);
    probe_worst = 0;
    probes = 0;
    fork
      begin
        flush_start(empty, empty, "with probes");
        flush_wait("with probes", 20000);
      end
      begin
        wait (flush_running);
        while (flush_running) begin
          snoop_item_t item;
          int set;
          set = (int'(256 * (cycle - flush_start_cycle) / (flush_cycles > 0 ? flush_cycles : 1)) + 128) % 256;
          item.line = miss_in_set(probes % 8, set);
          item.op = 2'(probes % 2);
          item.exp_res = RES_I;
          item.exp_via = VIA_DIRECT;
          item.probe = 1;
          item.no_credit = 0;
          item.same_line = 0;
          model.probe_latency_max = 0;
          model.host_snoop_q.push_back(item);
          wait_snoops(100);
          if (flush_running) begin
            probes++;
            if (model.probe_latency_max > probe_worst) probe_worst = model.probe_latency_max;
          end
          wait_core(9 + probes % 5);
        end
      end
    join
    $display("flush workload: snoop miss latency at most %0d cycles over %0d probes during a walk", probe_worst, probes);
    if (probes < 8) model.fail($sformatf("flush workload: only %0d misses probed during the walk", probes));
    if (probe_worst > 8) model.fail($sformatf("flush workload: snoop miss latency %0d cycles during a walk, above 8", probe_worst));
  endtask

endmodule
