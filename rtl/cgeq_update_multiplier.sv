// Step multiplier for one vector component
module cgeq_update_multiplier (
  input  logic               partial_clk,
  input  logic               scaled_clk,

  // Operands
  input  logic signed [15:0] operand,
  input  logic [15:0]        mantissa,
  input  logic               square,
  input  logic               round_down,
  input  logic [5:0]         right_shift,

  // Partial products, for the squares
  output logic signed [24:0] partial_low,
  output logic signed [24:0] partial_high,

  // Scaled product: bits 19:0, out-of-range flag and sign
  output logic [19:0]        scaled,
  output logic               scaled_big,
  output logic               scaled_negative
);

  // Stage 1: partial products on the bytes of the second operand
  logic signed [16:0] factor;
  logic               adjust;

  assign factor = square ? 17'(operand) : $signed({1'b0, mantissa});
  assign adjust = !square & round_down & operand[15] & (mantissa != 16'd0);

  always_ff @(posedge partial_clk) begin
    partial_low <= operand * $signed({1'b0, factor[7:0]}) - $signed({24'd0, adjust});
    partial_high <= operand * $signed(factor[16:8]);
  end

  // Stage 2: sum and shift into the 20-bit window
  logic signed [32:0] product;
  logic signed [51:0] widened;
  logic signed [51:0] shifted;

  assign product = 33'(partial_low) + (33'(partial_high) <<< 8);
  assign widened = 52'(product) <<< 19;
  assign shifted = widened >>> right_shift;

  always_ff @(posedge scaled_clk) begin
    scaled <= shifted[19:0];
    scaled_big <= (shifted[51:19] != {33{shifted[19]}});
    scaled_negative <= shifted[51];
  end

endmodule
