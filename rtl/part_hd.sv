// ==========================================================================
// part_hd.sv : hard-decision register, output rotation and word check
// ==========================================================================

module part_hd
  import ldpc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [2:0]                    part_id,

  input  post_array_t [3:0]             arrays,
  input  logic                          capture,
  input  logic [1:0]                    capture_array,

  input  logic                          hd_req,
  input  logic [2:0]                    hd_word,
  output logic [31:0]                   hd_data,

  output logic                          check_fire,
  output logic [ROWS_PER_CYCLE-1:0]     check_syndrome
);

  // ------------------------------------------------------------------------
  // Hard-decision register, address order (end of S + 648)
  // ------------------------------------------------------------------------

  logic [LOCAL_BLOCKS-1:0][COLUMNS-1:0] hard;

  for (genvar m = 0; m < LOCAL_BLOCKS; m++) begin : g_block
    logic               hard_clk;
    logic [COLUMNS-1:0] hard_d;
    logic [COLUMNS-1:0] hard_q;

    for (genvar t = 0; t < COLUMNS; t++) begin : g_addr
      assign hard_d[t] = arrays[capture_array][m][t][POST_BITS-1];
    end

    ldpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (hard_clk)
    );

    always_ff @(posedge hard_clk) begin
      hard_q <= hard_d;
    end

    assign hard[m] = hard_q;
  end

  // ------------------------------------------------------------------------
  // Output rotation: address order to column position
  // ------------------------------------------------------------------------

  logic [1:0]         word_block;
  logic               word_half;
  logic [4:0]         block_index;
  logic [COLUMNS-1:0] word_hard;

  assign word_block  = hd_word[2:1];
  assign word_half   = hd_word[0];
  assign block_index = {word_block, part_id};
  assign word_hard   = hard[word_block];

  // rotated[0][e] is the decision at address alpha^e
  logic [5:0][62:0] rotated;

  for (genvar e = 0; e < 63; e++) begin : g_log
    assign rotated[0][e] = word_hard[GF_EXP[e]];
  end

  // Position k > 0 holds address alpha^(k - 1 - j): rotate by j mod 63
  for (genvar b = 0; b < 5; b++) begin : g_rotate
    for (genvar e = 0; e < 63; e++) begin : g_bit
      localparam int FROM = (e - (1 << b) + 63) % 63;
      assign rotated[b+1][e] = block_index[b] ? rotated[b][FROM] : rotated[b][e];
    end
  end

  logic [31:0] word_d;

  for (genvar i = 0; i < 32; i++) begin : g_word
    if (i == 0) begin : g_first
      assign word_d[i] = word_half ? rotated[5][31] : word_hard[0];
    end else begin : g_rest
      assign word_d[i] = word_half ? rotated[5][31 + i] : rotated[5][i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hd_data <= '0;
    end else begin
      hd_data <= hd_req ? word_d : 32'd0;
    end
  end

  // ------------------------------------------------------------------------
  // Delivered-word check, step s at S + 652 + 4 s
  // ------------------------------------------------------------------------

  logic       check_active;
  logic [1:0] check_phase;
  logic [4:0] check_step;

  assign check_fire = check_active && check_phase == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_active <= 1'b0;
      check_phase  <= '0;
      check_step   <= '0;
    end else if (capture) begin
      check_active <= 1'b1;
      check_phase  <= '0;
      check_step   <= '0;
    end else if (check_active) begin
      check_phase <= check_phase + 2'd1;
      if (check_fire) begin
        check_step <= check_step + 5'd1;
        if (check_step == 5'd23) begin
          check_active <= 1'b0;
        end
      end
    end
  end

  logic [LOCAL_BLOCKS-1:0][ROWS_PER_CYCLE-1:0] check_lanes;

  for (genvar m = 0; m < LOCAL_BLOCKS; m++) begin : g_check
    logic [5:0]                           coset;
    logic [1:0]                           bank;
    logic [3:0]                           key;
    logic [ROWS_PER_CYCLE-1:0][0:0]       bank_bits;
    logic [ROWS_PER_CYCLE-1:0][0:0]       lane_bits;

    // The step moves 4 cycles before its next use, so its constants are
    // registered to shorten the path to the exchange port
    assign coset = C_TABLE[check_step[4:2]][m][part_id];

    always_ff @(posedge clk) begin
      bank <= coset[5:4] ^ check_step[1:0];
      key  <= coset[3:0];
    end

    for (genvar v = 0; v < ROWS_PER_CYCLE; v++) begin : g_addr
      assign bank_bits[v] = hard[m][{bank, 4'(v)}];
    end

    part_xor_perm #(
      .WIDTH (1)
    ) u_perm (
      .lanes_in  (bank_bits),
      .key       (key),
      .lanes_out (lane_bits)
    );

    for (genvar l = 0; l < ROWS_PER_CYCLE; l++) begin : g_lane
      assign check_lanes[m][l] = lane_bits[l][0];
    end
  end

  assign check_syndrome = check_lanes[0] ^ check_lanes[1] ^ check_lanes[2] ^ check_lanes[3];

endmodule
