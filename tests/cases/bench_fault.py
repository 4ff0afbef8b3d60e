#!/usr/bin/env python3
# ==========================================================================
# bench_fault.py : deliberate test bugs for the reset edge checks
# ==========================================================================
"""deliberate test bug: plants one fault in a copy of ECO 2's RTL (the
folder given, such as build/checks/bench/faults/NAME/rtl) or in a copy of
release 1.1's testbench, for the bench-faults target. Each fault is one
that a check of the register port at the edges of the resets must catch."""

import sys
from pathlib import Path

FAULTS = {
    # ECO 2 undone: the reply word clears in a core reset again
    "reply_gate_back": ("top_status.sv",
                        ".enable      (take & rst_n),",
                        ".enable      (take | ~rst_n),"),
    # CORE_RESET taken from rst_n without the synchronizer, so it clears
    # before the first register cycle after a core reset
    "core_reset_early": ("top_regs.sv",
                         "core_reset <= ~core_rst_seen_n;",
                         "core_reset <= ~core_rst_n;"),
    # the register reset acts one cycle early, at edge e + 1
    "register_reset_early": ("ldpc_top.sv",
                             ".rst_n          (register_rst_n),\n    .scan_en        (scan_en),\n    .reg_req",
                             ".rst_n          (register_rst_n & reg_rst_n),\n    .scan_en        (scan_en),\n    .reg_req"),
    # a write to ITERS also writes STOP_EN
    "iters_writes_stop_en": ("top_regs.sv",
                             "    end else if (ctrl_write) begin\n      stop_en <= reg_wdata[0];",
                             "    end else if (transfer & reg_write & (reg_addr == ADDR_ITERS)) begin\n"
                             "      stop_en <= reg_wdata[0];\n"
                             "    end else if (ctrl_write) begin\n      stop_en <= reg_wdata[0];"),
    # testbench: every reset read from the same parity of register cycles
    "bench_one_parity": ("ldpc_tb.sv",
                         "    parity = (first + phase) % 2;",
                         "    parity = 1;"),
    # testbench: the same block delivered before every reset
    "bench_one_block": ("ldpc_tb.sv",
                        "      next = base + (round + 1) % 3;",
                        "      next = base;"),
}

if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
    sys.exit(f"bench_fault: name one of {', '.join(FAULTS)}, then the RTL or testbench folder")
name = sys.argv[1]
file, old, new = FAULTS[name]
path = Path(sys.argv[2]) / file
text = path.read_text()
if text.count(old) != 1:
    sys.exit(f"bench_fault: {path} does not hold the text of {name} once")
path.write_text(text.replace(old, new))
print(f"bench_fault: {name} planted in {path}")
