// Reciprocal testbench
module tb_reciprocal;
  import cgeq_pkg::*;

  localparam int MAX_VECTORS = 40000;

  logic        clk;
  logic [35:0] value;
  logic [15:0] mantissa;
  logic [5:0]  shift;
  logic [35:0] values [MAX_VECTORS];
  logic [15:0] mantissas [MAX_VECTORS];
  logic [5:0]  shifts [MAX_VECTORS];
  int          count;
  int          errors;

  cgeq_reciprocal u_reciprocal (.clk, .value, .mantissa, .shift);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Read the vectors
  initial begin
    string path;
    int file;
    if (!$value$plusargs("vectors=%s", path))
      path = "reciprocal.hex";
    file = $fopen(path, "r");
    count = 0;
    while (count < MAX_VECTORS && $fscanf(file, "%h %h %h\n", values[count], mantissas[count], shifts[count]) == 3)
      count++;
    $display("reciprocal bench: %0d vectors", count);

    // Feed one value a cycle and check each result after the pipeline
    errors = 0;
    for (int i = 0; i < count + RECIPROCAL_LATENCY; i++) begin
      value = (i < count) ? values[i] : 36'd1;
      @(posedge clk);
      #1;
      if (i >= RECIPROCAL_LATENCY - 1 && i < count + RECIPROCAL_LATENCY - 1) begin
        int j;
        j = i - RECIPROCAL_LATENCY + 1;
        if (mantissa !== mantissas[j] || shift !== shifts[j]) begin
          if (errors < 10)
            $display("value %h: %h %h, expected %h %h", values[j], mantissa, shift, mantissas[j], shifts[j]);
          errors++;
        end
      end
    end
    $display("reciprocal bench: %0d vectors compared, %0d errors", count, errors);
    if (errors != 0)
      $error("reciprocal bench failed");
    $finish;
  end

endmodule
