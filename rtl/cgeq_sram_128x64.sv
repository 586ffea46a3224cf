// 128x64 SRAM wrapper

module cgeq_sram_128x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [6:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  logic         macro_enable;
  logic [63:0]  macro_read_data;
  logic         read_pending;
  logic         read_clk;
  logic         macro_clk;

  // Hold the macro while scan shifts
  assign macro_enable = chip_enable & ~scan_en;

  // Clock the macro only in the cycles in which it is read or written
  // The macro's clock pin draws its internal power on every edge, whether chip enable is high or not.
  cgeq_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_read_data)
  );

  // Register the macro output after a read
  always_ff @(posedge clk) begin
    read_pending <= macro_enable & ~write_enable;
  end

  cgeq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_read_data;
  end

  // Check that the macro's clock passes the edges of its accesses, and in functional mode no others
  logic macro_edge = 1'b0;
  logic macro_edge_before = 1'b0;
  logic access_before = 1'b0;
  logic shift_before = 1'b0;

  always_ff @(posedge macro_clk) begin
    macro_edge <= ~macro_edge;
  end

  always_ff @(posedge clk) begin
    access_before <= macro_enable;
    shift_before <= scan_en;
    macro_edge_before <= macro_edge;
    if (access_before)
      assert (macro_edge != macro_edge_before)
        else $error("an access reached the macro while its clock gate was closed");
    if (!access_before && !shift_before)
      assert (macro_edge == macro_edge_before)
        else $error("the macro was clocked in a cycle without an access");
  end

endmodule
