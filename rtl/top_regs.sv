// ==========================================================================
// top_regs.sv : register port and register side of the crossing
// ==========================================================================

module top_regs (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  // Unlisted bits of a write are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Crossing from and to the core
  input  logic        core_rst_n,
  input  logic        reply_toggle,
  input  logic [68:0] reply_status,
  output logic        request_toggle,
  output logic [6:0]  request_ctrl
);

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------

  localparam logic [7:0]  ADDR_ID     = 8'h00;
  localparam logic [7:0]  ADDR_CTRL   = 8'h01;
  localparam logic [7:0]  ADDR_BLOCKS = 8'h02;
  localparam logic [7:0]  ADDR_DROPS  = 8'h03;
  localparam logic [7:0]  ADDR_LAST   = 8'h04;
  localparam logic [31:0] ID_VALUE    = 32'h4C44_5043;

  // CTRL reset value
  localparam logic        STOP_EN_RESET = 1'b1;
  localparam logic [3:0]  THRESH_RESET  = 4'd7;
  localparam logic [1:0]  OFFSET_RESET  = 2'd3;

  // ------------------------------------------------------------------------
  // CTRL
  // ------------------------------------------------------------------------

  logic       stop_en;
  logic [3:0] thresh;
  logic [1:0] offset;
  logic       transfer;
  logic       ctrl_write;

  assign transfer   = reg_req & ~reg_ack;
  assign ctrl_write = transfer & reg_write & (reg_addr == ADDR_CTRL);

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      stop_en <= STOP_EN_RESET;
      thresh  <= THRESH_RESET;
      offset  <= OFFSET_RESET;
    end else if (ctrl_write) begin
      stop_en <= reg_wdata[0];
      thresh  <= reg_wdata[7:4];
      offset  <= reg_wdata[9:8];
    end
  end

  // ------------------------------------------------------------------------
  // Core reset state
  // ------------------------------------------------------------------------

  logic core_rst_seen_n;
  logic core_reset;

  ldpc_sync u_core_reset_sync (
    .clk (reg_clk),
    .d   (core_rst_n),
    .q   (core_rst_seen_n)
  );

  always_ff @(posedge reg_clk) begin
    if (!rst_n)
      core_reset <= 1'b1;
    else
      core_reset <= ~core_rst_seen_n;
  end

  // ------------------------------------------------------------------------
  // Handshake and status copies
  // ------------------------------------------------------------------------

  logic        reply_seen;
  logic        complete;
  logic        copy_clk;
  logic [68:0] status;

  ldpc_sync u_reply_sync (
    .clk (reg_clk),
    .d   (reply_toggle),
    .q   (reply_seen)
  );

  assign complete = ~(reply_seen ^ request_toggle);

  // The request word changes only with its toggle, so it is stable while
  // the toggle crosses.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      request_ctrl   <= {OFFSET_RESET, THRESH_RESET, STOP_EN_RESET};
    end else if (complete) begin
      request_toggle <= ~request_toggle;
      request_ctrl   <= {offset, thresh, stop_en};
    end
  end

  // The copies clear at the edge at which the core reset is first seen, the
  // same edge at which CORE_RESET is set, so no read mixes the two.
  ldpc_clock_gate u_copy_gate (
    .clk         (reg_clk),
    .enable      (complete | ~core_rst_seen_n | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n || !core_rst_seen_n)
      status <= 69'd0;
    else
      status <= reply_status;
  end

  // ------------------------------------------------------------------------
  // Acknowledge and read data
  // ------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (reg_addr)
      ADDR_ID:     read_value = ID_VALUE;
      ADDR_CTRL:   read_value = {22'd0, offset, thresh, 3'd0, stop_en};
      ADDR_BLOCKS: read_value = status[31:0];
      ADDR_DROPS:  read_value = status[63:32];
      ADDR_LAST:   read_value = {23'd0, core_reset, 3'd0, status[68:64]};
      default:     read_value = 32'd0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack   <= transfer;
      reg_rdata <= (transfer & ~reg_write) ? read_value : 32'd0;
    end
  end

endmodule
