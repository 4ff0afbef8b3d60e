// ==========================================================================
// part_pipe.sv : row-group pipeline, store and network controls
// ==========================================================================

module part_pipe
  import ldpc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [2:0]                    part_id,

  input  logic [1:0]                    issue,
  input  group_t [1:0]                  issue_group,
  input  logic [1:0]                    kill,

  output logic                          read_valid,
  output logic                          read_slot,
  output logic                          read_array,
  output logic                          read_first_pass,
  output logic                          check_valid,
  output logic                          check_slot,
  output logic [MAG_BITS-1:0]           check_thresh,
  output logic                          correct_valid,
  output logic                          correct_slot,
  output logic [MAG_BITS-1:0]           correct_thresh,
  output logic [1:0]                    correct_offset,
  output logic                          land_valid,
  output logic                          land_slot,
  output logic                          land_array,

  output logic                          store_ce,
  output logic                          store_we,
  output logic [5:0]                    store_addr,

  output logic [1:0]                    net_array,
  output logic [LOCAL_BLOCKS-1:0][1:0]  net_bank,
  output logic [LOCAL_BLOCKS-1:0][3:0]  net_key,

  output logic                          hd_capture,
  output logic                          hd_slot,
  output logic                          hd_array
);

  // ------------------------------------------------------------------------
  // Stages (tau to tau + 7)
  // ------------------------------------------------------------------------

  group_t formed;

  // Stage d holds the group whose store read was at tau = now - d. Every
  // stage carries the whole group and reads only the fields it needs.
  /* verilator lint_off UNUSEDSIGNAL */
  group_t [7:0] stage;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    formed = '0;
    if (issue[0]) begin
      formed = issue_group[0];
    end else if (issue[1]) begin
      formed = issue_group[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
    end else begin
      stage[0] <= formed;
      for (int d = 0; d < 7; d++) begin
        stage[d+1]       <= stage[d];
        stage[d+1].valid <= stage[d].valid && !kill[stage[d].slot];
      end
    end
  end

  assign read_valid      = stage[1].valid;
  assign read_slot       = stage[1].slot;
  assign read_array      = stage[1].read_array;
  assign read_first_pass = stage[1].first_pass;
  assign check_valid     = stage[2].valid;
  assign check_slot      = stage[2].slot;
  assign check_thresh    = stage[2].thresh;
  assign correct_valid   = stage[6].valid;
  assign correct_slot    = stage[6].slot;
  assign correct_thresh  = stage[6].thresh;
  assign correct_offset  = stage[6].offset;
  assign land_valid      = stage[7].valid;
  assign land_slot       = stage[7].slot;
  assign land_array      = !stage[7].read_array;

  // ------------------------------------------------------------------------
  // Store pins: read at tau, write at tau + 6
  // ------------------------------------------------------------------------

  logic write_next;

  assign write_next = stage[5].valid && !kill[stage[5].slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      store_ce   <= 1'b0;
      store_we   <= 1'b0;
      store_addr <= '0;
    end else if (formed.valid) begin
      store_ce   <= 1'b1;
      store_we   <= 1'b0;
      store_addr <= {formed.slot, formed.layer, formed.group};
    end else if (write_next) begin
      store_ce   <= 1'b1;
      store_we   <= 1'b1;
      store_addr <= {stage[5].slot, stage[5].layer, stage[5].group};
    end else begin
      store_ce   <= 1'b0;
      store_we   <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Network controls: posterior read at tau + 1, landing at tau + 7
  // ------------------------------------------------------------------------

  logic       net_load;
  logic [2:0] net_layer;
  logic [1:0] net_group;
  logic [1:0] net_array_d;

  always_comb begin
    net_load    = 1'b0;
    net_layer   = stage[0].layer;
    net_group   = stage[0].group;
    net_array_d = {stage[0].slot, stage[0].read_array};
    if (stage[0].valid) begin
      net_load = 1'b1;
    end else if (stage[6].valid) begin
      net_load    = 1'b1;
      net_layer   = stage[6].layer;
      net_group   = stage[6].group;
      net_array_d = {stage[6].slot, stage[6].read_array ^ !stage[6].first_layer};
    end
  end

  logic net_clk;

  ldpc_clock_gate u_net_gate (
    .clk         (clk),
    .enable      (net_load),
    .test_enable (scan_en),
    .gated_clk   (net_clk)
  );

  always_ff @(posedge net_clk) begin
    net_array <= net_array_d;
    for (int m = 0; m < LOCAL_BLOCKS; m++) begin
      net_bank[m] <= C_TABLE[net_layer][m][part_id][5:4] ^ net_group;
      net_key[m]  <= C_TABLE[net_layer][m][part_id][3:0];
    end
  end

  // ------------------------------------------------------------------------
  // Hard-decision capture (tau + 8 of the last group)
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      hd_capture <= 1'b0;
      hd_slot    <= 1'b0;
      hd_array   <= 1'b0;
    end else begin
      hd_capture <= stage[7].last;
      hd_slot    <= stage[7].slot;
      hd_array   <= stage[7].result_array;
    end
  end

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------

  logic armed;

  ldpc_reset_seen u_reset_seen (
    .clk  (clk),
    .rst  (rst),
    .seen (armed)
  );

  // The checks wait while the reset is 1 or still unknown after power-up

  // Slots A and B form their groups in different phases
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1) !(issue[0] && issue[1]));

  // Banks that a stage reads or lands on, one for each block
  logic [7:1][LOCAL_BLOCKS-1:0][1:0] stage_bank;

  always_comb begin
    for (int d = 1; d < 8; d++) begin
      for (int m = 0; m < LOCAL_BLOCKS; m++) begin
        stage_bank[d][m] = C_TABLE[stage[d].layer][m][part_id][5:4] ^ stage[d].group;
      end
    end
  end

  // DR-7: no store word is read while a write to it is still in flight
  for (genvar d = 1; d < 6; d++) begin : g_store_hazard
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1)
      !(stage[0].valid && stage[d].valid
        && stage[d].slot == stage[0].slot
        && stage[d].layer == stage[0].layer
        && stage[d].group == stage[0].group));
  end

  // DR-7: no posterior bank is read while a landing on it is still in flight
  for (genvar d = 2; d < 8; d++) begin : g_post_hazard
    for (genvar m = 0; m < LOCAL_BLOCKS; m++) begin : g_block
      assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1)
        !(stage[1].valid && stage[d].valid
          && stage[d].slot == stage[1].slot
          && stage[d].read_array != stage[1].read_array
          && stage_bank[d][m] == stage_bank[1][m]));
    end
  end

  // DR-1: every (slot, block, bank) takes exactly six landings in a pass
  logic [1:0][LOCAL_BLOCKS-1:0][BANKS-1:0][2:0] landings;

  always_ff @(posedge clk) begin
    if (rst) begin
      landings <= '0;
    end else if (stage[7].pass_end) begin
      landings[stage[7].slot] <= '0;
    end else if (stage[7].valid) begin
      for (int m = 0; m < LOCAL_BLOCKS; m++) begin
        landings[stage[7].slot][m][net_bank[m]] <= landings[stage[7].slot][m][net_bank[m]] + 3'd1;
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_landing_slot
    for (genvar m = 0; m < LOCAL_BLOCKS; m++) begin : g_block
      for (genvar b = 0; b < BANKS; b++) begin : g_bank
        assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1)
          !(stage[7].valid && stage[7].pass_end && stage[7].slot == 1'(s))
          || landings[s][m][b] + 3'(net_bank[m] == 2'(b)) == 3'd6);
      end
    end
  end

endmodule
