// ==========================================================================
// ldpc_part_withdrawn.v : netlist that still holds the withdrawn memory
// ==========================================================================

module ldpc_part_withdrawn (
  input  wire        clk,
  input  wire [7:0]  addr,
  output wire [255:0] data
);

  fakeram7_64x256 u_store (
    .clk     (clk),
    .addr_in (addr[5:0]),
    .rd_out  (data)
  );

endmodule
