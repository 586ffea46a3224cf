// Input skid buffer

module cgeq_skid_buffer #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_next,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             port_clk;
  logic [WIDTH-1:0] port_data;
  logic             port_valid;
  logic             ready_sent;
  logic             accepted;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             write_pointer;
  logic             read_pointer;
  logic             push;
  logic             pop;
  logic             pop_entry;
  logic [1:0]       entry_clk;
  logic [WIDTH-1:0] entry [2];

  // Port registers
  // The data flops are clocked only while the source offers a beat, so an idle
  // stream costs no clock power. The valid and ready copies decide acceptance.
  cgeq_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      ready_sent <= 1'b0;
    end else begin
      port_valid <= in_valid;
      ready_sent <= in_ready;
    end
  end

  assign accepted = port_valid & ready_sent;

  // Head of the buffer
  assign out_valid = (count != 2'd0) | accepted;
  assign out_data  = (count != 2'd0) ? entry[read_pointer] : port_data;
  assign pop       = out_valid & out_ready;
  assign pop_entry = pop & (count != 2'd0);
  assign push      = accepted & ~(pop & (count == 2'd0));

  // Entries
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic [WIDTH-1:0] stored;

    cgeq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= port_data;
    end

    assign entry[i] = stored;
  end

  // Occupancy
  assign count_next = count + 2'(push) - 2'(pop_entry);

  always_ff @(posedge clk) begin
    if (rst) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      count         <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop_entry;
    end
  end

  // Ready for the next cycle
  // A beat accepted now lands in the port registers next cycle, so ready is
  // granted only if the entries can still take it and the next one.
  always_ff @(posedge clk) begin
    if (rst_next) begin
      in_ready <= 1'b0;
    end else if (rst) begin
      in_ready <= 1'b1;
    end else begin
      in_ready <= (count_next + 2'(in_ready)) <= 2'd1;
    end
  end

endmodule
