// Matrix-vector array
module cgeq_matvec
  import cgeq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Pair request
  output logic                    pair_ready,
  input  logic                    pair_start,
  input  logic                    pair_slot,
  input  logic [1:0]              pair_rb,
  input  logic [2:0]              pair_iterations,
  input  logic [7:0]              pair_mask,
  input  logic [1:0][7:0][15:0]   pair_d,

  // Gram macro read
  output logic                    gram_read_enable,
  output logic                    gram_read_slot,
  output logic [6:0]              gram_read_address,
  input  logic [63:0]             gram_read_data,

  // Diagonal results
  output logic [7:0][15:0]        result_gram_diagonal,
  output logic [7:0][15:0]        result_a_diagonal,

  // To the scalar unit
  output logic                    product_start,
  output logic                    product_half,
  output logic                    product_first,
  output logic                    product_last,
  output logic [31:0]             lane_q,
  output logic [35:0]             lane_sigma,

  // From the scalar unit
  input  logic                    direction_write,
  input  logic                    direction_half,
  input  logic [1:0]              direction_word,
  input  logic [1:0][31:0]        direction_pair,
  input  logic                    result_load,
  input  logic                    result_load_half
);

  // Cycles from the last issued address until the scalar unit has finished the pair
  localparam int DRAIN_CYCLES = 35;

  // Control stage of the array pipeline
  typedef struct packed {
    logic       valid;
    logic [5:0] position;
    logic       first;
    logic       last;
  } stage_t;

  logic        start_pending;
  logic        issue_active;
  logic [7:0]  issue_mask;
  logic [5:0]  issue_position;
  logic [2:0]  issue_frame;
  logic [2:0]  issue_iterations;
  logic        issue_slot;
  logic [1:0]  issue_rb;
  logic [5:0]  drain;
  logic        gapless_slot;

  // Unit clock gate
  logic unit_busy;
  logic unit_clk;

  assign unit_busy = issue_active | (drain != 6'd0) | pair_start | start_pending;

  cgeq_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_busy | rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Pair context
  logic       context_clk;
  logic       context_slot;
  logic [1:0] context_rb;
  logic [2:0] context_iterations;
  logic [7:0] pending_mask;
  logic [7:0][15:0] pending_load;

  cgeq_clock_gate u_context_gate (
    .clk         (unit_clk),
    .enable      (pair_start | rst),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    context_slot <= pair_slot;
    context_rb <= pair_rb;
    context_iterations <= pair_iterations;
    pending_mask <= pair_mask;
    pending_load <= pair_d[1];
  end

  // Issue the Gram addresses
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      start_pending <= 1'b0;
      issue_active <= 1'b0;
      drain <= 6'd0;
    end else begin
      start_pending <= pair_start;
      if (start_pending)
        issue_active <= 1'b1;
      else if (issue_position == 6'd63 && issue_frame == issue_iterations)
        issue_active <= 1'b0;
      if (issue_active)
        drain <= 6'(DRAIN_CYCLES);
      else if (drain != 6'd0)
        drain <= drain - 6'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (start_pending) begin
      issue_position <= 6'd0;
      issue_frame <= 3'd0;
      issue_iterations <= context_iterations;
      issue_slot <= context_slot;
      issue_rb <= context_rb;
      issue_mask <= pending_mask;
    end else if (issue_active) begin
      issue_position <= issue_position + 6'd1;
      if (issue_position == 6'd63)
        issue_frame <= issue_frame + 3'd1;
    end
  end

  // Read only the words of active entries; the lanes take nothing from a word whose two entries are inactive
  assign gram_read_enable = issue_active & issue_mask[issue_position[4:2]]
                            & (issue_mask[{issue_position[1:0], 1'b0}] | issue_mask[{issue_position[1:0], 1'b1}]);
  assign gram_read_slot = issue_slot;
  assign gram_read_address = {issue_rb, issue_position[4:0]};

  // Offer the slot that follows the last product without a gap, or an idle array
  assign gapless_slot = issue_active & (issue_position == 6'd62) & (issue_frame == issue_iterations);
  assign pair_ready = !start_pending & (gapless_slot | (!issue_active & (drain == 6'd0)));

  // Follow each address through the macro and its output register
  stage_t     macro_stage;
  stage_t     data_stage;
  stage_t     operand_stage;
  logic       partial_valid;
  logic       product_valid;
  logic       sum_valid;
  logic [5:0] partial_position;
  logic [5:0] product_position;
  logic [5:0] sum_position;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      macro_stage.valid <= 1'b0;
      data_stage.valid <= 1'b0;
      operand_stage.valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      macro_stage.valid <= issue_active;
      data_stage.valid <= macro_stage.valid;
      operand_stage.valid <= data_stage.valid;
      partial_valid <= operand_stage.valid;
      product_valid <= partial_valid;
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    macro_stage.position <= issue_position;
    macro_stage.first <= (issue_frame == 3'd0);
    macro_stage.last <= (issue_frame == issue_iterations);
    data_stage.position <= macro_stage.position;
    data_stage.first <= macro_stage.first;
    data_stage.last <= macro_stage.last;
    operand_stage.position <= data_stage.position;
    operand_stage.first <= data_stage.first;
    operand_stage.last <= data_stage.last;
    partial_position <= operand_stage.position;
    product_position <= partial_position;
    sum_position <= product_position;
  end

  // Products for the scalar unit
  assign product_start = operand_stage.valid & (operand_stage.position[4:0] == 5'd0);
  assign product_half = operand_stage.position[5];
  assign product_first = operand_stage.first;
  assign product_last = operand_stage.last;

  // Masks and diagonal loads of both subcarriers
  logic [1:0][7:0]       mask;
  logic [1:0][7:0][15:0] diagonal_load;
  logic                  first_clk;
  logic                  second_clk;
  logic                  second_take;

  assign second_take = issue_active & (issue_position == 6'd32) & (issue_frame == 3'd0);

  cgeq_clock_gate u_first_gate (
    .clk         (unit_clk),
    .enable      (pair_start | rst),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  cgeq_clock_gate u_second_gate (
    .clk         (unit_clk),
    .enable      (second_take | rst),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  logic [7:0]       first_mask;
  logic [7:0]       second_mask;
  logic [7:0][15:0] first_load;
  logic [7:0][15:0] second_load;

  always_ff @(posedge first_clk) begin
    first_mask <= pair_mask;
    first_load <= pair_d[0];
  end

  always_ff @(posedge second_clk) begin
    second_mask <= pending_mask;
    second_load <= pending_load;
  end

  assign mask = {second_mask, first_mask};
  assign diagonal_load = {second_load, first_load};

  // Direction registers, two entries a write, below one gate for every write
  logic [1:0][3:0][1:0][31:0] direction;
  logic                       direction_clk;

  cgeq_clock_gate u_direction_gate (
    .clk         (unit_clk),
    .enable      (direction_write | rst),
    .test_enable (scan_en),
    .gated_clk   (direction_clk)
  );

  for (genvar h = 0; h < 2; h++) begin : g_direction_half
    for (genvar w = 0; w < 4; w++) begin : g_direction_word
      logic              word_clk;
      logic [1:0][31:0]  word_value;

      cgeq_clock_gate u_word_gate (
        .clk         (direction_clk),
        .enable      ((direction_write & (direction_half == 1'(h)) & (direction_word == 2'(w))) | rst),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_value <= direction_pair;
      end

      assign direction[h][w] = word_value;
    end
  end

  // Lane operands for the word in the Gram output register
  logic       data_half;
  logic [2:0] data_row;
  logic [1:0] data_word;

  assign data_half = data_stage.position[5];
  assign data_row = data_stage.position[4:2];
  assign data_word = data_stage.position[1:0];

  // Activity of each stage's word: the row's user, and for an entry also the column's user
  logic       data_row_active;
  logic [1:0] data_entry_active;
  logic       operand_row_active;
  logic       partial_row_active;
  logic       product_row_active;
  logic       sum_row_active;
  logic [1:0] operand_entry_active;
  logic [1:0] partial_entry_active;
  logic [1:0] product_entry_active;
  logic       operand_row_first;
  logic       partial_row_first;
  logic       product_row_first;

  assign data_row_active = data_stage.valid & mask[data_half][data_row];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      operand_row_active <= 1'b0;
      partial_row_active <= 1'b0;
      product_row_active <= 1'b0;
      sum_row_active <= 1'b0;
      operand_entry_active <= 2'b00;
      partial_entry_active <= 2'b00;
      product_entry_active <= 2'b00;
    end else begin
      operand_row_active <= data_row_active;
      partial_row_active <= operand_row_active;
      product_row_active <= partial_row_active;
      sum_row_active <= product_row_active;
      operand_entry_active <= data_entry_active;
      partial_entry_active <= operand_entry_active;
      product_entry_active <= partial_entry_active;
    end
  end

  always_ff @(posedge unit_clk) begin
    operand_row_first <= (data_word == 2'd0);
    partial_row_first <= operand_row_first;
    product_row_first <= partial_row_first;
  end

  // Accumulator gate, open for every word of an active row
  logic sum_clk;

  cgeq_clock_gate u_sum_gate (
    .clk         (unit_clk),
    .enable      (product_row_active | rst),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  logic signed [15:0] lane_diagonal_real [2];
  logic signed [35:0] lane_sum_real [2];
  logic signed [35:0] lane_sum_imaginary [2];

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic diagonal;
    logic operand_clk;
    logic partial_clk;
    logic product_clk;

    assign diagonal = ({data_word, 1'(l)} == data_row);
    assign data_entry_active[l] = data_row_active & mask[data_half][{data_word, 1'(l)}];

    // Stage gates, open only for an active entry
    cgeq_clock_gate u_operand_gate (
      .clk         (unit_clk),
      .enable      (data_entry_active[l] | rst),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    cgeq_clock_gate u_partial_gate (
      .clk         (unit_clk),
      .enable      (operand_entry_active[l] | rst),
      .test_enable (scan_en),
      .gated_clk   (partial_clk)
    );

    cgeq_clock_gate u_product_gate (
      .clk         (unit_clk),
      .enable      (partial_entry_active[l] | rst),
      .test_enable (scan_en),
      .gated_clk   (product_clk)
    );

    // Tell the lane checks that scan_en opens every stage gate
    cgeq_lane u_lane (
      .operand_clk     (operand_clk),
      .partial_clk     (partial_clk),
      .product_clk     (product_clk),
      .sum_clk         (sum_clk),
      .check_clk       (unit_clk),
      .check_reset     (rst),
      .operand_open    (data_entry_active[l] | scan_en),
      .partial_open    (operand_entry_active[l] | scan_en),
      .product_open    (partial_entry_active[l] | scan_en),
      .gram_entry      (gram_read_data[32 * l +: 32]),
      .diagonal        (diagonal),
      .diagonal_load   (diagonal_load[data_half][data_row]),
      .direction_entry (direction[data_half][data_word][l]),
      .product_first   (product_row_first),
      .product_active  (product_entry_active[l]),
      .diagonal_real   (lane_diagonal_real[l]),
      .sum_real        (lane_sum_real[l]),
      .sum_imaginary   (lane_sum_imaginary[l])
    );
  end

  // Capture the diagonal during product 0
  logic [1:0][7:0][15:0] gram_diagonal;
  logic [1:0][7:0][15:0] loaded_diagonal;

  for (genvar h = 0; h < 2; h++) begin : g_capture_half
    logic half_capture_clk;

    // Open for the diagonal word of an active row in product 0, below which each user's capture gate hangs
    cgeq_clock_gate u_half_capture_gate (
      .clk         (unit_clk),
      .enable      ((data_row_active & data_stage.first & (data_half == 1'(h)) & (data_word == data_row[2:1])) | rst),
      .test_enable (scan_en),
      .gated_clk   (half_capture_clk)
    );

    for (genvar u = 0; u < USERS; u++) begin : g_capture_user
      logic        capture_clk;
      logic [15:0] gram_value;
      logic [15:0] loaded_value;

      cgeq_clock_gate u_capture_gate (
        .clk         (half_capture_clk),
        .enable      ((data_row_active & data_stage.first & (data_half == 1'(h)) & (data_row == 3'(u))
                       & (data_word == 2'(u / 2))) | rst),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
      );

      always_ff @(posedge capture_clk) begin
        gram_value <= gram_read_data[32 * (u % 2) +: 16];
        loaded_value <= lane_diagonal_real[u % 2];
      end

      assign gram_diagonal[h][u] = gram_value;
      assign loaded_diagonal[h][u] = loaded_value;
    end
  end

  // Diagonal results, loaded with the solution
  logic result_clk;

  cgeq_clock_gate u_result_gate (
    .clk         (unit_clk),
    .enable      (result_load | rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_gram_diagonal <= gram_diagonal[result_load_half];
    result_a_diagonal <= loaded_diagonal[result_load_half];
  end

  // Row sum, rounded and saturated
  logic               row_done;
  logic               q_clk;
  logic signed [36:0] row_sum [2];
  logic signed [36:0] row_rounded [2];
  logic [1:0] [15:0]  row_q;
  logic               q_valid;
  logic [2:0]         q_row;

  assign row_done = sum_valid & (sum_position[1:0] == 2'd3);
  assign row_sum[0] = 37'(lane_sum_real[0]) + 37'(lane_sum_real[1]);
  assign row_sum[1] = 37'(lane_sum_imaginary[0]) + 37'(lane_sum_imaginary[1]);

  for (genvar part = 0; part < 2; part++) begin : g_round
    assign row_rounded[part] = (row_sum[part] + 37'sd2047 + $signed({36'd0, !row_sum[part][36]})) >>> 12;
    assign row_q[part] = (row_rounded[part] > 37'sd32767) ? 16'h7fff :
                         (row_rounded[part] < -37'sd32768) ? 16'h8000 : row_rounded[part][15:0];
  end

  cgeq_clock_gate u_q_gate (
    .clk         (unit_clk),
    .enable      (row_done | rst),
    .test_enable (scan_en),
    .gated_clk   (q_clk)
  );

  // An inactive row's accumulators hold an older row, and its q is zero
  always_ff @(posedge q_clk) begin
    lane_q <= sum_row_active ? {row_q[1], row_q[0]} : 32'd0;
  end

  always_ff @(posedge unit_clk) begin
    if (rst)
      q_valid <= 1'b0;
    else
      q_valid <= row_done;
  end

  always_ff @(posedge unit_clk) begin
    q_row <= sum_position[4:2];
  end

  // Sigma: direction entry times q, accumulated over the rows
  logic signed [15:0] sigma_p_real;
  logic signed [15:0] sigma_p_imaginary;
  logic               sigma_partial_valid;
  logic               sigma_term_valid;
  logic               sigma_partial_first;
  logic               sigma_term_first;
  logic               sigma_partial_clk;
  logic               sigma_term_clk;
  logic               sigma_sum_clk;
  logic signed [23:0] sigma_real_low;
  logic signed [23:0] sigma_real_high;
  logic signed [23:0] sigma_imaginary_low;
  logic signed [23:0] sigma_imaginary_high;
  logic signed [32:0] sigma_term;

  // An inactive user's direction entry comes from scalar registers that its closed gate never loads, so it is
  // replaced by zero to keep the sigma term known
  logic [31:0] sigma_entry;

  assign sigma_entry = direction[sum_position[5]][sum_position[4:3]][sum_position[2]];

  always_ff @(posedge q_clk) begin
    sigma_p_real <= sum_row_active ? sigma_entry[15:0] : 16'sd0;
    sigma_p_imaginary <= sum_row_active ? sigma_entry[31:16] : 16'sd0;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      sigma_partial_valid <= 1'b0;
      sigma_term_valid <= 1'b0;
    end else begin
      sigma_partial_valid <= q_valid;
      sigma_term_valid <= sigma_partial_valid;
    end
  end

  cgeq_clock_gate u_sigma_partial_gate (
    .clk         (unit_clk),
    .enable      (q_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (sigma_partial_clk)
  );

  cgeq_clock_gate u_sigma_term_gate (
    .clk         (unit_clk),
    .enable      (sigma_partial_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (sigma_term_clk)
  );

  cgeq_clock_gate u_sigma_sum_gate (
    .clk         (unit_clk),
    .enable      (sigma_term_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (sigma_sum_clk)
  );

  always_ff @(posedge sigma_partial_clk) begin
    sigma_real_low <= sigma_p_real * $signed({1'b0, lane_q[7:0]});
    sigma_real_high <= sigma_p_real * $signed(lane_q[15:8]);
    sigma_imaginary_low <= sigma_p_imaginary * $signed({1'b0, lane_q[23:16]});
    sigma_imaginary_high <= sigma_p_imaginary * $signed(lane_q[31:24]);
    sigma_partial_first <= (q_row == 3'd0);
  end

  always_ff @(posedge sigma_term_clk) begin
    sigma_term <= 33'(sigma_real_low) + (33'(sigma_real_high) <<< 8)
                  + 33'(sigma_imaginary_low) + (33'(sigma_imaginary_high) <<< 8);
    sigma_term_first <= sigma_partial_first;
  end

  always_ff @(posedge sigma_sum_clk) begin
    lane_sigma <= (sigma_term_first ? 36'd0 : lane_sigma) + 36'(sigma_term);
  end

  // Arm the checks at a reset
  // A random start state can hold any value before the reset arrives, so the checks wait for two edges in reset.
  // A shift opens every gate and leaves chain data in the control registers, so the checks stay off until the next
  // reset.
  logic check_reset_before = 1'b0;
  logic check_armed = 1'b0;

  always_ff @(posedge unit_clk) begin
    check_reset_before <= rst;
    check_armed <= !scan_en && (check_armed || (rst && check_reset_before));
  end

  // Pair rhythm check
  logic [6:0] since_product;
  logic       gapless_start;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      since_product <= 7'd127;
      gapless_start <= 1'b0;
    end else begin
      if (product_start)
        since_product <= 7'd1;
      else if (since_product != 7'd127)
        since_product <= since_product + 7'd1;
      if (pair_start)
        gapless_start <= gapless_slot;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (check_armed && !rst && !scan_en && product_start && (!product_first || product_half || gapless_start))
      assert (since_product == 7'd32)
        else $error("product of half %0d started %0d cycles after the previous one", product_half, since_product);
  end

  // Find a word's activity from its position: the row's user, and for an entry also the column's user
  function automatic logic row_active(input logic [1:0][7:0] masks, input logic valid, input logic [5:0] position);
    return valid & masks[position[5]][position[4:2]];
  endfunction

  function automatic logic entry_active(input logic [1:0][7:0] masks, input logic valid, input logic [5:0] position,
                                        input logic lane);
    return row_active(masks, valid, position) & masks[position[5]][{position[1:0], lane}];
  endfunction

  // Check the accumulator gate and the q of inactive rows
  logic [143:0] sum_registers;
  logic [143:0] sum_before;
  logic         sum_closed_before;
  logic         q_row_inactive;
  logic         q_half;

  assign sum_registers = {lane_sum_real[0], lane_sum_imaginary[0], lane_sum_real[1], lane_sum_imaginary[1]};

  always_ff @(posedge unit_clk) begin
    sum_closed_before <= check_armed & !rst & !scan_en & !product_row_active;
    sum_before <= sum_registers;
    q_row_inactive <= !row_active(mask, sum_valid, sum_position);
    q_half <= sum_position[5];
    if (check_armed && !rst && !scan_en) begin
      assert (product_row_active == row_active(mask, product_valid, product_position))
        else $error("accumulator gate enable %b for row %0d of half %0d, masks %02h and %02h", product_row_active,
                    product_position[4:2], product_position[5], mask[0], mask[1]);
      if (q_valid)
        assert (!q_row_inactive || lane_q == 32'd0)
          else $error("lane_q %h for inactive row %0d of half %0d", lane_q, q_row, q_half);
    end
    if (check_armed && !rst && sum_closed_before)
      assert (sum_registers === sum_before)
        else $error("an accumulator changed while its gate was closed");
  end

  // Check the operand, partial-product and product gate enables of each lane
  // Each lane checks that its own stage registers hold while their gates are closed.
  for (genvar l = 0; l < 2; l++) begin : g_lane_check
    logic [2:0] stage_enable;
    logic [2:0] stage_expected;

    assign stage_enable = {partial_entry_active[l], operand_entry_active[l], data_entry_active[l]};
    assign stage_expected = {entry_active(mask, partial_valid, partial_position, 1'(l)),
                             entry_active(mask, operand_stage.valid, operand_stage.position, 1'(l)),
                             entry_active(mask, data_stage.valid, data_stage.position, 1'(l))};

    always_ff @(posedge unit_clk) begin
      if (check_armed && !rst && !scan_en)
        assert (stage_enable == stage_expected)
          else $error("lane %0d: product, partial and operand gate enables %b, expected %b, masks %02h and %02h", l,
                      stage_enable, stage_expected, mask[0], mask[1]);
    end
  end

endmodule
