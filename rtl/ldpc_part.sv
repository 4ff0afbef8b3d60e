// ==========================================================================
// ldpc_part.sv : decoder partition
// ==========================================================================

module ldpc_part
  import ldpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  part_id,

  input  logic        load_valid,
  input  logic [7:0]  load_index,
  input  logic [1:0]  load_buf,
  input  logic [47:0] load_data,

  input  logic        ctl_start,
  input  logic        ctl_slot,
  input  logic [1:0]  ctl_buf,
  input  logic        ctl_tag,
  input  logic [3:0]  ctl_thresh,
  input  logic [1:0]  ctl_offset,
  input  logic        ctl_stop,

  output logic [15:0] xchg_flag,
  output logic [15:0] xchg_par,
  output logic [15:0] xchg_syn,
  input  logic [15:0] xchg_flag_in,
  input  logic [15:0] xchg_par_in,

  input  logic        hd_req,
  input  logic [2:0]  hd_word,
  output logic [31:0] hd_data,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The scan chains are inserted by the flow
  input  logic [5:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]  scan_out
);

  assign scan_out = '0;

  // ------------------------------------------------------------------------
  // Reset and port registers
  // ------------------------------------------------------------------------

  logic rst_n_q;
  logic rst;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = !rst_n_q;

  // part_id is tied at the top. Its copy starts every path through the
  // constant tables at a flop.
  logic [2:0] part_id_q;

  always_ff @(posedge clk) begin
    part_id_q <= part_id;
  end

  logic        load_valid_q;
  logic [7:0]  load_index_q;
  logic [1:0]  load_buf_q;
  logic [47:0] load_data_q;
  logic        ctl_start_q;
  logic        ctl_stop_q;
  logic        ctl_slot_q;
  logic [1:0]  ctl_buf_q;
  logic        ctl_tag_q;
  logic [3:0]  ctl_thresh_q;
  logic [1:0]  ctl_offset_q;
  logic        hd_req_q;
  logic [2:0]  hd_word_q;
  logic [15:0] flag_in_q;
  logic [15:0] par_in_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid_q <= 1'b0;
      ctl_start_q  <= 1'b0;
      ctl_stop_q   <= 1'b0;
      hd_req_q     <= 1'b0;
    end else begin
      load_valid_q <= load_valid;
      ctl_start_q  <= ctl_start;
      ctl_stop_q   <= ctl_stop;
      hd_req_q     <= hd_req;
    end
  end

  always_ff @(posedge clk) begin
    load_index_q <= load_index;
    load_buf_q   <= load_buf;
    load_data_q  <= load_data;
    ctl_slot_q   <= ctl_slot;
    ctl_buf_q    <= ctl_buf;
    ctl_tag_q    <= ctl_tag;
    ctl_thresh_q <= ctl_thresh;
    ctl_offset_q <= ctl_offset;
    hd_word_q    <= hd_word;
    flag_in_q    <= xchg_flag_in;
    par_in_q     <= xchg_par_in;
  end

  // ------------------------------------------------------------------------
  // Slot sequencers
  // ------------------------------------------------------------------------

  logic [1:0]                     sweep_read;
  logic [1:0][5:0]                sweep_read_word;
  logic [1:0][1:0]                sweep_buf;
  logic [1:0]                     sweep_write;
  logic [1:0][5:0]                sweep_write_word;
  logic [1:0]                     sweep_array;
  logic [1:0]                     issue;
  group_t [1:0]                   issue_group;
  logic [1:0]                     kill;

  part_seq #(
    .SLOT (1'b0)
  ) u_seq_a (
    .clk              (clk),
    .rst              (rst),
    .start            (ctl_start_q && !ctl_slot_q),
    .start_buf        (ctl_buf_q),
    .start_tag        (ctl_tag_q),
    .start_thresh     (ctl_thresh_q),
    .start_offset     (ctl_offset_q),
    .stop             (ctl_stop_q && !ctl_slot_q),
    .stop_tag         (ctl_tag_q),
    .sweep_read       (sweep_read[0]),
    .sweep_read_word  (sweep_read_word[0]),
    .sweep_buf        (sweep_buf[0]),
    .sweep_write      (sweep_write[0]),
    .sweep_write_word (sweep_write_word[0]),
    .sweep_array      (sweep_array[0]),
    .issue            (issue[0]),
    .issue_group      (issue_group[0]),
    .kill             (kill[0])
  );

  part_seq #(
    .SLOT (1'b1)
  ) u_seq_b (
    .clk              (clk),
    .rst              (rst),
    .start            (ctl_start_q && ctl_slot_q),
    .start_buf        (ctl_buf_q),
    .start_tag        (ctl_tag_q),
    .start_thresh     (ctl_thresh_q),
    .start_offset     (ctl_offset_q),
    .stop             (ctl_stop_q && ctl_slot_q),
    .stop_tag         (ctl_tag_q),
    .sweep_read       (sweep_read[1]),
    .sweep_read_word  (sweep_read_word[1]),
    .sweep_buf        (sweep_buf[1]),
    .sweep_write      (sweep_write[1]),
    .sweep_write_word (sweep_write_word[1]),
    .sweep_array      (sweep_array[1]),
    .issue            (issue[1]),
    .issue_group      (issue_group[1]),
    .kill             (kill[1])
  );

  // ------------------------------------------------------------------------
  // Row-group pipeline
  // ------------------------------------------------------------------------

  logic                          read_valid;
  logic                          read_slot;
  logic                          read_array;
  logic                          read_first_pass;
  logic                          check_valid;
  logic                          check_slot;
  logic [MAG_BITS-1:0]           check_thresh;
  logic                          correct_valid;
  logic                          correct_slot;
  logic [MAG_BITS-1:0]           correct_thresh;
  logic [1:0]                    correct_offset;
  logic                          land_valid;
  logic                          land_slot;
  logic                          land_array;
  logic                          store_ce;
  logic                          store_we;
  logic [5:0]                    store_addr;
  logic [1:0]                    net_array;
  logic [LOCAL_BLOCKS-1:0][1:0]  net_bank;
  logic [LOCAL_BLOCKS-1:0][3:0]  net_key;
  logic                          hd_capture;
  logic                          hd_slot;
  logic                          hd_array;

  part_pipe u_pipe (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .part_id     (part_id_q),
    .issue       (issue),
    .issue_group (issue_group),
    .kill        (kill),
    .read_valid      (read_valid),
    .read_slot       (read_slot),
    .read_array      (read_array),
    .read_first_pass (read_first_pass),
    .check_valid     (check_valid),
    .check_slot      (check_slot),
    .check_thresh    (check_thresh),
    .correct_valid   (correct_valid),
    .correct_slot    (correct_slot),
    .correct_thresh  (correct_thresh),
    .correct_offset  (correct_offset),
    .land_valid      (land_valid),
    .land_slot       (land_slot),
    .land_array      (land_array),
    .store_ce    (store_ce),
    .store_we    (store_we),
    .store_addr  (store_addr),
    .net_array   (net_array),
    .net_bank    (net_bank),
    .net_key     (net_key),
    .hd_capture  (hd_capture),
    .hd_slot     (hd_slot),
    .hd_array    (hd_array)
  );

  // ------------------------------------------------------------------------
  // Load staging and LLR buffers
  // ------------------------------------------------------------------------

  logic                  llr_write;
  logic [1:0]            llr_write_buf;
  logic [5:0]            llr_write_addr;
  logic [MACRO_BITS-1:0] llr_write_data;

  part_load u_load (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .part_id    (part_id_q),
    .load_valid (load_valid_q),
    .load_index (load_index_q),
    .load_buf   (load_buf_q),
    .load_data  (load_data_q),
    .write      (llr_write),
    .write_buf  (llr_write_buf),
    .write_addr (llr_write_addr),
    .write_data (llr_write_data)
  );

  logic [2:0]                  llr_ce;
  logic [2:0]                  llr_we;
  logic [2:0][5:0]             llr_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 27 to 24 of a buffer word are written 0 and never read
  logic [2:0][MACRO_BITS-1:0]  llr_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]                  llr_loading;
  logic [2:0][1:0]             llr_sweeping;

  // A buffer is enabled only in the cycles that access it
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      llr_loading[b]     = llr_write && llr_write_buf == 2'(b);
      llr_sweeping[b][0] = sweep_read[0] && sweep_buf[0] == 2'(b);
      llr_sweeping[b][1] = sweep_read[1] && sweep_buf[1] == 2'(b);
      llr_ce[b]          = llr_loading[b] || (|llr_sweeping[b]);
      llr_we[b]          = llr_loading[b];
      if (llr_loading[b]) begin
        llr_addr[b] = llr_write_addr;
      end else if (llr_sweeping[b][1]) begin
        llr_addr[b] = sweep_read_word[1];
      end else begin
        llr_addr[b] = sweep_read_word[0];
      end
    end
  end

  ldpc_sram_64x28 u_llr0 (
    .clk   (clk),
    .ce    (llr_ce[0]),
    .we    (llr_we[0]),
    .addr  (llr_addr[0]),
    .wdata (llr_write_data),
    .rdata (llr_rdata[0])
  );

  ldpc_sram_64x28 u_llr1 (
    .clk   (clk),
    .ce    (llr_ce[1]),
    .we    (llr_we[1]),
    .addr  (llr_addr[1]),
    .wdata (llr_write_data),
    .rdata (llr_rdata[1])
  );

  ldpc_sram_64x28 u_llr2 (
    .clk   (clk),
    .ce    (llr_ce[2]),
    .we    (llr_we[2]),
    .addr  (llr_addr[2]),
    .wdata (llr_write_data),
    .rdata (llr_rdata[2])
  );

  // Sweeps of the two slots never overlap, so they share the data path
  logic [1:0]                    sweep_data_buf;
  logic [3:0][LLR_BITS-1:0]      sweep_data;

  assign sweep_data_buf = sweep_write[1] ? sweep_buf[1] : sweep_buf[0];
  assign sweep_data     = (sweep_data_buf == 2'd2) ? llr_rdata[2][4*LLR_BITS-1:0]
                        : (sweep_data_buf == 2'd1) ? llr_rdata[1][4*LLR_BITS-1:0]
                        : llr_rdata[0][4*LLR_BITS-1:0];

  // ------------------------------------------------------------------------
  // Check-state store
  // ------------------------------------------------------------------------

  logic [STORE_MACROS*MACRO_BITS-1:0] store_wword;
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 279 to 256 are written 0 and never read
  logic [STORE_MACROS*MACRO_BITS-1:0] store_rword;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [STORE_BITS-1:0]              store_wdata;
  logic [STORE_BITS-1:0]              store_rdata;

  assign store_wword = {(STORE_MACROS * MACRO_BITS - STORE_BITS)'(0), store_wdata};
  assign store_rdata = store_rword[STORE_BITS-1:0];

  ldpc_sram_64x28 u_store0 (
    .clk   (clk),
    .ce    (store_ce),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wword[0*MACRO_BITS +: MACRO_BITS]),
    .rdata (store_rword[0*MACRO_BITS +: MACRO_BITS])
  );

  ldpc_sram_64x28 u_store1 (
    .clk   (clk),
    .ce    (store_ce),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wword[1*MACRO_BITS +: MACRO_BITS]),
    .rdata (store_rword[1*MACRO_BITS +: MACRO_BITS])
  );

  ldpc_sram_64x28 u_store2 (
    .clk   (clk),
    .ce    (store_ce),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wword[2*MACRO_BITS +: MACRO_BITS]),
    .rdata (store_rword[2*MACRO_BITS +: MACRO_BITS])
  );

  ldpc_sram_64x28 u_store3 (
    .clk   (clk),
    .ce    (store_ce),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wword[3*MACRO_BITS +: MACRO_BITS]),
    .rdata (store_rword[3*MACRO_BITS +: MACRO_BITS])
  );

  ldpc_sram_64x28 u_store4 (
    .clk   (clk),
    .ce    (store_ce),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wword[4*MACRO_BITS +: MACRO_BITS]),
    .rdata (store_rword[4*MACRO_BITS +: MACRO_BITS])
  );

  ldpc_sram_64x28 u_store5 (
    .clk   (clk),
    .ce    (store_ce),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wword[5*MACRO_BITS +: MACRO_BITS]),
    .rdata (store_rword[5*MACRO_BITS +: MACRO_BITS])
  );

  ldpc_sram_64x28 u_store6 (
    .clk   (clk),
    .ce    (store_ce),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wword[6*MACRO_BITS +: MACRO_BITS]),
    .rdata (store_rword[6*MACRO_BITS +: MACRO_BITS])
  );

  ldpc_sram_64x28 u_store7 (
    .clk   (clk),
    .ce    (store_ce),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wword[7*MACRO_BITS +: MACRO_BITS]),
    .rdata (store_rword[7*MACRO_BITS +: MACRO_BITS])
  );

  ldpc_sram_64x28 u_store8 (
    .clk   (clk),
    .ce    (store_ce),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wword[8*MACRO_BITS +: MACRO_BITS]),
    .rdata (store_rword[8*MACRO_BITS +: MACRO_BITS])
  );

  ldpc_sram_64x28 u_store9 (
    .clk   (clk),
    .ce    (store_ce),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wword[9*MACRO_BITS +: MACRO_BITS]),
    .rdata (store_rword[9*MACRO_BITS +: MACRO_BITS])
  );

  // ------------------------------------------------------------------------
  // Posterior arrays and networks
  // ------------------------------------------------------------------------

  post_array_t [3:0] arrays;
  post_lanes_t       net_columns;
  post_lanes_t       net_lanes;
  post_lanes_t       land_data;

  // Reads at tau + 1 and landing bases at tau + 7 fall in different phases
  part_read_net u_read_net (
    .arrays    (arrays),
    .array_sel (net_array),
    .bank      (net_bank),
    .key       (net_key),
    .columns   (net_columns),
    .lanes     (net_lanes)
  );

  logic [ROWS_PER_CYCLE-1:0]                                   check_flag;
  logic [ROWS_PER_CYCLE-1:0]                                   check_parity;
  logic [ROWS_PER_CYCLE-1:0]                                   check_syndrome;
  logic [LOCAL_BLOCKS-1:0][ROWS_PER_CYCLE-1:0][DELTA_BITS-1:0] delta;

  part_check u_check (
    .clk             (clk),
    .scan_en         (scan_en),
    .read_lanes      (net_lanes),
    .store_rdata     (store_rdata),
    .read_valid      (read_valid),
    .read_first_pass (read_first_pass),
    .check_valid     (check_valid),
    .check_slot      (check_slot),
    .check_thresh    (check_thresh),
    .flag            (check_flag),
    .parity          (check_parity),
    .syndrome        (check_syndrome),
    .correct_valid   (correct_valid),
    .correct_slot    (correct_slot),
    .correct_thresh  (correct_thresh),
    .correct_offset  (correct_offset),
    .flag_in         (flag_in_q),
    .parity_in       (par_in_q),
    .store_wdata     (store_wdata),
    .delta           (delta)
  );

  part_write_net u_write_net (
    .base    (net_columns),
    .delta   (delta),
    .key     (net_key),
    .columns (land_data)
  );

  part_post u_post (
    .clk         (clk),
    .scan_en     (scan_en),
    .sweep_write (sweep_write),
    .sweep_array (sweep_array),
    .sweep_word  (sweep_write_word),
    .sweep_data  (sweep_data),
    .land_valid  (land_valid),
    .land_slot   (land_slot),
    .land_array  (land_array),
    .land_bank   (net_bank),
    .land_data   (land_data),
    .arrays      (arrays)
  );

  // ------------------------------------------------------------------------
  // Hard decisions
  // ------------------------------------------------------------------------

  logic                      word_check;
  logic [ROWS_PER_CYCLE-1:0] word_syndrome;

  part_hd u_hd (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .part_id        (part_id_q),
    .arrays         (arrays),
    .capture        (hd_capture),
    .capture_array  ({hd_slot, hd_array}),
    .hd_req         (hd_req_q),
    .hd_word        (hd_word_q),
    .hd_data        (hd_data),
    .check_fire     (word_check),
    .check_syndrome (word_syndrome)
  );

  // ------------------------------------------------------------------------
  // Exchange outputs (end of tau + 2)
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      xchg_flag <= '0;
      xchg_par  <= '0;
      xchg_syn  <= '0;
    end else begin
      xchg_flag <= check_valid ? check_flag : '0;
      xchg_par  <= check_valid ? check_parity : '0;
      if (word_check) begin
        xchg_syn <= word_syndrome;
      end else begin
        xchg_syn <= check_valid ? check_syndrome : '0;
      end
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

  // The delivered-word check uses a phase that no group's flags use
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1) !(word_check && check_valid));

  // The loading buffer is never a sweeping buffer
  for (genvar b = 0; b < 3; b++) begin : g_buffer
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1) !(llr_loading[b] && (|llr_sweeping[b])));
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    // DR-7: no posterior bank is read while the sweep still writes its array
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1)
      !(read_valid && read_slot == 1'(s)
        && (sweep_read[s] || sweep_write[s]) && sweep_array[s] == read_array));

    // A landing never meets a sweep write in the same array
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || armed !== 1'b1)
      !(land_valid && land_slot == 1'(s) && sweep_write[s] && sweep_array[s] == land_array));
  end

endmodule
