// Upgrade table: in-flight ownership upgrades and their conflict check against snoops.
module upg_table
  import kudu_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic [GW_W-1:0]            gateway_id,

  // ALLOCATION FROM L2_REQ
  input  logic                       req_valid,
  input  logic [WIDE_W-1:0]          req_data,
  input  logic                       alloc_tracker_hit,   // new line is in the snoop tracker
  output logic [6:0]                 upg_free,
  output logic                       event_upgrade,

  // HEAD SNOOP CHECK
  input  logic [LINE_W-1:0]          head_line,
  input  logic [BANK_W-1:0]          head_bank,
  input  logic                       head_leave,
  output logic                       head_block,

  // ISSUE CHECK AGAINST THE TRACKER
  output logic [BANK_W-1:0]          check_bank,
  output logic [SET_W-1:0]           check_set,
  input  logic                       check_tracker_hit,

  // INTERNAL TRACKER ENTRIES, one per bank
  input  logic [NUM_BANKS-1:0]       int_free,

  // UPGRADE LOOKUP BUS
  output logic [NUM_BANKS-1:0]       upg_load,
  output logic [TAG_W-1:0]           upg_tag,
  output logic [SET_W-1:0]           upg_set,
  output logic [UPG_IDX_W-1:0]       upg_index,
  output logic [1:0]                 upg_reserved,        // ways held by other entries

  // BANK RESULTS
  input  logic [NUM_BANKS-1:0][UPG_IDX_W-1:0] bank_index,
  input  logic [NUM_BANKS-1:0]       upg_done,
  input  logic [NUM_BANKS-1:0]       upg_retry,
  input  logic [NUM_BANKS-1:0]       upg_way,
  input  logic [NUM_BANKS-1:0]       upg_victim,
  input  logic [NUM_BANKS-1:0]       gupd_done,

  // GRANT UPDATE BUS
  input  logic [NUM_BANKS-1:0]       gupd_room,
  output logic [NUM_BANKS-1:0]       gupd_load,
  output logic [SET_W-1:0]           gupd_set,
  output logic                       gupd_way,
  output logic [TAG_W-1:0]           gupd_tag,
  output logic [1:0]                 gupd_state,
  output logic [UPG_IDX_W-1:0]       gupd_index,
  output logic                       gupd_inject,
  input  logic                       inject_parity,
  output logic                       inject_done,

  // LINK REQUESTS
  output logic                       lreq_valid,
  output logic [WIDE_W-1:0]          lreq_data,
  input  logic                       lreq_take,

  // LINK GRANTS
  input  logic                       gnt_valid,
  input  logic [NARROW_W-1:0]        gnt_data,
  output logic                       err_stale_grant,
  output logic [8:0]                 err_grant_info,

  // L2 GRANT OR RETRY
  output logic                       l2gnt_valid,
  output logic [NARROW_W-1:0]        l2gnt_data,
  input  logic                       l2gnt_ready,
  input  logic                       l2gnt_done,
  output logic                       event_retry
);

  localparam logic [3:0] P_FREE    = 4'd0;
  localparam logic [3:0] P_WAIT    = 4'd1;  // waits for the lookup bus
  localparam logic [3:0] P_ISSUE   = 4'd2;  // in the issue register
  localparam logic [3:0] P_LOOKUP  = 4'd3;  // lookup in its bank
  localparam logic [3:0] P_REQ     = 4'd4;  // way reserved, request to send
  localparam logic [3:0] P_SENT    = 4'd5;  // waits for the grant
  localparam logic [3:0] P_UPDATE  = 4'd6;  // granted, update to issue
  localparam logic [3:0] P_UPDWAIT = 4'd7;  // update in its bank
  localparam logic [3:0] P_GNT     = 4'd8;  // l2_gnt with the granted state
  localparam logic [3:0] P_RETRY   = 4'd9;  // l2_gnt Retry
  localparam logic [3:0] P_OUT     = 4'd10; // l2_gnt in the port's output stage

  localparam int OUT_DEPTH = 4;

  // ENTRY STATE
  logic [DEPTH-1:0][TAG_W-1:0]    entry_tag;
  logic [DEPTH-1:0][SET_W-1:0]    entry_set;
  logic [DEPTH-1:0][L2_ID_W-1:0]  entry_l2_id;
  logic [DEPTH-1:0]               entry_unique;
  logic [DEPTH-1:0][BANK_W-1:0]   entry_bank;     // with tag and set, names the line
  logic [DEPTH-1:0]               entry_gen;
  logic [DEPTH-1:0][3:0]          entry_phase;
  logic [DEPTH-1:0]               entry_lost;     // will answer Retry
  logic [DEPTH-1:0]               entry_way;
  logic [DEPTH-1:0][1:0]          entry_state;    // granted state
  logic [DEPTH-1:0]               entry_exposed;  // same set as its bank's lookup in flight

  logic [DEPTH-1:0][3:0]          phase_next;
  logic [DEPTH-1:0]               lost_next;
  logic [DEPTH-1:0]               way_next;
  logic [DEPTH-1:0][1:0]          state_next;
  logic [DEPTH-1:0]               exposed_next;

  // PHASE DECODES
  logic [DEPTH-1:0] is_free;
  logic [DEPTH-1:0] is_wait;
  logic [DEPTH-1:0] is_req;
  logic [DEPTH-1:0] is_sent;
  logic [DEPTH-1:0] is_update;
  logic [DEPTH-1:0] is_answer;                    // l2_gnt to send
  logic [DEPTH-1:0] is_early;                     // a snoop makes it lose
  logic [DEPTH-1:0] is_granted;                   // a snoop waits for it
  logic [DEPTH-1:0] is_reserving;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      is_free[i] = entry_phase[i] == P_FREE;
      is_wait[i] = entry_phase[i] == P_WAIT;
      is_req[i] = entry_phase[i] == P_REQ;
      is_sent[i] = entry_phase[i] == P_SENT;
      is_update[i] = entry_phase[i] == P_UPDATE;
      is_answer[i] = (entry_phase[i] == P_GNT) | (entry_phase[i] == P_RETRY);
      is_early[i] = ~entry_lost[i] & (is_wait[i] | (entry_phase[i] == P_ISSUE) | (entry_phase[i] == P_LOOKUP) | is_req[i] | is_sent[i]);
      is_granted[i] = ~entry_lost[i] & (is_update[i] | (entry_phase[i] == P_UPDWAIT) | (entry_phase[i] == P_GNT) | (entry_phase[i] == P_OUT));
      is_reserving[i] = ~entry_lost[i] & (is_req[i] | is_sent[i] | is_granted[i]);
    end
  end

  // LOOKUPS IN FLIGHT, one per bank
  // A bank is busy from the issue register until its decision is recorded.
  logic [NUM_BANKS-1:0]             inflight;
  logic [NUM_BANKS-1:0][SET_W-1:0]  inflight_set;
  logic [NUM_BANKS-1:0]             inflight_end;
  logic [NUM_BANKS-1:0]             victim_now;
  logic [NUM_BANKS-1:0]             busy_bank;
  logic [NUM_BANKS-1:0][SET_W-1:0]  busy_set;
  logic [NUM_BANKS-1:0]             issue_here;

  // ISSUE REGISTER
  logic                  issue_valid;
  logic [UPG_IDX_W-1:0]  issue_index;
  logic [DEPTH-1:0]      issue_onehot;
  logic [BANK_W-1:0]     issue_bank;
  logic [SET_W-1:0]      issue_set;
  logic [TAG_W-1:0]      issue_tag;
  logic                  issue_cancel;
  logic                  issue_go;

  // CONFLICT CHECK: HEAD SNOOP
  // Both lines come straight from registers and fan out to every entry. Lines
  // are compared by bank, set and the low CHECK_TAG_W tag bits. Two lines
  // that agree there are taken as one, which can only add a wait or a retry.
  logic [DEPTH-1:0] head_match;
  logic             head_granted_hit;
  logic             head_inflight_hit;
  logic [DEPTH-1:0] snoop_loses;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      head_match[i] = (entry_tag[i][CHECK_TAG_W-1:0] == head_line[15 +: CHECK_TAG_W]) & (entry_set[i] == line_set(head_line)) & (entry_bank[i] == head_bank);
    end
  end

  assign head_granted_hit = |(head_match & is_granted);
  assign head_inflight_hit = busy_bank[head_bank] & (busy_set[head_bank] == line_set(head_line));
  assign head_block = head_granted_hit | head_inflight_hit;
  assign snoop_loses = {DEPTH{head_leave}} & head_match & is_early;

  // CONFLICT CHECK: ALLOCATION
  logic [LINE_W-1:0]    alloc_line;
  logic [TAG_W-1:0]     alloc_tag;
  logic [BANK_W-1:0]    alloc_bank;
  logic [SET_W-1:0]     alloc_set;
  logic [DEPTH-1:0]     alloc_match;
  logic                 alloc_same_inflight;
  logic                 alloc_retry;
  logic                 alloc_exposed;
  logic [DEPTH-1:0]     alloc_onehot;

  assign alloc_line = req_data[LINE_W-1:0];
  assign alloc_tag = line_tag(alloc_line);
  assign alloc_bank = bank_hash(alloc_line);
  assign alloc_set = line_set(alloc_line);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      alloc_match[i] = ~is_free[i] & (entry_tag[i][CHECK_TAG_W-1:0] == alloc_tag[CHECK_TAG_W-1:0]) & (entry_set[i] == alloc_set) & (entry_bank[i] == alloc_bank);
    end
  end

  assign alloc_same_inflight = busy_bank[alloc_bank] & (busy_set[alloc_bank] == alloc_set);

  // An upgrade allocated while its set's lookup is in flight is exposed to
  // that lookup's victim. If the victim is recorded in this very cycle the
  // upgrade is retried at once.
  assign alloc_retry = (|alloc_match)
                     | alloc_tracker_hit
                     | (head_leave & (head_line[15 +: CHECK_TAG_W] == alloc_line[15 +: CHECK_TAG_W]) & (line_set(head_line) == alloc_set) & (head_bank == alloc_bank))
                     | (alloc_same_inflight & victim_now[alloc_bank]);
  assign alloc_exposed = alloc_same_inflight & ~inflight_end[alloc_bank] & ~(issue_cancel & issue_here[alloc_bank]);

  first_one #(
    .WIDTH (DEPTH)
  ) u_alloc_select (
    .request (is_free),
    .grant   (alloc_onehot)
  );

  assign event_upgrade = req_valid;

  // ISSUE SELECT
  logic [DEPTH-1:0] issue_request;
  logic [DEPTH-1:0] issue_grant;
  logic             issue_any;
  logic             issue_start;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      issue_request[i] = is_wait[i] & ~entry_lost[i] & ~busy_bank[entry_bank[i]] & int_free[entry_bank[i]];
    end
  end

  rr_select #(
    .WIDTH (DEPTH)
  ) u_issue_select (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .request (issue_request),
    .advance (issue_start),
    .grant   (issue_grant),
    .any     (issue_any)
  );

  assign issue_start = issue_any;

  // ISSUE REGISTER LOAD
  logic [UPG_IDX_W-1:0] issue_grant_index;
  logic [TAG_W-1:0]     issue_grant_tag;
  logic [SET_W-1:0]     issue_grant_set;
  logic [BANK_W-1:0]    issue_grant_bank;
  logic                 issue_clk;

  always_comb begin
    issue_grant_index = '0;
    issue_grant_tag = '0;
    issue_grant_set = '0;
    issue_grant_bank = '0;
    for (int i = 0; i < DEPTH; i++) begin
      issue_grant_index = issue_grant_index | ({UPG_IDX_W{issue_grant[i]}} & UPG_IDX_W'(i));
      issue_grant_tag = issue_grant_tag | ({TAG_W{issue_grant[i]}} & entry_tag[i]);
      issue_grant_set = issue_grant_set | ({SET_W{issue_grant[i]}} & entry_set[i]);
      issue_grant_bank = issue_grant_bank | ({BANK_W{issue_grant[i]}} & entry_bank[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_start;
    end
  end

  clock_gate u_issue_gate (
    .clk     (clk),
    .enable  (issue_start),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_index <= issue_grant_index;
    issue_onehot <= issue_grant;
    issue_bank <= issue_grant_bank;
    issue_set <= issue_grant_set;
    issue_tag <= issue_grant_tag;
  end

  // ISSUE CHECK
  // A lookup is held back while the tracker has any snoop to its set, so that
  // a victim is never a line the L2 is still answering for.
  logic [DEPTH-1:0] same_set;
  logic [1:0]       reserved_ways;

  always_comb begin
    reserved_ways = 2'b00;
    for (int i = 0; i < DEPTH; i++) begin
      same_set[i] = (entry_bank[i] == issue_bank) & (entry_set[i] == issue_set);
      reserved_ways[entry_way[i]] = reserved_ways[entry_way[i]] | (same_set[i] & is_reserving[i]);
    end
  end

  assign check_bank = issue_bank;
  assign check_set = issue_set;
  assign issue_cancel = issue_valid & (check_tracker_hit | |(issue_onehot & entry_lost));
  assign issue_go = issue_valid & ~issue_cancel;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      upg_load[b] = issue_go & (issue_bank == BANK_W'(b));
    end
  end

  assign upg_tag = issue_tag;
  assign upg_set = issue_set;
  assign upg_index = issue_index;
  assign upg_reserved = reserved_ways;

  // IN-FLIGHT LOOKUPS
  logic [NUM_BANKS-1:0] inflight_start;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      issue_here[b] = issue_valid & (issue_bank == BANK_W'(b));
      busy_bank[b] = inflight[b] | issue_here[b];
      busy_set[b] = inflight[b] ? inflight_set[b] : issue_set;
      inflight_start[b] = issue_go & issue_here[b];
      inflight_end[b] = upg_done[b];
      victim_now[b] = upg_done[b] & upg_victim[b];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      inflight <= '0;
    end else begin
      inflight <= (inflight & ~inflight_end) | inflight_start;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (inflight_start[b]) begin
        inflight_set[b] <= issue_set;
      end
    end
  end

  // BANK RESULT DECODE
  // A bank has one upgrade lookup in flight at most, so its decision belongs
  // to the one entry of that bank in LOOKUP. Grant updates carry their index.
  logic [DEPTH-1:0] lookup_done;
  logic [DEPTH-1:0] lookup_retry;
  logic [DEPTH-1:0] lookup_way;
  logic [DEPTH-1:0] update_done;

  always_comb begin
    update_done = '0;
    for (int i = 0; i < DEPTH; i++) begin
      lookup_done[i] = upg_done[entry_bank[i]];
      lookup_retry[i] = upg_retry[entry_bank[i]];
      lookup_way[i] = upg_way[entry_bank[i]];
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (bank_index[b] == UPG_IDX_W'(i)) begin
          update_done[i] = update_done[i] | gupd_done[b];
        end
      end
    end
  end

  // GRANT CHECK
  // A grant must name an entry waiting in SENT with the same generation and
  // carry a state code. Anything else is dropped and logged.
  logic [UPG_IDX_W-1:0] gnt_index;
  logic                 gnt_gen;
  logic [1:0]           gnt_state;
  logic [DEPTH-1:0]     gnt_hit;

  assign gnt_index = gnt_data[UPG_IDX_W-1:0];
  assign gnt_gen = gnt_data[UPG_IDX_W];
  assign gnt_state = gnt_data[GNT_STATE_LO +: 2];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      gnt_hit[i] = gnt_valid & (gnt_index == UPG_IDX_W'(i)) & is_sent[i] & (entry_gen[i] == gnt_gen) & (gnt_state != ST_I);
    end
  end

  assign err_stale_grant = gnt_valid & ~|gnt_hit;
  assign err_grant_info = gnt_data[8:0];

  // LINK REQUEST SELECT
  logic [DEPTH-1:0]     lreq_request;
  logic [DEPTH-1:0]     lreq_grant;
  logic [TAG_W-1:0]     lreq_tag;
  logic [SET_W-1:0]     lreq_set;
  logic [BANK_W-1:0]    lreq_bank;
  logic [UPG_IDX_W-1:0] lreq_index;
  logic                 lreq_gen;
  logic                 lreq_unique;

  assign lreq_request = is_req & ~entry_lost;

  rr_select #(
    .WIDTH (DEPTH)
  ) u_lreq_select (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .request (lreq_request),
    .advance (lreq_take),
    .grant   (lreq_grant),
    .any     (lreq_valid)
  );

  always_comb begin
    lreq_tag = '0;
    lreq_set = '0;
    lreq_bank = '0;
    lreq_index = '0;
    lreq_gen = 1'b0;
    lreq_unique = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      lreq_tag = lreq_tag | ({TAG_W{lreq_grant[i]}} & entry_tag[i]);
      lreq_set = lreq_set | ({SET_W{lreq_grant[i]}} & entry_set[i]);
      lreq_bank = lreq_bank | ({BANK_W{lreq_grant[i]}} & entry_bank[i]);
      lreq_index = lreq_index | ({UPG_IDX_W{lreq_grant[i]}} & UPG_IDX_W'(i));
      lreq_gen = lreq_gen | (lreq_grant[i] & entry_gen[i]);
      lreq_unique = lreq_unique | (lreq_grant[i] & entry_unique[i]);
    end
  end

  // The line is rebuilt from the bank and the tag, with this gateway's ID.
  always_comb begin
    lreq_data = '0;
    lreq_data[LINE_W-1:0] = {lreq_tag, lreq_set, lreq_bank ^ tag_fold(lreq_tag), gateway_id};
    lreq_data[REQ_ID_LO +: UPG_ID_W] = {lreq_gen, lreq_index};
    lreq_data[LREQ_OP_LO +: 3] = lreq_unique ? LREQ_ACQ_UNIQUE : LREQ_ACQ_SHARED;
  end

  // GRANT UPDATE SELECT
  logic [DEPTH-1:0]     gupd_request;
  logic [DEPTH-1:0]     gupd_grant;
  logic                 gupd_any;
  logic [BANK_W-1:0]    gupd_bank;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      gupd_request[i] = is_update[i] & gupd_room[entry_bank[i]];
    end
  end

  rr_select #(
    .WIDTH (DEPTH)
  ) u_gupd_select (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .request (gupd_request),
    .advance (gupd_any),
    .grant   (gupd_grant),
    .any     (gupd_any)
  );

  always_comb begin
    gupd_tag = '0;
    gupd_set = '0;
    gupd_bank = '0;
    gupd_way = 1'b0;
    gupd_state = '0;
    gupd_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      gupd_tag = gupd_tag | ({TAG_W{gupd_grant[i]}} & entry_tag[i]);
      gupd_set = gupd_set | ({SET_W{gupd_grant[i]}} & entry_set[i]);
      gupd_bank = gupd_bank | ({BANK_W{gupd_grant[i]}} & entry_bank[i]);
      gupd_way = gupd_way | (gupd_grant[i] & entry_way[i]);
      gupd_state = gupd_state | ({2{gupd_grant[i]}} & entry_state[i]);
      gupd_index = gupd_index | ({UPG_IDX_W{gupd_grant[i]}} & UPG_IDX_W'(i));
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      gupd_load[b] = gupd_any & (gupd_bank == BANK_W'(b));
    end
  end

  // Only one update leaves per cycle, so exactly one entry takes the
  // injected parity error.
  assign gupd_inject = inject_parity;
  assign inject_done = gupd_any & inject_parity;

  // L2 GRANT SELECT
  logic [DEPTH-1:0]     answer_grant;
  logic                 answer_take;
  logic [L2_ID_W-1:0]   answer_l2_id;
  logic [1:0]           answer_result;
  logic [UPG_IDX_W-1:0] answer_index;
  logic                 answer_retry;

  rr_select #(
    .WIDTH (DEPTH)
  ) u_answer_select (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .request (is_answer),
    .advance (answer_take),
    .grant   (answer_grant),
    .any     (l2gnt_valid)
  );

  assign answer_take = l2gnt_valid & l2gnt_ready;

  always_comb begin
    answer_l2_id = '0;
    answer_result = '0;
    answer_index = '0;
    answer_retry = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      answer_l2_id = answer_l2_id | ({L2_ID_W{answer_grant[i]}} & entry_l2_id[i]);
      answer_result = answer_result | ({2{answer_grant[i] & ~entry_lost[i]}} & entry_state[i]);
      answer_index = answer_index | ({UPG_IDX_W{answer_grant[i]}} & UPG_IDX_W'(i));
      answer_retry = answer_retry | (answer_grant[i] & entry_lost[i]);
    end
  end

  always_comb begin
    l2gnt_data = '0;
    l2gnt_data[L2_ID_W-1:0] = answer_l2_id;
    l2gnt_data[L2GNT_RES_LO +: 2] = answer_result;
  end

  assign event_retry = answer_take & answer_retry;

  // ANSWERS IN THE PORT'S OUTPUT STAGE
  // An entry stays until its l2_gnt has been taken at the pins, so no later
  // snoop to its line can reach the L2 first.
  logic [OUT_DEPTH-1:0][UPG_IDX_W-1:0] out_index;
  logic [1:0]                          out_write;
  logic [1:0]                          out_read;
  logic [2:0]                          out_count;
  logic [UPG_IDX_W-1:0]                out_head;
  logic [DEPTH-1:0]                    out_free;
  logic                                out_clk;

  assign out_head = out_index[out_read];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      out_free[i] = l2gnt_done & (out_head == UPG_IDX_W'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_write <= '0;
      out_read <= '0;
      out_count <= '0;
    end else begin
      out_write <= out_write + 2'(answer_take);
      out_read <= out_read + 2'(l2gnt_done);
      out_count <= out_count + 3'(answer_take) - 3'(l2gnt_done);
    end
  end

  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (answer_take),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_index[out_write] <= answer_index;
  end

  // FREE COUNT
  // Entries leave only through the output-stage queue, one a cycle at most.
  always_ff @(posedge clk) begin
    if (reset) begin
      upg_free <= 7'(DEPTH);
    end else begin
      upg_free <= upg_free + 7'(l2gnt_done) - 7'(req_valid);
    end
  end

  // ENTRY NEXT STATE
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      phase_next[i] = entry_phase[i];
      lost_next[i] = entry_lost[i] | snoop_loses[i] | (entry_exposed[i] & victim_now[entry_bank[i]] & is_wait[i]);
      way_next[i] = entry_way[i];
      state_next[i] = entry_state[i];
      exposed_next[i] = entry_exposed[i] & ~inflight_end[entry_bank[i]];

      if (issue_go & (issue_bank == entry_bank[i]) & same_set[i] & is_wait[i]) begin
        exposed_next[i] = 1'b1;
      end

      case (entry_phase[i])
        P_FREE: begin
          if (req_valid & alloc_onehot[i]) begin
            phase_next[i] = alloc_retry ? P_RETRY : P_WAIT;
            lost_next[i] = alloc_retry;
            exposed_next[i] = alloc_exposed;
            way_next[i] = 1'b0;
            state_next[i] = ST_I;
          end
        end
        P_WAIT: begin
          if (issue_start & issue_grant[i]) begin
            phase_next[i] = P_ISSUE;
          end else if (lost_next[i]) begin
            phase_next[i] = P_RETRY;
          end
        end
        P_ISSUE: begin
          if (issue_go) begin
            phase_next[i] = P_LOOKUP;
          end else if (lost_next[i]) begin
            phase_next[i] = P_RETRY;
          end else begin
            phase_next[i] = P_WAIT;
          end
        end
        P_LOOKUP: begin
          if (lookup_done[i]) begin
            phase_next[i] = (lookup_retry[i] | lost_next[i]) ? P_RETRY : P_REQ;
            lost_next[i] = lookup_retry[i] | lost_next[i];
            way_next[i] = lookup_way[i];
          end
        end
        P_REQ: begin
          if (lreq_take & lreq_grant[i]) begin
            phase_next[i] = P_SENT;
          end else if (lost_next[i]) begin
            phase_next[i] = P_RETRY;
          end
        end
        P_SENT: begin
          if (gnt_hit[i]) begin
            phase_next[i] = lost_next[i] ? P_RETRY : P_UPDATE;
            state_next[i] = gnt_state;
          end
        end
        P_UPDATE: begin
          if (gupd_grant[i] & gupd_any) begin
            phase_next[i] = P_UPDWAIT;
          end
        end
        P_UPDWAIT: begin
          if (update_done[i]) begin
            phase_next[i] = P_GNT;
          end
        end
        P_GNT, P_RETRY: begin
          if (answer_take & answer_grant[i]) begin
            phase_next[i] = P_OUT;
          end
        end
        P_OUT: begin
          if (out_free[i]) begin
            phase_next[i] = P_FREE;
          end
        end
        default: begin
          phase_next[i] = P_FREE;
        end
      endcase
    end
  end

  // ENTRY REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_phase <= '0;
      entry_lost <= '0;
      entry_exposed <= '0;
      entry_way <= '0;
      entry_state <= '0;
    end else begin
      entry_phase <= phase_next;
      entry_lost <= lost_next;
      entry_exposed <= exposed_next;
      entry_way <= way_next;
      entry_state <= state_next;
    end
  end

  // Request fields are written once per allocation behind a clock gate.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                entry_clk;
    logic                gen_q;
    logic [TAG_W-1:0]    tag_q;
    logic [SET_W-1:0]    set_q;
    logic [L2_ID_W-1:0]  l2_id_q;
    logic                unique_q;
    logic [BANK_W-1:0]   bank_q;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (req_valid & alloc_onehot[i]),
      .reset   (reset),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        gen_q <= 1'b0;
      end else begin
        gen_q <= ~gen_q;
        tag_q <= alloc_tag;
        set_q <= alloc_set;
        l2_id_q <= req_data[SNP_ID_LO +: L2_ID_W];
        unique_q <= req_data[L2REQ_OP];
        bank_q <= alloc_bank;
      end
    end

    assign entry_gen[i] = gen_q;
    assign entry_tag[i] = tag_q;
    assign entry_set[i] = set_q;
    assign entry_l2_id[i] = l2_id_q;
    assign entry_unique[i] = unique_q;
    assign entry_bank[i] = bank_q;
  end

  // INVARIANTS
  function automatic logic [UPG_IDX_W-1:0] upg_index_of(input logic [DEPTH-1:0] onehot);
    logic [UPG_IDX_W-1:0] index;
    index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      index = index | ({UPG_IDX_W{onehot[i]}} & UPG_IDX_W'(i));
    end
    return index;
  endfunction

  // Two live entries never hold one line, apart from entries that will retry.
  for (genvar i = 0; i < DEPTH; i++) begin : g_check
    for (genvar j = i + 1; j < DEPTH; j++) begin : g_pair
      assert property (@(posedge clk) disable iff (reset !== 1'b0)
        !(~entry_lost[i] & ~entry_lost[j] & ~is_free[i] & ~is_free[j]
          & (entry_tag[i] == entry_tag[j]) & (entry_set[i] == entry_set[j]) & (entry_bank[i] == entry_bank[j])));
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0) req_valid |-> |is_free);
  // One entry of a bank is in LOOKUP at a time.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_one_lookup
    logic [DEPTH-1:0] in_bank;

    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        in_bank[i] = (entry_phase[i] == P_LOOKUP) & (entry_bank[i] == BANK_W'(b));
      end
    end

    assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0(in_bank));
    assert property (@(posedge clk) disable iff (reset !== 1'b0) upg_done[b] |-> (bank_index[b] == upg_index_of(in_bank)));
  end
  assert property (@(posedge clk) disable iff (reset !== 1'b0) answer_take |-> (out_count < 3'(OUT_DEPTH)));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) l2gnt_done |-> (out_count != 3'd0));

endmodule
