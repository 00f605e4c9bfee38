module scan_shift_tb;
  timeunit 1ns;
  timeprecision 10ps;

  localparam int CHAINS = 16;
  localparam int CHECKED_BITS = 64;         // bits seen at scan_out past the longest chain

  // CLOCKS AND TEST CONTROLS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5 clk_core = ~clk_core;
  always #5 clk_reg = ~clk_reg;

  // FUNCTIONAL PORTS
  // Held still, since shifting ignores every D input.
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic lnk_snp_valid = 1'b0;
  logic [95:0] lnk_snp_data = '0;
  logic lnk_snp_ready;
  logic lnk_snp_credit;
  logic lnk_rsp_valid;
  logic [31:0] lnk_rsp_data;
  logic lnk_rsp_ready = 1'b0;
  logic lnk_req_valid;
  logic [95:0] lnk_req_data;
  logic lnk_req_ready = 1'b0;
  logic lnk_gnt_valid = 1'b0;
  logic [31:0] lnk_gnt_data = '0;
  logic lnk_gnt_ready;
  logic lnk_dat_valid;
  logic [255:0] lnk_dat_data;
  logic lnk_dat_last;
  logic [5:0] lnk_dat_id;
  logic lnk_dat_ready = 1'b0;
  logic l2_snp_valid;
  logic [95:0] l2_snp_data;
  logic l2_snp_ready = 1'b0;
  logic l2_gnt_valid;
  logic [31:0] l2_gnt_data;
  logic l2_gnt_ready = 1'b0;
  logic l2_req_valid = 1'b0;
  logic [95:0] l2_req_data = '0;
  logic l2_req_ready;
  logic l2_rsp_valid = 1'b0;
  logic [31:0] l2_rsp_data = '0;
  logic l2_rsp_ready;
  logic l2_dat_valid = 1'b0;
  logic [255:0] l2_dat_data = '0;
  logic l2_dat_last = 1'b0;
  logic [5:0] l2_dat_id = '0;
  logic l2_dat_ready;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  kudu_sgw dut (.*);

  // SHIFT AND COMPARE
  // Each scan flop stores SI and drives QN, so a chain of odd length returns
  // its input inverted. A bit driven at falling edge n reaches scan_out by
  // falling edge n + length.
  int length [CHAINS];
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int longest;
  int failed_chains;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end

    for (int edge_index = 0; edge_index < longest + CHECKED_BITS; edge_index++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= length[chain]) begin
          logic expected;
          expected = sent[chain][edge_index - length[chain]] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
        end
        scan_in[chain] = 1'($urandom);
        sent[chain].push_back(scan_in[chain]);
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d: %0d bits checked, %0d wrong %s", chain, length[chain], checked[chain],
               mismatches[chain], mismatches[chain] == 0 && checked[chain] >= CHECKED_BITS ? "PASS" : "FAIL");
      if (mismatches[chain] != 0 || checked[chain] < CHECKED_BITS) begin
        failed_chains++;
      end
    end
    $display("SCAN SHIFT %s", failed_chains == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
