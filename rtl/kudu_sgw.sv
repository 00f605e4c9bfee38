// Snoop gateway between the coherent link and two L2 slices.
module kudu_sgw
  import kudu_pkg::*;
#(
  parameter int UPG_DEPTH = 32
) (
  // CLOCKS AND RESETS
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                clk_reg,
  input  logic                rst_reg_n,

  // LINK: HOST SNOOPS
  input  logic                lnk_snp_valid,
  input  logic [WIDE_W-1:0]   lnk_snp_data,
  output logic                lnk_snp_ready,
  output logic                lnk_snp_credit,

  // LINK: SNOOP RESPONSES
  output logic                lnk_rsp_valid,
  output logic [NARROW_W-1:0] lnk_rsp_data,
  input  logic                lnk_rsp_ready,

  // LINK: UPGRADE REQUESTS AND WRITEBACKS
  output logic                lnk_req_valid,
  output logic [WIDE_W-1:0]   lnk_req_data,
  input  logic                lnk_req_ready,

  // LINK: GRANTS
  input  logic                lnk_gnt_valid,
  input  logic [NARROW_W-1:0] lnk_gnt_data,
  output logic                lnk_gnt_ready,

  // LINK: DIRTY DATA
  output logic                lnk_dat_valid,
  output logic [BEAT_W-1:0]   lnk_dat_data,
  output logic                lnk_dat_last,
  output logic [BUF_W-1:0]    lnk_dat_id,
  input  logic                lnk_dat_ready,

  // L2: SNOOPS AND BACK-INVALIDATIONS
  output logic                l2_snp_valid,
  output logic [WIDE_W-1:0]   l2_snp_data,
  input  logic                l2_snp_ready,

  // L2: GRANT OR RETRY
  output logic                l2_gnt_valid,
  output logic [NARROW_W-1:0] l2_gnt_data,
  input  logic                l2_gnt_ready,

  // L2: UPGRADE REQUESTS
  input  logic                l2_req_valid,
  input  logic [WIDE_W-1:0]   l2_req_data,
  output logic                l2_req_ready,

  // L2: SNOOP RESPONSES
  input  logic                l2_rsp_valid,
  input  logic [NARROW_W-1:0] l2_rsp_data,
  output logic                l2_rsp_ready,

  // L2: SNOOP DATA
  input  logic                l2_dat_valid,
  input  logic [BEAT_W-1:0]   l2_dat_data,
  input  logic                l2_dat_last,
  input  logic [BUF_W-1:0]    l2_dat_id,
  output logic                l2_dat_ready,

  // REGISTER PORT
  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,

  // TEST
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

endmodule
