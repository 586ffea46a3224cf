// 256x128 SRAM wrapper

module cgeq_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         macro_enable;
  logic [127:0] macro_read_data;
  logic         read_pending;
  logic         read_clk;

  // Hold the macro while scan shifts
  assign macro_enable = chip_enable & ~scan_en;

  fakeram_256x128 u_macro (
    .clk     (clk),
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

endmodule
