// One-hot select of the lowest set bit of a request vector.
module first_one #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] below;                  // OR of every lower request

  // PREFIX OR, log depth
  always_comb begin
    below = request << 1;
    for (int shift = 1; shift < WIDTH; shift = shift * 2) begin
      below = below | (below << shift);
    end
  end

  assign grant = request & ~below;

endmodule
