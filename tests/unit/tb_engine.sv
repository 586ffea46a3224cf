// Datapath testbench
module tb_engine;
  import cgeq_pkg::*;

  localparam int RECORD_WORDS = 97;
  localparam int MAX_PAIRS = 2000;

  logic clk;
  logic rst;
  logic scan_en;

  logic                  pair_ready;
  logic                  pair_start;
  logic                  pair_slot;
  logic [1:0]            pair_rb;
  logic [2:0]            pair_iterations;
  logic [7:0]            pair_mask;
  logic [17:0]           pair_id;
  logic [1:0][7:0][31:0] pair_b;
  logic [1:0][7:0][15:0] pair_d;
  logic [1:0][7:0][31:0] pair_z0;
  logic                  gram_read_enable;
  logic                  gram_read_slot;
  logic [6:0]            gram_read_address;
  logic [63:0]           gram_read_data;
  logic [7:0][15:0]      result_gram_diagonal;
  logic [7:0][15:0]      result_a_diagonal;
  logic                  result_valid;
  logic [17:0]           result_id;
  logic [7:0]            result_mask;
  logic [7:0][31:0]      result_z;
  logic                  product_start;
  logic                  product_half;
  logic                  product_first;
  logic                  product_last;
  logic [31:0]           lane_q;
  logic [35:0]           lane_sigma;
  logic                  direction_write;
  logic                  direction_half;
  logic [1:0]            direction_word;
  logic [1:0][31:0]      direction_pair;
  logic                  result_load;
  logic                  result_load_half;

  cgeq_matvec u_matvec (.*);
  cgeq_scalar u_scalar (.*);

  // Clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Gram macros: data two cycles after the address, held between reads
  logic [63:0] gram [256];
  logic [63:0] macro_data;
  logic        macro_read;

  always @(posedge clk) begin
    macro_read <= gram_read_enable;
    if (gram_read_enable)
      macro_data <= gram[{gram_read_slot, gram_read_address}];
    if (macro_read)
      gram_read_data <= macro_data;
  end

  // Vectors
  logic [31:0] record [RECORD_WORDS * MAX_PAIRS];
  int          pairs;
  int          gapless;
  int          seed;

  function automatic logic [31:0] field(int pair, int offset);
    return record[pair * RECORD_WORDS + offset];
  endfunction

  // Drive the pairs, skipping a ready slot now and then
  int started;
  int first_start;
  int cycle;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder))
      folder = "vectors";
    if (!$value$plusargs("pairs=%d", pairs))
      pairs = 1;
    if (!$value$plusargs("gapless=%d", gapless))
      gapless = 1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $readmemh({folder, "/gram.hex"}, gram);
    $readmemh({folder, "/pairs.hex"}, record);
    $display("engine bench: %0d pairs from %s, gapless %0d", pairs, folder, gapless);

    cycle = 0;
    scan_en = 1'b0;
    pair_start = 1'b0;
    rst = 1'b1;
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    started = 0;
    while (started < pairs) begin
      @(negedge clk);
      pair_start = 1'b0;
      if (pair_ready && (gapless != 0 || $urandom(seed + cycle) % 4 != 0)) begin
        pair_start = 1'b1;
        pair_slot = field(started, 0)[0];
        pair_rb = field(started, 0)[2:1];
        pair_iterations = field(started, 0)[5:3];
        pair_mask = field(started, 0)[13:6];
        pair_id = field(started, 0)[31:14];
        for (int h = 0; h < 2; h++) begin
          for (int u = 0; u < USERS; u++) begin
            pair_b[h][u] = field(started, 1 + 8 * h + u);
            pair_z0[h][u] = field(started, 17 + 8 * h + u);
            pair_d[h][u] = field(started, 49 + 8 * h + u)[15:0];
          end
        end
        if (started == 0)
          first_start = cycle;
        started++;
      end
    end
    @(negedge clk);
    pair_start = 1'b0;
  end

  // Compare every result with the model
  int results;
  int errors;
  int expected_cycles;

  always @(posedge clk) begin
    if (!rst && result_valid) begin
      int pair;
      int half;
      pair = results / 2;
      half = results % 2;
      if (result_id != (field(pair, 0)[31:14] | 18'(half))) begin
        $display("pair %0d half %0d: id %h", pair, half, result_id);
        errors++;
      end
      if (result_mask != field(pair, 0)[13:6]) begin
        $display("pair %0d half %0d: mask %h", pair, half, result_mask);
        errors++;
      end
      for (int u = 0; u < USERS; u++) begin
        if (result_z[u] != field(pair, 33 + 8 * half + u)) begin
          $display("pair %0d half %0d user %0d: z %h expected %h", pair, half, u, result_z[u],
                   field(pair, 33 + 8 * half + u));
          errors++;
        end
        if (result_gram_diagonal[u] != field(pair, 65 + 8 * half + u)[15:0]
            || result_a_diagonal[u] != field(pair, 81 + 8 * half + u)[15:0]) begin
          $display("pair %0d half %0d user %0d: diagonal %h %h expected %h %h", pair, half, u,
                   result_gram_diagonal[u], result_a_diagonal[u], field(pair, 65 + 8 * half + u)[15:0],
                   field(pair, 81 + 8 * half + u)[15:0]);
          errors++;
        end
      end
      results++;
      if (results % 100 == 0)
        $display("  %0d results compared", results);
    end
  end

  // Finish after the last result, or on a stall
  initial begin
    results = 0;
    errors = 0;
    wait (results == 2 * pairs || cycle > 400 * pairs + 1000);
    repeat (4) @(posedge clk);
    expected_cycles = 0;
    for (int p = 0; p < pairs; p++)
      expected_cycles += 64 * (int'(field(p, 0)[5:3]) + 1);
    if (results != 2 * pairs) begin
      $display("only %0d of %0d results arrived", results, 2 * pairs);
      errors++;
    end
    $display("cycles from the first pair start: %0d, lanes busy %0d", cycle - first_start, expected_cycles);
    $display("engine bench: %0d subcarriers compared, %0d errors", results, errors);
    if (errors != 0)
      $error("engine bench failed");
    $finish;
  end

endmodule
