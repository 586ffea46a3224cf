// Prior unit

module cgeq_prior (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_next,
  input  logic                  scan_en,

  input  logic [63:0]           prior_tdata,
  input  logic                  prior_tvalid,
  input  logic                  prior_tlast,
  output logic                  prior_tready,

  input  logic [1:0]            slot_running,
  input  logic [1:0]            slot_waiting,
  input  logic [1:0][7:0]       slot_tag,
  input  logic [1:0][1:0]       slot_pass,
  input  logic [1:0][2:0]       slot_rbs,
  input  logic [1:0][15:0]      slot_n0,
  input  logic [1:0][7:0]       slot_mask,

  output logic [1:0]            priors_complete,
  output logic [1:0]            prior_abort,
  output logic                  prior_drop,

  input  logic                  prefetch_request,
  input  logic                  prefetch_slot,
  input  logic [4:0]            prefetch_pair,
  input  logic [1:0]            prefetch_pass,
  output logic                  operands_valid,
  input  logic                  pair_start,
  output logic [1:0][7:0][31:0] pair_b,
  output logic [1:0][7:0][15:0] pair_d,
  output logic [1:0][7:0][31:0] pair_z0,

  output logic                  mf_read_enable,
  output logic [7:0]            mf_read_address,
  input  logic [127:0]          mf_read_data,
  output logic                  warm_read_enable,
  input  logic                  warm_read_grant,
  output logic [7:0]            warm_read_address,
  input  logic [127:0]          warm_read_data
);

  typedef enum logic [1:0] {
    HEADER  = 2'd0,
    DATA    = 2'd1,
    DISCARD = 2'd2
  } parse_state_t;

  localparam logic [3:0] TYPE_PRIOR = 4'h4;

  logic             unit_clk;
  logic             unit_busy;

  // Stream side
  logic             head_valid;
  logic [63:0]      head_data;
  logic             head_last;
  logic             head_pop;
  logic             stall;
  parse_state_t     state;
  logic             packet_slot;
  logic             packet_current;
  logic             packet_aborts;
  logic [1:0]       beat_in_subcarrier;
  logic [5:0]       subcarrier;
  logic [5:0]       last_subcarrier;
  logic             last_beat_expected;
  logic [7:0]       head_tag;
  logic [1:0]       head_pass;
  logic [1:0]       slot_settling;
  logic [1:0]       take;
  logic [1:0]       hold;
  logic             header_take;
  logic             header_slot;
  logic             header_hold;
  logic             drop_now;
  logic             abort_now;
  logic             complete_now;
  logic             write_now;
  logic             means_low_clk;
  logic [63:0]      means_low;
  logic             prior_write_enable;
  logic             prior_write_clk;
  logic [7:0]       prior_write_address;
  logic [127:0]     prior_write_data;

  // Priors macro
  logic             prior_read_enable;
  logic [7:0]       read_address;
  logic [127:0]     prior_read_data;

  // Prefetch
  logic             fetch_active;
  logic             fetch_first_pass;
  logic [7:2]       fetch_base;
  logic [15:0]      fetch_n0;
  logic [7:0]       fetch_mask;
  logic [2:0]       read_index;
  logic [2:0]       warm_index;
  logic [1:0]       read_land_valid;
  logic [1:0][1:0]  read_land_index;
  logic [1:0]       warm_land_valid;
  logic [1:0][1:0]  warm_land_index;
  logic [2:0]       read_landed;
  logic [2:0]       warm_landed;
  logic             clear_z0;
  logic [1:0][127:0] means;
  logic [1:0][63:0]  variances;
  logic [1:0][1:0]   stage_clk;

  // Prior terms pipeline
  logic             compute_clk;
  logic             compute_busy;
  logic [4:0]       issue_index;
  logic             issue_now;
  logic [7:0]       stage_valid;
  logic [7:0][3:0]  stage_user;
  logic [7:0]       stage_active;
  logic [7:0]       s0_variance;
  logic [7:0]       s0_mean_re;
  logic [7:0]       s0_mean_im;
  logic [15:0]      s1_reciprocal;
  logic [1:0][7:0]  s1_mean;
  logic [23:0]      s2_partial_low;
  logic [23:0]      s2_partial_high;
  logic [1:0][7:0]  s2_mean;
  logic [31:0]      s3_product;
  logic [1:0][7:0]  s3_mean;
  logic [23:0]      s4_rounded;
  logic [14:0]      s4_d;
  logic [1:0][7:0]  s4_mean;
  logic [1:0][18:0] s5_partial_low;
  logic [1:0][18:0] s5_partial_high;
  logic [14:0]      s5_d;
  logic [1:0][22:0] s6_product;
  logic [14:0]      s6_d;
  logic [1:0][22:0] s6_rounding;
  logic [1:0][15:0] s7_term;
  logic [1:0][15:0] s7_y;
  logic [14:0]      s7_d;
  logic [1:0][16:0] s8_sum;
  logic [1:0][15:0] s8_b;
  logic             compute_done;
  logic             z0_done;

  logic [255:0][15:0] reciprocal_table;

  // Input skid buffer
  cgeq_skid_buffer #(
    .WIDTH (65)
  ) u_skid (
    .clk       (clk),
    .rst       (rst),
    .rst_next  (rst_next),
    .scan_en   (scan_en),
    .in_valid  (prior_tvalid),
    .in_data   ({prior_tlast, prior_tdata}),
    .in_ready  (prior_tready),
    .out_valid (head_valid),
    .out_data  ({head_last, head_data}),
    .out_ready (head_pop)
  );

  // Unit gate
  assign unit_busy = rst | head_valid | (state != HEADER) | prior_write_enable | (priors_complete != 2'b00)
                   | (prior_abort != 2'b00) | prior_drop | prefetch_request | fetch_active | pair_start;

  cgeq_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Header matching
  // A slot whose priors have just completed or aborted still reads as waiting
  // for a cycle, so a second header for it must not be taken then.
  assign head_tag      = head_data[55:48];
  assign head_pass     = head_data[47:46];
  assign slot_settling = priors_complete | prior_abort;

  for (genvar s = 0; s < 2; s++) begin : g_match
    assign take[s] = slot_waiting[s] & ~slot_settling[s] & (slot_tag[s] == head_tag) & (slot_pass[s] == head_pass);
    assign hold[s] = (slot_running[s] | slot_settling[s]) & (slot_tag[s] == head_tag)
                   & (slot_pass[s] + 2'd1 == head_pass);
  end

  assign header_take = (head_data[63:60] == TYPE_PRIOR) & (take != 2'b00);
  assign header_slot = ~take[0];
  assign header_hold = (head_data[63:60] == TYPE_PRIOR) & (take == 2'b00) & (hold != 2'b00);

  // Packet length
  assign last_beat_expected = (subcarrier == last_subcarrier) & (beat_in_subcarrier == 2'd2);

  // A priors write that lost the macro to the prefetch holds the parser.
  assign stall    = prior_write_enable & prior_read_enable;
  assign head_pop = head_valid & ~stall & ~((state == HEADER) & header_hold);

  // Packet parser
  always_comb begin
    drop_now     = 1'b0;
    abort_now    = 1'b0;
    complete_now = 1'b0;
    write_now    = 1'b0;
    case (state)
      HEADER: begin
        drop_now  = head_last;
        abort_now = head_last & header_take;
      end
      DATA: begin
        write_now    = (beat_in_subcarrier != 2'd0);
        complete_now = head_last & last_beat_expected & packet_current;
        drop_now     = head_last & ~last_beat_expected;
        abort_now    = drop_now & packet_current;
      end
      default: begin
        drop_now  = head_last;
        abort_now = head_last & packet_aborts & packet_current;
      end
    endcase
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      state              <= HEADER;
      packet_slot        <= 1'b0;
      packet_aborts      <= 1'b0;
      beat_in_subcarrier <= 2'd0;
      subcarrier         <= 6'd0;
    end else if (head_pop) begin
      case (state)
        HEADER: begin
          packet_slot        <= header_slot;
          packet_aborts      <= 1'b0;
          beat_in_subcarrier <= 2'd0;
          subcarrier         <= 6'd0;
          if (!head_last) begin
            state <= header_take ? DATA : DISCARD;
          end
        end
        DATA: begin
          if (beat_in_subcarrier == 2'd2) begin
            beat_in_subcarrier <= 2'd0;
            subcarrier         <= subcarrier + 6'd1;
          end else begin
            beat_in_subcarrier <= beat_in_subcarrier + 2'd1;
          end
          if (head_last) begin
            state <= HEADER;
          end else if (last_beat_expected) begin
            state         <= DISCARD;
            packet_aborts <= 1'b1;
          end
        end
        default: begin
          if (head_last) begin
            state <= HEADER;
          end
        end
      endcase
    end
  end

  // A taken packet belongs to its batch only while that batch waits. Once the
  // slot aborts, the rest of the packet is still taken and written, but its
  // end neither completes nor aborts the next batch that opens in the slot.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      packet_current <= 1'b0;
    end else if (head_pop && (state == HEADER)) begin
      packet_current <= header_take;
    end else if (!slot_waiting[packet_slot]) begin
      packet_current <= 1'b0;
    end
  end

  // The length follows the batch only while the packet is current, so that a
  // batch opened in the slot afterwards cannot change it. It is loaded in the
  // cycle after the header, ahead of data beat 2, the first beat compared with it.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      last_subcarrier <= 6'd0;
    end else if (packet_current) begin
      last_subcarrier <= 6'(slot_rbs[packet_slot]) * 6'd12 - 6'd1;
    end
  end

  // Events
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      priors_complete <= 2'b00;
      prior_abort     <= 2'b00;
      prior_drop      <= 1'b0;
    end else begin
      priors_complete <= {2{head_pop & complete_now}} & (packet_slot ? 2'b10 : 2'b01);
      prior_abort     <= {2{head_pop & abort_now}} & ((state == HEADER ? header_slot : packet_slot) ? 2'b10 : 2'b01);
      prior_drop      <= head_pop & drop_now;
    end
  end

  // Priors macro writes
  // Means of four users come in one beat, so the first beat of a subcarrier
  // waits for the second and both are written as one word.
  cgeq_clock_gate u_means_low_gate (
    .clk         (unit_clk),
    .enable      (head_pop & (state == DATA) & (beat_in_subcarrier == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (means_low_clk)
  );

  always_ff @(posedge means_low_clk) begin
    means_low <= head_data;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      prior_write_enable <= 1'b0;
    end else if (head_pop && write_now) begin
      prior_write_enable <= 1'b1;
    end else if (!prior_read_enable) begin
      prior_write_enable <= 1'b0;
    end
  end

  cgeq_clock_gate u_prior_write_gate (
    .clk         (unit_clk),
    .enable      (head_pop & write_now),
    .test_enable (scan_en),
    .gated_clk   (prior_write_clk)
  );

  always_ff @(posedge prior_write_clk) begin
    prior_write_address <= (packet_slot ? 8'd96 : 8'd0) + {1'b0, subcarrier, 1'b0} + 8'(beat_in_subcarrier[1]);
    if (beat_in_subcarrier == 2'd1) begin
      prior_write_data <= {head_data, means_low};
    end else begin
      prior_write_data <= {64'd0, head_data};
    end
  end

  cgeq_sram_256x128 u_prior_ram (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (prior_read_enable | prior_write_enable),
    .write_enable (~prior_read_enable & prior_write_enable),
    .address      (prior_read_enable ? read_address : prior_write_address),
    .write_data   (prior_write_data),
    .read_data    (prior_read_data)
  );

  // Prefetch request
  always_ff @(posedge unit_clk) begin
    if (prefetch_request) begin
      fetch_first_pass <= (prefetch_pass == 2'd0);
      fetch_base       <= (prefetch_slot ? 6'd24 : 6'd0) + 6'(prefetch_pair);
      fetch_n0         <= slot_n0[prefetch_slot];
      fetch_mask       <= slot_mask[prefetch_slot];
    end
  end

  assign mf_read_address = read_address;

  // Matched-filter and priors reads
  // Both macros are read in the same cycles, words A low, A high, B low, B high.
  // The priors macro is read only after pass 0.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      fetch_active      <= 1'b0;
      read_index        <= 3'd4;
      warm_index        <= 3'd4;
      mf_read_enable    <= 1'b0;
      prior_read_enable <= 1'b0;
      warm_read_enable  <= 1'b0;
      clear_z0          <= 1'b0;
    end else begin
      clear_z0 <= prefetch_request & (prefetch_pass == 2'd0);
      if (prefetch_request) begin
        fetch_active <= 1'b1;
        read_index   <= 3'd0;
        warm_index   <= (prefetch_pass == 2'd0) ? 3'd4 : 3'd0;
      end else if (operands_valid) begin
        fetch_active <= 1'b0;
      end

      mf_read_enable    <= 1'b0;
      prior_read_enable <= 1'b0;
      if (!read_index[2] && !prefetch_request) begin
        mf_read_enable     <= 1'b1;
        prior_read_enable  <= ~fetch_first_pass;
        read_address       <= {fetch_base, read_index[1:0]};
        read_index         <= read_index + 3'd1;
      end

      if (warm_read_enable && warm_read_grant) begin
        warm_read_enable <= 1'b0;
        warm_index       <= warm_index + 3'd1;
      end else if (!warm_read_enable && !warm_index[2] && !prefetch_request) begin
        warm_read_enable  <= 1'b1;
        warm_read_address <= {fetch_base, warm_index[1:0]};
      end
    end
  end

  // Landing of read data, two cycles after the address
  always_ff @(posedge unit_clk) begin
    if (rst || prefetch_request) begin
      read_land_valid <= 2'b00;
      warm_land_valid <= 2'b00;
      read_landed     <= 3'd0;
      warm_landed     <= 3'd0;
    end else begin
      read_land_valid <= {read_land_valid[0], mf_read_enable};
      read_land_index <= {read_land_index[0], read_address[1:0]};
      warm_land_valid <= {warm_land_valid[0], warm_read_enable & warm_read_grant};
      warm_land_index <= {warm_land_index[0], warm_read_address[1:0]};
      read_landed     <= read_landed + 3'(read_land_valid[1]);
      warm_landed     <= warm_landed + 3'(warm_land_valid[1]);
    end
  end

  // Staging of means and variances
  for (genvar x = 0; x < 2; x++) begin : g_stage
    logic [127:0] means_word;
    logic [63:0]  variances_word;

    cgeq_clock_gate u_means_gate (
      .clk         (unit_clk),
      .enable      (read_land_valid[1] & ~fetch_first_pass & (read_land_index[1] == {1'(x), 1'b0})),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[x][0])
    );

    always_ff @(posedge stage_clk[x][0]) begin
      means_word <= prior_read_data;
    end

    assign means[x] = means_word;

    cgeq_clock_gate u_variances_gate (
      .clk         (unit_clk),
      .enable      (read_land_valid[1] & ~fetch_first_pass & (read_land_index[1] == {1'(x), 1'b1})),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[x][1])
    );

    always_ff @(posedge stage_clk[x][1]) begin
      variances_word <= prior_read_data[63:0];
    end

    assign variances[x] = variances_word;
  end

  // Variance reciprocal table
  assign reciprocal_table[0] = 16'hffff;

  for (genvar v = 1; v < 256; v++) begin : g_table
    assign reciprocal_table[v] = 16'((32768 + v / 2) / v);
  end

  // Prior terms, one user a cycle
  assign issue_now = (read_landed == 3'd4) & ~issue_index[4] & fetch_active;

  always_ff @(posedge unit_clk) begin
    if (rst || prefetch_request) begin
      issue_index <= 5'd0;
    end else if (issue_now) begin
      issue_index <= issue_index + 5'd1;
    end
  end

  assign compute_busy = rst | issue_now | (stage_valid != 8'd0);

  cgeq_clock_gate u_compute_gate (
    .clk         (unit_clk),
    .enable      (compute_busy),
    .test_enable (scan_en),
    .gated_clk   (compute_clk)
  );

  always_ff @(posedge compute_clk) begin
    if (rst) begin
      stage_valid <= 8'd0;
    end else begin
      stage_valid <= {stage_valid[6:0], issue_now};
    end
  end

  always_ff @(posedge compute_clk) begin
    stage_user   <= {stage_user[6:0], issue_index[3:0]};
    stage_active <= {stage_active[6:0], fetch_mask[issue_index[2:0]]};
  end

  // Stage 0: select the user, no prior in pass 0
  always_ff @(posedge compute_clk) begin
    if (fetch_first_pass) begin
      s0_variance <= 8'd128;
      s0_mean_re  <= 8'd0;
      s0_mean_im  <= 8'd0;
    end else begin
      s0_variance <= variances[issue_index[3]][8 * issue_index[2:0] +: 8];
      s0_mean_re  <= means[issue_index[3]][16 * issue_index[2:0] +: 8];
      s0_mean_im  <= means[issue_index[3]][16 * issue_index[2:0] + 8 +: 8];
    end
  end

  // Stage 1: reciprocal of the variance
  always_ff @(posedge compute_clk) begin
    s1_reciprocal <= reciprocal_table[s0_variance];
    s1_mean       <= {s0_mean_im, s0_mean_re};
  end

  // Stage 2: partial products of N0 and the reciprocal
  always_ff @(posedge compute_clk) begin
    s2_partial_low  <= fetch_n0 * s1_reciprocal[7:0];
    s2_partial_high <= fetch_n0 * s1_reciprocal[15:8];
    s2_mean         <= s1_mean;
  end

  // Stage 3: sum of the partial products
  always_ff @(posedge compute_clk) begin
    s3_product <= 32'(s2_partial_low) + {s2_partial_high, 8'd0};
    s3_mean    <= s2_mean;
  end

  // Stage 4: round and limit d
  assign s4_rounded = 24'((33'(s3_product) + 33'd128) >> 8);

  always_ff @(posedge compute_clk) begin
    if (!stage_active[3]) begin
      s4_d <= 15'd0;
    end else if (s4_rounded > 24'd32767) begin
      s4_d <= 15'h7fff;
    end else begin
      s4_d <= s4_rounded[14:0];
    end
    s4_mean <= s3_mean;
  end

  // Stages 5 and 6: d times the soft mean, split at bit 4 of the mean
  for (genvar c = 0; c < 2; c++) begin : g_mean_product
    always_ff @(posedge compute_clk) begin
      s5_partial_low[c]  <= s4_d * s4_mean[c][3:0];
      s5_partial_high[c] <= 19'($signed({1'b0, s4_d}) * $signed(s4_mean[c][7:4]));
    end

    always_ff @(posedge compute_clk) begin
      s6_product[c] <= 23'(s5_partial_low[c]) + {s5_partial_high[c], 4'd0};
    end

    // Stage 7: round half away from zero by 7 bits
    assign s6_rounding[c] = s6_product[c] + 23'd64 - 23'(s6_product[c][22]);

    always_ff @(posedge compute_clk) begin
      s7_term[c] <= 16'($signed(s6_rounding[c]) >>> 7);
      s7_y[c]    <= pair_b[stage_user[6][3]][stage_user[6][2:0]][16 * c +: 16];
    end

    // Stage 8: add y and limit
    assign s8_sum[c] = 17'($signed(s7_y[c])) + 17'($signed(s7_term[c]));

    always_comb begin
      if (!stage_active[7]) begin
        s8_b[c] = 16'd0;
      end else if ($signed(s8_sum[c]) > 17'sd32767) begin
        s8_b[c] = 16'h7fff;
      end else if ($signed(s8_sum[c]) < -17'sd32768) begin
        s8_b[c] = 16'h8000;
      end else begin
        s8_b[c] = s8_sum[c][15:0];
      end
    end
  end

  always_ff @(posedge compute_clk) begin
    s5_d <= s4_d;
    s6_d <= s5_d;
    s7_d <= s6_d;
  end

  // Operand registers
  for (genvar x = 0; x < 2; x++) begin : g_subcarrier
    for (genvar k = 0; k < 8; k++) begin : g_user
      logic        b_clk;
      logic        d_clk;
      logic [31:0] b;
      logic [14:0] d;
      logic y_load;
      logic term_write;

      assign y_load     = read_land_valid[1] & (read_land_index[1] == {1'(x), 1'(k / 4)});
      assign term_write = stage_valid[7] & (stage_user[7] == 4'(8 * x + k));

      cgeq_clock_gate u_b_gate (
        .clk         (unit_clk),
        .enable      (y_load | term_write),
        .test_enable (scan_en),
        .gated_clk   (b_clk)
      );

      always_ff @(posedge b_clk) begin
        if (term_write) begin
          b <= {s8_b[1], s8_b[0]};
        end else begin
          b <= mf_read_data[32 * (k % 4) +: 32];
        end
      end

      assign pair_b[x][k] = b;

      cgeq_clock_gate u_d_gate (
        .clk         (unit_clk),
        .enable      (term_write),
        .test_enable (scan_en),
        .gated_clk   (d_clk)
      );

      always_ff @(posedge d_clk) begin
        d <= s7_d;
      end

      assign pair_d[x][k] = {1'b0, d};
    end

    for (genvar h = 0; h < 2; h++) begin : g_z0
      logic              z0_clk;
      logic              z0_load;
      logic [3:0][31:0]  z0;

      assign z0_load = warm_land_valid[1] & (warm_land_index[1] == {1'(x), 1'(h)});

      cgeq_clock_gate u_z0_gate (
        .clk         (unit_clk),
        .enable      (z0_load | clear_z0),
        .test_enable (scan_en),
        .gated_clk   (z0_clk)
      );

      // Inactive users start from zero whatever the macro holds.
      always_ff @(posedge z0_clk) begin
        for (int u = 0; u < 4; u++) begin
          if (clear_z0 || !fetch_mask[4 * h + u]) begin
            z0[u] <= 32'd0;
          end else begin
            z0[u] <= warm_read_data[32 * u +: 32];
          end
        end
      end

      assign pair_z0[x][4 * h +: 4] = z0;
    end
  end

  // Operands ready
  assign compute_done = (issue_index == 5'd16) & (stage_valid == 8'd0);
  assign z0_done      = fetch_first_pass | (warm_landed == 3'd4);

  always_ff @(posedge unit_clk) begin
    if (rst || prefetch_request || pair_start) begin
      operands_valid <= 1'b0;
    end else if (fetch_active && compute_done && z0_done && !clear_z0) begin
      operands_valid <= 1'b1;
    end
  end

endmodule
