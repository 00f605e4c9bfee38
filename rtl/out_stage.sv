// Output pin register with a two-entry skid, behind a registered ready.
module out_stage #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // PRODUCER SIDE
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  // PIN SIDE
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             pin_valid;
  logic             skid0_valid;            // older skid entry
  logic [WIDTH-1:0] skid0_data;
  logic             skid1_valid;            // newer skid entry
  logic [WIDTH-1:0] skid1_data;

  logic push;
  logic pin_free;
  logic pin_load;
  logic skid0_load;
  logic skid1_load;
  logic pin_clk;
  logic skid0_clk;
  logic skid1_clk;

  // HANDSHAKES
  // The pin ready reaches only the load enables and valid bits below.
  assign push = in_valid & in_ready;
  assign pin_free = ~pin_valid | out_ready;

  // The valid register lags the reset by a cycle, so the pin is also held low
  // by the reset itself.
  assign out_valid = pin_valid & ~reset;

  // LOAD ENABLES
  assign pin_load = pin_free & (skid0_valid | push);
  assign skid0_load = pin_free ? skid1_valid | (skid0_valid & push) : push & ~skid0_valid;
  assign skid1_load = push & skid0_valid & ~(pin_free & ~skid1_valid);

  // VALID BITS
  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
      skid0_valid <= 1'b0;
      skid1_valid <= 1'b0;
    end else begin
      if (pin_free) begin
        pin_valid <= skid0_valid | push;
        skid0_valid <= skid1_valid | (skid0_valid & push);
        skid1_valid <= skid1_valid & push;
      end else begin
        skid0_valid <= skid0_valid | push;
        skid1_valid <= skid1_valid | (skid0_valid & push);
      end
    end
  end

  // REGISTERED READY
  // Room is counted before this cycle's pin transfer, so a beat accepted at
  // the pin frees its place one cycle later.
  always_ff @(posedge clk) begin
    if (reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~skid0_valid | (~skid1_valid & ~push);
    end
  end

  // PIN REGISTER
  clock_gate u_pin_gate (
    .clk     (clk),
    .enable  (pin_load),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    out_data <= skid0_valid ? skid0_data : in_data;
  end

  // SKID ENTRIES
  clock_gate u_skid0_gate (
    .clk     (clk),
    .enable  (skid0_load),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (skid0_clk)
  );

  always_ff @(posedge skid0_clk) begin
    skid0_data <= skid1_valid ? skid1_data : in_data;
  end

  clock_gate u_skid1_gate (
    .clk     (clk),
    .enable  (skid1_load),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (skid1_clk)
  );

  always_ff @(posedge skid1_clk) begin
    skid1_data <= in_data;
  end

endmodule
