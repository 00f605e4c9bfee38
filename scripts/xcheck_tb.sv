module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import kudu_pkg::*;

  localparam int RESET_NS = 100;            // both resets held low together
  localparam int SETTLE_CYCLES = 4;         // synchronizer and pin register, in each domain
  localparam int CORE_CYCLES = 600;         // past the 256-cycle tag clear

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  always #0.625 clk_core = ~clk_core;
  always #5 clk_reg = ~clk_reg;

  // INPUTS
  // Every input is known and idle. Readies stay low, so that a valid without
  // a reset can't be flushed out by a transfer.
  logic                lnk_snp_valid = 1'b0;
  logic [WIDE_W-1:0]   lnk_snp_data = '0;
  logic                lnk_rsp_ready = 1'b0;
  logic                lnk_req_ready = 1'b0;
  logic                lnk_gnt_valid = 1'b0;
  logic [NARROW_W-1:0] lnk_gnt_data = '0;
  logic                lnk_dat_ready = 1'b0;
  logic                l2_snp_ready = 1'b0;
  logic                l2_gnt_ready = 1'b0;
  logic                l2_req_valid = 1'b0;
  logic [WIDE_W-1:0]   l2_req_data = '0;
  logic                l2_rsp_valid = 1'b0;
  logic [NARROW_W-1:0] l2_rsp_data = '0;
  logic                l2_dat_valid = 1'b0;
  logic [BEAT_W-1:0]   l2_dat_data = '0;
  logic                l2_dat_last = 1'b0;
  logic [BUF_W-1:0]    l2_dat_id = '0;
  logic                reg_req = 1'b0;
  logic                reg_we = 1'b0;
  logic [15:0]         reg_addr = '0;
  logic [31:0]         reg_wdata = '0;
  logic                scan_en = 1'b0;
  logic                test_mode = 1'b0;
  logic [15:0]         scan_in = '0;

  // OUTPUTS
  logic                lnk_snp_ready;
  logic                lnk_snp_credit;
  logic                lnk_rsp_valid;
  logic [NARROW_W-1:0] lnk_rsp_data;
  logic                lnk_req_valid;
  logic [WIDE_W-1:0]   lnk_req_data;
  logic                lnk_gnt_ready;
  logic                lnk_dat_valid;
  logic [BEAT_W-1:0]   lnk_dat_data;
  logic                lnk_dat_last;
  logic [BUF_W-1:0]    lnk_dat_id;
  logic                l2_snp_valid;
  logic [WIDE_W-1:0]   l2_snp_data;
  logic                l2_gnt_valid;
  logic [NARROW_W-1:0] l2_gnt_data;
  logic                l2_req_ready;
  logic                l2_rsp_ready;
  logic                l2_dat_ready;
  logic                reg_ack;
  logic [31:0]         reg_rdata;
  logic [15:0]         scan_out;

  kudu_sgw dut (.*);

  // CONTROL OUTPUTS
  logic [10:0] core_controls;
  assign core_controls = {lnk_snp_ready, lnk_snp_credit, lnk_rsp_valid, lnk_req_valid, lnk_gnt_ready, lnk_dat_valid,
                          l2_snp_valid, l2_gnt_valid, l2_req_ready, l2_rsp_ready, l2_dat_ready};
  string core_names [11] = '{"lnk_snp_ready", "lnk_snp_credit", "lnk_rsp_valid", "lnk_req_valid", "lnk_gnt_ready",
                             "lnk_dat_valid", "l2_snp_valid", "l2_gnt_valid", "l2_req_ready", "l2_rsp_ready",
                             "l2_dat_ready"};
  int unknown [string];
  int core_checked;
  int reg_checked;

  // The bits of the vector run from the last name to the first.
  function automatic void note_unknown(logic [10:0] value);
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown[core_names[10 - bit_index]]++;
      end
    end
  endfunction

  initial begin
    #(RESET_NS);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
  end

  initial begin
    wait (rst_core_n);
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    repeat (CORE_CYCLES) begin
      @(negedge clk_core);
      note_unknown(core_controls);
      core_checked++;
    end
  end

  initial begin
    wait (rst_reg_n);
    repeat (SETTLE_CYCLES) @(posedge clk_reg);
    forever begin
      @(negedge clk_reg);
      if ($isunknown(reg_ack)) begin
        unknown["reg_ack"]++;
      end
      reg_checked++;
    end
  end

  initial begin
    wait (rst_core_n && rst_reg_n);
    #((SETTLE_CYCLES + CORE_CYCLES + 4) * 1.25);
    foreach (unknown[name]) begin
      $display("output %s unknown in %0d checked cycles", name, unknown[name]);
    end
    $display("checked %0d core cycles and %0d register-port cycles after reset", core_checked, reg_checked);
    $display("XCHECK %s", unknown.num() == 0 && core_checked == CORE_CYCLES && reg_checked > 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
