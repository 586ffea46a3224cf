// Ingress loader

module cgeq_ingress (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_next,
  input  logic             scan_en,

  input  logic [63:0]      gram_tdata,
  input  logic             gram_tvalid,
  input  logic             gram_tlast,
  output logic             gram_tready,

  input  logic [1:0]       slot_free,
  input  logic [1:0]       slot_loading,
  input  logic [1:0][2:0]  slot_rbs,

  output logic             config_valid,
  output logic             config_slot,
  output logic [47:0]      config_word,
  output logic [1:0]       load_complete,
  output logic [1:0]       ingress_abort,
  output logic             ingress_drop,

  output logic             gram_write_enable,
  output logic             gram_write_slot,
  output logic [6:0]       gram_write_address,
  output logic [63:0]      gram_write_data,
  output logic             mf_write_enable,
  input  logic             mf_write_grant,
  output logic [7:0]       mf_write_address,
  output logic [127:0]     mf_write_data
);

  typedef enum logic [2:0] {
    HEADER      = 3'd0,
    CONFIG_DATA = 3'd1,
    GRAM_DATA   = 3'd2,
    MF_DATA     = 3'd3,
    DISCARD     = 3'd4
  } parse_state_t;

  localparam logic [3:0] TYPE_CFG  = 4'h1;
  localparam logic [3:0] TYPE_GRAM = 4'h2;
  localparam logic [3:0] TYPE_MF   = 4'h3;

  logic            unit_clk;
  logic            unit_busy;
  logic            head_valid;
  logic [63:0]     head_data;
  logic            head_last;
  logic            head_pop;
  logic            stall;
  parse_state_t    state;
  logic            packet_slot;
  logic [1:0]      packet_rb;
  logic [5:0]      beat_count;
  logic            packet_aborts;
  logic [3:0]      head_type;
  logic            head_slot;
  logic [1:0]      head_rb;
  logic            config_fields_ok;
  logic            config_hold;
  logic [1:0]      loading;
  logic [2:0]      block_count;
  logic            drop_now;
  logic            abort_slot;
  logic            abort_now;
  logic            gram_done;
  logic            mf_done;
  logic            gram_write_now;
  logic            mf_write_now;
  logic            mf_even_clk;
  logic [63:0]     mf_even_beat;
  logic            gram_data_clk;
  logic            mf_data_clk;
  logic            config_clk;
  logic [1:0][3:0] gram_loaded;
  logic [1:0][3:0] mf_loaded;

  // Input skid buffer
  cgeq_skid_buffer #(
    .WIDTH (65)
  ) u_skid (
    .clk       (clk),
    .rst       (rst),
    .rst_next  (rst_next),
    .scan_en   (scan_en),
    .in_valid  (gram_tvalid),
    .in_data   ({gram_tlast, gram_tdata}),
    .in_ready  (gram_tready),
    .out_valid (head_valid),
    .out_data  ({head_last, head_data}),
    .out_ready (head_pop)
  );

  // Unit gate
  assign unit_busy = rst | head_valid | (state != HEADER) | gram_write_enable | mf_write_enable
                   | config_valid | ingress_drop | (ingress_abort != 2'b00);

  cgeq_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Header fields
  assign head_type = head_data[63:60];
  assign head_slot = head_data[56];
  assign head_rb   = head_data[49:48];

  assign config_fields_ok = (head_data[34:32] >= 3'd1) & (head_data[34:32] <= 3'd4)
                          & (head_data[38:36] >= 3'd1) & (head_data[38:36] <= 3'd4)
                          & (head_data[41:40] != 2'd0);

  // A configuration for a busy slot stays at the head of the skid buffer. A slot
  // that was opened in the last cycle still reads free, so it is held as well.
  assign config_hold = (state == HEADER) & (head_type == TYPE_CFG)
                     & (~slot_free[head_slot] | (config_valid & (config_slot == head_slot)));

  // A slot opened in the last cycle loads already, and a slot whose load has
  // just completed or aborted does not, though its state and configuration
  // registers follow a cycle later.
  assign loading     = (slot_loading & ~load_complete & ~ingress_abort)
                     | ({2{config_valid}} & (config_slot ? 2'b10 : 2'b01));
  assign block_count = (config_valid && (config_slot == head_slot)) ? config_word[37:35] : slot_rbs[head_slot];

  // A matched-filter write that lost the macro to the prefetch holds the parser.
  assign stall    = mf_write_enable & ~mf_write_grant;
  assign head_pop = head_valid & ~stall & ~config_hold;

  // Packet parser
  always_comb begin
    drop_now       = 1'b0;
    abort_now      = 1'b0;
    gram_done      = 1'b0;
    mf_done        = 1'b0;
    gram_write_now = 1'b0;
    mf_write_now   = 1'b0;
    case (state)
      HEADER: begin
        if (head_type == TYPE_CFG) begin
          drop_now = head_last;
        end else if ((head_type == TYPE_GRAM) || (head_type == TYPE_MF)) begin
          drop_now  = head_last;
          abort_now = head_last & loading[head_slot];
        end else begin
          drop_now = head_last;
        end
      end
      CONFIG_DATA: begin
        drop_now = head_last & ~config_fields_ok;
      end
      GRAM_DATA: begin
        gram_write_now = 1'b1;
        gram_done      = head_last & (beat_count == 6'd31);
        drop_now       = head_last & (beat_count != 6'd31);
        abort_now      = drop_now;
      end
      MF_DATA: begin
        mf_write_now = beat_count[0];
        mf_done      = head_last & (beat_count == 6'd47);
        drop_now     = head_last & (beat_count != 6'd47);
        abort_now    = drop_now;
      end
      default: begin
        drop_now  = head_last;
        abort_now = head_last & packet_aborts;
      end
    endcase
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      state         <= HEADER;
      packet_slot   <= 1'b0;
      packet_rb     <= 2'd0;
      beat_count    <= 6'd0;
      packet_aborts <= 1'b0;
    end else if (head_pop) begin
      beat_count <= beat_count + 6'd1;
      case (state)
        HEADER: begin
          packet_slot   <= head_slot;
          packet_rb     <= head_rb;
          beat_count    <= 6'd0;
          packet_aborts <= 1'b0;
          if (!head_last) begin
            if (head_type == TYPE_CFG) begin
              state <= CONFIG_DATA;
            end else if ((head_type == TYPE_GRAM) || (head_type == TYPE_MF)) begin
              if (!loading[head_slot]) begin
                state <= DISCARD;
              end else if (3'(head_rb) >= block_count) begin
                state         <= DISCARD;
                packet_aborts <= 1'b1;
              end else if (head_type == TYPE_GRAM) begin
                state <= GRAM_DATA;
              end else begin
                state <= MF_DATA;
              end
            end else begin
              state <= DISCARD;
            end
          end
        end
        CONFIG_DATA: begin
          if (head_last) begin
            state <= HEADER;
          end else begin
            state <= DISCARD;
          end
        end
        GRAM_DATA: begin
          if (head_last) begin
            state <= HEADER;
          end else if (beat_count == 6'd31) begin
            state         <= DISCARD;
            packet_aborts <= 1'b1;
          end
        end
        MF_DATA: begin
          if (head_last) begin
            state <= HEADER;
          end else if (beat_count == 6'd47) begin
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

  // Events
  assign abort_slot = (state == HEADER) ? head_slot : packet_slot;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      config_valid  <= 1'b0;
      config_slot   <= 1'b0;
      ingress_drop  <= 1'b0;
      ingress_abort <= 2'b00;
    end else begin
      config_valid  <= head_pop & (state == CONFIG_DATA) & head_last & config_fields_ok;
      config_slot   <= packet_slot;
      ingress_drop  <= head_pop & drop_now;
      ingress_abort <= {2{head_pop & abort_now}} & (abort_slot ? 2'b10 : 2'b01);
    end
  end

  cgeq_clock_gate u_config_gate (
    .clk         (unit_clk),
    .enable      (head_pop & (state == CONFIG_DATA)),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // Keep the named fields: timeout, passes, resource blocks, K, mask, N0, tag
  always_ff @(posedge config_clk) begin
    config_word <= {head_data[55:48], head_data[41:40], head_data[38:36], head_data[34:32], head_data[31:0]};
  end

  // Gram macro writes
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      gram_write_enable <= 1'b0;
    end else begin
      gram_write_enable <= head_pop & gram_write_now;
    end
  end

  cgeq_clock_gate u_gram_data_gate (
    .clk         (unit_clk),
    .enable      (head_pop & gram_write_now),
    .test_enable (scan_en),
    .gated_clk   (gram_data_clk)
  );

  always_ff @(posedge gram_data_clk) begin
    gram_write_slot    <= packet_slot;
    gram_write_address <= {packet_rb, beat_count[4:0]};
    gram_write_data    <= head_data;
  end

  // Matched-filter macro writes, two beats a word
  cgeq_clock_gate u_mf_even_gate (
    .clk         (unit_clk),
    .enable      (head_pop & (state == MF_DATA) & ~beat_count[0]),
    .test_enable (scan_en),
    .gated_clk   (mf_even_clk)
  );

  always_ff @(posedge mf_even_clk) begin
    mf_even_beat <= head_data;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      mf_write_enable <= 1'b0;
    end else if (head_pop && mf_write_now) begin
      mf_write_enable <= 1'b1;
    end else if (mf_write_grant) begin
      mf_write_enable <= 1'b0;
    end
  end

  cgeq_clock_gate u_mf_data_gate (
    .clk         (unit_clk),
    .enable      (head_pop & mf_write_now),
    .test_enable (scan_en),
    .gated_clk   (mf_data_clk)
  );

  always_ff @(posedge mf_data_clk) begin
    mf_write_address <= (packet_slot ? 8'd96 : 8'd0) + 8'(packet_rb) * 8'd24 + 8'(beat_count[5:1]);
    mf_write_data    <= {head_data, mf_even_beat};
  end

  // Loading progress
  for (genvar s = 0; s < 2; s++) begin : g_progress
    logic [3:0] needed;

    always_ff @(posedge unit_clk) begin
      if (rst || (config_valid && (config_slot == 1'(s)))) begin
        gram_loaded[s] <= 4'd0;
        mf_loaded[s]   <= 4'd0;
      end else if (head_pop && (packet_slot == 1'(s))) begin
        if (gram_done) begin
          gram_loaded[s][packet_rb] <= 1'b1;
        end
        if (mf_done) begin
          mf_loaded[s][packet_rb] <= 1'b1;
        end
      end
    end

    assign needed           = 4'b1111 >> (3'd4 - slot_rbs[s]);
    assign load_complete[s] = ((gram_loaded[s] & mf_loaded[s] & needed) == needed);
  end

endmodule
