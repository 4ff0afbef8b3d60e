// ==========================================================================
// part_post.sv : posterior arrays, clock-gated by quad
// ==========================================================================

module part_post
  import ldpc_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      scan_en,

  input  logic [1:0]                                sweep_write,
  input  logic [1:0]                                sweep_array,
  input  logic [1:0][5:0]                           sweep_word,
  input  logic [3:0][LLR_BITS-1:0]                  sweep_data,

  input  logic                                      land_valid,
  input  logic                                      land_slot,
  input  logic                                      land_array,
  input  logic [LOCAL_BLOCKS-1:0][1:0]              land_bank,
  input  post_lanes_t                               land_data,

  output post_array_t [3:0]                         arrays
);

  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar a = 0; a < 2; a++) begin : g_array
      logic take_sweep;
      logic take_land;

      assign take_sweep = sweep_write[s] && sweep_array[s] == 1'(a);
      assign take_land  = land_valid && land_slot == 1'(s) && land_array == 1'(a);

      for (genvar m = 0; m < LOCAL_BLOCKS; m++) begin : g_block
        logic [QUADS-1:0]                         quad_clk;
        logic [ROWS_PER_CYCLE-1:0][POST_BITS-1:0] column_d;

        // Every bank of a block sees the same data, the quad gates pick
        for (genvar v = 0; v < ROWS_PER_CYCLE; v++) begin : g_data
          assign column_d[v] = take_sweep ? POST_BITS'(signed'(sweep_data[v % 4])) : land_data[m][v];
        end

        for (genvar u = 0; u < QUADS; u++) begin : g_quad
          logic quad_enable;

          assign quad_enable = (take_sweep && sweep_word[s] == 6'(QUADS * m + u))
                             || (take_land && land_bank[m] == 2'(u / 4));

          ldpc_clock_gate u_gate (
            .clk         (clk),
            .enable      (quad_enable),
            .test_enable (scan_en),
            .gated_clk   (quad_clk[u])
          );
        end

        for (genvar t = 0; t < COLUMNS; t++) begin : g_addr
          logic [POST_BITS-1:0] post_q;

          always_ff @(posedge quad_clk[t / 4]) begin
            post_q <= column_d[t % ROWS_PER_CYCLE];
          end

          assign arrays[2 * s + a][m][t] = post_q;
        end
      end
    end
  end

endmodule
