// ==========================================================================
// ldpc_reset_seen.sv : arms the assertions after the first reset
// ==========================================================================

// Assertions must stay quiet while the state is still the power-up state,
// which a gate-level run draws at random or sets to all ones. The pattern
// below is loaded only in reset, so seen is 1 only after a reset has acted;
// a random start matches it by a chance of 1 in 65,536, and all ones never.
// Nothing reads seen but assertions, so synthesis leaves no cell of it.

module ldpc_reset_seen (
  input  logic clk,
  input  logic rst,
  output logic seen
);

  localparam logic [15:0] PATTERN = 16'h5A3C;

  logic [15:0] pattern_q;
  logic [15:0] pattern_copy_q;

  always_ff @(posedge clk) begin
    if (rst)
      pattern_q <= PATTERN;
  end

  // The simulator can read a disable condition after the edge that loads
  // the pattern, so seen rises one cycle later, from a copy of the whole
  // pattern (a single flop would start at 1 in the all-ones state)
  always_ff @(posedge clk) begin
    pattern_copy_q <= pattern_q;
  end

  assign seen = pattern_copy_q == PATTERN;

endmodule
