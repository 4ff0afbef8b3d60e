// ==========================================================================
// top_exchange.sv : threshold flag and sign parity exchange
// ==========================================================================

module top_exchange (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] flag     [8],
  input  logic [15:0] parity   [8],
  input  logic [15:0] syndrome [8],

  output logic [15:0] flag_in     [8],
  output logic [15:0] parity_in   [8],
  output logic [15:0] syndrome_q  [8]
);

  // ------------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------------

  logic [15:0] flag_q   [8];
  logic [15:0] parity_q [8];

  always_ff @(posedge clk) begin
    for (int part = 0; part < 8; part++) begin
      flag_q[part]     <= flag[part];
      parity_q[part]   <= parity[part];
      syndrome_q[part] <= syndrome[part];
    end
  end

  // ------------------------------------------------------------------------
  // Output registers, from the other seven partitions
  // ------------------------------------------------------------------------

  logic [15:0] flag_others   [8];
  logic [15:0] parity_others [8];

  always_comb begin
    for (int part = 0; part < 8; part++) begin
      flag_others[part]   = 16'h0000;
      parity_others[part] = 16'h0000;
      for (int other = 0; other < 8; other++) begin
        if (other != part) begin
          flag_others[part]   = flag_others[part] | flag_q[other];
          parity_others[part] = parity_others[part] ^ parity_q[other];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 8; part++) begin
      flag_in[part]   <= flag_others[part];
      parity_in[part] <= parity_others[part];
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

  // DR-2, at the partition ports
  logic [15:0] flag_expected   [8];
  logic [15:0] parity_expected [8];

  always_comb begin
    for (int part = 0; part < 8; part++) begin
      flag_expected[part]   = 16'h0000;
      parity_expected[part] = 16'h0000;
      for (int other = 0; other < 8; other++) begin
        if (other != part) begin
          flag_expected[part]   = flag_expected[part] | flag[other];
          parity_expected[part] = parity_expected[part] ^ parity[other];
        end
      end
    end
  end

  for (genvar part = 0; part < 8; part++) begin : g_check
    a_flag_in: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || armed !== 1'b1)
      flag_in[part] == $past(flag_expected[part], 2));

    a_parity_in: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || armed !== 1'b1)
      parity_in[part] == $past(parity_expected[part], 2));
  end

endmodule
