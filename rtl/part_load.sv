// ==========================================================================
// part_load.sv : load staging and LLR buffer writes
// ==========================================================================

module part_load
  import ldpc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [2:0]           part_id,

  input  logic                 load_valid,
  input  logic [7:0]           load_index,
  input  logic [1:0]           load_buf,
  input  logic [47:0]          load_data,

  output logic                 write,
  output logic [1:0]           write_buf,
  output logic [5:0]           write_addr,
  output logic [MACRO_BITS-1:0] write_data
);

  // ------------------------------------------------------------------------
  // Staging, 64 LLRs by column position
  // ------------------------------------------------------------------------

  logic       own;
  logic [1:0] beat_block;
  logic [2:0] beat_step;

  assign own        = load_valid && load_index[5:3] == part_id;
  assign beat_block = load_index[7:6];
  assign beat_step  = load_index[2:0];

  logic [7:0][47:0] staging;

  for (genvar r = 0; r < 8; r++) begin : g_beat
    logic        beat_clk;
    logic [47:0] staging_q;

    ldpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (own && beat_step == 3'(r)),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      staging_q <= load_data;
    end

    assign staging[r] = staging_q;
  end

  // ------------------------------------------------------------------------
  // Buffer writes, words 16 m to 16 m + 15 after the eighth beat
  // ------------------------------------------------------------------------

  logic       restart;
  logic [1:0] write_block;
  logic [3:0] write_word;

  assign restart = own && beat_step == 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      write       <= 1'b0;
      write_block <= '0;
      write_word  <= '0;
      write_buf   <= '0;
    end else if (restart) begin
      write       <= 1'b1;
      write_block <= beat_block;
      write_word  <= '0;
      write_buf   <= load_buf;
    end else if (write) begin
      write_word <= write_word + 4'd1;
      if (write_word == 4'd15) begin
        write <= 1'b0;
      end
    end
  end

  assign write_addr = {write_block, write_word};

  // ------------------------------------------------------------------------
  // Word formation: lane x of word u is the LLR at position k(4 u + x)
  // ------------------------------------------------------------------------

  logic [63:0][LLR_BITS-1:0] by_position;
  logic [63:0][LLR_BITS-1:0] by_exponent;
  logic [3:0]                next_word;
  logic [4:0]                next_index;

  assign by_position = staging;
  assign next_word   = restart ? 4'd0 : write_word + 4'd1;
  assign next_index  = restart ? {beat_block, part_id} : {write_block, part_id};

  // Position e + 1 holds the element alpha^e, and code 63 stands for
  // position 0, the column of address 0
  for (genvar e = 0; e < 63; e++) begin : g_exponent
    assign by_exponent[e] = by_position[e + 1];
  end

  assign by_exponent[63] = by_position[0];

  // The exponent (log t + j) mod 63 of each lane is formed a cycle ahead
  for (genvar x = 0; x < 4; x++) begin : g_lane
    logic [5:0] address;
    logic [6:0] sum;
    logic [5:0] exponent_d;
    logic [5:0] exponent;

    assign address    = {next_word, 2'(x)};
    assign sum        = 7'(GF_LOG[address]) + 7'(next_index);
    assign exponent_d = (address == 6'd0) ? 6'd63
                      : (sum >= 7'd63) ? 6'(sum - 7'd63) : sum[5:0];

    always_ff @(posedge clk) begin
      exponent <= exponent_d;
    end

    assign write_data[LLR_BITS*x +: LLR_BITS] = by_exponent[exponent];
  end

  assign write_data[MACRO_BITS-1:4*LLR_BITS] = '0;

endmodule
