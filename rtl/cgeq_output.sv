// Output unit

module cgeq_output (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_next,
  input  logic             scan_en,

  input  logic             result_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [17:0]      result_id,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]       result_mask,
  input  logic [7:0][31:0] result_z,
  input  logic [7:0][15:0] result_gram_diagonal,
  input  logic [7:0][15:0] result_a_diagonal,

  input  logic [1:0][7:0]  slot_tag,
  input  logic [1:0][7:0]  slot_mask,
  input  logic [7:0]       drop_count,

  input  logic             abort_valid,
  output logic             abort_ready,
  input  logic             abort_slot,
  input  logic [1:0]       abort_pass,
  input  logic [1:0]       abort_cause,

  output logic [1:0]       pass_written,
  output logic [1:0]       slot_drained,
  output logic             beat_released,

  output logic             warm_write_enable,
  output logic [7:0]       warm_write_address,
  output logic [127:0]     warm_write_data,

  output logic [63:0]      dmap_tdata,
  output logic             dmap_tvalid,
  output logic             dmap_tlast,
  input  logic             dmap_tready
);

  import cgeq_pkg::RECIPROCAL_LATENCY;

  localparam int DELAY = RECIPROCAL_LATENCY;

  // Buffer entry: slot, final beat of the slot, tlast, data
  typedef struct packed {
    logic        slot;
    logic        final_beat;
    logic        last;
    logic [63:0] data;
  } entry_t;

  // Gain pipeline tag
  typedef struct packed {
    logic        valid;
    logic [2:0]  user;
    logic        active;
    logic [4:0]  position;
    logic        slot;
    logic        pass_end;
    logic        final_beat;
  } gain_tag_t;

  logic        unit_clk;
  logic        unit_busy;

  // Result fields
  logic        result_slot;
  logic [7:0]  result_tag;
  logic [63:0] result_header;
  logic [7:0][31:0] masked_z;

  // Buffer
  entry_t      entry [32];
  logic [31:0] entry_valid;
  logic [31:0] entry_clk;
  logic [4:0]  allocate_pointer;
  logic [4:0]  read_pointer;
  logic        write_enable;
  logic [4:0]  write_position;
  entry_t      write_entry;
  logic        write_clk;
  logic        stored_enable;
  logic [4:0]  stored_position;
  entry_t      stored_entry;

  // Header and solution beats
  logic        writer_active;
  logic [2:0]  writer_beat_count;
  logic [4:0]  writer_base;
  logic        writer_valid;
  logic [2:0]  writer_beat;
  logic        writer_go;
  entry_t      writer_entry;
  logic [4:0]  writer_position;

  // Abort beat
  logic        abort_fire;
  entry_t      abort_entry;

  // Warm-start writes
  logic        warm_clk;
  logic        warm_second;

  // Gains
  logic        gain_clk;
  logic        gain_busy;
  logic        feed_active;
  logic [2:0]  feed_user;
  logic [4:0]  feed_base;
  logic        feed_now;
  logic [2:0]  feed_select;
  logic [15:0] feed_gram;
  logic [15:0] feed_a;
  logic [15:0] reciprocal_value;
  logic [15:0] reciprocal_mantissa;
  logic [5:0]  reciprocal_shift;
  gain_tag_t   feed_tag;
  gain_tag_t   delay_tag [DELAY];
  logic [15:0] feed_gram_value;
  logic [15:0] delay_gram [DELAY];
  logic [DELAY-1:0] delay_valid;
  gain_tag_t   m1_tag;
  gain_tag_t   m2_tag;
  gain_tag_t   m3_tag;
  logic [22:0] m1_partial_low;
  logic [22:0] m1_partial_high;
  logic [3:0]  m1_amount;
  logic [30:0] m2_product;
  logic [3:0]  m2_amount;
  logic [30:0] m3_rounded;
  logic [3:0]  m3_amount;
  logic [30:0] m3_shifted;
  logic        m4_valid;
  logic [2:0]  m4_user;
  logic [4:0]  m4_position;
  logic        m4_slot;
  logic        m4_pass_end;
  logic        m4_final_beat;
  logic [15:0] m4_gain;
  logic [2:0][15:0] gain_hold;
  logic        gain_write_now;
  entry_t      gain_entry;

  // Output register
  logic        load;
  logic        out_clk;
  logic        out_final;
  logic        out_slot;

  // Unit gate
  assign unit_busy = rst | rst_next | result_valid | writer_active | feed_active | gain_busy | stored_enable
                   | (entry_valid != 32'd0)
                   | dmap_tvalid | abort_valid | warm_write_enable | beat_released | (pass_written != 2'b00)
                   | (slot_drained != 2'b00);

  cgeq_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Header of the result
  assign result_slot   = result_id[6];
  assign result_tag    = slot_tag[result_slot];
  assign result_header = {4'h8, 1'b0, 2'b00, result_slot, result_tag, result_id[8:7], result_id[5:0], drop_count,
                          result_mask, 24'd0};

  for (genvar u = 0; u < 8; u++) begin : g_mask
    assign masked_z[u] = result_mask[u] ? result_z[u] : 32'd0;
  end

  // Header and solution beats
  // The result fields hold for eight cycles, which covers these five writes
  // and the two gain beats of the previous result that may come between them.
  assign writer_valid    = result_valid | writer_active;
  assign writer_beat     = result_valid ? 3'd0 : writer_beat_count;
  assign writer_go       = writer_valid & ~gain_write_now;
  assign writer_position = (result_valid ? allocate_pointer : writer_base) + 5'(writer_beat);

  always_comb begin
    writer_entry.slot       = result_slot;
    writer_entry.final_beat = 1'b0;
    writer_entry.last       = 1'b0;
    case (writer_beat)
      3'd0:    writer_entry.data = result_header;
      3'd1:    writer_entry.data = {masked_z[1], masked_z[0]};
      3'd2:    writer_entry.data = {masked_z[3], masked_z[2]};
      3'd3:    writer_entry.data = {masked_z[5], masked_z[4]};
      default: writer_entry.data = {masked_z[7], masked_z[6]};
    endcase
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      writer_active     <= 1'b0;
      writer_beat_count <= 3'd0;
    end else if (result_valid) begin
      writer_active     <= 1'b1;
      writer_beat_count <= writer_go ? 3'd1 : 3'd0;
      writer_base       <= allocate_pointer;
    end else if (writer_go) begin
      writer_beat_count <= writer_beat_count + 3'd1;
      if (writer_beat_count == 3'd4) begin
        writer_active <= 1'b0;
      end
    end
  end

  // Abort beat
  assign abort_ready = ~result_valid & ~writer_active & ~gain_write_now;
  assign abort_fire  = abort_valid & abort_ready;

  assign abort_entry.slot       = abort_slot;
  assign abort_entry.final_beat = 1'b1;
  assign abort_entry.last       = 1'b1;
  assign abort_entry.data       = {4'h8, 1'b1, abort_cause, abort_slot, slot_tag[abort_slot], abort_pass, 6'd0, drop_count,
                                   slot_mask[abort_slot], 24'd0};

  // Buffer write port
  always_comb begin
    write_enable   = 1'b1;
    write_position = allocate_pointer;
    write_entry    = abort_entry;
    if (gain_write_now) begin
      write_position = m4_position;
      write_entry    = gain_entry;
    end else if (writer_go) begin
      write_position = writer_position;
      write_entry    = writer_entry;
    end else if (!abort_fire) begin
      write_enable = 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      allocate_pointer <= 5'd0;
    end else if (result_valid) begin
      allocate_pointer <= allocate_pointer + 5'd7;
    end else if (abort_fire) begin
      allocate_pointer <= allocate_pointer + 5'd1;
    end
  end

  // Register the write port
  // The port fans out to every entry, so it starts from flops.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      stored_enable <= 1'b0;
    end else begin
      stored_enable <= write_enable;
    end
  end

  cgeq_clock_gate u_write_gate (
    .clk         (unit_clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    stored_position <= write_position;
    stored_entry    <= write_entry;
  end

  for (genvar i = 0; i < 32; i++) begin : g_entry
    cgeq_clock_gate u_entry_gate (
      .clk         (unit_clk),
      .enable      (stored_enable & (stored_position == 5'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    entry_t stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= stored_entry;
    end

    assign entry[i] = stored;

    always_ff @(posedge unit_clk) begin
      if (rst) begin
        entry_valid[i] <= 1'b0;
      end else if (stored_enable && (stored_position == 5'(i))) begin
        entry_valid[i] <= 1'b1;
      end else if (load && (read_pointer == 5'(i))) begin
        entry_valid[i] <= 1'b0;
      end
    end
  end

  // Warm-start writes, low half then high half
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      warm_write_enable <= 1'b0;
      warm_second       <= 1'b0;
    end else begin
      warm_write_enable <= result_valid | warm_second;
      warm_second       <= result_valid;
    end
  end

  cgeq_clock_gate u_warm_gate (
    .clk         (unit_clk),
    .enable      (result_valid | warm_second),
    .test_enable (scan_en),
    .gated_clk   (warm_clk)
  );

  always_ff @(posedge warm_clk) begin
    warm_write_address <= (result_slot ? 8'd96 : 8'd0) + {1'b0, result_id[5:0], warm_second};
    warm_write_data    <= warm_second ? {masked_z[7], masked_z[6], masked_z[5], masked_z[4]}
                                      : {masked_z[3], masked_z[2], masked_z[1], masked_z[0]};
  end

  // Gain feed, one user a cycle from the result cycle on
  assign feed_now    = result_valid | feed_active;
  assign feed_select = result_valid ? 3'd0 : feed_user;
  assign feed_gram   = result_gram_diagonal[feed_select];
  assign feed_a      = result_a_diagonal[feed_select];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      feed_active <= 1'b0;
      feed_user   <= 3'd0;
    end else if (result_valid) begin
      feed_active <= 1'b1;
      feed_user   <= 3'd1;
      feed_base   <= allocate_pointer;
    end else if (feed_active) begin
      feed_user <= feed_user + 3'd1;
      if (feed_user == 3'd7) begin
        feed_active <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < DELAY; i++) begin : g_delay_valid
    assign delay_valid[i] = delay_tag[i].valid;
  end

  assign gain_busy = rst | feed_now | feed_tag.valid | (delay_valid != '0) | m1_tag.valid | m2_tag.valid | m3_tag.valid
                   | m4_valid;

  cgeq_clock_gate u_gain_gate (
    .clk         (unit_clk),
    .enable      (gain_busy),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (rst) begin
      feed_tag.valid <= 1'b0;
    end else begin
      feed_tag.valid <= feed_now;
    end
    feed_tag.user       <= feed_select;
    feed_tag.active     <= result_mask[feed_select] & ~feed_gram[15] & (feed_gram != 16'd0)
                         & ~feed_a[15] & (feed_a != 16'd0);
    feed_tag.position   <= (result_valid ? allocate_pointer : feed_base) + (feed_select[2] ? 5'd6 : 5'd5);
    feed_tag.slot       <= result_slot;
    feed_tag.pass_end   <= result_id[0] & result_id[9];
    feed_tag.final_beat <= result_id[0] & result_id[9] & result_id[10];
    feed_gram_value     <= feed_gram;
    reciprocal_value    <= feed_a;
  end

  // Take only the diagonals of active users, since an inactive user's gain is zero
  cgeq_reciprocal #(
    .GATED (1'b1)
  ) u_reciprocal (
    .clk      (gain_clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .valid    (feed_tag.valid & feed_tag.active),
    .value    ({20'd0, reciprocal_value}),
    .mantissa (reciprocal_mantissa),
    .shift    (reciprocal_shift)
  );

  // Tags wait beside the reciprocal
  always_ff @(posedge gain_clk) begin
    for (int i = 0; i < DELAY; i++) begin
      if (rst) begin
        delay_tag[i].valid <= 1'b0;
      end else begin
        delay_tag[i] <= (i == 0) ? feed_tag : delay_tag[i - 1];
      end
      delay_gram[i] <= (i == 0) ? feed_gram_value : delay_gram[i - 1];
    end
  end

  // Gain product, split at bit 8 of the mantissa
  always_ff @(posedge gain_clk) begin
    if (rst) begin
      m1_tag.valid <= 1'b0;
      m2_tag.valid <= 1'b0;
      m3_tag.valid <= 1'b0;
    end else begin
      m1_tag <= delay_tag[DELAY - 1];
      m2_tag <= m1_tag;
      m3_tag <= m2_tag;
    end
    m1_partial_low  <= delay_gram[DELAY - 1][14:0] * reciprocal_mantissa[7:0];
    m1_partial_high <= delay_gram[DELAY - 1][14:0] * reciprocal_mantissa[15:8];
    m1_amount       <= 4'(reciprocal_shift - 6'd15);
    m2_product      <= 31'(m1_partial_low) + {m1_partial_high, 8'd0};
    m2_amount       <= m1_amount;
    m3_rounded      <= m2_product + (31'd1 << (m2_amount - 4'd1));
    m3_amount       <= m2_amount;
  end

  // Shift and limit to 1.0
  assign m3_shifted = m3_rounded >> m3_amount;

  always_ff @(posedge gain_clk) begin
    if (rst) begin
      m4_valid <= 1'b0;
    end else begin
      m4_valid <= m3_tag.valid;
    end
    m4_user       <= m3_tag.user;
    m4_position   <= m3_tag.position;
    m4_slot       <= m3_tag.slot;
    m4_pass_end   <= m3_tag.pass_end;
    m4_final_beat <= m3_tag.final_beat;
    if (!m3_tag.active) begin
      m4_gain <= 16'd0;
    end else if (m3_shifted >= 31'd32768) begin
      m4_gain <= 16'h8000;
    end else begin
      m4_gain <= m3_shifted[15:0];
    end
  end

  // Collect four gains a beat
  assign gain_write_now = m4_valid & (m4_user[1:0] == 2'd3);

  always_ff @(posedge gain_clk) begin
    if (m4_valid && (m4_user[1:0] != 2'd3)) begin
      gain_hold[m4_user[1:0]] <= m4_gain;
    end
  end

  assign gain_entry.slot       = m4_slot;
  assign gain_entry.final_beat = m4_user[2] & m4_final_beat;
  assign gain_entry.last       = m4_user[2];
  assign gain_entry.data       = {m4_gain, gain_hold[2], gain_hold[1], gain_hold[0]};

  // End of a pass
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      pass_written <= 2'b00;
    end else begin
      pass_written <= {2{gain_write_now & m4_user[2] & m4_pass_end}} & (m4_slot ? 2'b10 : 2'b01);
    end
  end

  // Output register
  // The load enable takes dmap_tready directly, because a stream source must
  // know in the same cycle whether its beat was taken.
  assign load = entry_valid[read_pointer] & (~dmap_tvalid | dmap_tready) & ~rst;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      read_pointer  <= 5'd0;
      beat_released <= 1'b0;
    end else begin
      read_pointer  <= read_pointer + 5'(load);
      beat_released <= load;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst_next || rst) begin
      dmap_tvalid <= 1'b0;
    end else if (load) begin
      dmap_tvalid <= 1'b1;
    end else if (dmap_tready) begin
      dmap_tvalid <= 1'b0;
    end
  end

  cgeq_clock_gate u_out_gate (
    .clk         (unit_clk),
    .enable      (load | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      dmap_tlast <= 1'b0;
      out_final  <= 1'b0;
    end else begin
      dmap_tlast <= entry[read_pointer].last;
      out_final  <= entry[read_pointer].final_beat;
    end
    out_slot   <= entry[read_pointer].slot;
    dmap_tdata <= entry[read_pointer].data;
  end

  // Slot drained when its final beat leaves
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      slot_drained <= 2'b00;
    end else begin
      slot_drained <= {2{dmap_tvalid & dmap_tready & out_final}} & (out_slot ? 2'b10 : 2'b01);
    end
  end

endmodule
