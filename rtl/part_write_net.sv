// ==========================================================================
// part_write_net.sv : delta permutation and column adders of a landing
// ==========================================================================

module part_write_net
  import ldpc_pkg::*;
(
  input  post_lanes_t                                                 base,
  input  logic [LOCAL_BLOCKS-1:0][ROWS_PER_CYCLE-1:0][DELTA_BITS-1:0] delta,
  input  logic [LOCAL_BLOCKS-1:0][3:0]                                key,
  output post_lanes_t                                                 columns
);

  for (genvar m = 0; m < LOCAL_BLOCKS; m++) begin : g_block
    logic [ROWS_PER_CYCLE-1:0][DELTA_BITS-1:0] column_delta;

    // Column {b, u} takes the delta of lane u ^ c[3:0]
    part_xor_perm #(
      .WIDTH (DELTA_BITS)
    ) u_perm (
      .lanes_in  (delta[m]),
      .key       (key[m]),
      .lanes_out (column_delta)
    );

    // No partial sum leaves -121 to 121, so the adders do not saturate
    for (genvar u = 0; u < ROWS_PER_CYCLE; u++) begin : g_column
      assign columns[m][u] = base[m][u] + POST_BITS'(signed'(column_delta[u]));
    end
  end

endmodule
