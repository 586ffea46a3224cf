// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 65536;
  localparam int EXTRA_CYCLES = 256;

  logic       clk;
  logic       rst_n;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic       dmap_tvalid;
  logic       dmap_tlast;
  logic [63:0] dmap_tdata;
  logic       gram_tready;
  logic       prior_tready;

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
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Shift clock, 10 ns
  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  int          lengths [CHAINS];
  bit          inverted [CHAINS];
  int          checked [CHAINS];
  int          mismatches [CHAINS];
  logic [7:0]  applied [MAX_LENGTH + EXTRA_CYCLES];

  initial begin
    int longest;
    int cycles;
    int failed;
    bit expected;

    // Read each chain's length and polarity, as traced in the netlist
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), lengths[k])) begin
        $display("SCAN SHIFT FAIL: no length given for chain %0d", k);
        $finish;
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", k), inverted[k])) begin
        $display("SCAN SHIFT FAIL: no polarity given for chain %0d", k);
        $finish;
      end
      if (lengths[k] < 1 || lengths[k] > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL: chain %0d has length %0d", k, lengths[k]);
        $finish;
      end
      longest = lengths[k] > longest ? lengths[k] : longest;
      checked[k] = 0;
      mismatches[k] = 0;
    end
    cycles = longest + EXTRA_CYCLES;
    $display("scan_shift: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Shift random bits in at each falling edge, and compare what leaves each chain
    rst_n = 1'b1;
    scan_in = 8'd0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= lengths[k]) begin
          expected = applied[cycle - lengths[k]][k] ^ inverted[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if (mismatches[k] < 4) begin
              $display("scan_shift: chain %0d: cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k],
                       expected);
            end
            mismatches[k]++;
          end
        end
      end
      applied[cycle] = 8'($urandom);
      scan_in = applied[cycle];
      if (cycle % 1000 == 999) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
      end
    end

    // Report each chain
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan_shift: chain %0d: %0d flops, %0d bits checked, %0d mismatches", k, lengths[k], checked[k],
               mismatches[k]);
      if (mismatches[k] != 0 || checked[k] < EXTRA_CYCLES) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains corrupt the shifted pattern", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains shift %0d bits each, lengths %0d to %0d", CHAINS, EXTRA_CYCLES,
               lengths.min()[0], longest);
    end
    $finish;
  end

endmodule
