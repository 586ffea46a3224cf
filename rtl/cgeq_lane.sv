// Complex multiply-accumulate lane
module cgeq_lane (
  input  logic               clk,

  // Operand stage inputs
  input  logic [31:0]        gram_entry,
  input  logic               diagonal,
  input  logic signed [15:0] diagonal_load,
  input  logic               entry_active,
  input  logic [31:0]        direction_entry,
  input  logic               row_first,

  // Loaded diagonal for the result capture
  output logic signed [15:0] diagonal_real,

  // Row sums
  output logic signed [35:0] sum_real,
  output logic signed [35:0] sum_imaginary
);

  // Add the diagonal load, saturated
  logic signed [16:0] diagonal_wide;

  assign diagonal_wide = 17'(signed'(gram_entry[15:0])) + 17'(diagonal_load);
  assign diagonal_real = (diagonal_wide > 17'sd32767) ? 16'sh7fff :
                         (diagonal_wide < -17'sd32768) ? 16'sh8000 : diagonal_wide[15:0];

  // Operand registers, isolated for inactive users
  logic signed [15:0] a_real;
  logic signed [15:0] a_imaginary;
  logic signed [15:0] p_real;
  logic signed [15:0] p_imaginary;
  logic               first_operand;

  always_ff @(posedge clk) begin
    a_real <= !entry_active ? 16'sd0 : diagonal ? diagonal_real : gram_entry[15:0];
    a_imaginary <= entry_active ? gram_entry[31:16] : 16'sd0;
    p_real <= entry_active ? direction_entry[15:0] : 16'sd0;
    p_imaginary <= entry_active ? direction_entry[31:16] : 16'sd0;
    first_operand <= row_first;
  end

  // Multiplier stage 1: partial products on the direction bytes
  logic signed [23:0] real_real_low;
  logic signed [23:0] real_real_high;
  logic signed [23:0] imaginary_imaginary_low;
  logic signed [23:0] imaginary_imaginary_high;
  logic signed [23:0] real_imaginary_low;
  logic signed [23:0] real_imaginary_high;
  logic signed [23:0] imaginary_real_low;
  logic signed [23:0] imaginary_real_high;
  logic               first_partial;

  always_ff @(posedge clk) begin
    real_real_low <= a_real * $signed({1'b0, p_real[7:0]});
    real_real_high <= a_real * $signed(p_real[15:8]);
    imaginary_imaginary_low <= a_imaginary * $signed({1'b0, p_imaginary[7:0]});
    imaginary_imaginary_high <= a_imaginary * $signed(p_imaginary[15:8]);
    real_imaginary_low <= a_real * $signed({1'b0, p_imaginary[7:0]});
    real_imaginary_high <= a_real * $signed(p_imaginary[15:8]);
    imaginary_real_low <= a_imaginary * $signed({1'b0, p_real[7:0]});
    imaginary_real_high <= a_imaginary * $signed(p_real[15:8]);
    first_partial <= first_operand;
  end

  // Multiplier stage 2: complex product
  logic signed [32:0] product_real;
  logic signed [32:0] product_imaginary;
  logic               first_product;

  always_ff @(posedge clk) begin
    product_real <= 33'(real_real_low) + (33'(real_real_high) <<< 8)
                    - 33'(imaginary_imaginary_low) - (33'(imaginary_imaginary_high) <<< 8);
    product_imaginary <= 33'(real_imaginary_low) + (33'(real_imaginary_high) <<< 8)
                         + 33'(imaginary_real_low) + (33'(imaginary_real_high) <<< 8);
    first_product <= first_partial;
  end

  // Accumulate, restarting on the first word of a row
  always_ff @(posedge clk) begin
    sum_real <= (first_product ? 36'sd0 : sum_real) + 36'(product_real);
    sum_imaginary <= (first_product ? 36'sd0 : sum_imaginary) + 36'(product_imaginary);
  end

endmodule
