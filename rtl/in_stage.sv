// Input pin register with a registered ready.
module in_stage #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             ready_next,      // ready for the next cycle

  // PIN SIDE
  input  logic             pin_valid,
  input  logic [WIDTH-1:0] pin_data,
  output logic             pin_ready,

  // CORE SIDE
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic ready_q;
  logic accept;
  logic data_clk;

  // The ready register lags the reset by a cycle, so the pin is also held low
  // by the reset itself.
  assign pin_ready = ready_q & ~reset;
  assign accept = pin_valid & pin_ready;

  // READY AND VALID
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      ready_q <= ready_next;
      out_valid <= accept;
    end
  end

  // DATA
  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (accept),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= pin_data;
  end

endmodule
