#!/usr/bin/env python3
# ==========================================================================
# bench_fault.py : deliberate test bugs for the reset edge checks
# ==========================================================================
"""deliberate test bug: plants one fault in a copy of ECO 2's RTL (the
folder given, such as build/checks/bench/faults/NAME/rtl) or in a copy of
release 1.1's testbench, for the bench-faults target. Each fault is one
that a check of the register port at the edges of the resets must catch.
A fault is a list of edits to one file, each a text found exactly once and
its replacement, or None to take the whole file from release 1.1's RTL
folder, given as a third argument."""

import sys
from pathlib import Path

# --------------------------------------------------------------------------
# Texts of ECO 2's RTL
# --------------------------------------------------------------------------

CTRL_BLOCK = """  always_ff @(posedge reg_clk) begin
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
"""

CORE_RESET_BLOCK = """  always_ff @(posedge reg_clk) begin
    if (!rst_n)
      core_reset <= 1'b1;
    else
      core_reset <= ~core_rst_seen_n;
  end
"""

CTRL_WRITE = "  assign ctrl_write = transfer & reg_write & (reg_addr == ADDR_CTRL);\n"

READ_BLOCK = """  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack   <= transfer;
      reg_rdata <= (transfer & ~reg_write) ? read_value : 32'd0;
    end
  end
"""

# a copy of the register reset one register cycle later
LATE_RESET = """  logic rst_late_n;

  always_ff @(posedge reg_clk) rst_late_n <= rst_n;

"""

