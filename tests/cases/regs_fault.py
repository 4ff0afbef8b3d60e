#!/usr/bin/env python3
# ==========================================================================
# regs_fault.py : deliberate test bugs in the register decode
# ==========================================================================
"""deliberate test bug: plants one fault of the write decode in top_regs.sv
of a copy of the RTL (rtl/ by default, or the folder given second, such as
the patched copy that make eco1-source writes), for the sign-off's fault
check."""

import sys
from pathlib import Path

FAULTS = {
    "last_writes_ctrl": (
        "assign ctrl_write = transfer & reg_write & (reg_addr == ADDR_CTRL);",
        "assign ctrl_write = transfer & reg_write & (reg_addr == ADDR_CTRL || reg_addr == ADDR_LAST);"),
}

if len(sys.argv) not in (2, 3) or sys.argv[1] not in FAULTS:
    sys.exit(f"regs_fault: name one of {', '.join(FAULTS)}, then the RTL folder if not rtl")
name = sys.argv[1]
old, new = FAULTS[name]
path = Path(sys.argv[2] if len(sys.argv) == 3 else "rtl") / "top_regs.sv"
text = path.read_text()
if text.count(old) != 1:
    sys.exit(f"regs_fault: {path} does not hold the text of {name} once")
path.write_text(text.replace(old, new))
print(f"regs_fault: {name} planted in {path}")
