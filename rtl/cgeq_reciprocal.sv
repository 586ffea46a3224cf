// Reciprocal with seed table and Newton step
module cgeq_reciprocal
  import cgeq_pkg::*;
#(
  parameter bit GATED = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [35:0] value,
  output logic [15:0] mantissa,
  output logic [5:0]  shift
);

  // Seed and Newton offset for each interval of the normalized value
  function automatic logic [255:0][15:0] seed_table();
    longint divisor;
    for (int i = 0; i < 256; i++) begin
      divisor = 64'd32768 + 64'd128 * longint'(i) + 64'd64;
      seed_table[i] = 16'((64'h1_0000_0000 + divisor) / (2 * divisor));
    end
  endfunction

  function automatic logic [255:0][22:0] offset_table();
    logic [255:0][15:0] seeds;
    seeds = seed_table();
    for (int i = 0; i < 256; i++)
      offset_table[i] = 23'(64'h8000_0000 - (64'd32768 + 64'd128 * longint'(i)) * longint'(seeds[i]));
  endfunction

  localparam logic [255:0][15:0] SEED = seed_table();
  localparam logic [255:0][22:0] OFFSET = offset_table();

  // Stage clocks: free running, or gated so that each stage loads only behind a valid value
  logic [5:0] stage_clk;

  if (GATED) begin : g_gated
    logic [4:0] stage_valid;
    logic [5:0] stage_enable;

    always_ff @(posedge clk) begin
      if (rst)
        stage_valid <= 5'd0;
      else
        stage_valid <= {stage_valid[3:0], valid};
    end

    assign stage_enable = {stage_valid, valid};

    for (genvar k = 0; k < 6; k++) begin : g_stage_gate
      cgeq_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (stage_enable[k] | rst),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[k])
      );
    end
  end else begin : g_free
    assign stage_clk = {6{clk}};
  end

  // Stage 1: bit length
  logic [5:0]  length_0;
  logic [35:0] value_1;
  logic [5:0]  length_1;

  always_comb begin
    length_0 = 6'd0;
    for (int i = 0; i < 36; i++)
      if (value[i])
        length_0 = 6'(i + 1);
  end

  always_ff @(posedge stage_clk[0]) begin
    value_1 <= value;
    length_1 <= length_0;
  end

  // Stage 2: normalize, leading one dropped
  logic [14:0] fraction_2;
  logic [5:0]  length_2;

  always_ff @(posedge stage_clk[1]) begin
    fraction_2 <= 15'((value_1 << (6'd36 - length_1)) >> 20);
    length_2 <= length_1;
  end

  // Stage 3: seed lookup
  logic [15:0] seed_3;
  logic [22:0] offset_3;
  logic [6:0]  fine_3;
  logic [5:0]  length_3;

  always_ff @(posedge stage_clk[2]) begin
    seed_3 <= SEED[fraction_2[14:7]];
    offset_3 <= OFFSET[fraction_2[14:7]];
    fine_3 <= fraction_2[6:0];
    length_3 <= length_2;
  end

  // Stage 4: Newton error, 2^31 - x * seed
  logic signed [23:0] error_4;
  logic [15:0]        seed_4;
  logic [5:0]         length_4;

  always_ff @(posedge stage_clk[3]) begin
    error_4 <= $signed({1'b0, offset_3}) - $signed({1'b0, {16'b0, fine_3} * {7'b0, seed_3}});
    seed_4 <= seed_3;
    length_4 <= length_3;
  end

  // Stage 5: seed times error, in two partial products
  logic [27:0]        low_5;
  logic signed [27:0] high_5;
  logic [15:0]        seed_5;
  logic [5:0]         length_5;

  always_ff @(posedge stage_clk[4]) begin
    low_5 <= seed_4 * error_4[11:0];
    high_5 <= $signed({1'b0, seed_4}) * $signed(error_4[23:12]);
    seed_5 <= seed_4;
    length_5 <= length_4;
  end

  // Stage 6: seed plus rounded correction, limited to 16 bits
  logic [16:0] refined_5;

  assign refined_5 = 17'(($signed({2'b0, seed_5, 31'h4000_0000}) + $signed({21'b0, low_5})
                          + (49'(high_5) <<< 12)) >>> 31);

  always_ff @(posedge stage_clk[5]) begin
    mantissa <= refined_5[16] ? 16'hffff : refined_5[15:0];
    shift <= length_5 + 6'd15;
  end

  // Check that each stage loads only behind a valid value
  // A random start state can hold any value before the reset arrives, so the checks wait for two edges in reset.
  // A shift opens every gate and leaves chain data in the stage valids, so the checks stay off until the next reset.
  if (GATED) begin : g_gated_check
    logic             reset_before = 1'b0;
    logic             armed = 1'b0;
    logic [4:0]       valid_before;
    logic [5:0]       stage_enable;
    logic [5:0]       closed_before;
    logic [5:0][77:0] stage_registers;
    logic [5:0][77:0] registers_before;

    for (genvar k = 0; k < 6; k++) begin : g_stage
      assign stage_enable[k] = g_gated.stage_enable[k];
    end

    assign stage_registers[0] = 78'({value_1, length_1});
    assign stage_registers[1] = 78'({fraction_2, length_2});
    assign stage_registers[2] = 78'({seed_3, offset_3, fine_3, length_3});
    assign stage_registers[3] = 78'({error_4, seed_4, length_4});
    assign stage_registers[4] = 78'({low_5, high_5, seed_5, length_5});
    assign stage_registers[5] = 78'({mantissa, shift});

    always_ff @(posedge clk) begin
      reset_before <= rst;
      armed <= !scan_en && (armed || (rst && reset_before));
      if (rst)
        valid_before <= 5'd0;
      else
        valid_before <= {valid_before[3:0], valid};
      closed_before <= {6{armed & !rst & !scan_en}} & ~stage_enable;
      registers_before <= stage_registers;
      if (armed && !rst && !scan_en)
        assert (stage_enable == {valid_before, valid})
          else $error("reciprocal stage enables %b, valid values in stages %b", stage_enable, {valid_before, valid});
      for (int k = 0; k < 6; k++)
        if (armed && !rst && closed_before[k])
          assert (stage_registers[k] === registers_before[k])
            else $error("reciprocal stage %0d changed while its gate was closed", k + 1);
    end
  end

endmodule
