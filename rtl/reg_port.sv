// Register port in the register clock domain, with RSTAT and the core handshake.
module reg_port (
  input  logic        clk_reg,
  input  logic        reg_reset,
  input  logic        scan_en,

  // REGISTER PORT PINS
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE HANDSHAKE
  input  logic        core_reset_sync,      // core in reset, seen in this domain
  output logic        req_level,
  input  logic        ack_level,            // from the core, not yet synchronized
  output logic        we,
  output logic [15:0] addr,
  output logic [31:0] wdata,
  input  logic [31:0] rdata
);

  localparam logic [15:0] RSTAT_ADDR = 16'h0800;

  typedef enum logic [1:0] {
    IDLE,
    CORE,
    RELEASE
  } state_t;

  state_t      state;
  logic        req_in;                      // reg_req pin register
  logic        ack_pulse;
  logic        ack_sync;
  logic        reset_seen;                  // RSTAT[0]
  logic        local_access;
  logic        core_start;
  logic        core_done;
  logic        seen_clear;
  logic        hold_clk;
  logic        rdata_load;
  logic        rdata_clk;
  logic [31:0] rstat_value;

  // ACK SYNCHRONIZER
  sync_2ff u_ack_sync (
    .clk      (clk_reg),
    .async_in (ack_level),
    .sync_out (ack_sync)
  );

  // ACCESS START
  // A core access starts only once the previous acknowledge has fallen and
  // the core is out of reset; RSTAT is answered here at once.
  assign local_access = (state == IDLE) & req_in & (reg_addr == RSTAT_ADDR);
  assign core_start = (state == IDLE) & req_in & (reg_addr != RSTAT_ADDR) & ~core_reset_sync & ~ack_sync;
  assign core_done = (state == CORE) & ack_sync;

  // HANDSHAKE STATE
  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      state <= IDLE;
      req_in <= 1'b0;
      req_level <= 1'b0;
      ack_pulse <= 1'b0;
    end else begin
      req_in <= reg_req;
      ack_pulse <= local_access | core_done;
      if (core_start) begin
        state <= CORE;
        req_level <= 1'b1;
      end else if (local_access | core_done) begin
        state <= RELEASE;
        req_level <= 1'b0;
      end else if (state == RELEASE && !req_in) begin
        state <= IDLE;
      end
    end
  end

  // The acknowledge register lags the reset by a cycle, so the pin is also
  // held low by the reset itself.
  assign reg_ack = ack_pulse & ~reg_reset;

  // RSTAT
  assign seen_clear = local_access & reg_we & reg_wdata[0];

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      reset_seen <= 1'b0;
    end else begin
      reset_seen <= core_reset_sync | (reset_seen & ~seen_clear);
    end
  end

  assign rstat_value = {30'd0, core_reset_sync, reset_seen};

  // HELD REQUEST
  // The register reset opens the gate, so the load condition is kept to hold
  // the fields stable while the core may still be reading them.
  clock_gate u_hold_gate (
    .clk     (clk_reg),
    .enable  (core_start),
    .reset   (reg_reset),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (core_start) begin
      we <= reg_we;
      addr <= reg_addr;
      wdata <= reg_wdata;
    end
  end

  // READ DATA
  assign rdata_load = local_access | core_done;

  clock_gate u_rdata_gate (
    .clk     (clk_reg),
    .enable  (rdata_load),
    .reset   (reg_reset),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (local_access) begin
      reg_rdata <= rstat_value;
    end else if (core_done) begin
      reg_rdata <= rdata;
    end
  end

endmodule
