// Integrated clock gate with scan test enable and reset override.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,     // synchronous reset of the domain
  input  logic scan_en,
  output logic gclk
);

  // The reset opens the gate so that gated registers see their reset.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
