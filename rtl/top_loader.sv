// ==========================================================================
// top_loader.sv : LLR input stage, block acceptance, buffer rotation
// ==========================================================================

module top_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        llr_valid,
  input  logic        llr_first,
  input  logic [47:0] llr_data,

  output logic        beat_valid,
  output logic [7:0]  beat_index,
  output logic [1:0]  beat_buf,
  output logic [47:0] beat_data,

  output logic        accept,
  output logic        accept_slot,
  output logic [1:0]  accept_buf,
  output logic        overrun,
  output logic        truncate
);

  // ------------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------------

  logic        in_valid;
  logic        in_first;
  logic [47:0] in_data;
  logic        data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= llr_valid;
  end

  always_ff @(posedge clk) begin
    in_first <= llr_first;
  end

  ldpc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (llr_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    in_data <= llr_data;
  end

  // ------------------------------------------------------------------------
  // Limiting of -32 to -31
  // ------------------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      beat_data[6*lane +: 6] = in_data[6*lane +: 6];
      if (in_data[6*lane +: 6] == 6'b100000)
        beat_data[6*lane] = 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Beat index
  // ------------------------------------------------------------------------

  logic       loading;
  logic [7:0] beat;
  logic       first_beat;
  logic       next_beat;
  logic       complete;

  assign first_beat = in_valid & in_first;
  assign next_beat  = in_valid & ~in_first & loading;
  assign complete   = next_beat & (beat == 8'd255);

  assign beat_valid = first_beat | next_beat;
  assign beat_index = first_beat ? 8'd0 : beat;
  assign truncate   = first_beat & loading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      beat    <= 8'd0;
    end else if (first_beat) begin
      loading <= 1'b1;
      beat    <= 8'd1;
    end else if (next_beat) begin
      loading <= ~complete;
      beat    <= beat + 8'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Acceptance
  // ------------------------------------------------------------------------

  // The distance saturates at the limit, and its reset value accepts the
  // first block after a core reset.
  localparam logic [8:0] MIN_DISTANCE = 9'd320;

  logic [8:0] distance;

  assign accept  = complete & (distance == MIN_DISTANCE);
  assign overrun = complete & (distance != MIN_DISTANCE);

  always_ff @(posedge clk) begin
    if (!rst_n)
      distance <= MIN_DISTANCE;
    else if (accept)
      distance <= 9'd1;
    else if (distance != MIN_DISTANCE)
      distance <= distance + 9'd1;
  end

  // ------------------------------------------------------------------------
  // Slot turn and buffer rotation
  // ------------------------------------------------------------------------

  logic       next_slot;
  logic [1:0] load_buffer;
  logic [1:0] slot_buffer [2];

  assign beat_buf    = load_buffer;
  assign accept_slot = next_slot;
  assign accept_buf  = load_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slot      <= 1'b0;
      load_buffer    <= 2'd0;
      slot_buffer[0] <= 2'd1;
      slot_buffer[1] <= 2'd2;
    end else if (accept) begin
      next_slot              <= ~next_slot;
      load_buffer            <= slot_buffer[next_slot];
      slot_buffer[next_slot] <= load_buffer;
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

  a_buffers_distinct: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || armed !== 1'b1)
    load_buffer != slot_buffer[0] && load_buffer != slot_buffer[1] &&
    slot_buffer[0] != slot_buffer[1] && load_buffer != 2'd3 &&
    slot_buffer[0] != 2'd3 && slot_buffer[1] != 2'd3);

endmodule
