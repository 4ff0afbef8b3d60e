// ==========================================================================
// part_xor_perm.sv : lane permutation by XOR with a 4-bit key
// ==========================================================================

module part_xor_perm #(
  parameter int WIDTH = 8
) (
  input  logic [15:0][WIDTH-1:0] lanes_in,
  input  logic [3:0]             key,
  output logic [15:0][WIDTH-1:0] lanes_out
);

  // Four butterfly stages: stage s swaps the lanes that differ in bit s
  logic [4:0][15:0][WIDTH-1:0] stage;

  assign stage[0] = lanes_in;

  for (genvar s = 0; s < 4; s++) begin : g_stage
    for (genvar l = 0; l < 16; l++) begin : g_lane
      assign stage[s+1][l] = key[s] ? stage[s][l ^ (1 << s)] : stage[s][l];
    end
  end

  assign lanes_out = stage[4];

endmodule
