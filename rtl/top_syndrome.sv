// ==========================================================================
// top_syndrome.sv : pass verdicts and delivered-word check
// ==========================================================================

module top_syndrome (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] syndrome [8],

  input  logic [1:0]  group_syndrome,
  input  logic [1:0]  pass_verdict,
  output logic [1:0]  pass_clean,

  input  logic        check_step,
  input  logic        check_last,
  output logic        block_failed
);

  // ------------------------------------------------------------------------
  // Row parities of the group
  // ------------------------------------------------------------------------

  logic [15:0] rows;
  logic        row_failed;

  always_comb begin
    rows = 16'h0000;
    for (int part = 0; part < 8; part++)
      rows = rows ^ syndrome[part];
  end

  assign row_failed = |rows;

  // ------------------------------------------------------------------------
  // Pass accumulators
  // ------------------------------------------------------------------------

  logic [1:0] pass_failed;

  assign pass_clean = ~(pass_failed | {2{row_failed}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_failed <= 2'b00;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (pass_verdict[slot])
          pass_failed[slot] <= 1'b0;
        else if (group_syndrome[slot])
          pass_failed[slot] <= pass_failed[slot] | row_failed;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Delivered-word check
  // ------------------------------------------------------------------------

  logic check_failed;

  assign block_failed = check_failed | row_failed;

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_failed <= 1'b0;
    else if (check_last)
      check_failed <= 1'b0;
    else if (check_step)
      check_failed <= check_failed | row_failed;
  end

endmodule
