// Pass sequencer

module cgeq_sequencer (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             config_valid,
  input  logic             config_slot,
  input  logic [47:0]      config_word,
  input  logic [1:0]       load_complete,
  input  logic [1:0]       ingress_abort,
  input  logic             ingress_drop,
  input  logic [1:0]       priors_complete,
  input  logic [1:0]       prior_abort,
  input  logic             prior_drop,
  input  logic [1:0]       pass_written,
  input  logic [1:0]       slot_drained,
  input  logic             beat_released,

  output logic [1:0]       slot_free,
  output logic [1:0]       slot_loading,
  output logic [1:0]       slot_running,
  output logic [1:0]       slot_waiting,
  output logic [1:0][7:0]  slot_tag,
  output logic [1:0][1:0]  slot_pass,
  output logic [1:0][2:0]  slot_rbs,
  output logic [1:0][15:0] slot_n0,
  output logic [1:0][7:0]  slot_mask,
  output logic [7:0]       drop_count,

  output logic             prefetch_request,
  output logic             prefetch_slot,
  output logic [4:0]       prefetch_pair,
  output logic [1:0]       prefetch_pass,
  input  logic             operands_valid,

  input  logic             pair_ready,
  output logic             pair_start,
  output logic             pair_slot,
  output logic [1:0]       pair_rb,
  output logic [2:0]       pair_iterations,
  output logic [7:0]       pair_mask,
  output logic [17:0]      pair_id,

  output logic             abort_valid,
  input  logic             abort_ready,
  output logic             abort_slot,
  output logic [1:0]       abort_pass,
  output logic [1:0]       abort_cause
);

  typedef enum logic [2:0] {
    FREE  = 3'd0,
    LOAD  = 3'd1,
    RUN   = 3'd2,
    WAIT  = 3'd3,
    DRAIN = 3'd4
  } slot_state_t;

  localparam logic [5:0] BUFFER_BEATS = 6'd32;
  localparam logic [5:0] PAIR_BEATS   = 6'd14;

  logic             unit_clk;
  logic             unit_busy;
  slot_state_t      state [2];
  logic [1:0][2:0]  slot_iterations;
  logic [1:0][1:0]  slot_passes;
  logic [1:0][7:0]  slot_timeout;
  logic [1:0]       timer_expired;
  logic [1:0]       abort_event;
  logic [1:0]       abort_pending;
  logic [1:0][1:0]  slot_cause;
  logic [1:0][4:0]  next_pair;
  logic [1:0][4:0]  pair_total;
  logic [1:0]       candidate;
  logic [1:0]       in_progress;
  logic             last_slot;
  logic             prefetch_busy;
  logic             pick_valid;
  logic             pick_slot;
  logic [4:0]       pick_pair;
  logic [10:1]      pair_label;
  logic [5:0]       credit;
  logic             abort_fire;
  logic [1:0]       drop_increment;
  logic [8:0]       drop_sum;

  // Unit gate
  assign unit_busy = rst | (slot_free != 2'b11) | config_valid | ingress_drop | prior_drop
                   | beat_released | (credit != BUFFER_BEATS);

  cgeq_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        config_clk;
    logic        timer_clk;
    logic        config_hit;
    logic [7:0]  tag;
    logic [15:0] n0;
    logic [7:0]  mask;
    logic [2:0]  iterations;
    logic [2:0]  rbs;
    logic [1:0]  passes;
    logic [7:0]  timeout;
    logic [9:0]  count_low;
    logic [7:0]  count_high;

    assign config_hit = config_valid & (config_slot == 1'(s)) & slot_free[s];

    // Configuration registers
    cgeq_clock_gate u_config_gate (
      .clk         (unit_clk),
      .enable      (config_hit),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
      tag        <= config_word[7:0];
      n0         <= config_word[23:8];
      mask       <= config_word[31:24];
      iterations <= config_word[34:32];
      rbs        <= config_word[37:35];
      passes     <= config_word[39:38];
      timeout    <= config_word[47:40];
    end

    assign slot_tag[s]        = tag;
    assign slot_n0[s]         = n0;
    assign slot_mask[s]       = mask;
    assign slot_iterations[s] = iterations;
    assign slot_rbs[s]        = rbs;
    assign slot_passes[s]     = passes;
    assign slot_timeout[s]    = timeout;

    // Timeout in LOAD and WAIT
    cgeq_clock_gate u_timer_gate (
      .clk         (unit_clk),
      .enable      (rst | slot_loading[s] | slot_waiting[s] | config_hit | (slot_running[s] & pass_written[s])),
      .test_enable (scan_en),
      .gated_clk   (timer_clk)
    );

    // Count kilocycles apart from cycles to keep the carry chains short
    always_ff @(posedge timer_clk) begin
      if (rst || config_hit || (state[s] == RUN)) begin
        count_low  <= 10'd0;
        count_high <= 8'd0;
      end else begin
        count_low  <= count_low + 10'd1;
        count_high <= count_high + 8'(count_low == 10'h3ff);
      end
    end

    assign timer_expired[s] = (count_high == slot_timeout[s]) & (count_low == 10'h3ff);

    assign abort_event[s] = (slot_loading[s] & (ingress_abort[s] | timer_expired[s]))
                          | (slot_waiting[s] & (prior_abort[s] | timer_expired[s]));

    // Slot state
    always_ff @(posedge unit_clk) begin
      if (rst) begin
        state[s]         <= FREE;
        slot_pass[s]     <= 2'd0;
        abort_pending[s] <= 1'b0;
      end else begin
        case (state[s])
          FREE: begin
            if (config_hit) begin
              state[s]     <= LOAD;
              slot_pass[s] <= 2'd0;
            end
          end
          LOAD: begin
            if (abort_event[s]) begin
              state[s]         <= DRAIN;
              abort_pending[s] <= 1'b1;
            end else if (load_complete[s]) begin
              state[s] <= RUN;
            end
          end
          RUN: begin
            if (pass_written[s]) begin
              if (slot_pass[s] == slot_passes[s] - 2'd1) begin
                state[s] <= DRAIN;
              end else begin
                state[s]     <= WAIT;
                slot_pass[s] <= slot_pass[s] + 2'd1;
              end
            end
          end
          WAIT: begin
            if (abort_event[s]) begin
              state[s]         <= DRAIN;
              abort_pending[s] <= 1'b1;
            end else if (priors_complete[s]) begin
              state[s] <= RUN;
            end
          end
          default: begin
            if (slot_drained[s]) begin
              state[s] <= FREE;
            end
          end
        endcase
        if (abort_fire && (abort_slot == 1'(s))) begin
          abort_pending[s] <= 1'b0;
        end
      end
    end

    // Abort cause
    // Written in every cycle of LOAD and WAIT, so it holds the cause of the abort through DRAIN. A hold
    // multiplexer on the unit clock is used because the ECO that added it adds no clock net.
    logic [1:0] cause;

    always_ff @(posedge unit_clk) begin
      if (slot_loading[s] || slot_waiting[s]) begin
        cause <= {slot_waiting[s], slot_waiting[s] ? prior_abort[s] : ingress_abort[s]};
      end
    end

    assign slot_cause[s] = cause;

    assign slot_free[s]    = (state[s] == FREE);
    assign slot_loading[s] = (state[s] == LOAD);
    assign slot_running[s] = (state[s] == RUN);
    assign slot_waiting[s] = (state[s] == WAIT);

    // Pairs of the running pass
    assign pair_total[s]  = 5'(slot_rbs[s]) * 5'd6;
    assign candidate[s]   = slot_running[s] & (next_pair[s] != pair_total[s]);
    assign in_progress[s] = (next_pair[s] != 5'd0);

    always_ff @(posedge unit_clk) begin
      if (rst || (state[s] != RUN)) begin
        next_pair[s] <= 5'd0;
      end else if (prefetch_request && (pick_slot == 1'(s))) begin
        next_pair[s] <= next_pair[s] + 5'd1;
      end
    end
  end

  // Pair choice
  // A started pass runs to its end before the other slot's pass begins.
  always_comb begin
    pick_valid = 1'b1;
    pick_slot  = last_slot;
    if (candidate[last_slot] && in_progress[last_slot]) begin
      pick_slot = last_slot;
    end else if (candidate[~last_slot]) begin
      pick_slot = ~last_slot;
    end else if (candidate[last_slot]) begin
      pick_slot = last_slot;
    end else begin
      pick_valid = 1'b0;
    end
  end

  assign pick_pair        = next_pair[pick_slot];
  assign prefetch_request = pick_valid & ~prefetch_busy & ~rst;
  assign prefetch_slot    = pick_slot;
  assign prefetch_pair    = pick_pair;
  assign prefetch_pass    = slot_pass[pick_slot];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      prefetch_busy <= 1'b0;
      last_slot     <= 1'b0;
    end else if (prefetch_request) begin
      prefetch_busy <= 1'b1;
      last_slot     <= pick_slot;
    end else if (pair_start) begin
      prefetch_busy <= 1'b0;
    end
  end

  // Pair descriptor
  // The pair's id carries the subcarrier of A (bit 0 clear), the slot, the
  // pass and two flags: last pair of the pass, and last pass of the batch.
  assign pair_id = {7'd0, pair_label, 1'b0};

  always_ff @(posedge unit_clk) begin
    if (prefetch_request) begin
      pair_slot       <= pick_slot;
      pair_iterations <= slot_iterations[pick_slot];
      pair_mask       <= slot_mask[pick_slot];
      if (pick_pair >= 5'd18) begin
        pair_rb <= 2'd3;
      end else if (pick_pair >= 5'd12) begin
        pair_rb <= 2'd2;
      end else if (pick_pair >= 5'd6) begin
        pair_rb <= 2'd1;
      end else begin
        pair_rb <= 2'd0;
      end
      pair_label[5:1] <= pick_pair;
      pair_label[6]   <= pick_slot;
      pair_label[8:7] <= slot_pass[pick_slot];
      pair_label[9]   <= (pick_pair == pair_total[pick_slot] - 5'd1);
      pair_label[10]  <= (slot_pass[pick_slot] == slot_passes[pick_slot] - 2'd1);
    end
  end

  // Output credit
  // A pair reserves all 14 beats of its results before it starts, so back
  // pressure on the output stream can only hold the schedule between pairs.
  assign abort_valid = (abort_pending != 2'b00) & (credit != 6'd0);
  assign abort_slot  = ~abort_pending[0];
  assign abort_pass  = slot_pass[abort_slot];
  assign abort_cause = slot_cause[abort_slot];
  assign abort_fire  = abort_valid & abort_ready;
  assign pair_start  = prefetch_busy & operands_valid & pair_ready & (credit >= PAIR_BEATS) & ~abort_fire;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      credit <= BUFFER_BEATS;
    end else begin
      credit <= credit + 6'(beat_released) - (pair_start ? PAIR_BEATS : 6'd0) - 6'(abort_fire);
    end
  end

  // Drop count
  assign drop_increment = 2'(ingress_drop) + 2'(prior_drop);
  assign drop_sum       = 9'(drop_count) + 9'(drop_increment);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      drop_count <= 8'd0;
    end else if (drop_sum[8]) begin
      drop_count <= 8'hff;
    end else begin
      drop_count <= drop_sum[7:0];
    end
  end

endmodule
