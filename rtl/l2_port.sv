// L2-side channel registers.
module l2_port
  import kudu_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                port_enable,
  input  logic [6:0]          upg_free,     // free upgrade table entries, with those freed this cycle

  // SNOOPS AND BACK-INVALIDATIONS
  output logic                l2_snp_valid,
  output logic [WIDE_W-1:0]   l2_snp_data,
  input  logic                l2_snp_ready,

  // GRANT OR RETRY
  output logic                l2_gnt_valid,
  output logic [NARROW_W-1:0] l2_gnt_data,
  input  logic                l2_gnt_ready,

  // UPGRADE REQUESTS
  input  logic                l2_req_valid,
  input  logic [WIDE_W-1:0]   l2_req_data,
  output logic                l2_req_ready,

  // SNOOP RESPONSES
  input  logic                l2_rsp_valid,
  input  logic [NARROW_W-1:0] l2_rsp_data,
  output logic                l2_rsp_ready,

  // SNOOP DATA
  input  logic                l2_dat_valid,
  input  logic [BEAT_W-1:0]   l2_dat_data,
  input  logic                l2_dat_last,
  input  logic [BUF_W-1:0]    l2_dat_id,
  output logic                l2_dat_ready,

  // CORE: SNOOPS OUT
  input  logic                snp_valid,
  input  logic [WIDE_W-1:0]   snp_data,
  output logic                snp_ready,

  // CORE: GRANTS OUT
  input  logic                gnt_valid,
  input  logic [NARROW_W-1:0] gnt_data,
  output logic                gnt_ready,

  // CORE: INPUTS
  output logic                req_valid,
  output logic [WIDE_W-1:0]   req_data,
  output logic                rsp_valid,
  output logic [NARROW_W-1:0] rsp_data,
  output logic                dat_valid,
  output logic [BEAT_W-1:0]   dat_data,
  output logic                dat_last,
  output logic [BUF_W-1:0]    dat_id
);

  localparam int DAT_W = BEAT_W + 1 + BUF_W;

  logic [1:0] upg_pending;
  logic       req_room;

  // UPGRADE REQUEST PIN REGISTER
  // Room counts the beat in the pin register and one more that may be taken
  // at this edge, since the ready register cannot see the pin valid.
  assign upg_pending = 2'(req_valid) + 2'(l2_req_ready);
  assign req_room = upg_free > 7'(upg_pending);

  in_stage #(
    .WIDTH (WIDE_W)
  ) u_req_in (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .ready_next (port_enable & req_room),
    .pin_valid  (l2_req_valid),
    .pin_data   (l2_req_data),
    .pin_ready  (l2_req_ready),
    .out_valid  (req_valid),
    .out_data   (req_data)
  );

  // RESPONSE PIN REGISTER
  in_stage #(
    .WIDTH (NARROW_W)
  ) u_rsp_in (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .ready_next (port_enable),
    .pin_valid  (l2_rsp_valid),
    .pin_data   (l2_rsp_data),
    .pin_ready  (l2_rsp_ready),
    .out_valid  (rsp_valid),
    .out_data   (rsp_data)
  );

  // DATA PIN REGISTER
  in_stage #(
    .WIDTH (DAT_W)
  ) u_dat_in (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .ready_next (port_enable),
    .pin_valid  (l2_dat_valid),
    .pin_data   ({l2_dat_last, l2_dat_id, l2_dat_data}),
    .pin_ready  (l2_dat_ready),
    .out_valid  (dat_valid),
    .out_data   ({dat_last, dat_id, dat_data})
  );

  // SNOOP OUTPUT
  out_stage #(
    .WIDTH (WIDE_W)
  ) u_snp_out (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (snp_valid),
    .in_data   (snp_data),
    .in_ready  (snp_ready),
    .out_valid (l2_snp_valid),
    .out_data  (l2_snp_data),
    .out_ready (l2_snp_ready)
  );

  // GRANT OUTPUT
  out_stage #(
    .WIDTH (NARROW_W)
  ) u_gnt_out (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (gnt_valid),
    .in_data   (gnt_data),
    .in_ready  (gnt_ready),
    .out_valid (l2_gnt_valid),
    .out_data  (l2_gnt_data),
    .out_ready (l2_gnt_ready)
  );

endmodule
