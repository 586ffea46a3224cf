// Reset distribution

module cgeq_reset_tree #(
  parameter int BRANCHES = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  output logic                rst_next,
  output logic [BRANCHES-1:0] rst
);

  logic rst_port;

  // Register the port
  always_ff @(posedge clk) begin
    rst_port <= ~rst_n;
  end

  // Middle stage, also used by the port handshake flops
  always_ff @(posedge clk) begin
    rst_next <= rst_port;
  end

  // One leaf per unit
  always_ff @(posedge clk) begin
    rst <= {BRANCHES{rst_next}};
  end

endmodule
