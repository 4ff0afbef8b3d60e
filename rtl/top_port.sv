// ==========================================================================
// top_port.sv : boundary registers placed beside one partition
// ==========================================================================

module top_port #(
  parameter logic [2:0] PART = 3'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // From the loader, iteration control and collector
  input  logic        beat_valid,
  input  logic [7:0]  beat_index,
  input  logic [1:0]  beat_buf,
  input  logic [47:0] beat_data,
  input  logic        start,
  input  logic        stop,
  input  logic        slot,
  input  logic [1:0]  buffer,
  input  logic        tag,
  input  logic [3:0]  thresh,
  input  logic [1:0]  offset,
  input  logic        request,
  input  logic [5:0]  request_word,

  // Partition ports
  output logic        load_valid,
  output logic [7:0]  load_index,
  output logic [1:0]  load_buf,
  output logic [47:0] load_data,
  output logic        ctl_start,
  output logic        ctl_slot,
  output logic [1:0]  ctl_buf,
  output logic        ctl_tag,
  output logic [3:0]  ctl_thresh,
  output logic [1:0]  ctl_offset,
  output logic        ctl_stop,
  output logic        hd_req,
  output logic [2:0]  hd_word,
  input  logic [31:0] hd_data,

  // To the collector
  output logic        result_valid,
  output logic [31:0] result
);

  // ------------------------------------------------------------------------
  // Load registers
  // ------------------------------------------------------------------------

  // load_data is clocked only for this partition's own beats, and the
  // partition ignores it for the others.
  logic own_beat;
  logic load_clk;

  assign own_beat = beat_valid & (beat_index[5:3] == PART);

  always_ff @(posedge clk) begin
    if (!rst_n)
      load_valid <= 1'b0;
    else
      load_valid <= beat_valid;
  end

  always_ff @(posedge clk) begin
    load_index <= beat_index;
    load_buf   <= beat_buf;
  end

  ldpc_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (own_beat),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_data <= beat_data;
  end

  // ------------------------------------------------------------------------
  // Control registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_start  <= 1'b0;
      ctl_stop   <= 1'b0;
      ctl_slot   <= 1'b0;
      ctl_buf    <= 2'd0;
      ctl_tag    <= 1'b0;
      ctl_thresh <= 4'd0;
      ctl_offset <= 2'd0;
    end else begin
      ctl_start  <= start;
      ctl_stop   <= stop;
      ctl_slot   <= slot;
      ctl_buf    <= buffer;
      ctl_tag    <= tag;
      ctl_thresh <= thresh;
      ctl_offset <= offset;
    end
  end

  // ------------------------------------------------------------------------
  // Hard-decision request and return
  // ------------------------------------------------------------------------

  logic        own_request;
  logic [1:0]  pending;
  logic        hd_clk;
  logic [31:0] hd_q;

  assign own_request = request & (request_word[3:1] == PART);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hd_req       <= 1'b0;
      hd_word      <= 3'd0;
      pending      <= 2'b00;
      result_valid <= 1'b0;
    end else begin
      hd_req       <= own_request;
      hd_word      <= own_request ? {request_word[5:4], request_word[0]} : 3'd0;
      pending      <= {pending[0], hd_req};
      result_valid <= pending[1];
    end
  end

  // hd_data is at the port two cycles after hd_req
  ldpc_clock_gate u_hd_gate (
    .clk         (clk),
    .enable      (pending[1]),
    .test_enable (scan_en),
    .gated_clk   (hd_clk)
  );

  always_ff @(posedge hd_clk) begin
    hd_q <= hd_data;
  end

  assign result = result_valid ? hd_q : 32'h0;

endmodule
