// Upgrade table: in-flight ownership upgrades and their conflict check against snoops.
module upg_table
  import kudu_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       rst_core_n,  // raw pin, for the assertions only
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

  // ISSUE CHECK AGAINST THE TRACKER, one per lookup bus
  output logic [BANK_W-1:0]          check_bank,
  output logic [SET_W-1:0]           check_set,
  input  logic                       check_tracker_hit,
  output logic [BANK_W-1:0]          check2_bank,
  output logic [SET_W-1:0]           check2_set,
  input  logic                       check2_tracker_hit,

  // INTERNAL TRACKER ENTRIES, one per bank
  input  logic [NUM_BANKS-1:0]       int_free,
  output logic [NUM_BANKS-1:0]       upg_vok_held,        // a lookup holds the right to it

  // UPGRADE LOOKUP BUS
  input  logic [NUM_BANKS-1:0]       upg_room,
  output logic [NUM_BANKS-1:0]       upg_load,
  output logic [TAG_W-1:0]           upg_tag,
  output logic [SET_W-1:0]           upg_set,
  output logic [UPG_IDX_W-1:0]       upg_index,
  output logic [1:0]                 upg_reserved,        // ways held by other entries
  output logic                       upg_victim_ok,       // may take the bank's internal entry

  // SECOND UPGRADE LOOKUP BUS, to the east banks
  output logic [NUM_BANKS-1:0]       upg2_load,
  output logic [TAG_W-1:0]           upg2_tag,
  output logic [SET_W-1:0]           upg2_set,
  output logic [UPG_IDX_W-1:0]       upg2_index,
  output logic [1:0]                 upg2_reserved,
  output logic                       upg2_victim_ok,

  // BANK RESULTS
  input  logic [NUM_BANKS-1:0][UPG_IDX_W-1:0] bank_index,
  input  logic [NUM_BANKS-1:0]       upg_done,
  input  logic [NUM_BANKS-1:0]       upg_retry,
  input  logic [NUM_BANKS-1:0]       upg_defer,
  input  logic [NUM_BANKS-1:0]       upg_way,
  input  logic [NUM_BANKS-1:0]       upg_victim,
  input  logic [NUM_BANKS-1:0][TAG_W-1:0] victim_tag,
  input  logic [NUM_BANKS-1:0][SET_W-1:0] victim_set,
  input  logic [NUM_BANKS-1:0]       gupd_read,
  input  logic [NUM_BANKS-1:0][UPG_IDX_W-1:0] gupd_read_index,

  // FLUSH WALK
  input  logic [SET_W-1:0]           walk_set,
  input  logic [NUM_BANKS-1:0]       walk_hold,           // the walk holds the internal entry's right
  input  logic [NUM_BANKS-1:0]       walk_victim,         // a walk hit is recorded
  output logic [NUM_BANKS-1:0][1:0]  walk_reserved,       // ways of the walk's set held by upgrades
  output logic [NUM_BANKS-1:0]       walk_pending,        // an upgrade of the walk's set waits for its lookup

  // GRANT UPDATE BUS
  input  logic [NUM_BANKS-1:0]       gupd_room,
  output logic [NUM_BANKS-1:0]       gupd_load,
  output logic [SET_W-1:0]           gupd_set,
  output logic                       gupd_way,
  output logic [TAG_W-1:0]           gupd_tag,
  output logic [1:0]                 gupd_state,
  output logic [UPG_IDX_W-1:0]       gupd_index,
  output logic                       gupd_inject,
  output logic [NUM_BANKS-1:0]       gupd2_load,          // second bus, to the east banks
  output logic [SET_W-1:0]           gupd2_set,
  output logic                       gupd2_way,
  output logic [TAG_W-1:0]           gupd2_tag,
  output logic [1:0]                 gupd2_state,
  output logic [UPG_IDX_W-1:0]       gupd2_index,
  output logic                       gupd2_inject,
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
  localparam logic [3:0] P_GNT     = 4'd8;  // update read by its bank, l2_gnt to send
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
  logic [DEPTH-1:0]               entry_vok;      // its lookup may take the internal entry
  logic [DEPTH-1:0]               entry_deferred; // lookup put back for want of the internal entry
  logic [DEPTH-1:0]               entry_told;     // l2_gnt passed to the port before the update was written
  logic [DEPTH-1:0]               entry_gnt_out;  // and already taken at the pins

  logic [DEPTH-1:0][3:0]          phase_next;
  logic [DEPTH-1:0]               lost_next;
  logic [DEPTH-1:0]               way_next;
  logic [DEPTH-1:0][1:0]          state_next;
  logic [DEPTH-1:0]               exposed_next;
  logic [DEPTH-1:0]               vok_next;
  logic [DEPTH-1:0]               deferred_next;
  logic [DEPTH-1:0]               told_next;
  logic [DEPTH-1:0]               gnt_out_next;

  // PHASE DECODES
  logic [DEPTH-1:0] is_free;
  logic [DEPTH-1:0] is_wait;
  logic [DEPTH-1:0] is_issue;
  logic [DEPTH-1:0] is_lookup;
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
      is_issue[i] = entry_phase[i] == P_ISSUE;
      is_lookup[i] = entry_phase[i] == P_LOOKUP;
      is_req[i] = entry_phase[i] == P_REQ;
      is_sent[i] = entry_phase[i] == P_SENT;
      is_update[i] = entry_phase[i] == P_UPDATE;
      is_answer[i] = (entry_phase[i] == P_GNT) | (entry_phase[i] == P_RETRY) | ((is_update[i] | (entry_phase[i] == P_UPDWAIT)) & ~entry_told[i] & ~entry_lost[i]);
      is_early[i] = ~entry_lost[i] & (is_wait[i] | (entry_phase[i] == P_ISSUE) | (entry_phase[i] == P_LOOKUP) | is_req[i] | is_sent[i]);
      is_granted[i] = ~entry_lost[i] & (is_update[i] | (entry_phase[i] == P_UPDWAIT) | (entry_phase[i] == P_GNT) | (entry_phase[i] == P_OUT));
      is_reserving[i] = ~entry_lost[i] & (is_req[i] | is_sent[i] | is_granted[i]);
    end
  end

  // LOOKUPS IN FLIGHT
  // A bank takes a new lookup whenever its upgrade input is free, so several
  // can be in its pipeline, but never two of one set. An entry is in flight
  // from the issue register until its decision is recorded.
  logic [DEPTH-1:0]                 lookup_done;
  logic [DEPTH-1:0]                 in_flight;
  logic [NUM_BANKS-1:0]             victim_now;
  logic [NUM_BANKS-1:0]             issue_here;
  logic [NUM_BANKS-1:0]             vok_held;
  logic [NUM_BANKS-1:0]             walk_held;      // the walk held the right in the cycle before

  // ISSUE REGISTERS, one for each lookup bus
  logic                  issue_valid;
  logic [UPG_IDX_W-1:0]  issue_index;
  logic [DEPTH-1:0]      issue_onehot;
  logic [BANK_W-1:0]     issue_bank;
  logic [SET_W-1:0]      issue_set;
  logic [TAG_W-1:0]      issue_tag;
  logic                  issue_cancel;
  logic                  issue_go;
  logic                  issue2_valid;
  logic [UPG_IDX_W-1:0]  issue2_index;
  logic [DEPTH-1:0]      issue2_onehot;
  logic [BANK_W-1:0]     issue2_bank;
  logic [SET_W-1:0]      issue2_set;
  logic [TAG_W-1:0]      issue2_tag;
  logic                  issue2_cancel;
  logic                  issue2_go;
  logic [DEPTH-1:0]      issue_leaves;            // entry in ISSUE whose lookup goes to its bank at this edge

  // CONFLICT CHECK: HEAD SNOOP
  // Both lines come straight from registers and fan out to every entry. Lines
  // are compared by bank, set and the low CHECK_TAG_W tag bits. Two lines
  // that agree there are taken as one, which can only add a wait or a retry.
  logic [DEPTH-1:0] head_match;
  logic [DEPTH-1:0] head_same_set;
  logic             head_granted_hit;
  logic             head_inflight_hit;
  logic [DEPTH-1:0] snoop_loses;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      head_same_set[i] = (entry_set[i] == line_set(head_line)) & (entry_bank[i] == head_bank);
      head_match[i] = (entry_tag[i][CHECK_TAG_W-1:0] == head_line[15 +: CHECK_TAG_W]) & head_same_set[i];
    end
  end

  assign head_granted_hit = |(head_match & is_granted);
  assign head_inflight_hit = |(head_same_set & (is_issue | is_lookup));
  assign head_block = head_granted_hit | head_inflight_hit;
  assign snoop_loses = {DEPTH{head_leave}} & head_match & is_early;

  // CONFLICT CHECK: VICTIM
  // A victim chosen by a lookup is back-invalidated, so it takes every
  // upgrade of its line that has no grant yet, as a leaving snoop does. The
  // upgrade that chose it is left out, even when its line is an alias.
  logic [DEPTH-1:0] decided_set;                  // its bank records a decision in its set
  logic [DEPTH-1:0] victim_loses;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      decided_set[i] = upg_done[entry_bank[i]] & (entry_set[i] == victim_set[entry_bank[i]]);
      victim_loses[i] = victim_now[entry_bank[i]] & (entry_set[i] == victim_set[entry_bank[i]])
                      & (entry_tag[i][CHECK_TAG_W-1:0] == victim_tag[entry_bank[i]][CHECK_TAG_W-1:0])
                      & is_early[i] & ~lookup_done[i];
    end
  end

  // CONFLICT CHECK: ALLOCATION
  logic [LINE_W-1:0]    alloc_line;
  logic [TAG_W-1:0]     alloc_tag;
  logic [BANK_W-1:0]    alloc_bank;
  logic [SET_W-1:0]     alloc_set;
  logic [DEPTH-1:0]     alloc_same_set;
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
      alloc_same_set[i] = (entry_set[i] == alloc_set) & (entry_bank[i] == alloc_bank);
      alloc_match[i] = ~is_free[i] & (entry_tag[i][CHECK_TAG_W-1:0] == alloc_tag[CHECK_TAG_W-1:0]) & alloc_same_set[i];
    end
  end

  assign alloc_same_inflight = |(alloc_same_set & in_flight);

  // An upgrade allocated while its set's lookup is in flight is exposed to
  // that lookup's victim. If the victim is recorded in this very cycle the
  // upgrade is retried at once.
  assign alloc_retry = (|alloc_match)
                     | alloc_tracker_hit
                     | (head_leave & (head_line[15 +: CHECK_TAG_W] == alloc_line[15 +: CHECK_TAG_W]) & (line_set(head_line) == alloc_set) & (head_bank == alloc_bank))
                     | (victim_now[alloc_bank] & (victim_set[alloc_bank] == alloc_set));
  assign alloc_exposed = alloc_same_inflight;

  first_one #(
    .WIDTH (DEPTH)
  ) u_alloc_select (
    .request (is_free),
    .grant   (alloc_onehot)
  );

  assign event_upgrade = req_valid;

  // ISSUE SELECT
  // Lookups to the west banks (0 to 3) leave on the first bus and those to the
  // east banks (4 to 7) on the second. The two selections run side by side, up
  // to two lookups leave in a cycle, and the buses never name one bank. Only
  // the second bus crosses the buffer pair.
  logic [DEPTH-1:0] issue_request;
  logic [DEPTH-1:0] issue1_request;
  logic [DEPTH-1:0] issue_grant;
  logic             issue_any;
  logic             issue_start;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      issue_request[i] = is_wait[i] & ~entry_lost[i] & upg_room[entry_bank[i]] & ~issue_here[entry_bank[i]]
                       & (~entry_deferred[i] | (int_free[entry_bank[i]] & ~vok_held[entry_bank[i]] & ~walk_held[entry_bank[i]]));
      issue1_request[i] = issue_request[i] & ~entry_bank[i][BANK_W-1];
    end
  end

  rr_select #(
    .WIDTH (DEPTH)
  ) u_issue_select (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .request (issue1_request),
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

  // SECOND ISSUE SELECT, east banks
  logic [DEPTH-1:0]     issue2_request;
  logic [DEPTH-1:0]     issue2_grant;
  logic                 issue2_any;
  logic                 issue2_start;
  logic [UPG_IDX_W-1:0] issue2_grant_index;
  logic [TAG_W-1:0]     issue2_grant_tag;
  logic [SET_W-1:0]     issue2_grant_set;
  logic [BANK_W-1:0]    issue2_grant_bank;
  logic                 issue2_clk;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      issue2_request[i] = issue_request[i] & entry_bank[i][BANK_W-1];
    end
  end

  rr_select #(
    .WIDTH (DEPTH)
  ) u_issue2_select (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .request (issue2_request),
    .advance (issue2_start),
    .grant   (issue2_grant),
    .any     (issue2_any)
  );

  assign issue2_start = issue2_any;

  always_comb begin
    issue2_grant_index = '0;
    issue2_grant_tag = '0;
    issue2_grant_set = '0;
    issue2_grant_bank = '0;
    for (int i = 0; i < DEPTH; i++) begin
      issue2_grant_index = issue2_grant_index | ({UPG_IDX_W{issue2_grant[i]}} & UPG_IDX_W'(i));
      issue2_grant_tag = issue2_grant_tag | ({TAG_W{issue2_grant[i]}} & entry_tag[i]);
      issue2_grant_set = issue2_grant_set | ({SET_W{issue2_grant[i]}} & entry_set[i]);
      issue2_grant_bank = issue2_grant_bank | ({BANK_W{issue2_grant[i]}} & entry_bank[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue2_valid <= 1'b0;
    end else begin
      issue2_valid <= issue2_start;
    end
  end

  clock_gate u_issue2_gate (
    .clk     (clk),
    .enable  (issue2_start),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (issue2_clk)
  );

  always_ff @(posedge issue2_clk) begin
    issue2_index <= issue2_grant_index;
    issue2_onehot <= issue2_grant;
    issue2_bank <= issue2_grant_bank;
    issue2_set <= issue2_grant_set;
    issue2_tag <= issue2_grant_tag;
  end

  // ISSUE CHECK
  // A lookup is held back while the tracker has any snoop to its set, so that
  // a victim is never a line the L2 is still answering for, and while another
  // lookup of its set is in flight. Only one lookup of a bank at a time may
  // take the bank's internal entry for a victim. One that needs a victim
  // without that right is put back to wait, with no change to the tags.
  logic [DEPTH-1:0] same_set;
  logic [1:0]       reserved_ways;
  logic             issue_vok;

  logic [DEPTH-1:0] same_set2;
  logic [1:0]       reserved_ways2;
  logic             issue2_vok;

  always_comb begin
    reserved_ways = 2'b00;
    reserved_ways2 = 2'b00;
    for (int i = 0; i < DEPTH; i++) begin
      same_set[i] = (entry_bank[i] == issue_bank) & (entry_set[i] == issue_set);
      same_set2[i] = (entry_bank[i] == issue2_bank) & (entry_set[i] == issue2_set);
      reserved_ways[entry_way[i]] = reserved_ways[entry_way[i]] | (same_set[i] & is_reserving[i]);
      reserved_ways2[entry_way[i]] = reserved_ways2[entry_way[i]] | (same_set2[i] & is_reserving[i]);
    end
  end

  assign check_bank = issue_bank;
  assign check_set = issue_set;
  assign issue_cancel = issue_valid & (check_tracker_hit | |(issue_onehot & entry_lost) | |(same_set & is_lookup));
  assign issue_go = issue_valid & ~issue_cancel;
  assign issue_vok = int_free[issue_bank] & ~vok_held[issue_bank] & ~walk_hold[issue_bank];

  assign check2_bank = issue2_bank;
  assign check2_set = issue2_set;
  assign issue2_cancel = issue2_valid & (check2_tracker_hit | |(issue2_onehot & entry_lost) | |(same_set2 & is_lookup));
  assign issue2_go = issue2_valid & ~issue2_cancel;
  assign issue2_vok = int_free[issue2_bank] & ~vok_held[issue2_bank] & ~walk_hold[issue2_bank];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      upg_load[b] = issue_go & (issue_bank == BANK_W'(b));
      upg2_load[b] = issue2_go & (issue2_bank == BANK_W'(b));
    end
  end

  assign issue_leaves = ({DEPTH{issue_go}} & issue_onehot) | ({DEPTH{issue2_go}} & issue2_onehot);

  assign upg_tag = issue_tag;
  assign upg_set = issue_set;
  assign upg_index = issue_index;
  assign upg_reserved = reserved_ways;
  assign upg_victim_ok = issue_vok;
  assign upg2_tag = issue2_tag;
  assign upg2_set = issue2_set;
  assign upg2_index = issue2_index;
  assign upg2_reserved = reserved_ways2;
  assign upg2_victim_ok = issue2_vok;

  // IN-FLIGHT LOOKUPS
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      issue_here[b] = (issue_valid & (issue_bank == BANK_W'(b))) | (issue2_valid & (issue2_bank == BANK_W'(b)));
      victim_now[b] = (upg_done[b] & upg_victim[b]) | walk_victim[b];
      vok_held[b] = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        vok_held[b] = vok_held[b] | (is_lookup[i] & entry_vok[i] & (entry_bank[i] == BANK_W'(b)));
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      in_flight[i] = issue_leaves[i] | (is_lookup[i] & ~lookup_done[i]);
    end
  end

  assign upg_vok_held = vok_held;

  // BANK RESULT DECODE
  // Lookup decisions and grant updates carry their entry index.
  logic [DEPTH-1:0] lookup_retry;
  logic [DEPTH-1:0] lookup_defer;
  logic [DEPTH-1:0] lookup_way;
  logic [DEPTH-1:0] update_done;

  always_comb begin
    update_done = '0;
    for (int i = 0; i < DEPTH; i++) begin
      lookup_done[i] = is_lookup[i] & upg_done[entry_bank[i]] & (bank_index[entry_bank[i]] == UPG_IDX_W'(i));
      lookup_retry[i] = upg_retry[entry_bank[i]];
      lookup_defer[i] = upg_defer[entry_bank[i]];
      lookup_way[i] = upg_way[entry_bank[i]];
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (gupd_read_index[b] == UPG_IDX_W'(i)) begin
          update_done[i] = update_done[i] | gupd_read[b];
        end
      end
    end
  end

  // RESERVED WAYS OF THE WALK'S SET
  // The walk reads this register in its bank's read stage. A lookup decision
  // recorded in the cycle before reaches REQ only at that edge, so its way is
  // added here too, even if the entry is lost, and the walk never takes a way
  // that an upgrade has just reserved. A bank records at most one decision a
  // cycle, for its entry in LOOKUP and that entry's set, so the decision is
  // taken from the bank's result rather than from every entry.
  if (kudu_rev::RANGE_FLUSH) begin : g_walk
    logic [NUM_BANKS-1:0][1:0] reserved_next;
    logic [NUM_BANKS-1:0]      pending_next;
    logic [DEPTH-1:0]          walk_waits;      // set to be looked up
    logic [DEPTH-1:0]          walk_holds;      // way of the set reserved

    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        walk_waits[i] = (entry_set[i] == walk_set) & ~entry_lost[i] & (is_wait[i] | is_issue[i] | is_lookup[i]);
        walk_holds[i] = (entry_set[i] == walk_set) & is_reserving[i];
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        pending_next[b] = 1'b0;
        reserved_next[b] = 2'b00;
        for (int i = 0; i < DEPTH; i++) begin
          pending_next[b] = pending_next[b] | (walk_waits[i] & (entry_bank[i] == BANK_W'(b)));
          reserved_next[b][0] = reserved_next[b][0] | (walk_holds[i] & (entry_bank[i] == BANK_W'(b)) & ~entry_way[i]);
          reserved_next[b][1] = reserved_next[b][1] | (walk_holds[i] & (entry_bank[i] == BANK_W'(b)) & entry_way[i]);
        end
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (upg_done[b] & ~upg_retry[b] & ~upg_defer[b] & (victim_set[b] == walk_set)) begin
          reserved_next[b][upg_way[b]] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        walk_reserved <= '0;
        walk_pending <= '0;
      end else begin
        walk_reserved <= reserved_next;
        walk_pending <= pending_next;
      end
    end

    // A deferred entry is held back from the issue select a cycle late, which
    // keeps the walk's checks off the select path. The issue check decides
    // the right itself.
    always_ff @(posedge clk) begin
      if (reset) begin
        walk_held <= '0;
      end else begin
        walk_held <= walk_hold;
      end
    end
  end else begin : g_no_walk
    assign walk_reserved = '0;
    assign walk_pending = '0;
    assign walk_held = '0;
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
  // Split by bank as the lookups are: west banks on the first bus, east banks
  // on the second.
  logic [DEPTH-1:0]     gupd_request;
  logic [DEPTH-1:0]     gupd1_request;
  logic [DEPTH-1:0]     gupd_grant;
  logic                 gupd_any;
  logic [BANK_W-1:0]    gupd_bank;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      gupd_request[i] = is_update[i] & ~entry_lost[i] & gupd_room[entry_bank[i]];
      gupd1_request[i] = gupd_request[i] & ~entry_bank[i][BANK_W-1];
    end
  end

  rr_select #(
    .WIDTH (DEPTH)
  ) u_gupd_select (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .request (gupd1_request),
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

  // SECOND GRANT UPDATE SELECT, east banks
  logic [DEPTH-1:0]     gupd2_request;
  logic [DEPTH-1:0]     gupd2_grant;
  logic                 gupd2_any;
  logic [BANK_W-1:0]    gupd2_bank;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      gupd2_request[i] = gupd_request[i] & entry_bank[i][BANK_W-1];
    end
  end

  rr_select #(
    .WIDTH (DEPTH)
  ) u_gupd2_select (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .request (gupd2_request),
    .advance (gupd2_any),
    .grant   (gupd2_grant),
    .any     (gupd2_any)
  );

  always_comb begin
    gupd2_tag = '0;
    gupd2_set = '0;
    gupd2_bank = '0;
    gupd2_way = 1'b0;
    gupd2_state = '0;
    gupd2_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      gupd2_tag = gupd2_tag | ({TAG_W{gupd2_grant[i]}} & entry_tag[i]);
      gupd2_set = gupd2_set | ({SET_W{gupd2_grant[i]}} & entry_set[i]);
      gupd2_bank = gupd2_bank | ({BANK_W{gupd2_grant[i]}} & entry_bank[i]);
      gupd2_way = gupd2_way | (gupd2_grant[i] & entry_way[i]);
      gupd2_state = gupd2_state | ({2{gupd2_grant[i]}} & entry_state[i]);
      gupd2_index = gupd2_index | ({UPG_IDX_W{gupd2_grant[i]}} & UPG_IDX_W'(i));
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      gupd_load[b] = gupd_any & (gupd_bank == BANK_W'(b));
      gupd2_load[b] = gupd2_any & (gupd2_bank == BANK_W'(b));
    end
  end

  // The first bus takes the injected parity error when both carry an
  // update, so exactly one entry takes it.
  assign gupd_inject = inject_parity;
  assign gupd2_inject = inject_parity & ~gupd_any;
  assign inject_done = (gupd_any | gupd2_any) & inject_parity;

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
  // The count given to the port also holds the entries that leave at this
  // edge on their tag update, whose l2_gnt went out at least two edges ago,
  // so l2_req_ready can stay high down to the last free entry.
  logic [DEPTH-1:0] leaving;
  logic [DEPTH-1:0] leaving_early;
  logic [6:0]       leaving_count;
  logic [6:0]       early_count;
  logic [6:0]       free_count;

  always_comb begin
    leaving_count = '0;
    early_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      leaving[i] = ((entry_phase[i] == P_OUT) & out_free[i])
                 | ((entry_phase[i] == P_UPDWAIT) & update_done[i] & (entry_gnt_out[i] | out_free[i]));
      leaving_early[i] = (entry_phase[i] == P_UPDWAIT) & update_done[i] & entry_gnt_out[i];
      leaving_count = leaving_count + 7'(leaving[i]);
      early_count = early_count + 7'(leaving_early[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= 7'(DEPTH);
    end else begin
      free_count <= free_count + leaving_count - 7'(req_valid);
    end
  end

  assign upg_free = free_count + early_count;

  // ENTRY NEXT STATE
  // The leaving snoop and the allocation check settle late in the cycle, so
  // they only set the lost bit, and the phase follows from it a cycle later.
  // An exposed entry that waits behind its set's lookup moves between WAIT
  // and ISSUE while its issue is cancelled, so the victim decision takes it
  // in either phase.
  logic [DEPTH-1:0] lost_base;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      lost_base[i] = entry_lost[i] | victim_loses[i]
                   | (entry_exposed[i] & decided_set[i] & upg_victim[entry_bank[i]] & (is_wait[i] | is_issue[i]));
      phase_next[i] = entry_phase[i];
      lost_next[i] = lost_base[i];
      told_next[i] = entry_told[i];
      gnt_out_next[i] = entry_gnt_out[i];
      way_next[i] = entry_way[i];
      state_next[i] = entry_state[i];
      exposed_next[i] = entry_exposed[i] & ~decided_set[i];
      vok_next[i] = entry_vok[i];
      deferred_next[i] = entry_deferred[i];

      case (entry_phase[i])
        P_FREE: begin
          if (req_valid & alloc_onehot[i]) begin
            phase_next[i] = P_WAIT;
            lost_next[i] = 1'b0;
            exposed_next[i] = alloc_exposed;
            way_next[i] = 1'b0;
            state_next[i] = ST_I;
            told_next[i] = 1'b0;
            gnt_out_next[i] = 1'b0;
            deferred_next[i] = 1'b0;
          end
        end
        P_WAIT: begin
          if ((issue_start & issue_grant[i]) | (issue2_start & issue2_grant[i])) begin
            phase_next[i] = P_ISSUE;
          end else if (lost_base[i]) begin
            phase_next[i] = P_RETRY;
          end
        end
        P_ISSUE: begin
          if (issue_leaves[i]) begin
            phase_next[i] = P_LOOKUP;
            vok_next[i] = (issue_go & issue_onehot[i] & issue_vok) | (issue2_go & issue2_onehot[i] & issue2_vok);
          end else if (lost_base[i]) begin
            phase_next[i] = P_RETRY;
          end else begin
            phase_next[i] = P_WAIT;
          end
        end
        P_LOOKUP: begin
          if (lookup_done[i]) begin
            if (lookup_retry[i] | lost_base[i]) begin
              phase_next[i] = P_RETRY;
            end else if (lookup_defer[i]) begin
              phase_next[i] = P_WAIT;
            end else begin
              phase_next[i] = P_REQ;
            end
            lost_next[i] = lookup_retry[i] | lost_base[i];
            way_next[i] = lookup_way[i];
            deferred_next[i] = lookup_defer[i];
          end
        end
        P_REQ: begin
          if (lreq_take & lreq_grant[i]) begin
            phase_next[i] = P_SENT;
          end else if (lost_base[i]) begin
            phase_next[i] = P_RETRY;
          end
        end
        P_SENT: begin
          if (gnt_hit[i]) begin
            phase_next[i] = lost_base[i] ? P_RETRY : P_UPDATE;
            state_next[i] = gnt_state;
          end
        end
        // The grant's l2_gnt may leave before its tag write. The entry
        // stays, with snoops to its line waiting, until both are done.
        P_UPDATE: begin
          told_next[i] = entry_told[i] | (answer_take & answer_grant[i]);
          gnt_out_next[i] = entry_gnt_out[i] | out_free[i];
          if (entry_lost[i]) begin
            phase_next[i] = P_RETRY;
          end else if ((gupd_grant[i] & gupd_any) | (gupd2_grant[i] & gupd2_any)) begin
            phase_next[i] = P_UPDWAIT;
          end
        end
        P_UPDWAIT: begin
          told_next[i] = entry_told[i] | (answer_take & answer_grant[i]);
          gnt_out_next[i] = entry_gnt_out[i] | out_free[i];
          if (update_done[i]) begin
            if (gnt_out_next[i]) begin
              phase_next[i] = P_FREE;
            end else if (told_next[i]) begin
              phase_next[i] = P_OUT;
            end else begin
              phase_next[i] = P_GNT;
            end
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

      lost_next[i] = lost_next[i] | snoop_loses[i] | (is_free[i] & req_valid & alloc_onehot[i] & alloc_retry);
    end
  end

  // ENTRY REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_phase <= '0;
      entry_lost <= '0;
      entry_exposed <= '0;
      entry_vok <= '0;
      entry_deferred <= '0;
      entry_told <= '0;
      entry_gnt_out <= '0;
      entry_way <= '0;
      entry_state <= '0;
    end else begin
      entry_phase <= phase_next;
      entry_lost <= lost_next;
      entry_exposed <= exposed_next;
      entry_vok <= vok_next;
      entry_deferred <= deferred_next;
      entry_told <= told_next;
      entry_gnt_out <= gnt_out_next;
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

  // Two live entries never hold one line, apart from entries that will retry.
  for (genvar i = 0; i < DEPTH; i++) begin : g_check
    for (genvar j = i + 1; j < DEPTH; j++) begin : g_pair
      assert property (@(posedge clk) disable iff (reset !== 1'b0 || rst_core_n !== 1'b1)
        !(~entry_lost[i] & ~entry_lost[j] & ~is_free[i] & ~is_free[j]
          & (entry_tag[i] == entry_tag[j]) & (entry_set[i] == entry_set[j]) & (entry_bank[i] == entry_bank[j])));
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || rst_core_n !== 1'b1) req_valid |-> |is_free);
  // A lookup never starts in the cycle that a snoop to its set leaves the
  // queue, since the tracker check cannot see that snoop yet.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || rst_core_n !== 1'b1)
    ~(issue_go & head_leave & (head_bank == issue_bank) & (line_set(head_line) == issue_set)));
  // Every lookup decision belongs to an entry in LOOKUP in that bank.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_decision
    logic owner;

    always_comb begin
      owner = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        owner = owner | (is_lookup[i] & (entry_bank[i] == BANK_W'(b)) & (bank_index[b] == UPG_IDX_W'(i)));
      end
    end

    assert property (@(posedge clk) disable iff (reset !== 1'b0 || rst_core_n !== 1'b1) upg_done[b] |-> owner);
    assert property (@(posedge clk) disable iff (reset !== 1'b0 || rst_core_n !== 1'b1)
      upg_done[b] |-> (entry_set[bank_index[b]] == victim_set[b]));
  end
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || rst_core_n !== 1'b1) answer_take |-> (out_count < 3'(OUT_DEPTH)));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || rst_core_n !== 1'b1) l2gnt_done |-> (out_count != 3'd0));

  // A lookup on the second bus never starts as a snoop to its set leaves either.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || rst_core_n !== 1'b1)
    ~(issue2_go & head_leave & (head_bank == issue2_bank) & (line_set(head_line) == issue2_set)));
  // The first buses serve the west banks and the second buses the east ones.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || rst_core_n !== 1'b1) ~(issue_valid & issue_bank[BANK_W-1]));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || rst_core_n !== 1'b1) ~(issue2_valid & ~issue2_bank[BANK_W-1]));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || rst_core_n !== 1'b1) ~(gupd_any & gupd_bank[BANK_W-1]));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || rst_core_n !== 1'b1) ~(gupd2_any & ~gupd2_bank[BANK_W-1]));

endmodule
