// ==========================================================================
// top_status.sv : core counters and core side of the crossing
// ==========================================================================

module top_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        block_done,
  input  logic        block_failed,
  input  logic [2:0]  block_iter,
  input  logic        block_stopped,
  input  logic        overrun,
  input  logic        truncate,

  // Crossing from and to the register domain
  input  logic        request_toggle,
  input  logic [6:0]  request_ctrl,
  output logic        reply_toggle,
  output logic [68:0] reply_status,

  output logic        ctrl_stop_en,
  output logic [3:0]  ctrl_thresh,
  output logic [1:0]  ctrl_offset
);

  // ------------------------------------------------------------------------
  // Counters and last block
  // ------------------------------------------------------------------------

  logic [15:0] done;
  logic [15:0] failed;
  logic [15:0] overruns;
  logic [15:0] truncations;
  logic [2:0]  last_iter;
  logic        last_failed;
  logic        last_stopped;
  logic        update;
  logic        update_failed;
  logic        block_clk;
  logic        overrun_clk;
  logic        truncate_clk;

  // The block's verdict is registered once before the counters, which keeps
  // the syndrome tree and the counter's carry in separate cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update        <= 1'b0;
      update_failed <= 1'b0;
    end else begin
      update        <= block_done;
      update_failed <= block_failed;
    end
  end

  // Each gate also opens in reset, because the registers reset synchronously.
  ldpc_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (update | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  ldpc_clock_gate u_overrun_gate (
    .clk         (clk),
    .enable      (overrun | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (overrun_clk)
  );

  ldpc_clock_gate u_truncate_gate (
    .clk         (clk),
    .enable      (truncate | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (truncate_clk)
  );

  always_ff @(posedge block_clk) begin
    if (!rst_n) begin
      done         <= 16'd0;
      failed       <= 16'd0;
      last_iter    <= 3'd0;
      last_failed  <= 1'b0;
      last_stopped <= 1'b0;
    end else begin
      done         <= done + 16'd1;
      failed       <= failed + {15'd0, update_failed};
      last_iter    <= block_iter;
      last_failed  <= update_failed;
      last_stopped <= block_stopped;
    end
  end

  always_ff @(posedge overrun_clk) begin
    if (!rst_n)
      overruns <= 16'd0;
    else
      overruns <= overruns + 16'd1;
  end

  always_ff @(posedge truncate_clk) begin
    if (!rst_n)
      truncations <= 16'd0;
    else
      truncations <= truncations + 16'd1;
  end

  // ------------------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------------------

  // CTRL reset value, held until the first transfer after a core reset
  localparam logic       STOP_EN_RESET = 1'b1;
  localparam logic [3:0] THRESH_RESET  = 4'd7;
  localparam logic [1:0] OFFSET_RESET  = 2'd3;

  logic request_seen;
  logic take;
  logic reply_clk;

  ldpc_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_seen)
  );

  assign take = request_seen ^ reply_toggle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_toggle <= 1'b0;
      ctrl_stop_en <= STOP_EN_RESET;
      ctrl_thresh  <= THRESH_RESET;
      ctrl_offset  <= OFFSET_RESET;
    end else if (take) begin
      reply_toggle <= request_seen;
      ctrl_stop_en <= request_ctrl[0];
      ctrl_thresh  <= request_ctrl[4:1];
      ctrl_offset  <= request_ctrl[6:5];
    end
  end

  // The reply word changes only with its toggle, so it is stable while the
  // toggle crosses.
  ldpc_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (!rst_n)
      reply_status <= 69'd0;
    else
      reply_status <= {last_stopped, last_failed, last_iter, truncations, overruns, failed, done};
  end

endmodule
