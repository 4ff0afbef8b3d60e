// ==========================================================================
// xprop_tb.sv : unknown outputs of the top after reset
// ==========================================================================

`timescale 1ns/1ps

module xprop_tb;

  // ------------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------------

  localparam real        CORE_PERIOD = 0.943;
  localparam real        REG_PERIOD  = 10.0;
  localparam int         BEATS       = 256;
  localparam int         WORDS       = 64;
  localparam int         OUTPUT_WAIT = 2000;
  localparam logic [5:0] LLR_ZERO    = 6'd20;

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------

  logic        clk       = 1'b0;
  logic        reg_clk   = 1'b0;
  logic        rst_n     = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        llr_valid = 1'b0;
  logic        llr_first = 1'b0;
  logic [47:0] llr_data  = '0;
  logic        reg_req   = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        scan_en   = 1'b0;
  logic [50:0] scan_in   = '0;
  wire         dec_valid;
  wire         dec_first;
  wire  [31:0] dec_data;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [50:0] scan_out;

  ldpc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .llr_valid (llr_valid),
    .llr_first (llr_first),
    .llr_data  (llr_data),
    .dec_valid (dec_valid),
    .dec_first (dec_first),
    .dec_data  (dec_data),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  always #(CORE_PERIOD / 2.0) clk = ~clk;
  always #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;

  // ------------------------------------------------------------------------
  // Run options
  // ------------------------------------------------------------------------

  // +case=both (default), +case=core or +case=reg names the resets applied
  // from power-up. +skip=core or +skip=reg leaves that reset out of the
  // stimulus while its domain is still checked, which must fail.
  string      run_case = "both";
  string      skipped  = "";
  logic [7:0] addresses[$];

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  // Each domain is checked from the middle of the cycle that begins two
  // edges after its reset is first sampled low, the point by which the
  // interface has every output at its reset value. The bench arms the
  // check by its own schedule, so a reset left out still meets it.
  bit core_checked = 1'b0;
  bit reg_checked  = 1'b0;
  int core_samples = 0;
  int reg_samples  = 0;
  int unknowns     = 0;
  int words        = 0;

  task automatic unknown(input string name, input logic [63:0] value);
    unknowns++;
    if (unknowns <= 10) begin
      $display("unknown %s = %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(dec_valid)) unknown("dec_valid", 64'(dec_valid));
      if ($isunknown(dec_first)) unknown("dec_first", 64'(dec_first));
      if ($isunknown(dec_data))  unknown("dec_data", 64'(dec_data));
      if ($isunknown(scan_out))  unknown("scan_out", 64'(scan_out));
    end
    if (dec_valid === 1'b1) begin
      words++;
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checked) begin
      reg_samples++;
      if ($isunknown(reg_ack))   unknown("reg_ack", 64'(reg_ack));
      if ($isunknown(reg_rdata)) unknown("reg_rdata", 64'(reg_rdata));
    end
  end

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------

  task automatic core_reset(input int cycles);
    if (skipped != "core") begin
      rst_n = 1'b0;
    end
    repeat (3) @(posedge clk);
    @(negedge clk);
    core_checked = 1'b1;
    repeat (cycles - 3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset(input int cycles);
    if (skipped != "reg") begin
      reg_rst_n = 1'b0;
    end
    repeat (3) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_checked = 1'b1;
    repeat (cycles - 3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    do @(negedge reg_clk); while (reg_ack !== 1'b1);
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_wdata = '0;
  endtask

  // A block of strong zeros, a codeword
  task automatic block;
    for (int beat = 0; beat < BEATS; beat++) begin
      @(negedge clk);
      llr_valid = 1'b1;
      llr_first = (beat == 0);
      llr_data  = {8{LLR_ZERO}};
    end
    @(negedge clk);
    llr_valid = 1'b0;
    llr_first = 1'b0;
    llr_data  = '0;
  endtask

  task automatic reads;
    foreach (addresses[index]) begin
      transfer(1'b0, addresses[index], '0);
    end
  endtask

  initial begin
    void'($value$plusargs("case=%s", run_case));
    void'($value$plusargs("skip=%s", skipped));
    if (!(run_case inside {"both", "core", "reg"})) begin
      $fatal(1, "unknown case %s", run_case);
    end

    // Resets from power-up, every input known
    case (run_case)
      // Core reset alone; the register domain stays unknown
      "core": begin
        core_reset(20);
        repeat (1000) @(negedge clk);
      end

      // Register reset alone; the core stays unknown, so only the
      // registers that do not come from it are read
      "reg": begin
        reg_reset(10);
        addresses = '{8'h00, 8'h01, 8'h10};
        reads();
        transfer(1'b1, 8'h01, 32'h0000_02A0);
        reads();
        repeat (20) @(negedge reg_clk);
      end

      // Both resets, then a block and every register, then each reset
      // again while the other domain runs
      default: begin
        fork
          core_reset(300);
          reg_reset(30);
        join

        // Status reads from the first register cycle after the register
        // reset, which ends after the core reset, while the first copy
        // after both resets may be taken
        addresses = '{8'h04, 8'h02, 8'h03, 8'h04};
        reads();
        addresses = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h10};
        repeat (10) @(negedge reg_clk);
        reads();
        block();
        fork
          begin
            for (int cycle = 0; cycle < OUTPUT_WAIT && words < WORDS; cycle++) @(negedge clk);
          end
          repeat (6) reads();
        join
        repeat (50) @(negedge reg_clk);
        reads();
        @(negedge clk);
        core_reset(20);
        repeat (10) @(negedge reg_clk);
        reads();
        reg_reset(10);
        repeat (10) @(negedge reg_clk);
        reads();
        block();
        repeat (OUTPUT_WAIT) @(negedge clk);
        reads();
      end
    endcase

    $display("xprop: case %s%s, %0d core and %0d register cycles checked, %0d decoded words, %0d unknown",
             run_case, skipped != "" ? {", ", skipped, " reset left out"} : "",
             core_samples, reg_samples, words, unknowns);
    if (unknowns != 0) begin
      $error("XPROP FAIL: %0d unknown output samples", unknowns);
    end else if ((run_case != "reg" && core_samples == 0) || (run_case != "core" && reg_samples == 0)) begin
      $error("XPROP FAIL: a domain was never checked");
    end else if (run_case == "both" && words != 2 * WORDS) begin
      $error("XPROP FAIL: %0d decoded words, not %0d", words, 2 * WORDS);
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
