// Engine constants
package cgeq_pkg;

  // Reciprocal pipeline depth, value to mantissa and shift
  localparam int RECIPROCAL_LATENCY = 6;

  // Users of a subcarrier
  localparam int USERS = 8;

endpackage
