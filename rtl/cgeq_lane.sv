// Complex multiply-accumulate lane
module cgeq_lane (
  // Stage clocks, each gated by the activity of the word it takes
  input  logic               operand_clk,
  input  logic               partial_clk,
  input  logic               product_clk,
  input  logic               sum_clk,

  // Ungated clock, reset and stage gate enables, read only by the checks
  input  logic               check_clk,
  input  logic               check_reset,
  input  logic               operand_open,
  input  logic               partial_open,
  input  logic               product_open,

  // Operand stage inputs
  input  logic [31:0]        gram_entry,
  input  logic               diagonal,
  input  logic signed [15:0] diagonal_load,
  input  logic [31:0]        direction_entry,

  // Flags of the word in the product registers
  input  logic               product_first,
  input  logic               product_active,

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

  // Operand registers, loaded only for active entries
  logic signed [15:0] a_real;
  logic signed [15:0] a_imaginary;
  logic signed [15:0] p_real;
  logic signed [15:0] p_imaginary;

  always_ff @(posedge operand_clk) begin
    a_real <= diagonal ? diagonal_real : gram_entry[15:0];
    a_imaginary <= gram_entry[31:16];
    p_real <= direction_entry[15:0];
    p_imaginary <= direction_entry[31:16];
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

  always_ff @(posedge partial_clk) begin
    real_real_low <= a_real * $signed({1'b0, p_real[7:0]});
    real_real_high <= a_real * $signed(p_real[15:8]);
    imaginary_imaginary_low <= a_imaginary * $signed({1'b0, p_imaginary[7:0]});
    imaginary_imaginary_high <= a_imaginary * $signed(p_imaginary[15:8]);
    real_imaginary_low <= a_real * $signed({1'b0, p_imaginary[7:0]});
    real_imaginary_high <= a_real * $signed(p_imaginary[15:8]);
    imaginary_real_low <= a_imaginary * $signed({1'b0, p_real[7:0]});
    imaginary_real_high <= a_imaginary * $signed(p_real[15:8]);
  end

  // Multiplier stage 2: complex product
  logic signed [32:0] product_real;
  logic signed [32:0] product_imaginary;

  always_ff @(posedge product_clk) begin
    product_real <= 33'(real_real_low) + (33'(real_real_high) <<< 8)
                    - 33'(imaginary_imaginary_low) - (33'(imaginary_imaginary_high) <<< 8);
    product_imaginary <= 33'(real_imaginary_low) + (33'(real_imaginary_high) <<< 8)
                         + 33'(imaginary_real_low) + (33'(imaginary_real_high) <<< 8);
  end

  // Accumulate, restarting on the first word of a row
  // The product registers of an inactive entry hold an older product, so it is replaced by zero.
  logic signed [32:0] addend_real;
  logic signed [32:0] addend_imaginary;

  assign addend_real = product_active ? product_real : 33'sd0;
  assign addend_imaginary = product_active ? product_imaginary : 33'sd0;

  always_ff @(posedge sum_clk) begin
    sum_real <= (product_first ? 36'sd0 : sum_real) + 36'(addend_real);
    sum_imaginary <= (product_first ? 36'sd0 : sum_imaginary) + 36'(addend_imaginary);
  end

  // Arm the checks at the first reset
  logic check_reset_before = 1'b0;
  logic check_armed = 1'b0;

  always_ff @(posedge check_clk) begin
    check_reset_before <= check_reset;
    if (check_reset && check_reset_before)
      check_armed <= 1'b1;
  end

  // Check that each stage holds while its gate is closed
  logic [63:0]  operand_registers;
  logic [191:0] partial_registers;
  logic [65:0]  product_registers;
  logic [63:0]  operand_before;
  logic [191:0] partial_before;
  logic [65:0]  product_before;
  logic [2:0]   closed_before;

  assign operand_registers = {a_real, a_imaginary, p_real, p_imaginary};
  assign partial_registers = {real_real_low, real_real_high, imaginary_imaginary_low, imaginary_imaginary_high,
                              real_imaginary_low, real_imaginary_high, imaginary_real_low, imaginary_real_high};
  assign product_registers = {product_real, product_imaginary};

  always_ff @(posedge check_clk) begin
    closed_before <= {3{check_armed & !check_reset}} & ~{product_open, partial_open, operand_open};
    operand_before <= operand_registers;
    partial_before <= partial_registers;
    product_before <= product_registers;
    if (check_armed && !check_reset && closed_before[0])
      assert (operand_registers === operand_before)
        else $error("an operand register changed while its gate was closed");
    if (check_armed && !check_reset && closed_before[1])
      assert (partial_registers === partial_before)
        else $error("a partial product changed while its gate was closed");
    if (check_armed && !check_reset && closed_before[2])
      assert (product_registers === product_before)
        else $error("a product register changed while its gate was closed");
  end

endmodule
