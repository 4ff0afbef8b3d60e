// ==========================================================================
// part_check.sv : check-node units of the sixteen rows of a group
// ==========================================================================

module part_check
  import ldpc_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  scan_en,

  input  post_lanes_t                                           read_lanes,
  /* verilator lint_off UNUSEDSIGNAL */
  // The spare bit of each row is written 0 and never read
  input  logic [STORE_BITS-1:0]                                 store_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                                  read_valid,
  input  logic                                                  read_first_pass,

  input  logic                                                  check_valid,
  input  logic                                                  check_slot,
  input  logic [MAG_BITS-1:0]                                   check_thresh,
  output logic [ROWS_PER_CYCLE-1:0]                             flag,
  output logic [ROWS_PER_CYCLE-1:0]                             parity,
  output logic [ROWS_PER_CYCLE-1:0]                             syndrome,

  input  logic                                                  correct_valid,
  input  logic                                                  correct_slot,
  input  logic [MAG_BITS-1:0]                                   correct_thresh,
  input  logic [1:0]                                            correct_offset,
  input  logic [ROWS_PER_CYCLE-1:0]                             flag_in,
  input  logic [ROWS_PER_CYCLE-1:0]                             parity_in,
  output logic [STORE_BITS-1:0]                                 store_wdata,
  output logic [LOCAL_BLOCKS-1:0][ROWS_PER_CYCLE-1:0][DELTA_BITS-1:0] delta
);

  typedef struct packed {
    row_minima_t   minima;
    row_messages_t r_old;
  } row_hold_t;

  // ------------------------------------------------------------------------
  // Posterior and R_old registers (end of tau + 1)
  // ------------------------------------------------------------------------

  logic read_clk;

  ldpc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  row_messages_t [ROWS_PER_CYCLE-1:0] r_old_d;

  // Pass 1 takes R_old = 0 and ignores the word read
  for (genvar l = 0; l < ROWS_PER_CYCLE; l++) begin : g_state
    row_state_t state;

    assign state = store_rdata[STATE_BITS*l +: STATE_USED];

    for (genvar m = 0; m < LOCAL_BLOCKS; m++) begin : g_edge
      logic                r_sign;
      logic [MAG_BITS-1:0] r_mag;

      assign r_sign = state.row_sign ^ state.sign[m];
      assign r_mag  = (state.idx == 2'(m)) ? state.mag2 : state.mag1;

      always_comb begin
        if (read_first_pass) begin
          r_old_d[l][m] = '0;
        end else if (r_sign) begin
          r_old_d[l][m] = -{1'b0, r_mag};
        end else begin
          r_old_d[l][m] = {1'b0, r_mag};
        end
      end
    end
  end

  post_lanes_t                        post_q;
  row_messages_t [ROWS_PER_CYCLE-1:0] r_old_q;

  always_ff @(posedge read_clk) begin
    post_q  <= read_lanes;
    r_old_q <= r_old_d;
  end

  // ------------------------------------------------------------------------
  // Check units (tau + 2)
  // ------------------------------------------------------------------------

  row_hold_t [ROWS_PER_CYCLE-1:0] hold_d;

  for (genvar l = 0; l < ROWS_PER_CYCLE; l++) begin : g_check
    logic [LOCAL_BLOCKS-1:0][POST_BITS-1:0] lane_post;

    for (genvar m = 0; m < LOCAL_BLOCKS; m++) begin : g_block
      assign lane_post[m] = post_q[m][l];
    end

    part_check_unit u_unit (
      .post     (lane_post),
      .r_old    (r_old_q[l]),
      .thresh   (check_thresh),
      .minima   (hold_d[l].minima),
      .flag     (flag[l]),
      .syndrome (syndrome[l])
    );

    assign parity[l]            = hold_d[l].minima.parity;
    assign hold_d[l].r_old      = r_old_q[l];
  end

  // ------------------------------------------------------------------------
  // Hold registers, one a slot (tau + 3 to tau + 6)
  // ------------------------------------------------------------------------

  row_hold_t [1:0][ROWS_PER_CYCLE-1:0] hold;

  for (genvar s = 0; s < 2; s++) begin : g_hold
    logic                            hold_clk;
    row_hold_t [ROWS_PER_CYCLE-1:0]  hold_q;

    ldpc_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (check_valid && check_slot == 1'(s)),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_q <= hold_d;
    end

    assign hold[s] = hold_q;
  end

  // ------------------------------------------------------------------------
  // Correction, new state and deltas (tau + 6)
  // ------------------------------------------------------------------------

  row_hold_t [ROWS_PER_CYCLE-1:0]                              hold_sel;
  logic [LOCAL_BLOCKS-1:0][ROWS_PER_CYCLE-1:0][DELTA_BITS-1:0] delta_d;

  assign hold_sel = hold[correct_slot];

  for (genvar l = 0; l < ROWS_PER_CYCLE; l++) begin : g_correct
    row_state_t new_state;
    logic [LOCAL_BLOCKS-1:0][DELTA_BITS-1:0] lane_delta;

    part_correct_unit u_unit (
      .minima    (hold_sel[l].minima),
      .r_old     (hold_sel[l].r_old),
      .flag_in   (flag_in[l]),
      .parity_in (parity_in[l]),
      .thresh    (correct_thresh),
      .offset    (correct_offset),
      .new_state (new_state),
      .delta     (lane_delta)
    );

    assign store_wdata[STATE_BITS*l +: STATE_BITS] = {1'b0, new_state};

    for (genvar m = 0; m < LOCAL_BLOCKS; m++) begin : g_block
      assign delta_d[m][l] = lane_delta[m];
    end
  end

  logic delta_clk;

  ldpc_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (correct_valid),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta <= delta_d;
  end

endmodule
