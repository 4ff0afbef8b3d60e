// ==========================================================================
// part_read_net.sv : bank select and lane permutation of the posterior
// ==========================================================================

module part_read_net
  import ldpc_pkg::*;
(
  input  post_array_t [3:0]                 arrays,
  input  logic [1:0]                        array_sel,
  input  logic [LOCAL_BLOCKS-1:0][1:0]      bank,
  input  logic [LOCAL_BLOCKS-1:0][3:0]      key,
  output post_lanes_t                       columns,
  output post_lanes_t                       lanes
);

  for (genvar m = 0; m < LOCAL_BLOCKS; m++) begin : g_block
    logic [15:0]                              source;
    logic [ROWS_PER_CYCLE-1:0][POST_BITS-1:0] bank_columns;

    // One of the 16 banks of the four arrays, as an AND-OR select
    always_comb begin
      for (int a = 0; a < 4; a++) begin
        for (int b = 0; b < BANKS; b++) begin
          source[BANKS*a + b] = array_sel == 2'(a) && bank[m] == 2'(b);
        end
      end
    end

    always_comb begin
      bank_columns = '0;
      for (int a = 0; a < 4; a++) begin
        for (int b = 0; b < BANKS; b++) begin
          for (int v = 0; v < ROWS_PER_CYCLE; v++) begin
            bank_columns[v] = bank_columns[v]
                          | (arrays[a][m][ROWS_PER_CYCLE*b + v] & {POST_BITS{source[BANKS*a + b]}});
          end
        end
      end
    end

    assign columns[m] = bank_columns;

    part_xor_perm #(
      .WIDTH (POST_BITS)
    ) u_perm (
      .lanes_in  (bank_columns),
      .key       (key[m]),
      .lanes_out (lanes[m])
    );
  end

endmodule
