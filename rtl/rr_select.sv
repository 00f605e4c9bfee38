// Rotating-priority one-hot select.
module rr_select #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,         // the grant was used this cycle
  output logic [WIDTH-1:0] grant,
  output logic             any
);

  logic [WIDTH-1:0] above;                  // places after the last grant
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] below_masked;
  logic [WIDTH-1:0] below_all;
  logic             use_masked;
  logic             above_clk;

  // PREFIX ORS, log depth
  // A place with a lower request is above the lowest request, so the same
  // prefix gives both the grant and the next pointer.
  assign masked = request & above;

  always_comb begin
    below_masked = masked << 1;
    below_all = request << 1;
    for (int shift = 1; shift < WIDTH; shift = shift * 2) begin
      below_masked = below_masked | (below_masked << shift);
      below_all = below_all | (below_all << shift);
    end
  end

  // SELECT
  assign use_masked = |masked;
  assign grant = use_masked ? (masked & ~below_masked) : (request & ~below_all);
  assign any = |request;

  // POINTER
  clock_gate u_above_gate (
    .clk     (clk),
    .enable  (advance),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (above_clk)
  );

  always_ff @(posedge above_clk) begin
    if (reset) begin
      above <= '0;
    end else begin
      above <= use_masked ? below_masked : below_all;
    end
  end

endmodule
