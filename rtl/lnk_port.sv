// Link-side channel registers and the snoop credit counter.
module lnk_port
  import kudu_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                port_enable,

  // HOST SNOOPS
  input  logic                lnk_snp_valid,
  input  logic [WIDE_W-1:0]   lnk_snp_data,
  output logic                lnk_snp_ready,
  output logic                lnk_snp_credit,

  // SNOOP RESPONSES
  output logic                lnk_rsp_valid,
  output logic [NARROW_W-1:0] lnk_rsp_data,
  input  logic                lnk_rsp_ready,

  // UPGRADE REQUESTS AND WRITEBACKS
  output logic                lnk_req_valid,
  output logic [WIDE_W-1:0]   lnk_req_data,
  input  logic                lnk_req_ready,

  // GRANTS
  input  logic                lnk_gnt_valid,
  input  logic [NARROW_W-1:0] lnk_gnt_data,
  output logic                lnk_gnt_ready,

  // DIRTY DATA
  output logic                lnk_dat_valid,
  output logic [BEAT_W-1:0]   lnk_dat_data,
  output logic                lnk_dat_last,
  output logic [BUF_W-1:0]    lnk_dat_id,
  input  logic                lnk_dat_ready,

  // CORE: SNOOPS IN
  output logic                snp_valid,
  output logic [WIDE_W-1:0]   snp_data,
  input  logic                snp_credit_return,
  output logic                err_no_credit,
  output logic [SNP_ID_W-1:0] err_snoop_id,

  // CORE: RESPONSES OUT
  input  logic                rsp_valid,
  input  logic [NARROW_W-1:0] rsp_data,
  output logic                rsp_ready,

  // CORE: REQUESTS OUT
  input  logic                req_valid,
  input  logic [WIDE_W-1:0]   req_data,
  output logic                req_ready,

  // CORE: GRANTS IN
  output logic                gnt_valid,
  output logic [NARROW_W-1:0] gnt_data,

  // CORE: DIRTY DATA OUT
  input  logic                dat_valid,
  input  logic [BEAT_W-1:0]   dat_data,
  input  logic                dat_last,
  input  logic [BUF_W-1:0]    dat_id,
  output logic                dat_ready,

  // CORE: MESSAGES THAT NAME A BUFFER LINE, TAKEN AT THE PINS
  output logic                rsp_done_valid,
  output logic [BUF_W-1:0]    rsp_done_buf,
  output logic                req_done_valid,
  output logic [BUF_W-1:0]    req_done_buf,

  // CORE: TRANSFERS AT THE PINS, FOR THE ORDER PER LINE
  output logic                rsp_taken,       // any response
  output logic                dat_done_valid,  // last beat of a line
  output logic [BUF_W-1:0]    dat_done_buf
);

  localparam int CREDIT_W = 5;              // counts 0 to 16
  localparam int DAT_W = BEAT_W + 1 + BUF_W;

  logic                snp_pin_valid;
  logic [WIDE_W-1:0]   snp_pin_data;
  logic [CREDIT_W-1:0] host_credits;        // credits the host holds
  logic [CREDIT_W-1:0] credits_owed;        // credits still to return
  logic                has_credit;
  logic                snoop_taken;
  logic                credit_give;
  logic                credit_pulse;
  logic                rsp_with_data;
  logic                req_writeback;
  logic                dat_line_end;

  // SNOOP PIN REGISTER
  in_stage #(
    .WIDTH (WIDE_W)
  ) u_snp_in (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .ready_next (port_enable),
    .pin_valid  (lnk_snp_valid),
    .pin_data   (lnk_snp_data),
    .pin_ready  (lnk_snp_ready),
    .out_valid  (snp_pin_valid),
    .out_data   (snp_pin_data)
  );

  // CREDIT CHECK
  assign has_credit = |host_credits;
  assign snoop_taken = snp_pin_valid & has_credit;
  assign snp_valid = snoop_taken;
  assign snp_data = snp_pin_data;
  assign err_no_credit = snp_pin_valid & ~has_credit;
  assign err_snoop_id = snp_pin_data[SNP_ID_LO +: SNP_ID_W];

  // CREDIT RETURN
  // After reset the host holds none, so all sixteen are owed. Credits go out
  // only while the snoop ready is high.
  assign credit_give = lnk_snp_ready & |credits_owed;

  always_ff @(posedge clk) begin
    if (reset) begin
      host_credits <= '0;
      credits_owed <= CREDIT_W'(SNP_CREDITS);
      credit_pulse <= 1'b0;
    end else begin
      host_credits <= host_credits + CREDIT_W'(credit_give) - CREDIT_W'(snoop_taken);
      credits_owed <= credits_owed - CREDIT_W'(credit_give) + CREDIT_W'(snp_credit_return);
      credit_pulse <= credit_give;
    end
  end

  assign lnk_snp_credit = credit_pulse & ~reset;

  // GRANT PIN REGISTER
  in_stage #(
    .WIDTH (NARROW_W)
  ) u_gnt_in (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .ready_next (port_enable),
    .pin_valid  (lnk_gnt_valid),
    .pin_data   (lnk_gnt_data),
    .pin_ready  (lnk_gnt_ready),
    .out_valid  (gnt_valid),
    .out_data   (gnt_data)
  );

  // RESPONSE OUTPUT
  out_stage #(
    .WIDTH (NARROW_W)
  ) u_rsp_out (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (rsp_valid),
    .in_data   (rsp_data),
    .in_ready  (rsp_ready),
    .out_valid (lnk_rsp_valid),
    .out_data  (lnk_rsp_data),
    .out_ready (lnk_rsp_ready)
  );

  // REQUEST OUTPUT
  out_stage #(
    .WIDTH (WIDE_W)
  ) u_req_out (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (req_valid),
    .in_data   (req_data),
    .in_ready  (req_ready),
    .out_valid (lnk_req_valid),
    .out_data  (lnk_req_data),
    .out_ready (lnk_req_ready)
  );

  // DATA OUTPUT
  out_stage #(
    .WIDTH (DAT_W)
  ) u_dat_out (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (dat_valid),
    .in_data   ({dat_last, dat_id, dat_data}),
    .in_ready  (dat_ready),
    .out_valid (lnk_dat_valid),
    .out_data  ({lnk_dat_last, lnk_dat_id, lnk_dat_data}),
    .out_ready (lnk_dat_ready)
  );

  // TRANSFERS AT THE PINS
  // Buffer lines and tracker entries are released only once their messages
  // have left the pins. The pin readies reach only these flops and the output
  // stages.
  // Results 2 and 3 carry data, so the upper result bit marks them.
  assign rsp_with_data = lnk_rsp_valid & lnk_rsp_ready & lnk_rsp_data[RSP_RES_LO + 1];
  assign req_writeback = lnk_req_valid & lnk_req_ready & (lnk_req_data[LREQ_OP_LO +: 3] == LREQ_WRITEBACK);
  assign dat_line_end = lnk_dat_valid & lnk_dat_ready & lnk_dat_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_done_valid <= 1'b0;
      req_done_valid <= 1'b0;
      rsp_taken <= 1'b0;
      dat_done_valid <= 1'b0;
    end else begin
      rsp_done_valid <= rsp_with_data;
      req_done_valid <= req_writeback;
      rsp_taken <= lnk_rsp_valid & lnk_rsp_ready;
      dat_done_valid <= dat_line_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_with_data) begin
      rsp_done_buf <= lnk_rsp_data[RSP_BUF_LO +: BUF_W];
    end
  end

  always_ff @(posedge clk) begin
    if (req_writeback) begin
      req_done_buf <= lnk_req_data[LREQ_BUF_LO +: BUF_W];
    end
  end

  always_ff @(posedge clk) begin
    if (dat_line_end) begin
      dat_done_buf <= lnk_dat_id;
    end
  end

endmodule