FAULTS = {
    # ECO 2 undone: the reply word clears in a core reset again
    "eco2_reply_cleared_in_reset": ("top_status.sv", [
        (".enable      (take & rst_n),", ".enable      (take | ~rst_n),")]),
    # ECO 2's core side alone: release 1.1's register side copies the reply
    # word kept through the core reset when the register reset ends later
    "eco2_copies_kept_after_resets": ("top_regs.sv", None),
    # CORE_RESET taken from rst_n without the synchronizer, so it clears
    # before the first register cycle after a core reset
    "core_reset_early": ("top_regs.sv", [
        ("core_reset <= ~core_rst_seen_n;", "core_reset <= ~core_rst_n;")]),
    # CORE_RESET clears three register cycles after the core is seen out of
    # reset
    "eco2_core_reset_cleared_late": ("top_regs.sv", [
        (CORE_RESET_BLOCK,
         "  logic [2:0] core_out_seen;\n\n"
         + CORE_RESET_BLOCK.replace("    if (!rst_n)\n",
                                    "    core_out_seen <= {core_out_seen[1:0], core_rst_seen_n};\n    if (!rst_n)\n")
                           .replace("core_reset <= ~core_rst_seen_n;",
                                    "core_reset <= ~core_rst_seen_n | ~&core_out_seen;"))]),
    # CORE_RESET clears one register cycle later than ECO 2's, by one more
    # flop after the synchronizer
    "eco2_core_reset_cleared_late1": ("top_regs.sv", [
        (CORE_RESET_BLOCK,
         "  logic core_out_seen;\n\n"
         + CORE_RESET_BLOCK.replace("    if (!rst_n)\n",
                                    "    core_out_seen <= core_rst_seen_n;\n    if (!rst_n)\n")
                           .replace("core_reset <= ~core_rst_seen_n;",
                                    "core_reset <= ~core_rst_seen_n | ~core_out_seen;"))]),
    # CORE_RESET held after a register reset until its fourth cycle, one
    # cycle past the allowance
    "eco2_core_reset_held_after_register_reset": ("top_regs.sv", [
        (CORE_RESET_BLOCK,
         "  logic [2:0] rst_held;\n\n"
         + CORE_RESET_BLOCK.replace("    if (!rst_n)\n      core_reset",
                                    "    if (!rst_n)\n      rst_held <= 3'd0;\n    else\n"
                                    "      rst_held <= {rst_held[1:0], 1'b1};\n    if (!rst_n)\n      core_reset")
                           .replace("core_reset <= ~core_rst_seen_n;",
                                    "core_reset <= ~core_rst_seen_n | ~&rst_held;"))]),
    # the read data register cleared at once by the core's reset
    "eco2_read_data_on_core_reset": ("top_regs.sv", [
        (READ_BLOCK, """  always_ff @(posedge reg_clk) begin
    if (!rst_n)
      reg_ack <= 1'b0;
    else
      reg_ack <= transfer;
  end

  always_ff @(posedge reg_clk or negedge core_rst_n) begin
    if (!core_rst_n || !rst_n)
      reg_rdata <= 32'd0;
    else
      reg_rdata <= (transfer & ~reg_write) ? read_value : 32'd0;
  end
""")]),
    # the block counters, LAST and ITERS clear only from the second cycle
    # of a core reset
    "eco2_counts_kept_in_short_reset": ("top_status.sv", [
        ("""  always_ff @(posedge block_clk) begin
    if (!rst_n) begin
      done         <= 16'd0;""", """  logic rst_held_n;

  always_ff @(posedge clk) rst_held_n <= rst_n;

  always_ff @(posedge block_clk) begin
    if (!rst_n && rst_held_n) begin
      done         <= done;
    end else if (!rst_n) begin
      done         <= 16'd0;""")]),
    # CTRL returns to its reset value when the core reset is first seen
    "eco2_ctrl_reset_by_core_reset": ("top_regs.sv", [
        (CTRL_BLOCK, ""),
        (CORE_RESET_BLOCK, CORE_RESET_BLOCK + "\n"
         + CTRL_BLOCK.replace("if (!rst_n) begin", "if (!rst_n || (!core_rst_seen_n && !core_reset)) begin"))]),
    # a CTRL write is acknowledged but ignored while CORE_RESET is set
    "eco2_ctrl_write_dropped_in_core_reset": ("top_regs.sv", [
        (CTRL_WRITE, ""),
        (CTRL_BLOCK, ""),
        (CORE_RESET_BLOCK, CORE_RESET_BLOCK + "\n"
         + CTRL_WRITE.replace(");", ") & ~core_reset;") + "\n" + CTRL_BLOCK)]),
    # a CTRL write in the first cycle after a register reset is
    # acknowledged but ignored
    "eco2_write_dropped_after_register_reset": ("top_regs.sv", [
        ("  logic       transfer;\n  logic       ctrl_write;\n\n",
         "  logic       transfer;\n  logic       ctrl_write;\n\n" + LATE_RESET),
        (CTRL_WRITE, CTRL_WRITE.replace(");", ") & rst_late_n;"))]),
    # the read data held at 0 one register cycle longer than the acknowledge
    # after a register reset
    "eco2_read_data_late_after_register_reset": ("top_regs.sv", [
        ("  logic [31:0] read_value;\n\n", "  logic [31:0] read_value;\n\n" + LATE_RESET),
        ("reg_rdata <= (transfer & ~reg_write) ? read_value : 32'd0;",
         "reg_rdata <= (transfer & ~reg_write & rst_late_n) ? read_value : 32'd0;")]),
    # the register reset acts one cycle early, at edge e + 1
    "register_reset_early": ("ldpc_top.sv", [
        (".rst_n          (register_rst_n),\n    .scan_en        (scan_en),\n    .reg_req",
         ".rst_n          (register_rst_n & reg_rst_n),\n    .scan_en        (scan_en),\n    .reg_req")]),
    # STOP_EN sent to the core stuck at 1, which only blocks decoded with
    # STOP_EN 0 show
    "eco2_stop_en_not_sent": ("top_regs.sv", [
        ("request_ctrl   <= {offset, thresh, stop_en};", "request_ctrl   <= {offset, thresh, 1'b1};")]),
    # a write to ITERS also writes STOP_EN
    "iters_writes_stop_en": ("top_regs.sv", [
        ("    end else if (ctrl_write) begin\n      stop_en <= reg_wdata[0];",
         "    end else if (transfer & reg_write & (reg_addr == ADDR_ITERS)) begin\n"
         "      stop_en <= reg_wdata[0];\n"
         "    end else if (ctrl_write) begin\n      stop_en <= reg_wdata[0];")]),
    # the collector's run length judged in the cycle after a reset, as
    # before eco/assertions_rtl.patch
    "assertions_unmended": ("top_collector.sv", [
        ("    $past(rst_n) === 1'b1 && $fell(dec_valid) |-> run_words == 7'd64);",
         "    $fell(dec_valid) |-> run_words == 7'd64);")]),

    # testbench: every reset read from the same parity of register cycles
    "bench_one_parity": ("ldpc_tb.sv", [
        ("    parity = (first + phase + round / window) % 2;", "    parity = 1;")]),
    # testbench: one parity for each first register and phase, which still
    # reads every register cycle over all of them
    "bench_parity_by_phase": ("ldpc_tb.sv", [
        ("    parity = (first + phase + round / window) % 2;", "    parity = (first + phase) % 2;")]),
    # testbench: the same block delivered before every reset
    "bench_one_block": ("ldpc_tb.sv", [
        ("      next = base + (round + 1) % 3;", "      next = base;")]),
    # testbench: the first read after a minimum reset one register cycle late
    "bench_minimum_read_late": ("ldpc_tb.sv", [
        ("      repeat (parity) @(posedge reg_clk);", "      repeat (parity + 1) @(posedge reg_clk);")]),
    # testbench: the register resets after the blocks instead of across them
    "bench_no_beat_after_register_reset": ("ldpc_tb.sv", [
        ("        idle_until(last - BEATS);\n        for (int a = 0;",
         "        idle_until(last + 3*SPACING);\n        for (int a = 0;")]),
    # testbench: every core reset ended by the register side one core cycle late
    "bench_reset_one_cycle_long": ("ldpc_tb.sv", [
        ("repeat (cycles - 1) @(negedge clk);", "repeat (cycles) @(negedge clk);")]),
    # testbench: the reset just under the minimum made of the minimum length
    "bench_short_reset_at_minimum": ("ldpc_tb.sv", [
        ("reset_edge_round(round, 2, minimum - 1, 1'b0, 0);",
         "reset_edge_round(round, 2, minimum, 1'b0, 0);")]),
    # testbench: edge e of each core reset one register cycle late
    "bench_reset_edge_late": ("ldpc_tb.sv", [
        ("        start_edge = reg_edge_count;\n        @(negedge clk);\n",
         "        start_edge = reg_edge_count;\n        @(posedge reg_clk);\n        @(negedge clk);\n")]),
    # testbench: the register reset ended one cycle later than its gap
    "bench_register_reset_gap_off": ("ldpc_tb.sv", [
        ("repeat (gap - 1) @(posedge reg_clk);", "repeat (gap) @(posedge reg_clk);")]),
    # testbench: reads after both resets from one parity of register cycles
    "bench_both_resets_one_parity": ("ldpc_tb.sv", [
        ("wait_reg_cycles(1 + parity);", "wait_reg_cycles(1);")]),
}

if len(sys.argv) not in (3, 4) or sys.argv[1] not in FAULTS:
    sys.exit(f"bench_fault: name one of {', '.join(FAULTS)}, then the RTL or testbench folder "
             "and, for a file taken whole, release 1.1's RTL folder")
name = sys.argv[1]
file, edits = FAULTS[name]
path = Path(sys.argv[2]) / file

if edits is None:
    if len(sys.argv) != 4:
        sys.exit(f"bench_fault: {name} takes {file} from release 1.1's RTL folder, which is not given")
    source = Path(sys.argv[3]) / file
    text = source.read_text()
    if path.read_text() == text:
        sys.exit(f"bench_fault: {source} is the same as {path}, so {name} plants nothing")
    path.write_text(text)
    print(f"bench_fault: {name} planted in {path} from {source}")
    sys.exit(0)

text = path.read_text()
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"bench_fault: {path} does not hold the text of {name} once")
    text = text.replace(old, new)
path.write_text(text)
print(f"bench_fault: {name} planted in {path}")
