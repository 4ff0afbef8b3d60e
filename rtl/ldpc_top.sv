// ==========================================================================
// ldpc_top.sv : decoder top with eight partitions
// ==========================================================================

module ldpc_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        llr_valid,
  input  logic        llr_first,
  input  logic [47:0] llr_data,

  output logic        dec_valid,
  output logic        dec_first,
  output logic [31:0] dec_data,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  // Chains 48 to 50 are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [50:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [50:0] scan_out
);

  // ------------------------------------------------------------------------
  // Reset synchronizers
  // ------------------------------------------------------------------------

  logic core_rst_n;
  logic register_rst_n;

  ldpc_sync u_core_reset (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  ldpc_sync u_register_reset (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (register_rst_n)
  );

  // ------------------------------------------------------------------------
  // LLR loader
  // ------------------------------------------------------------------------

  logic        beat_valid;
  logic [7:0]  beat_index;
  logic [1:0]  beat_buf;
  logic [47:0] beat_data;
  logic        accept;
  logic        accept_slot;
  logic [1:0]  accept_buf;
  logic        overrun;
  logic        truncate;

  top_loader u_loader (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .llr_valid   (llr_valid),
    .llr_first   (llr_first),
    .llr_data    (llr_data),
    .beat_valid  (beat_valid),
    .beat_index  (beat_index),
    .beat_buf    (beat_buf),
    .beat_data   (beat_data),
    .accept      (accept),
    .accept_slot (accept_slot),
    .accept_buf  (accept_buf),
    .overrun     (overrun),
    .truncate    (truncate)
  );

  // ------------------------------------------------------------------------
  // Iteration control
  // ------------------------------------------------------------------------

  logic       ctrl_stop_en;
  logic [3:0] ctrl_thresh;
  logic [1:0] ctrl_offset;
  logic       start;
  logic       stop;
  logic       slot;
  logic [1:0] buffer;
  logic       tag;
  logic [3:0] thresh;
  logic [1:0] offset;
  logic [1:0] group_syndrome;
  logic [1:0] pass_verdict;
  logic [1:0] pass_clean;
  logic       check_step;
  logic       check_last;
  logic       hd_issue;
  logic [5:0] hd_index;
  logic       output_first;
  logic [2:0] block_iter;
  logic       block_stopped;
  logic       block_failed;

  top_control u_control (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .accept         (accept),
    .accept_slot    (accept_slot),
    .accept_buf     (accept_buf),
    .ctrl_stop_en   (ctrl_stop_en),
    .ctrl_thresh    (ctrl_thresh),
    .ctrl_offset    (ctrl_offset),
    .ctl_start      (start),
    .ctl_stop       (stop),
    .ctl_slot       (slot),
    .ctl_buf        (buffer),
    .ctl_tag        (tag),
    .ctl_thresh     (thresh),
    .ctl_offset     (offset),
    .group_syndrome (group_syndrome),
    .pass_verdict   (pass_verdict),
    .pass_clean     (pass_clean),
    .check_step     (check_step),
    .check_last     (check_last),
    .hd_issue       (hd_issue),
    .hd_index       (hd_index),
    .output_first   (output_first),
    .block_iter     (block_iter),
    .block_stopped  (block_stopped)
  );

  // ------------------------------------------------------------------------
  // Flag exchange and syndrome combiner
  // ------------------------------------------------------------------------

  logic [15:0] xchg_flag    [8];
  logic [15:0] xchg_par     [8];
  logic [15:0] xchg_syn     [8];
  logic [15:0] xchg_flag_in [8];
  logic [15:0] xchg_par_in  [8];
  logic [15:0] syndrome     [8];

  top_exchange u_exchange (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .flag       (xchg_flag),
    .parity     (xchg_par),
    .syndrome   (xchg_syn),
    .flag_in    (xchg_flag_in),
    .parity_in  (xchg_par_in),
    .syndrome_q (syndrome)
  );

  top_syndrome u_syndrome (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .syndrome       (syndrome),
    .group_syndrome (group_syndrome),
    .pass_verdict   (pass_verdict),
    .pass_clean     (pass_clean),
    .check_step     (check_step),
    .check_last     (check_last),
    .block_failed   (block_failed)
  );

  // ------------------------------------------------------------------------
  // Hard-decision collector
  // ------------------------------------------------------------------------

  logic        request;
  logic [5:0]  request_word;
  logic [7:0]  result_valid;
  logic [31:0] result [8];

  top_collector u_collector (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .hd_issue     (hd_issue),
    .hd_index     (hd_index),
    .output_first (output_first),
    .request      (request),
    .request_word (request_word),
    .result_valid (result_valid),
    .result       (result),
    .dec_valid    (dec_valid),
    .dec_first    (dec_first),
    .dec_data     (dec_data)
  );

  // ------------------------------------------------------------------------
  // Status and register port
  // ------------------------------------------------------------------------

  logic        request_toggle;
  logic [6:0]  request_ctrl;
  logic        reply_toggle;
  logic [68:0] reply_status;

  top_status u_status (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .block_done     (check_last),
    .block_failed   (block_failed),
    .block_iter     (block_iter),
    .block_stopped  (block_stopped),
    .overrun        (overrun),
    .truncate       (truncate),
    .request_toggle (request_toggle),
    .request_ctrl   (request_ctrl),
    .reply_toggle   (reply_toggle),
    .reply_status   (reply_status),
    .ctrl_stop_en   (ctrl_stop_en),
    .ctrl_thresh    (ctrl_thresh),
    .ctrl_offset    (ctrl_offset)
  );

  top_regs u_regs (
    .reg_clk        (reg_clk),
    .rst_n          (register_rst_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_rst_n     (core_rst_n),
    .reply_toggle   (reply_toggle),
    .reply_status   (reply_status),
    .request_toggle (request_toggle),
    .request_ctrl   (request_ctrl)
  );

  // ------------------------------------------------------------------------
  // Partitions and their boundary registers
  // ------------------------------------------------------------------------

  logic        load_valid [8];
  logic [7:0]  load_index [8];
  logic [1:0]  load_buf   [8];
  logic [47:0] load_data  [8];
  logic        ctl_start  [8];
  logic        ctl_slot   [8];
  logic [1:0]  ctl_buf    [8];
  logic        ctl_tag    [8];
  logic [3:0]  ctl_thresh [8];
  logic [1:0]  ctl_offset [8];
  logic        ctl_stop   [8];
  logic        hd_req     [8];
  logic [2:0]  hd_word    [8];
  logic [31:0] hd_data    [8];

  top_port #(
    .PART (3'd0)
  ) u_port0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .beat_buf     (beat_buf),
    .beat_data    (beat_data),
    .start        (start),
    .stop         (stop),
    .slot         (slot),
    .buffer       (buffer),
    .tag          (tag),
    .thresh       (thresh),
    .offset       (offset),
    .request      (request),
    .request_word (request_word),
    .load_valid   (load_valid[0]),
    .load_index   (load_index[0]),
    .load_buf     (load_buf[0]),
    .load_data    (load_data[0]),
    .ctl_start    (ctl_start[0]),
    .ctl_slot     (ctl_slot[0]),
    .ctl_buf      (ctl_buf[0]),
    .ctl_tag      (ctl_tag[0]),
    .ctl_thresh   (ctl_thresh[0]),
    .ctl_offset   (ctl_offset[0]),
    .ctl_stop     (ctl_stop[0]),
    .hd_req       (hd_req[0]),
    .hd_word      (hd_word[0]),
    .hd_data      (hd_data[0]),
    .result_valid (result_valid[0]),
    .result       (result[0])
  );

  ldpc_part u_part0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .part_id      (3'd0),
    .load_valid   (load_valid[0]),
    .load_index   (load_index[0]),
    .load_buf     (load_buf[0]),
    .load_data    (load_data[0]),
    .ctl_start    (ctl_start[0]),
    .ctl_slot     (ctl_slot[0]),
    .ctl_buf      (ctl_buf[0]),
    .ctl_tag      (ctl_tag[0]),
    .ctl_thresh   (ctl_thresh[0]),
    .ctl_offset   (ctl_offset[0]),
    .ctl_stop     (ctl_stop[0]),
    .xchg_flag    (xchg_flag[0]),
    .xchg_par     (xchg_par[0]),
    .xchg_syn     (xchg_syn[0]),
    .xchg_flag_in (xchg_flag_in[0]),
    .xchg_par_in  (xchg_par_in[0]),
    .hd_req       (hd_req[0]),
    .hd_word      (hd_word[0]),
    .hd_data      (hd_data[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:0]),
    .scan_out     (scan_out[5:0])
  );

  top_port #(
    .PART (3'd1)
  ) u_port1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .beat_buf     (beat_buf),
    .beat_data    (beat_data),
    .start        (start),
    .stop         (stop),
    .slot         (slot),
    .buffer       (buffer),
    .tag          (tag),
    .thresh       (thresh),
    .offset       (offset),
    .request      (request),
    .request_word (request_word),
    .load_valid   (load_valid[1]),
    .load_index   (load_index[1]),
    .load_buf     (load_buf[1]),
    .load_data    (load_data[1]),
    .ctl_start    (ctl_start[1]),
    .ctl_slot     (ctl_slot[1]),
    .ctl_buf      (ctl_buf[1]),
    .ctl_tag      (ctl_tag[1]),
    .ctl_thresh   (ctl_thresh[1]),
    .ctl_offset   (ctl_offset[1]),
    .ctl_stop     (ctl_stop[1]),
    .hd_req       (hd_req[1]),
    .hd_word      (hd_word[1]),
    .hd_data      (hd_data[1]),
    .result_valid (result_valid[1]),
    .result       (result[1])
  );

  ldpc_part u_part1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .part_id      (3'd1),
    .load_valid   (load_valid[1]),
    .load_index   (load_index[1]),
    .load_buf     (load_buf[1]),
    .load_data    (load_data[1]),
    .ctl_start    (ctl_start[1]),
    .ctl_slot     (ctl_slot[1]),
    .ctl_buf      (ctl_buf[1]),
    .ctl_tag      (ctl_tag[1]),
    .ctl_thresh   (ctl_thresh[1]),
    .ctl_offset   (ctl_offset[1]),
    .ctl_stop     (ctl_stop[1]),
    .xchg_flag    (xchg_flag[1]),
    .xchg_par     (xchg_par[1]),
    .xchg_syn     (xchg_syn[1]),
    .xchg_flag_in (xchg_flag_in[1]),
    .xchg_par_in  (xchg_par_in[1]),
    .hd_req       (hd_req[1]),
    .hd_word      (hd_word[1]),
    .hd_data      (hd_data[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:6]),
    .scan_out     (scan_out[11:6])
  );

  top_port #(
    .PART (3'd2)
  ) u_port2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .beat_buf     (beat_buf),
    .beat_data    (beat_data),
    .start        (start),
    .stop         (stop),
    .slot         (slot),
    .buffer       (buffer),
    .tag          (tag),
    .thresh       (thresh),
    .offset       (offset),
    .request      (request),
    .request_word (request_word),
    .load_valid   (load_valid[2]),
    .load_index   (load_index[2]),
    .load_buf     (load_buf[2]),
    .load_data    (load_data[2]),
    .ctl_start    (ctl_start[2]),
    .ctl_slot     (ctl_slot[2]),
    .ctl_buf      (ctl_buf[2]),
    .ctl_tag      (ctl_tag[2]),
    .ctl_thresh   (ctl_thresh[2]),
    .ctl_offset   (ctl_offset[2]),
    .ctl_stop     (ctl_stop[2]),
    .hd_req       (hd_req[2]),
    .hd_word      (hd_word[2]),
    .hd_data      (hd_data[2]),
    .result_valid (result_valid[2]),
    .result       (result[2])
  );

  ldpc_part u_part2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .part_id      (3'd2),
    .load_valid   (load_valid[2]),
    .load_index   (load_index[2]),
    .load_buf     (load_buf[2]),
    .load_data    (load_data[2]),
    .ctl_start    (ctl_start[2]),
    .ctl_slot     (ctl_slot[2]),
    .ctl_buf      (ctl_buf[2]),
    .ctl_tag      (ctl_tag[2]),
    .ctl_thresh   (ctl_thresh[2]),
    .ctl_offset   (ctl_offset[2]),
    .ctl_stop     (ctl_stop[2]),
    .xchg_flag    (xchg_flag[2]),
    .xchg_par     (xchg_par[2]),
    .xchg_syn     (xchg_syn[2]),
    .xchg_flag_in (xchg_flag_in[2]),
    .xchg_par_in  (xchg_par_in[2]),
    .hd_req       (hd_req[2]),
    .hd_word      (hd_word[2]),
    .hd_data      (hd_data[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[17:12]),
    .scan_out     (scan_out[17:12])
  );

  top_port #(
    .PART (3'd3)
  ) u_port3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .beat_buf     (beat_buf),
    .beat_data    (beat_data),
    .start        (start),
    .stop         (stop),
    .slot         (slot),
    .buffer       (buffer),
    .tag          (tag),
    .thresh       (thresh),
    .offset       (offset),
    .request      (request),
    .request_word (request_word),
    .load_valid   (load_valid[3]),
    .load_index   (load_index[3]),
    .load_buf     (load_buf[3]),
    .load_data    (load_data[3]),
    .ctl_start    (ctl_start[3]),
    .ctl_slot     (ctl_slot[3]),
    .ctl_buf      (ctl_buf[3]),
    .ctl_tag      (ctl_tag[3]),
    .ctl_thresh   (ctl_thresh[3]),
    .ctl_offset   (ctl_offset[3]),
    .ctl_stop     (ctl_stop[3]),
    .hd_req       (hd_req[3]),
    .hd_word      (hd_word[3]),
    .hd_data      (hd_data[3]),
    .result_valid (result_valid[3]),
    .result       (result[3])
  );

  ldpc_part u_part3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .part_id      (3'd3),
    .load_valid   (load_valid[3]),
    .load_index   (load_index[3]),
    .load_buf     (load_buf[3]),
    .load_data    (load_data[3]),
    .ctl_start    (ctl_start[3]),
    .ctl_slot     (ctl_slot[3]),
    .ctl_buf      (ctl_buf[3]),
    .ctl_tag      (ctl_tag[3]),
    .ctl_thresh   (ctl_thresh[3]),
    .ctl_offset   (ctl_offset[3]),
    .ctl_stop     (ctl_stop[3]),
    .xchg_flag    (xchg_flag[3]),
    .xchg_par     (xchg_par[3]),
    .xchg_syn     (xchg_syn[3]),
    .xchg_flag_in (xchg_flag_in[3]),
    .xchg_par_in  (xchg_par_in[3]),
    .hd_req       (hd_req[3]),
    .hd_word      (hd_word[3]),
    .hd_data      (hd_data[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:18]),
    .scan_out     (scan_out[23:18])
  );

  top_port #(
    .PART (3'd4)
  ) u_port4 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .beat_buf     (beat_buf),
    .beat_data    (beat_data),
    .start        (start),
    .stop         (stop),
    .slot         (slot),
    .buffer       (buffer),
    .tag          (tag),
    .thresh       (thresh),
    .offset       (offset),
    .request      (request),
    .request_word (request_word),
    .load_valid   (load_valid[4]),
    .load_index   (load_index[4]),
    .load_buf     (load_buf[4]),
    .load_data    (load_data[4]),
    .ctl_start    (ctl_start[4]),
    .ctl_slot     (ctl_slot[4]),
    .ctl_buf      (ctl_buf[4]),
    .ctl_tag      (ctl_tag[4]),
    .ctl_thresh   (ctl_thresh[4]),
    .ctl_offset   (ctl_offset[4]),
    .ctl_stop     (ctl_stop[4]),
    .hd_req       (hd_req[4]),
    .hd_word      (hd_word[4]),
    .hd_data      (hd_data[4]),
    .result_valid (result_valid[4]),
    .result       (result[4])
  );

  ldpc_part u_part4 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .part_id      (3'd4),
    .load_valid   (load_valid[4]),
    .load_index   (load_index[4]),
    .load_buf     (load_buf[4]),
    .load_data    (load_data[4]),
    .ctl_start    (ctl_start[4]),
    .ctl_slot     (ctl_slot[4]),
    .ctl_buf      (ctl_buf[4]),
    .ctl_tag      (ctl_tag[4]),
    .ctl_thresh   (ctl_thresh[4]),
    .ctl_offset   (ctl_offset[4]),
    .ctl_stop     (ctl_stop[4]),
    .xchg_flag    (xchg_flag[4]),
    .xchg_par     (xchg_par[4]),
    .xchg_syn     (xchg_syn[4]),
    .xchg_flag_in (xchg_flag_in[4]),
    .xchg_par_in  (xchg_par_in[4]),
    .hd_req       (hd_req[4]),
    .hd_word      (hd_word[4]),
    .hd_data      (hd_data[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[29:24]),
    .scan_out     (scan_out[29:24])
  );

  top_port #(
    .PART (3'd5)
  ) u_port5 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .beat_buf     (beat_buf),
    .beat_data    (beat_data),
    .start        (start),
    .stop         (stop),
    .slot         (slot),
    .buffer       (buffer),
    .tag          (tag),
    .thresh       (thresh),
    .offset       (offset),
    .request      (request),
    .request_word (request_word),
    .load_valid   (load_valid[5]),
    .load_index   (load_index[5]),
    .load_buf     (load_buf[5]),
    .load_data    (load_data[5]),
    .ctl_start    (ctl_start[5]),
    .ctl_slot     (ctl_slot[5]),
    .ctl_buf      (ctl_buf[5]),
    .ctl_tag      (ctl_tag[5]),
    .ctl_thresh   (ctl_thresh[5]),
    .ctl_offset   (ctl_offset[5]),
    .ctl_stop     (ctl_stop[5]),
    .hd_req       (hd_req[5]),
    .hd_word      (hd_word[5]),
    .hd_data      (hd_data[5]),
    .result_valid (result_valid[5]),
    .result       (result[5])
  );

  ldpc_part u_part5 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .part_id      (3'd5),
    .load_valid   (load_valid[5]),
    .load_index   (load_index[5]),
    .load_buf     (load_buf[5]),
    .load_data    (load_data[5]),
    .ctl_start    (ctl_start[5]),
    .ctl_slot     (ctl_slot[5]),
    .ctl_buf      (ctl_buf[5]),
    .ctl_tag      (ctl_tag[5]),
    .ctl_thresh   (ctl_thresh[5]),
    .ctl_offset   (ctl_offset[5]),
    .ctl_stop     (ctl_stop[5]),
    .xchg_flag    (xchg_flag[5]),
    .xchg_par     (xchg_par[5]),
    .xchg_syn     (xchg_syn[5]),
    .xchg_flag_in (xchg_flag_in[5]),
    .xchg_par_in  (xchg_par_in[5]),
    .hd_req       (hd_req[5]),
    .hd_word      (hd_word[5]),
    .hd_data      (hd_data[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[35:30]),
    .scan_out     (scan_out[35:30])
  );

  top_port #(
    .PART (3'd6)
  ) u_port6 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .beat_buf     (beat_buf),
    .beat_data    (beat_data),
    .start        (start),
    .stop         (stop),
    .slot         (slot),
    .buffer       (buffer),
    .tag          (tag),
    .thresh       (thresh),
    .offset       (offset),
    .request      (request),
    .request_word (request_word),
    .load_valid   (load_valid[6]),
    .load_index   (load_index[6]),
    .load_buf     (load_buf[6]),
    .load_data    (load_data[6]),
    .ctl_start    (ctl_start[6]),
    .ctl_slot     (ctl_slot[6]),
    .ctl_buf      (ctl_buf[6]),
    .ctl_tag      (ctl_tag[6]),
    .ctl_thresh   (ctl_thresh[6]),
    .ctl_offset   (ctl_offset[6]),
    .ctl_stop     (ctl_stop[6]),
    .hd_req       (hd_req[6]),
    .hd_word      (hd_word[6]),
    .hd_data      (hd_data[6]),
    .result_valid (result_valid[6]),
    .result       (result[6])
  );

  ldpc_part u_part6 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .part_id      (3'd6),
    .load_valid   (load_valid[6]),
    .load_index   (load_index[6]),
    .load_buf     (load_buf[6]),
    .load_data    (load_data[6]),
    .ctl_start    (ctl_start[6]),
    .ctl_slot     (ctl_slot[6]),
    .ctl_buf      (ctl_buf[6]),
    .ctl_tag      (ctl_tag[6]),
    .ctl_thresh   (ctl_thresh[6]),
    .ctl_offset   (ctl_offset[6]),
    .ctl_stop     (ctl_stop[6]),
    .xchg_flag    (xchg_flag[6]),
    .xchg_par     (xchg_par[6]),
    .xchg_syn     (xchg_syn[6]),
    .xchg_flag_in (xchg_flag_in[6]),
    .xchg_par_in  (xchg_par_in[6]),
    .hd_req       (hd_req[6]),
    .hd_word      (hd_word[6]),
    .hd_data      (hd_data[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[41:36]),
    .scan_out     (scan_out[41:36])
  );

  top_port #(
    .PART (3'd7)
  ) u_port7 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .beat_buf     (beat_buf),
    .beat_data    (beat_data),
    .start        (start),
    .stop         (stop),
    .slot         (slot),
    .buffer       (buffer),
    .tag          (tag),
    .thresh       (thresh),
    .offset       (offset),
    .request      (request),
    .request_word (request_word),
    .load_valid   (load_valid[7]),
    .load_index   (load_index[7]),
    .load_buf     (load_buf[7]),
    .load_data    (load_data[7]),
    .ctl_start    (ctl_start[7]),
    .ctl_slot     (ctl_slot[7]),
    .ctl_buf      (ctl_buf[7]),
    .ctl_tag      (ctl_tag[7]),
    .ctl_thresh   (ctl_thresh[7]),
    .ctl_offset   (ctl_offset[7]),
    .ctl_stop     (ctl_stop[7]),
    .hd_req       (hd_req[7]),
    .hd_word      (hd_word[7]),
    .hd_data      (hd_data[7]),
    .result_valid (result_valid[7]),
    .result       (result[7])
  );

  ldpc_part u_part7 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .part_id      (3'd7),
    .load_valid   (load_valid[7]),
    .load_index   (load_index[7]),
    .load_buf     (load_buf[7]),
    .load_data    (load_data[7]),
    .ctl_start    (ctl_start[7]),
    .ctl_slot     (ctl_slot[7]),
    .ctl_buf      (ctl_buf[7]),
    .ctl_tag      (ctl_tag[7]),
    .ctl_thresh   (ctl_thresh[7]),
    .ctl_offset   (ctl_offset[7]),
    .ctl_stop     (ctl_stop[7]),
    .xchg_flag    (xchg_flag[7]),
    .xchg_par     (xchg_par[7]),
    .xchg_syn     (xchg_syn[7]),
    .xchg_flag_in (xchg_flag_in[7]),
    .xchg_par_in  (xchg_par_in[7]),
    .hd_req       (hd_req[7]),
    .hd_word      (hd_word[7]),
    .hd_data      (hd_data[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[47:42]),
    .scan_out     (scan_out[47:42])
  );

  // The flow stitches the top's own chains 48 to 50.
  assign scan_out[50:48] = 3'b000;

endmodule
