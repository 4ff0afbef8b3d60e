// ==========================================================================
// top_control.sv : iteration control and schedule replica
// ==========================================================================

module top_control (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       accept,
  input  logic       accept_slot,
  input  logic [1:0] accept_buf,

  input  logic       ctrl_stop_en,
  input  logic [3:0] ctrl_thresh,
  input  logic [1:0] ctrl_offset,

  // Partition controls, one register stage before the partition's own copies
  output logic       ctl_start,
  output logic       ctl_stop,
  output logic       ctl_slot,
  output logic [1:0] ctl_buf,
  output logic       ctl_tag,
  output logic [3:0] ctl_thresh,
  output logic [1:0] ctl_offset,

  // Syndrome combiner strobes
  output logic [1:0] group_syndrome,
  output logic [1:0] pass_verdict,
  input  logic [1:0] pass_clean,
  output logic       check_step,
  output logic       check_last,

  // Hard-decision collector strobes
  output logic       hd_issue,
  output logic [5:0] hd_index,
  output logic       output_first,

  // Block status at the end of its check
  output logic [2:0] block_iter,
  output logic       block_stopped
);

  // ------------------------------------------------------------------------
  // Phase counter
  // ------------------------------------------------------------------------

  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;
  end

  // ------------------------------------------------------------------------
  // Start countdown
  // ------------------------------------------------------------------------

  // An accepted block's last beat was at the port one cycle before accept.
  // Its start S is the first cycle of the slot's phase at or after 18
  // cycles after that beat, and the central registers fire in S - 2.
  logic       pending;
  logic [4:0] wait_count;
  logic       pending_slot;
  logic [1:0] pending_buf;
  logic [1:0] start_extra;
  logic       fire;

  assign start_extra = {1'b0, accept_slot} - phase - 2'd1;
  assign fire        = pending & (wait_count == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      wait_count   <= 5'd0;
      pending_slot <= 1'b0;
      pending_buf  <= 2'd0;
    end else if (accept) begin
      pending      <= 1'b1;
      wait_count   <= 5'd14 + {3'd0, start_extra};
      pending_slot <= accept_slot;
      pending_buf  <= accept_buf;
    end else if (fire) begin
      pending <= 1'b0;
    end else if (pending) begin
      wait_count <= wait_count - 5'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Slot windows
  // ------------------------------------------------------------------------

  localparam logic [9:0] WINDOW_LAST  = 10'd639;
  localparam logic [9:0] FIRST_GROUP  = 10'd72;
  localparam logic [9:0] LAST_VERDICT = 10'd548;

  logic [1:0] busy;
  logic [9:0] count      [2];
  logic [1:0] tag;
  logic [1:0] stop_en;
  logic [1:0] stopped;
  logic [2:0] iter       [2];
  logic [1:0] window_end;
  logic [1:0] stop_now;
  logic [2:0] verdict_iter [2];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      window_end[slot]     = busy[slot] & (count[slot] == WINDOW_LAST);
      group_syndrome[slot] = busy[slot] & (count[slot][1:0] == 2'd0) &
                             (count[slot] >= FIRST_GROUP) & (count[slot] <= LAST_VERDICT);

      // Last group of pass n at the exchange input, n = 1 to 5
      pass_verdict[slot] = 1'b0;
      verdict_iter[slot] = 3'd0;
      case (count[slot])
        10'd164: begin
          pass_verdict[slot] = busy[slot];
          verdict_iter[slot] = 3'd0;
        end
        10'd260: begin
          pass_verdict[slot] = busy[slot];
          verdict_iter[slot] = 3'd1;
        end
        10'd356: begin
          pass_verdict[slot] = busy[slot];
          verdict_iter[slot] = 3'd2;
        end
        10'd452: begin
          pass_verdict[slot] = busy[slot];
          verdict_iter[slot] = 3'd3;
        end
        10'd548: begin
          pass_verdict[slot] = busy[slot];
          verdict_iter[slot] = 3'd4;
        end
        default: begin
          pass_verdict[slot] = 1'b0;
          verdict_iter[slot] = 3'd0;
        end
      endcase

      stop_now[slot] = pass_verdict[slot] & stop_en[slot] & ~stopped[slot] & pass_clean[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy    <= 2'b00;
      tag     <= 2'b00;
      stop_en <= 2'b00;
      stopped <= 2'b00;
      for (int slot = 0; slot < 2; slot++) begin
        count[slot] <= 10'd0;
        iter[slot]  <= 3'd6;
      end
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (fire && pending_slot == slot[0]) begin
          tag[slot]     <= ~tag[slot];
          stop_en[slot] <= ctrl_stop_en;
        end

        if (ctl_start && ctl_slot == slot[0]) begin
          busy[slot]    <= 1'b1;
          count[slot]   <= 10'd0;
          stopped[slot] <= 1'b0;
          iter[slot]    <= 3'd6;
        end else begin
          if (window_end[slot])
            busy[slot] <= 1'b0;
          if (busy[slot])
            count[slot] <= count[slot] + 10'd1;
          if (stop_now[slot]) begin
            stopped[slot] <= 1'b1;
            iter[slot]    <= verdict_iter[slot];
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Central partition controls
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
    end else if (fire) begin
      ctl_start  <= 1'b1;
      ctl_stop   <= 1'b0;
      ctl_slot   <= pending_slot;
      ctl_buf    <= pending_buf;
      ctl_tag    <= ~tag[pending_slot];
      ctl_thresh <= ctrl_thresh;
      ctl_offset <= ctrl_offset;
    end else if (stop_now != 2'b00) begin
      ctl_start  <= 1'b0;
      ctl_stop   <= 1'b1;
      ctl_slot   <= stop_now[1];
      ctl_buf    <= 2'd0;
      ctl_tag    <= tag[stop_now[1]];
      ctl_thresh <= 4'd0;
      ctl_offset <= 2'd0;
    end else begin
      ctl_start  <= 1'b0;
      ctl_stop   <= 1'b0;
      ctl_slot   <= 1'b0;
      ctl_buf    <= 2'd0;
      ctl_tag    <= 1'b0;
      ctl_thresh <= 4'd0;
      ctl_offset <= 2'd0;
    end
  end

  // ------------------------------------------------------------------------
  // Block tail: requests, output and delivered-word check
  // ------------------------------------------------------------------------

  // The tail counter is 0 in cycle S + 640 of the block that ended its window.
  localparam logic [6:0] HD_FIRST    = 7'd6;
  localparam logic [6:0] HD_LAST     = 7'd69;
  localparam logic [6:0] OUT_FIRST   = 7'd11;
  localparam logic [6:0] CHECK_FIRST = 7'd14;
  localparam logic [6:0] CHECK_LAST  = 7'd106;

  logic       tail_busy;
  logic [6:0] tail_count;

  assign hd_issue     = tail_busy & (tail_count >= HD_FIRST) & (tail_count <= HD_LAST);
  assign hd_index     = tail_count[5:0] - HD_FIRST[5:0];
  assign output_first = tail_busy & (tail_count == OUT_FIRST);
  assign check_step   = tail_busy & (tail_count[1:0] == 2'd2) &
                        (tail_count >= CHECK_FIRST) & (tail_count < CHECK_LAST);
  assign check_last   = tail_busy & (tail_count == CHECK_LAST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_busy     <= 1'b0;
      tail_count    <= 7'd0;
      block_iter    <= 3'd0;
      block_stopped <= 1'b0;
    end else if (window_end != 2'b00) begin
      tail_busy     <= 1'b1;
      tail_count    <= 7'd0;
      block_iter    <= iter[window_end[1]];
      block_stopped <= stopped[window_end[1]];
    end else if (tail_busy) begin
      tail_busy  <= ~check_last;
      tail_count <= tail_count + 7'd1;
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

  a_one_pending: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || armed !== 1'b1)
    accept |-> !pending);

  a_start_after_window: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || armed !== 1'b1)
    ctl_start |-> !busy[ctl_slot] || count[ctl_slot] == WINDOW_LAST);

  a_start_phase: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || armed !== 1'b1)
    ctl_start |-> phase == {1'b0, ctl_slot} - 2'd1);

  a_tail_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || armed !== 1'b1)
    window_end != 2'b00 |-> !tail_busy);

endmodule
