// ==========================================================================
// top_collector.sv : hard-decision requests and decoded output
// ==========================================================================

module top_collector (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hd_issue,
  input  logic [5:0]  hd_index,
  input  logic        output_first,

  output logic        request,
  output logic [5:0]  request_word,

  input  logic [7:0]  result_valid,
  input  logic [31:0] result [8],

  output logic        dec_valid,
  output logic        dec_first,
  output logic [31:0] dec_data
);

  // ------------------------------------------------------------------------
  // Central request register
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request      <= 1'b0;
      request_word <= 6'd0;
    end else begin
      request      <= hd_issue;
      request_word <= hd_issue ? hd_index : 6'd0;
    end
  end

  // ------------------------------------------------------------------------
  // Output registers
  // ------------------------------------------------------------------------

  logic [31:0] word;
  logic        word_valid;

  always_comb begin
    word = 32'h0;
    for (int part = 0; part < 8; part++)
      word = word | result[part];
  end

  assign word_valid = |result_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_first <= 1'b0;
      dec_data  <= 32'h0;
    end else begin
      dec_valid <= word_valid;
      dec_first <= word_valid & output_first;
      dec_data  <= word;
    end
  end

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------

  logic armed;

  ldpc_reset_seen u_reset_seen (
    .clk  (clk),
    .rst  (!rst_n),
    .seen (armed)
  );

  a_one_result: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || armed !== 1'b1)
    $onehot0(result_valid));

  a_first_aligned: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || armed !== 1'b1)
    output_first |-> word_valid);

  a_quiet_output: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || armed !== 1'b1)
    !dec_valid |-> !dec_first && dec_data == 32'h0);

  // A block's words form one run of 64 that begins with word 0
  a_run_start: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || armed !== 1'b1)
    dec_valid && !$past(dec_valid) |-> dec_first);

  a_first_starts_run: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || armed !== 1'b1)
    dec_first |-> !$past(dec_valid));

  // The run's words are counted from its first word, because a 64-cycle
  // history would reach back into the power-up state
  logic [6:0] run_words;

  always_ff @(posedge clk) begin
    if (!rst_n)
      run_words <= 7'd0;
    else if (dec_first)
      run_words <= 7'd1;
    else if (dec_valid)
      run_words <= run_words + 7'd1;
  end

  a_run_length: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || armed !== 1'b1)
    $fell(dec_valid) |-> run_words == 7'd64);

endmodule
