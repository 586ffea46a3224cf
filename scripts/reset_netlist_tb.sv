// Reset of the layout netlist from an unknown state

`timescale 1ns/1ps

module reset_netlist_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 250;

  logic        clk;
  logic        rst_n;
  logic        gram_tready;
  logic        prior_tready;
  logic [63:0] dmap_tdata;
  logic        dmap_tvalid;
  logic        dmap_tlast;
  logic [7:0]  scan_out;

  cgeq dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .gram_tdata   (64'd0),
    .gram_tvalid  (1'b0),
    .gram_tlast   (1'b0),
    .gram_tready  (gram_tready),
    .prior_tdata  (64'd0),
    .prior_tvalid (1'b0),
    .prior_tlast  (1'b0),
    .prior_tready (prior_tready),
    .dmap_tdata   (dmap_tdata),
    .dmap_tvalid  (dmap_tvalid),
    .dmap_tlast   (dmap_tlast),
    .dmap_tready  (1'b1),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // Functional clock, 941 ps
  initial begin
    clk = 1'b0;
    forever begin
      #0.470 clk = 1'b1;
      #0.471 clk = 1'b0;
    end
  end

  // The scan outputs come from datapath flops without reset, so only the handshake outputs are judged.
  function automatic string unknown_outputs();
    string names;

    names = "";
    if ($isunknown(gram_tready)) names = {names, " gram_tready"};
    if ($isunknown(prior_tready)) names = {names, " prior_tready"};
    if ($isunknown(dmap_tvalid)) names = {names, " dmap_tvalid"};
    if ($isunknown(dmap_tlast)) names = {names, " dmap_tlast"};
    return names;
  endfunction

  initial begin
    string unknown;
    int known_from;
    int failures;

    // Hold the reset low for the minimum length, from the first edge
    rst_n = 1'b0;
    known_from = -1;
    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(posedge clk);
      #0.1;
      unknown = unknown_outputs();
      $display("reset_netlist: reset cycle %0d: unknown:%s", cycle, unknown == "" ? " none" : unknown);
      if (unknown == "" && known_from < 0) begin
        known_from = cycle;
      end
    end
    @(negedge clk);
    rst_n = 1'b1;

    // Check the control outputs in every cycle after the reset
    failures = 0;
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(posedge clk);
      #0.1;
      unknown = unknown_outputs();
      if (unknown != "") begin
        if (failures < 8) begin
          $display("reset_netlist: cycle %0d after the reset: unknown:%s", cycle, unknown);
        end
        failures++;
      end
      if (cycle % 50 == 0) begin
        $display("reset_netlist: %0d cycles after the reset, %0d with an unknown output", cycle, failures);
      end
    end

    if (failures != 0 || known_from < 0) begin
      $error("RESET NETLIST FAIL: control outputs unknown in %0d of %0d cycles after an %0d-cycle reset", failures,
             CHECK_CYCLES, RESET_CYCLES);
    end else begin
      $display("RESET NETLIST PASS: control outputs known from reset cycle %0d of %0d and in all %0d cycles after",
               known_from, RESET_CYCLES, CHECK_CYCLES);
    end
    $finish;
  end

endmodule
