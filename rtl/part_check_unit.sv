// ==========================================================================
// part_check_unit.sv : local minima, flag and parities of one row
// ==========================================================================

module part_check_unit
  import ldpc_pkg::*;
(
  input  logic [LOCAL_BLOCKS-1:0][POST_BITS-1:0] post,
  input  row_messages_t                          r_old,
  input  logic [MAG_BITS-1:0]                    thresh,
  output row_minima_t                            minima,
  output logic                                   flag,
  output logic                                   syndrome
);

  // ------------------------------------------------------------------------
  // Q = limit(P - R_old, 15) on each edge
  // ------------------------------------------------------------------------

  logic [LOCAL_BLOCKS-1:0][MAG_BITS-1:0] q_mag;
  logic [LOCAL_BLOCKS-1:0]               q_sign;

  // Outside -32 to 31 a posterior saturates Q whatever R_old is, so the
  // differences are taken on 7 bits, both ways to avoid a negation
  for (genvar m = 0; m < LOCAL_BLOCKS; m++) begin : g_edge
    logic                out_of_range;
    logic [6:0]          post_low;
    logic [6:0]          r_value;
    logic [6:0]          diff_up;
    logic [6:0]          diff_down;
    logic [MAG_BITS-1:0] mag_up;
    logic [MAG_BITS-1:0] mag_down;

    assign out_of_range = post[m][7:5] != {3{post[m][7]}};
    assign post_low     = 7'(signed'(post[m][5:0]));
    assign r_value      = 7'(signed'(r_old[m]));
    assign diff_up      = post_low - r_value;
    assign diff_down    = r_value - post_low;
    assign mag_up       = (diff_up[6:4] != 3'b000) ? 4'd15 : diff_up[3:0];
    assign mag_down     = (diff_down[6:4] != 3'b000) ? 4'd15 : diff_down[3:0];

    assign q_sign[m] = out_of_range ? post[m][7] : diff_up[6];
    assign q_mag[m]  = out_of_range ? 4'd15 : (diff_up[6] ? mag_down : mag_up);
  end

  // ------------------------------------------------------------------------
  // Ranks: an edge goes ahead of another with a smaller magnitude, or with
  // an equal one and a lower block
  // ------------------------------------------------------------------------

  logic [LOCAL_BLOCKS-1:0][LOCAL_BLOCKS-1:0] precedes;
  logic [LOCAL_BLOCKS-1:0]                   rank_first;
  logic [LOCAL_BLOCKS-1:0]                   rank_second;

  always_comb begin
    for (int n = 0; n < LOCAL_BLOCKS; n++) begin
      for (int m = 0; m < LOCAL_BLOCKS; m++) begin
        if (n < m) begin
          precedes[n][m] = q_mag[n] <= q_mag[m];
        end else begin
          precedes[n][m] = q_mag[n] < q_mag[m];
        end
      end
    end
  end

  for (genvar m = 0; m < LOCAL_BLOCKS; m++) begin : g_rank
    logic [2:0] ahead;

    for (genvar k = 0; k < 3; k++) begin : g_other
      localparam int N = (k < m) ? k : k + 1;
      assign ahead[k] = precedes[N][m];
    end

    assign rank_first[m]  = ahead == 3'b000;
    assign rank_second[m] = (ahead == 3'b001) | (ahead == 3'b010) | (ahead == 3'b100);
  end

  // ------------------------------------------------------------------------
  // Minima, flag and parities
  // ------------------------------------------------------------------------

  always_comb begin
    minima.min1 = '0;
    minima.min2 = '0;
    minima.idx  = '0;
    for (int m = 0; m < LOCAL_BLOCKS; m++) begin
      if (rank_first[m]) begin
        minima.min1 = minima.min1 | q_mag[m];
        minima.idx  = minima.idx | 2'(m);
      end
      if (rank_second[m]) begin
        minima.min2 = minima.min2 | q_mag[m];
      end
    end
  end

  assign minima.sign   = q_sign;
  assign minima.parity = ^q_sign;

  // min1 <= T exactly when some edge is at or below T
  logic [LOCAL_BLOCKS-1:0] low_edge;

  for (genvar m = 0; m < LOCAL_BLOCKS; m++) begin : g_low
    assign low_edge[m] = q_mag[m] <= thresh;
  end

  assign flag = |low_edge;

  always_comb begin
    syndrome = 1'b0;
    for (int m = 0; m < LOCAL_BLOCKS; m++) begin
      syndrome = syndrome ^ post[m][POST_BITS-1];
    end
  end

endmodule
