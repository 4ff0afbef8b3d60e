#!/usr/bin/env python3
# ==========================================================================
# eco1_fault.py : deliberate test bugs in ECO 1's patched RTL
# ==========================================================================
"""deliberate test bug: plants one fault of the register ITERS in the
patched copy of the RTL that make eco1-source writes (or in the folder
given second, such as ECO 2's copy), for the sign-off's fault check of the
ECO's configuration."""

import sys
from pathlib import Path

FAULTS = {
    "sum_plus_one": ("top_status.sv",
                     "iter_sum     <= iter_sum + {29'd0, block_iter};",
                     "iter_sum     <= iter_sum + {29'd0, block_iter} + 32'd1;"),
    "sum_kept_in_reset": ("top_status.sv",
                          "      iter_sum     <= 32'd0;\n",
                          ""),
    "copy_kept_in_reset": ("top_regs.sv",
                           "      status <= 101'd0;",
                           "      status <= {status[100:69], 69'd0};"),
    "read_as_zero": ("top_regs.sv",
                     "      ADDR_ITERS:  read_value = status[100:69];\n",
                     ""),
}

name = sys.argv[1] if len(sys.argv) in (2, 3) else ""
if name not in FAULTS:
    sys.exit(f"eco1_fault: name one of {', '.join(FAULTS)}, then the RTL folder if not build/eco1_source/rtl")
file, old, new = FAULTS[name]
path = Path(sys.argv[2] if len(sys.argv) == 3 else "build/eco1_source/rtl") / file
text = path.read_text()
if text.count(old) != 1:
    sys.exit(f"eco1_fault: {path} does not hold the text of {name} once")
path.write_text(text.replace(old, new))
print(f"eco1_fault: {name} planted in {path}")
