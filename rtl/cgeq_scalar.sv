// Scalar and update unit
module cgeq_scalar
  import cgeq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Pair operands
  input  logic                    pair_start,
  input  logic [17:0]             pair_id,
  input  logic [7:0]              pair_mask,
  input  logic [1:0][7:0][31:0]   pair_b,
  input  logic [1:0][7:0][31:0]   pair_z0,

  // Results
  output logic                    result_valid,
  output logic [17:0]             result_id,
  output logic [7:0]              result_mask,
  output logic [7:0][31:0]        result_z,

  // From the matrix-vector array
  input  logic                    product_start,
  input  logic                    product_half,
  input  logic                    product_first,
  input  logic                    product_last,
  input  logic [31:0]             lane_q,
  input  logic [35:0]             lane_sigma,

  // To the matrix-vector array
  output logic                    direction_write,
  output logic                    direction_half,
  output logic [1:0]              direction_word,
  output logic [1:0][31:0]        direction_pair,
  output logic                    result_load,
  output logic                    result_load_half
);

  // Steps counted from the first operand cycle of a product; an event at step s loads its registers at the end of s
  localparam int STEP_Q_LAST = 35;
  localparam int STEP_FIRST_RESIDUAL = 36;
  localparam int STEP_FIRST_SQUARE = 37;
  localparam int STEP_FIRST_EXPONENT = 38;
  localparam int STEP_SIGMA = 38;
  localparam int STEP_FIRST_LINK = 39;
  localparam int STEP_FIRST_NORMALIZE = 40;
  localparam int STEP_FIRST_RHO = 42;
  localparam int STEP_ALPHA_PARTIAL = STEP_SIGMA + RECIPROCAL_LATENCY;
  localparam int STEP_ALPHA = 45;
  localparam int STEP_READ_R = 45;
  localparam int STEP_FIRST_RECIPROCAL = STEP_FIRST_NORMALIZE + RECIPROCAL_LATENCY;
  localparam int STEP_RESIDUAL_PARTIAL = 46;
  localparam int STEP_R_LOW = 47;
  localparam int STEP_RESIDUAL = 48;
  localparam int STEP_SQUARE = 49;
  localparam int STEP_WRITE_R = 50;
  localparam int STEP_NORMALIZE = 52;
  localparam int STEP_READ_P = 52;
  localparam int STEP_BETA_PARTIAL = 54;
  localparam int STEP_RHO = 54;
  localparam int STEP_P_LOW = 54;
  localparam int STEP_BETA = 55;
  localparam int STEP_DIRECTION_PARTIAL = 56;
  localparam int STEP_SOLUTION_PARTIAL = 57;
  localparam int STEP_DIRECTION = 58;
  localparam int STEP_RHO_RECIPROCAL = STEP_NORMALIZE + RECIPROCAL_LATENCY;
  localparam int STEP_SOLUTION = 59;
  localparam int STEP_WRITE_P = 60;
  localparam int STEP_LINK = 60;
  localparam int STEP_SECOND_LINK = 24;
  localparam int STEP_SECOND_CONTEXT = 28;

  // Unit clock gate
  logic       unit_busy;
  logic       unit_clk;
  logic [2:0] first_link;
  logic [1:0] active;

  assign unit_busy = pair_start | product_start | (first_link != 3'd0) | direction_write | (|active);

  cgeq_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_busy | rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Step counters of both halves
  logic [1:0][5:0] step;
  logic [1:0]      first;
  logic [1:0]      last;

  always_ff @(posedge unit_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (rst) begin
        active[h] <= 1'b0;
      end else if (product_start && product_half == 1'(h)) begin
        active[h] <= 1'b1;
      end else if (step[h] == 6'd63) begin
        active[h] <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (product_start && product_half == 1'(h)) begin
        step[h] <= 6'd1;
        first[h] <= product_first;
        last[h] <= product_last;
      end else begin
        step[h] <= step[h] + 6'd1;
      end
    end
  end

  logic [1:0][63:0] step_now;

  always_comb begin
    for (int h = 0; h < 2; h++)
      step_now[h] = active[h] ? (64'd1 << step[h]) : 64'd0;
  end

  // Half in the recurrence: A's steps 32 to 63 are B's steps 0 to 31
  logic recurrence_half;

  assign recurrence_half = !(active[0] && step[0][5]);

  // Pair operands, kept until each half needs them
  logic                  pending_clk;
  logic [1:0][7:0][31:0] pending_b;
  logic [7:0][31:0]      pending_z0;
  logic [16:0]           pending_id;
  logic [7:0]            pending_mask;

  cgeq_clock_gate u_pending_gate (
    .clk         (unit_clk),
    .enable      (pair_start | rst),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_b <= pair_b;
    pending_z0 <= pair_z0[1];
    pending_id <= pair_id[17:1];
    pending_mask <= pair_mask;
  end

  // Context of each half: A from the request, B from the pending copy
  logic            second_take;
  logic            second_clk;
  logic [1:0][17:0] id;
  logic [1:0][7:0] mask;
  logic [17:0]     first_id;
  logic [7:0]      first_mask;
  logic [17:0]     second_id;
  logic [7:0]      second_mask;

  assign second_take = (step_now[0][STEP_SECOND_CONTEXT] & first[0]);

  cgeq_clock_gate u_second_gate (
    .clk         (unit_clk),
    .enable      (second_take | rst),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge pending_clk) begin
    first_id <= pair_id & ~18'd1;
  end

  always_ff @(posedge second_clk) begin
    second_id <= {pending_id, 1'b1};
  end

  // Clear the masks at reset, because they open the user gates
  always_ff @(posedge pending_clk) begin
    if (rst)
      first_mask <= 8'd0;
    else
      first_mask <= pair_mask;
  end

  always_ff @(posedge second_clk) begin
    if (rst)
      second_mask <= 8'd0;
    else
      second_mask <= pending_mask;
  end

  assign id = {second_id, first_id};
  assign mask = {second_mask, first_mask};

  // User gates: every per-user gate of user u hangs below user u's gate
  // Each enable below contains its user's mask term or a warm-start load, both of which open the user gate.
  logic [7:0] user_clk;

  for (genvar u = 0; u < USERS; u++) begin : g_user_gate
    logic enable;

    assign enable = mask[0][u] | mask[1][u] | pair_start | second_take;

    cgeq_clock_gate u_user_gate (
      .clk         (unit_clk),
      .enable      (enable | rst),
      .test_enable (scan_en),
      .gated_clk   (user_clk[u])
    );
  end

  // Events of the recurrence
  logic [1:0] q_take [7];
  logic       q_last;
  logic       first_residual;
  logic       first_square;
  logic       first_exponent;
  logic       sigma_check;
  logic       read_r_low;
  logic       read_r_high;
  logic       take_r_low;
  logic       alpha_partial;
  logic       alpha_take;
  logic       residual_partial;
  logic       residual_update;
  logic       square_partial;
  logic       square_sum;
  logic       rho_sum;
  logic       normalize_length;
  logic       normalize_mantissa;
  logic       write_r_low;
  logic       write_r_high;
  logic       read_p_low;
  logic       read_p_high;
  logic       take_p_low;
  logic       take_p_high;
  logic       beta_partial;
  logic       beta_take;
  logic       direction_partial;
  logic       solution_partial;
  logic       direction_update;
  logic       solution_update;
  logic       rho_reciprocal_take;
  logic       rho_take;
  logic       exponent_take;
  logic       write_p_low;
  logic       write_p_high;
  logic [1:0] link_word;
  logic       link_update;
  logic       result_take;
  logic       hold;

  always_comb begin
    for (int k = 0; k < 7; k++)
      for (int h = 0; h < 2; h++)
        q_take[k][h] = step_now[h][7 + 4 * k];
  end

  assign q_last = step_now[0][STEP_Q_LAST] | step_now[1][STEP_Q_LAST];
  assign first_square = (step_now[0][STEP_FIRST_SQUARE] & first[0]) | (step_now[1][STEP_FIRST_SQUARE] & first[1]);
  assign first_exponent = (step_now[0][STEP_FIRST_EXPONENT] & first[0]) | (step_now[1][STEP_FIRST_EXPONENT] & first[1]);
  assign sigma_check = step_now[0][STEP_SIGMA] | step_now[1][STEP_SIGMA];
  assign alpha_partial = (step_now[0][STEP_ALPHA_PARTIAL] & !first[0]) | (step_now[1][STEP_ALPHA_PARTIAL] & !first[1]);
  assign alpha_take = (step_now[0][STEP_ALPHA] & !first[0]) | (step_now[1][STEP_ALPHA] & !first[1]);
  assign read_r_low = (step_now[0][STEP_READ_R] & !first[0]) | (step_now[1][STEP_READ_R] & !first[1]);
  assign read_r_high = (step_now[0][STEP_READ_R + 1] & !first[0]) | (step_now[1][STEP_READ_R + 1] & !first[1]);
  assign take_r_low = (step_now[0][STEP_R_LOW] & !first[0]) | (step_now[1][STEP_R_LOW] & !first[1]);
  assign residual_partial = (step_now[0][STEP_RESIDUAL_PARTIAL] & !first[0]) | (step_now[1][STEP_RESIDUAL_PARTIAL] & !first[1]);
  assign square_partial = (((step_now[0][STEP_SQUARE] & !first[0]) | (step_now[1][STEP_SQUARE] & !first[1])) & !hold) | first_square;
  assign square_sum = (((step_now[0][STEP_SQUARE + 1] & !first[0]) | (step_now[1][STEP_SQUARE + 1] & !first[1])) & !hold)
                      | (step_now[0][STEP_FIRST_SQUARE + 1] & first[0]) | (step_now[1][STEP_FIRST_SQUARE + 1] & first[1]);
  assign rho_sum = (((step_now[0][STEP_SQUARE + 2] & !first[0]) | (step_now[1][STEP_SQUARE + 2] & !first[1])) & !hold)
                   | (step_now[0][STEP_FIRST_SQUARE + 2] & first[0]) | (step_now[1][STEP_FIRST_SQUARE + 2] & first[1]);
  assign normalize_length = (((step_now[0][STEP_NORMALIZE] & !first[0]) | (step_now[1][STEP_NORMALIZE] & !first[1])) & !hold)
                            | (step_now[0][STEP_FIRST_NORMALIZE] & first[0]) | (step_now[1][STEP_FIRST_NORMALIZE] & first[1]);
  assign normalize_mantissa = (((step_now[0][STEP_NORMALIZE + 1] & !first[0]) | (step_now[1][STEP_NORMALIZE + 1] & !first[1])) & !hold)
                              | (step_now[0][STEP_FIRST_NORMALIZE + 1] & first[0]) | (step_now[1][STEP_FIRST_NORMALIZE + 1] & first[1]);
  assign rho_take = (((step_now[0][STEP_RHO] & !first[0]) | (step_now[1][STEP_RHO] & !first[1])) & !hold)
                    | (step_now[0][STEP_FIRST_RHO] & first[0]) | (step_now[1][STEP_FIRST_RHO] & first[1]);
  assign write_r_low = ((step_now[0][STEP_WRITE_R] & !last[0]) | (step_now[1][STEP_WRITE_R] & !last[1])) & !hold;
  assign write_r_high = ((step_now[0][STEP_WRITE_R + 1] & !last[0]) | (step_now[1][STEP_WRITE_R + 1] & !last[1])) & !hold;
  assign read_p_low = (step_now[0][STEP_READ_P] & !first[0]) | (step_now[1][STEP_READ_P] & !first[1]);
  assign read_p_high = (step_now[0][STEP_READ_P + 1] & !first[0]) | (step_now[1][STEP_READ_P + 1] & !first[1]);
  assign take_p_low = (step_now[0][STEP_P_LOW] & !first[0]) | (step_now[1][STEP_P_LOW] & !first[1]);
  assign take_p_high = (step_now[0][STEP_P_LOW + 1] & !first[0]) | (step_now[1][STEP_P_LOW + 1] & !first[1]);
  assign beta_partial = (step_now[0][STEP_BETA_PARTIAL] & !first[0]) | (step_now[1][STEP_BETA_PARTIAL] & !first[1]);
  assign beta_take = (step_now[0][STEP_BETA] & !first[0]) | (step_now[1][STEP_BETA] & !first[1]);
  assign direction_partial = (step_now[0][STEP_DIRECTION_PARTIAL] & !first[0]) | (step_now[1][STEP_DIRECTION_PARTIAL] & !first[1]);
  assign solution_partial = (step_now[0][STEP_SOLUTION_PARTIAL] & !first[0]) | (step_now[1][STEP_SOLUTION_PARTIAL] & !first[1]);
  assign rho_reciprocal_take = (((step_now[0][STEP_RHO_RECIPROCAL] & !first[0]) | (step_now[1][STEP_RHO_RECIPROCAL] & !first[1])) & !hold)
                               | (step_now[0][STEP_FIRST_RECIPROCAL] & first[0]) | (step_now[1][STEP_FIRST_RECIPROCAL] & first[1]);
  assign exponent_take = (((step_now[0][STEP_SOLUTION] & !first[0]) | (step_now[1][STEP_SOLUTION] & !first[1])) & !hold) | first_exponent;
  assign write_p_low = ((step_now[0][STEP_WRITE_P] & !last[0]) | (step_now[1][STEP_WRITE_P] & !last[1])) & !hold;
  assign write_p_high = ((step_now[0][STEP_WRITE_P + 1] & !last[0]) | (step_now[1][STEP_WRITE_P + 1] & !last[1])) & !hold;
  assign result_take = solution_update & last[recurrence_half];

  // Decode the update steps a cycle ahead, to keep the step counters off the update adders
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      first_residual <= 1'b0;
      residual_update <= 1'b0;
      direction_update <= 1'b0;
      solution_update <= 1'b0;
    end else begin
      first_residual <= (step_now[0][STEP_FIRST_RESIDUAL - 1] & first[0])
                        | (step_now[1][STEP_FIRST_RESIDUAL - 1] & first[1]);
      residual_update <= ((step_now[0][STEP_RESIDUAL - 1] & !first[0]) | (step_now[1][STEP_RESIDUAL - 1] & !first[1]))
                         & !hold;
      direction_update <= ((step_now[0][STEP_DIRECTION - 1] & !first[0])
                           | (step_now[1][STEP_DIRECTION - 1] & !first[1])) & !hold;
      solution_update <= (step_now[0][STEP_SOLUTION - 1] & !first[0]) | (step_now[1][STEP_SOLUTION - 1] & !first[1]);
    end
  end

  always_comb begin
    link_update = 1'b0;
    link_word = 2'd0;
    for (int w = 0; w < 4; w++) begin
      for (int h = 0; h < 2; h++) begin
        if ((step_now[h][STEP_FIRST_LINK + w] && first[h])
            || (step_now[h][STEP_LINK + w] && !first[h] && !last[h] && !hold)) begin
          link_update = 1'b1;
          link_word = 2'(w);
        end
      end
    end
  end

  // Hold the iteration when sigma is not positive or rho is zero
  logic [1:0][5:0] rho_length;
  logic            hold_clk;

  cgeq_clock_gate u_hold_gate (
    .clk         (unit_clk),
    .enable      (sigma_check | rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (rst)
      hold <= 1'b0;
    else
      hold <= !first[recurrence_half]
              & ($signed(lane_sigma) <= 36'sd0 || rho_length[recurrence_half] == 6'd0);
  end

  // Collect q as it leaves the lanes
  logic [6:0][31:0] q_buffer;

  for (genvar k = 0; k < 7; k++) begin : g_q_buffer
    logic        entry_clk;
    logic [31:0] entry;

    logic enable;

    assign enable = (q_take[k][0] & mask[0][k]) | (q_take[k][1] & mask[1][k]);

    cgeq_clock_gate u_entry_gate (
      .clk         (user_clk[k]),
      .enable      (enable | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= lane_q;
    end

    assign q_buffer[k] = entry;
  end

  // Residual macro: r and p of each half, two words each
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_write_data;
  logic [127:0] ram_read_data;
  logic [7:0][31:0] residual;
  logic [7:0][31:0] direction_next;
  logic [7:0][31:0] direction_scaled;

  always_comb begin
    ram_enable = 1'b1;
    ram_write = 1'b0;
    ram_address = {5'd0, recurrence_half, 2'd0};
    ram_write_data = residual[3:0];
    if (read_r_low) begin
      ram_address[1:0] = 2'd0;
    end else if (read_r_high) begin
      ram_address[1:0] = 2'd1;
    end else if (read_p_low) begin
      ram_address[1:0] = 2'd2;
    end else if (read_p_high) begin
      ram_address[1:0] = 2'd3;
    end else if (write_r_low) begin
      ram_write = 1'b1;
      ram_address[1:0] = 2'd0;
      ram_write_data = residual[3:0];
    end else if (write_r_high) begin
      ram_write = 1'b1;
      ram_address[1:0] = 2'd1;
      ram_write_data = residual[7:4];
    end else if (write_p_low) begin
      ram_write = 1'b1;
      ram_address[1:0] = 2'd2;
      ram_write_data = direction_next[3:0];
    end else if (write_p_high) begin
      ram_write = 1'b1;
      ram_address[1:0] = 2'd3;
      ram_write_data = direction_next[7:4];
    end else begin
      ram_enable = 1'b0;
    end
  end

  cgeq_sram_256x128 u_residual_ram (
    .clk          (unit_clk),
    .scan_en      (scan_en),
    .chip_enable  (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  // Low half of the old residual
  logic [3:0][31:0] residual_low;
  logic             residual_low_clk;

  cgeq_clock_gate u_residual_low_gate (
    .clk         (unit_clk),
    .enable      ((take_r_low & !hold) | rst),
    .test_enable (scan_en),
    .gated_clk   (residual_low_clk)
  );

  always_ff @(posedge residual_low_clk) begin
    residual_low <= ram_read_data;
  end

  // Reciprocal of sigma, and of rho while the other half is in the lanes
  logic [35:0] rho_new;
  logic [15:0] reciprocal_mantissa;
  logic [5:0]  reciprocal_shift;

  // Take sigma at its check and the new rho at its normalize step, the only values whose reciprocal is used
  logic reciprocal_valid;

  assign reciprocal_valid = sigma_check | normalize_length;

  cgeq_reciprocal #(
    .GATED (1'b1)
  ) u_reciprocal (
    .clk      (unit_clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .valid    (reciprocal_valid),
    .value    (sigma_check ? lane_sigma : rho_new),
    .mantissa (reciprocal_mantissa),
    .shift    (reciprocal_shift)
  );

  // Saved reciprocal of rho, mantissa and length of rho, exponent of the direction
  logic [1:0][15:0] rho_reciprocal_mantissa;
  logic [1:0][5:0]  rho_reciprocal_shift;
  logic [1:0][15:0] rho_mantissa;
  logic [1:0][4:0]  exponent;
  logic [15:0]      normalized_mantissa;
  logic [5:0]       normalized_length;
  logic [4:0]       direction_exponent;
  logic [4:0]       direction_exponent_next;

  for (genvar h = 0; h < 2; h++) begin : g_half_state
    logic       reciprocal_clk;
    logic       rho_clk;
    logic       exponent_clk;
    logic [15:0] reciprocal_mantissa_value;
    logic [5:0]  reciprocal_shift_value;
    logic [15:0] rho_mantissa_value;
    logic [5:0]  rho_length_value;
    logic [4:0]  exponent_value;

    cgeq_clock_gate u_reciprocal_gate (
      .clk         (unit_clk),
      .enable      ((rho_reciprocal_take & (recurrence_half == 1'(h))) | rst),
      .test_enable (scan_en),
      .gated_clk   (reciprocal_clk)
    );

    cgeq_clock_gate u_rho_gate (
      .clk         (unit_clk),
      .enable      ((rho_take & (recurrence_half == 1'(h))) | rst),
      .test_enable (scan_en),
      .gated_clk   (rho_clk)
    );

    cgeq_clock_gate u_exponent_gate (
      .clk         (unit_clk),
      .enable      ((exponent_take & (recurrence_half == 1'(h))) | rst),
      .test_enable (scan_en),
      .gated_clk   (exponent_clk)
    );

    always_ff @(posedge reciprocal_clk) begin
      reciprocal_mantissa_value <= reciprocal_mantissa;
      reciprocal_shift_value <= reciprocal_shift;
    end

    always_ff @(posedge rho_clk) begin
      rho_mantissa_value <= normalized_mantissa;
      rho_length_value <= normalized_length;
    end

    always_ff @(posedge exponent_clk) begin
      exponent_value <= direction_exponent_next;
    end

    assign rho_reciprocal_mantissa[h] = reciprocal_mantissa_value;
    assign rho_reciprocal_shift[h] = reciprocal_shift_value;
    assign rho_mantissa[h] = rho_mantissa_value;
    assign rho_length[h] = rho_length_value;
    assign exponent[h] = exponent_value;
  end

  // Step size product: alpha from rho and 1/sigma, beta from the new rho and 1/rho
  logic [23:0]       step_low;
  logic [23:0]       step_high;
  logic signed [7:0] step_exponent;
  logic signed [7:0] alpha_exponent;
  logic              step_partial_clk;
  logic [15:0]       step_left;
  logic [15:0]       step_right;
  logic [15:0]       step_mantissa;

  assign step_left = beta_partial ? normalized_mantissa : rho_mantissa[recurrence_half];
  assign step_right = beta_partial ? rho_reciprocal_mantissa[recurrence_half] : reciprocal_mantissa;
  assign step_mantissa = 16'(({8'd0, step_low} + {step_high, 8'd0}) >> 16);

  cgeq_clock_gate u_step_partial_gate (
    .clk         (unit_clk),
    .enable      (alpha_partial | beta_partial | rst),
    .test_enable (scan_en),
    .gated_clk   (step_partial_clk)
  );

  always_ff @(posedge step_partial_clk) begin
    step_low <= step_left * step_right[7:0];
    step_high <= step_left * step_right[15:8];
    if (beta_partial)
      step_exponent <= $signed({2'b0, normalized_length}) - $signed({2'b0, rho_reciprocal_shift[recurrence_half]})
                       - 8'($signed(exponent[recurrence_half]));
    else
      step_exponent <= $signed({2'b0, rho_length[recurrence_half]}) + 8'($signed(exponent[recurrence_half]))
                       - $signed({2'b0, reciprocal_shift});
  end

  // Operands of the update multipliers: mantissa, exponent and square mode
  logic [15:0]       update_mantissa;
  logic signed [7:0] update_exponent;
  logic [15:0]       alpha_mantissa;
  logic              update_square;
  logic              operand_clk;
  logic              alpha_clk;

  cgeq_clock_gate u_operand_gate (
    .clk         (unit_clk),
    .enable      (alpha_take | beta_take | direction_partial | rst),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  cgeq_clock_gate u_alpha_gate (
    .clk         (unit_clk),
    .enable      (alpha_take | rst),
    .test_enable (scan_en),
    .gated_clk   (alpha_clk)
  );

  always_ff @(posedge alpha_clk) begin
    alpha_mantissa <= hold ? 16'd0 : step_mantissa;
    alpha_exponent <= step_exponent;
  end

  always_ff @(posedge operand_clk) begin
    if (direction_partial) begin
      update_mantissa <= alpha_mantissa;
      update_exponent <= alpha_exponent;
    end else begin
      update_mantissa <= (alpha_take & hold) ? 16'd0 : step_mantissa;
      update_exponent <= step_exponent;
    end
  end

  always_ff @(posedge unit_clk) begin
    update_square <= residual_update | first_residual;
  end

  // Update operands: q, then the new residual for its squares, then the old direction
  logic [7:0][31:0] operand;
  logic [7:0]       operand_take;
  logic [7:0][31:0] operand_next;
  logic [7:0][31:0] update_result;

  always_comb begin
    for (int u = 0; u < USERS; u++) begin
      if (q_last)
        operand_next[u] = (u == 7) ? lane_q : q_buffer[u];
      else if (take_p_low | take_p_high)
        operand_next[u] = ram_read_data[32 * (u % 4) +: 32];
      else
        operand_next[u] = update_result[u];
      operand_take[u] = (q_last | first_residual | residual_update
                         | (take_p_low & (u < 4) & !hold) | (take_p_high & (u >= 4) & !hold))
                        & mask[recurrence_half][u];
    end
  end

  for (genvar u = 0; u < USERS; u++) begin : g_operand
    logic        operand_user_clk;
    logic [31:0] operand_value;

    logic enable;

    assign enable = operand_take[u];

    cgeq_clock_gate u_operand_user_gate (
      .clk         (user_clk[u]),
      .enable      (enable | rst),
      .test_enable (scan_en),
      .gated_clk   (operand_user_clk)
    );

    always_ff @(posedge operand_user_clk) begin
      operand_value <= operand_next[u];
    end

    assign operand[u] = operand_value;
  end

  // Update multipliers, one for each component
  logic              update_partial;
  logic              update_scaled;
  logic [5:0]        right_shift;
  logic              round_down;
  logic signed [24:0] partial_low [16];
  logic signed [24:0] partial_high [16];
  logic [19:0]       scaled [16];
  logic [15:0]       scaled_big;
  logic [15:0]       scaled_negative;
  logic              shift_clk;

  assign update_partial = residual_partial | square_partial | direction_partial | solution_partial;
  assign update_scaled = (residual_partial | direction_partial | solution_partial);
  assign round_down = update_exponent < 8'sd0;

  cgeq_clock_gate u_shift_gate (
    .clk         (unit_clk),
    .enable      (update_scaled | rst),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (update_exponent > 8'sd18)
      right_shift <= 6'd0;
    else if (update_exponent < -8'sd40)
      right_shift <= 6'd58;
    else
      right_shift <= 6'(8'sd18 - update_exponent);
  end

  logic update_scaled_pending;

  always_ff @(posedge unit_clk) begin
    if (rst)
      update_scaled_pending <= 1'b0;
    else
      update_scaled_pending <= update_scaled;
  end

  for (genvar u = 0; u < USERS; u++) begin : g_update_user
    logic       partial_clk;
    logic       scaled_clk;
    logic       partial_enable;
    logic       scaled_enable;
    logic       user_active;
    logic [15:0] user_mantissa;
    logic       user_square;
    logic       user_round_down;
    logic [5:0] user_right_shift;

    // Hold an inactive user's multiplier inputs at zero, so that it does not follow the shared step size
    assign user_active = mask[recurrence_half][u];
    assign user_mantissa = user_active ? update_mantissa : 16'd0;
    assign user_square = user_active & update_square;
    assign user_round_down = user_active & round_down;
    assign user_right_shift = user_active ? right_shift : 6'd0;

    assign partial_enable = update_partial & mask[recurrence_half][u];
    assign scaled_enable = update_scaled_pending & mask[recurrence_half][u];

    cgeq_clock_gate u_partial_gate (
      .clk         (user_clk[u]),
      .enable      (partial_enable | rst),
      .test_enable (scan_en),
      .gated_clk   (partial_clk)
    );

    cgeq_clock_gate u_scaled_gate (
      .clk         (user_clk[u]),
      .enable      (scaled_enable | rst),
      .test_enable (scan_en),
      .gated_clk   (scaled_clk)
    );

    for (genvar part = 0; part < 2; part++) begin : g_part
      cgeq_update_multiplier u_multiplier (
        .partial_clk     (partial_clk),
        .scaled_clk      (scaled_clk),
        .operand         (operand[u][16 * part +: 16]),
        .mantissa        (user_mantissa),
        .square          (user_square),
        .round_down      (user_round_down),
        .right_shift     (user_right_shift),
        .partial_low     (partial_low[2 * u + part]),
        .partial_high    (partial_high[2 * u + part]),
        .scaled          (scaled[2 * u + part]),
        .scaled_big      (scaled_big[2 * u + part]),
        .scaled_negative (scaled_negative[2 * u + part])
      );
    end
  end

  // Residual, direction and solution updates
  logic [7:0][31:0] base;
  logic             subtract;
  logic [1:0][7:0][31:0] solution;

  function automatic logic [15:0] update_part(input logic [15:0] base_part, input logic [19:0] step_part,
                                              input logic big, input logic negative, input logic minus);
    logic signed [20:0] half_step;
    logic signed [20:0] total;
    half_step = 21'($signed(step_part[19:1]));
    if (minus)
      total = 21'($signed(base_part)) + ~half_step + $signed({20'd0, !step_part[0]});
    else
      total = 21'($signed(base_part)) + half_step + $signed({20'd0, step_part[0]});
    if (big)
      return (negative ^ minus) ? 16'h8000 : 16'h7fff;
    else if (total > 21'sd32767)
      return 16'h7fff;
    else if (total < -21'sd32768)
      return 16'h8000;
    else
      return total[15:0];
  endfunction

  always_comb begin
    subtract = first_residual | residual_update;
    for (int u = 0; u < USERS; u++) begin
      if (first_residual)
        base[u] = pending_b[recurrence_half][u];
      else if (residual_update)
        base[u] = {ram_read_data[32 * (u % 4) + 16 +: 16], ram_read_data[32 * (u % 4) +: 16]};
      else if (direction_update)
        base[u] = residual[u];
      else
        base[u] = solution[recurrence_half][u];
      if (residual_update && u < 4)
        base[u] = residual_low[u];

      // Hold an inactive user's update inputs at zero, so that its adders don't follow the shared selects
      if (!mask[recurrence_half][u])
        base[u] = 32'd0;
      for (int part = 0; part < 2; part++) begin
        if (first_residual)
          update_result[u][16 * part +: 16] = update_part(base[u][16 * part +: 16],
                                                          {{3{operand[u][16 * part + 15]}}, operand[u][16 * part +: 16],
                                                           1'b0},
                                                          1'b0, 1'b0, 1'b1);
        else
          update_result[u][16 * part +: 16] = update_part(base[u][16 * part +: 16], scaled[2 * u + part],
                                                          scaled_big[2 * u + part], scaled_negative[2 * u + part],
                                                          subtract);
      end
    end
  end

  // New residual
  for (genvar u = 0; u < USERS; u++) begin : g_residual
    logic        residual_clk;
    logic [31:0] residual_value;

    logic enable;

    assign enable = (first_residual | residual_update) & mask[recurrence_half][u];

    cgeq_clock_gate u_residual_gate (
      .clk         (user_clk[u]),
      .enable      (enable | rst),
      .test_enable (scan_en),
      .gated_clk   (residual_clk)
    );

    always_ff @(posedge residual_clk) begin
      residual_value <= update_result[u];
    end

    assign residual[u] = residual_value;
  end

  // New direction, unscaled
  logic [7:0][31:0] direction_new;

  for (genvar u = 0; u < USERS; u++) begin : g_direction
    logic        direction_clk;
    logic [31:0] direction_value;

    logic enable;

    assign enable = (first_square | direction_update) & mask[recurrence_half][u];

    cgeq_clock_gate u_direction_gate (
      .clk         (user_clk[u]),
      .enable      (enable | rst),
      .test_enable (scan_en),
      .gated_clk   (direction_clk)
    );

    always_ff @(posedge direction_clk) begin
      direction_value <= first_square ? residual[u] : update_result[u];
    end

    assign direction_new[u] = direction_value;
  end

  assign direction_next = direction_scaled;

  // Solutions of both halves
  logic [7:0][31:0] result_value;

  for (genvar h = 0; h < 2; h++) begin : g_solution_half
    for (genvar u = 0; u < USERS; u++) begin : g_solution_user
      logic        solution_clk;
      logic        solution_load;
      logic        solution_step;
      logic [31:0] solution_value;

      assign solution_load = (h == 0) ? pair_start : second_take;
      assign solution_step = solution_update & !last[h] & (recurrence_half == 1'(h)) & mask[h][u];

      logic enable;

      assign enable = solution_load | solution_step;

      cgeq_clock_gate u_solution_gate (
        .clk         (user_clk[u]),
        .enable      (enable | rst),
        .test_enable (scan_en),
        .gated_clk   (solution_clk)
      );

      always_ff @(posedge solution_clk) begin
        if (solution_load)
          solution_value <= (h == 0) ? pair_z0[0][u] : pending_z0[u];
        else
          solution_value <= update_result[u];
      end

      assign solution[h][u] = solution_value;
    end
  end

  always_comb begin
    for (int u = 0; u < USERS; u++)
      result_value[u] = mask[recurrence_half][u] ? update_result[u] : 32'd0;
  end

  // Squares of the new residual, summed for rho
  logic [7:0][31:0] square;
  logic             square_clk;
  logic             rho_new_clk;

  cgeq_clock_gate u_square_gate (
    .clk         (unit_clk),
    .enable      (square_sum | rst),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  cgeq_clock_gate u_rho_new_gate (
    .clk         (unit_clk),
    .enable      (rho_sum | rst),
    .test_enable (scan_en),
    .gated_clk   (rho_new_clk)
  );

  always_ff @(posedge square_clk) begin
    for (int u = 0; u < USERS; u++) begin
      if (mask[recurrence_half][u])
        square[u] <= 32'(33'(partial_low[2 * u]) + (33'(partial_high[2 * u]) <<< 8)
                         + 33'(partial_low[2 * u + 1]) + (33'(partial_high[2 * u + 1]) <<< 8));
      else
        square[u] <= 32'd0;
    end
  end

  always_ff @(posedge rho_new_clk) begin
    rho_new <= 36'(square[0]) + 36'(square[1]) + 36'(square[2]) + 36'(square[3])
               + 36'(square[4]) + 36'(square[5]) + 36'(square[6]) + 36'(square[7]);
  end

  // Normalize the new rho: bit length, then the top 16 bits
  logic [35:0] normalize_value;
  logic [5:0]  normalize_length_next;
  logic [5:0]  normalize_bits;
  logic        normalize_clk;
  logic        mantissa_clk;

  always_comb begin
    normalize_length_next = 6'd0;
    for (int i = 0; i < 36; i++)
      if (rho_new[i])
        normalize_length_next = 6'(i + 1);
  end

  cgeq_clock_gate u_normalize_gate (
    .clk         (unit_clk),
    .enable      (normalize_length | rst),
    .test_enable (scan_en),
    .gated_clk   (normalize_clk)
  );

  cgeq_clock_gate u_mantissa_gate (
    .clk         (unit_clk),
    .enable      (normalize_mantissa | rst),
    .test_enable (scan_en),
    .gated_clk   (mantissa_clk)
  );

  always_ff @(posedge normalize_clk) begin
    normalize_value <= rho_new;
    normalize_bits <= normalize_length_next;
  end

  always_ff @(posedge mantissa_clk) begin
    normalized_mantissa <= 16'((normalize_value << (6'd36 - normalize_bits)) >> 20);
    normalized_length <= normalize_bits;
  end

  // Direction exponent: leading sign bits over every active component
  logic [14:0] sign_bits;
  logic [3:0]  leading;
  logic        exponent_register_clk;

  always_comb begin
    sign_bits = 15'd0;
    for (int u = 0; u < USERS; u++)
      for (int part = 0; part < 2; part++)
        if (mask[recurrence_half][u])
          sign_bits = sign_bits | (direction_new[u][16 * part +: 15] ^ {15{direction_new[u][16 * part + 15]}});
    leading = 4'd15;
    for (int i = 0; i < 15; i++)
      if (sign_bits[i])
        leading = 4'(14 - i);
    direction_exponent_next = 5'({1'b0, leading}) - 5'd4;
  end

  cgeq_clock_gate u_exponent_register_gate (
    .clk         (unit_clk),
    .enable      (exponent_take | rst),
    .test_enable (scan_en),
    .gated_clk   (exponent_register_clk)
  );

  always_ff @(posedge exponent_register_clk) begin
    direction_exponent <= direction_exponent_next;
  end

  // Scale the direction: shift up, or round down by up to four bits

  always_comb begin
    for (int u = 0; u < USERS; u++) begin
      for (int part = 0; part < 2; part++) begin
        logic signed [15:0] value;
        logic signed [16:0] rounded;
        value = direction_new[u][16 * part +: 16];
        rounded = 17'(value) + 17'sd1;
        if (!direction_exponent[4])
          direction_scaled[u][16 * part +: 16] = value <<< direction_exponent[3:0];
        else begin
          case (direction_exponent)
            -5'sd1: rounded = 17'(value) + (value < 0 ? 17'sd0 : 17'sd1);
            -5'sd2: rounded = 17'(value) + (value < 0 ? 17'sd1 : 17'sd2);
            -5'sd3: rounded = 17'(value) + (value < 0 ? 17'sd3 : 17'sd4);
            default: rounded = 17'(value) + (value < 0 ? 17'sd7 : 17'sd8);
          endcase
          direction_scaled[u][16 * part +: 16] = 16'(rounded >>> (5'd0 - direction_exponent));
        end
      end
    end
  end

  // Direction link into the lanes: the warm start for product 0, the scaled direction after that
  logic [1:0][31:0] link_pair;
  logic [1:0]       first_word;
  logic [1:0]       second_word;

  assign first_word = 2'(first_link - 3'd1);
  assign second_word = 2'(step[0] - 6'(STEP_SECOND_LINK));

  always_comb begin
    if (first_link != 3'd0) begin
      link_pair = solution[0][2 * first_word +: 2];
    end else if ((step_now[0][STEP_SECOND_LINK] & first[0]) | (step_now[0][STEP_SECOND_LINK + 1] & first[0])
                 | (step_now[0][STEP_SECOND_LINK + 2] & first[0]) | (step_now[0][STEP_SECOND_LINK + 3] & first[0])) begin
      link_pair = pending_z0[2 * second_word +: 2];
    end else begin
      for (int i = 0; i < 2; i++)
        for (int part = 0; part < 2; part++)
          link_pair[i][16 * part +: 16] = direction_scaled[2 * link_word + i][16 * part +: 16];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst)
      first_link <= 3'd0;
    else if (pair_start)
      first_link <= 3'd1;
    else if (first_link == 3'd4)
      first_link <= 3'd0;
    else if (first_link != 3'd0)
      first_link <= first_link + 3'd1;
  end

  // Register the link, so that the scaling and the wires to the lanes take a cycle of their own
  logic link_write;
  logic link_register_clk;

  assign link_write = (first_link != 3'd0) | link_update
                      | (step_now[0][STEP_SECOND_LINK] & first[0]) | (step_now[0][STEP_SECOND_LINK + 1] & first[0])
                      | (step_now[0][STEP_SECOND_LINK + 2] & first[0]) | (step_now[0][STEP_SECOND_LINK + 3] & first[0]);

  cgeq_clock_gate u_link_gate (
    .clk         (unit_clk),
    .enable      (link_write | rst),
    .test_enable (scan_en),
    .gated_clk   (link_register_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (rst)
      direction_write <= 1'b0;
    else
      direction_write <= link_write;
  end

  always_ff @(posedge link_register_clk) begin
    direction_half <= (first_link != 3'd0) ? 1'b0 : link_update ? recurrence_half : 1'b1;
    direction_word <= (first_link != 3'd0) ? first_word : link_update ? link_word : second_word;
    direction_pair <= link_pair;
  end

  // Results
  logic result_clk;

  cgeq_clock_gate u_result_gate (
    .clk         (unit_clk),
    .enable      (result_take | rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_z <= result_value;
    result_id <= id[recurrence_half];
    result_mask <= mask[recurrence_half];
  end

  always_ff @(posedge unit_clk) begin
    if (rst)
      result_valid <= 1'b0;
    else
      result_valid <= result_take;
  end

  assign result_load = result_take;
  assign result_load_half = recurrence_half;

  // Arm the gating checks at a reset
  // A random start state can hold any value before the reset arrives, so the checks wait for two edges in reset.
  // A shift opens every gate and leaves chain data in the control registers, so the checks stay off until the next
  // reset.
  logic check_reset_before = 1'b0;
  logic check_armed = 1'b0;

  always_ff @(posedge unit_clk) begin
    check_reset_before <= rst;
    check_armed <= !scan_en && (check_armed || (rst && check_reset_before));
  end

  // Check each user gate against the masks of both subcarriers and the warm-start loads
  logic       warm_start_load;
  logic [7:0] user_enable;

  assign warm_start_load = pair_start | second_take;

  for (genvar u = 0; u < USERS; u++) begin : g_user_check
    logic         selected;
    logic [7:0]   child_enable;
    logic [335:0] user_registers;
    logic [335:0] registers_before;
    logic         closed_before;

    assign user_enable[u] = g_user_gate[u].enable;
    assign selected = mask[0][u] | mask[1][u];
    assign child_enable[0] = g_operand[u].enable;
    assign child_enable[1] = g_update_user[u].partial_enable;
    assign child_enable[2] = g_update_user[u].scaled_enable;
    assign child_enable[3] = g_residual[u].enable;
    assign child_enable[4] = g_direction[u].enable;
    assign child_enable[5] = g_solution_half[0].g_solution_user[u].enable;
    assign child_enable[6] = g_solution_half[1].g_solution_user[u].enable;
    assign user_registers[303:0] = {operand[u], partial_low[2 * u], partial_low[2 * u + 1], partial_high[2 * u],
                                    partial_high[2 * u + 1], scaled[2 * u], scaled[2 * u + 1], scaled_big[2 * u +: 2],
                                    scaled_negative[2 * u +: 2], residual[u], direction_new[u], solution[0][u],
                                    solution[1][u]};

    // User 7 takes its q straight from the lanes
    if (u < 7) begin : g_entry
      assign child_enable[7] = g_q_buffer[u].enable;
      assign user_registers[335:304] = q_buffer[u];
    end else begin : g_no_entry
      assign child_enable[7] = 1'b0;
      assign user_registers[335:304] = 32'd0;
    end

    always_ff @(posedge unit_clk) begin
      closed_before <= check_armed & !rst & !scan_en & !user_enable[u];
      registers_before <= user_registers;
      if (check_armed && !rst && !scan_en) begin
        assert (user_enable[u] == (selected | warm_start_load))
          else $error("user %0d: gate enable %b with masks %02h and %02h and warm-start load %b", u, user_enable[u],
                      mask[0], mask[1], warm_start_load);
        assert ((child_enable & ~{8{user_enable[u]}}) == 8'd0)
          else $error("user %0d: enables %b open below the closed user gate", u, child_enable);
      end
      if (check_armed && !rst && closed_before)
        assert (user_registers === registers_before)
          else $error("user %0d: a register changed while the user gate was closed", u);
    end
  end

  // Label the subcarrier in each half with its batch, counted from reset
  logic            batch_first_pair;
  logic            batch_slot;
  logic [7:0]      batch_count;
  logic [1:0][7:0] slot_batch;
  logic [1:0][7:0] slot_mask;
  logic [1:0]      half_known;
  logic [1:0]      half_slot;
  logic [1:0][7:0] half_batch;
  logic            pending_slot;
  logic [7:0]      pending_batch;
  logic            batch_alone;
  logic            alone_slot;

  assign batch_slot = pair_id[6];
  assign batch_first_pair = pair_start & (pair_id[8:7] == 2'd0) & (pair_id[5:1] == 5'd0);
  assign batch_alone = (half_known == 2'b11) & (half_batch[0] == half_batch[1]);
  assign alone_slot = half_slot[0];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      batch_count <= 8'd0;
      half_known <= 2'b00;
    end else begin
      if (pair_start) begin
        half_known[0] <= 1'b1;
        half_slot[0] <= batch_slot;
        half_batch[0] <= batch_first_pair ? batch_count : slot_batch[batch_slot];
        pending_slot <= batch_slot;
        pending_batch <= batch_first_pair ? batch_count : slot_batch[batch_slot];
      end
      if (second_take) begin
        half_known[1] <= half_known[0];
        half_slot[1] <= pending_slot;
        half_batch[1] <= pending_batch;
      end
      if (batch_first_pair) begin
        batch_count <= batch_count + 8'd1;
        slot_batch[batch_slot] <= batch_count;
        slot_mask[batch_slot] <= pair_mask;
      end
    end
  end

  // Count the open user gates in the cycles in which both halves hold one batch, leaving out warm-start loads
  logic [1:0][19:0]      batch_cycles;
  logic [1:0][7:0][19:0] open_cycles;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      batch_cycles <= '0;
      open_cycles <= '0;
    end else begin
      if (batch_alone) begin
        batch_cycles[alone_slot] <= batch_cycles[alone_slot] + 20'd1;
        for (int u = 0; u < USERS; u++)
          if (user_enable[u] && !warm_start_load)
            open_cycles[alone_slot][u] <= open_cycles[alone_slot][u] + 20'd1;
      end
      if (batch_first_pair) begin
        batch_cycles[batch_slot] <= 20'd0;
        open_cycles[batch_slot] <= '0;
      end
    end
  end

  // Check the masks within a batch, and the counts at its last result
  logic       batch_done;
  logic       done_slot;
  logic [7:0] outside_open;
  logic [7:0] inside_closed;

  assign batch_done = result_valid & result_id[0] & result_id[9] & result_id[10];
  assign done_slot = result_id[6];

  always_comb begin
    for (int u = 0; u < USERS; u++) begin
      outside_open[u] = !slot_mask[done_slot][u] && open_cycles[done_slot][u] != 20'd0;
      inside_closed[u] = slot_mask[done_slot][u] && open_cycles[done_slot][u] == 20'd0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (check_armed && !rst && !scan_en) begin
      if (pair_start && !batch_first_pair)
        assert (pair_mask == slot_mask[batch_slot])
          else $error("pair of slot %0d has mask %02h inside a batch of mask %02h", batch_slot, pair_mask,
                      slot_mask[batch_slot]);
      if (batch_alone)
        assert (mask[0] == slot_mask[alone_slot] && mask[1] == slot_mask[alone_slot])
          else $error("masks %02h and %02h in a cycle of batch %0d, whose mask is %02h", mask[0], mask[1],
                      half_batch[0], slot_mask[alone_slot]);
      if (batch_done) begin
        assert (outside_open == 8'd0)
          $info("batch %0d, slot %0d, mask %02h: user gates 0 to 7 open %0d %0d %0d %0d %0d %0d %0d %0d of %0d cycles",
                slot_batch[done_slot], done_slot, slot_mask[done_slot], open_cycles[done_slot][0],
                open_cycles[done_slot][1], open_cycles[done_slot][2], open_cycles[done_slot][3],
                open_cycles[done_slot][4], open_cycles[done_slot][5], open_cycles[done_slot][6],
                open_cycles[done_slot][7], batch_cycles[done_slot]);
        else
          $error("batch %0d in slot %0d, mask %02h: gates of users %b outside the mask opened", slot_batch[done_slot],
                 done_slot, slot_mask[done_slot], outside_open);
        assert (inside_closed == 8'd0 && batch_cycles[done_slot] != 20'd0)
          else $error("batch %0d in slot %0d, mask %02h: gates of users %b in the mask never opened in %0d cycles",
                      slot_batch[done_slot], done_slot, slot_mask[done_slot], inside_closed, batch_cycles[done_slot]);
      end
    end
  end

  // Check that the reciprocal is taken from a value that entered it six cycles before
  logic [RECIPROCAL_LATENCY-1:0] reciprocal_history;

  always_ff @(posedge unit_clk) begin
    if (rst)
      reciprocal_history <= '0;
    else
      reciprocal_history <= {reciprocal_history[RECIPROCAL_LATENCY-2:0], reciprocal_valid};
    if (check_armed && !rst && !scan_en && (alpha_partial || rho_reciprocal_take))
      assert (reciprocal_history[RECIPROCAL_LATENCY-1])
        else $error("reciprocal taken %0d cycles after no valid value", RECIPROCAL_LATENCY);
  end

endmodule
