#!/usr/bin/env python3
# ==========================================================================
# eco2_fault.py : deliberate test bug in ECO 2's patched RTL
# ==========================================================================
"""deliberate test bug: puts the enable of the reply word's clock gate back
to the release's, so that a core reset clears the word again, in the
patched copy of the RTL that make eco2-source writes, for the sign-off's
fault check of ECO 2's configurations."""

import sys
from pathlib import Path

SOURCE = Path("build/eco2_source/rtl")

FAULTS = {
    "reply_cleared_in_reset": ("top_status.sv",
                               "    .enable      (take & rst_n),\n",
                               "    .enable      (take | ~rst_n),\n"),
}

name = sys.argv[1] if len(sys.argv) == 2 else ""
if name not in FAULTS:
    sys.exit(f"eco2_fault: name one of {', '.join(FAULTS)}")
file, old, new = FAULTS[name]
path = SOURCE / file
text = path.read_text()
if text.count(old) != 1:
    sys.exit(f"eco2_fault: {path} does not hold the text of {name} once")
path.write_text(text.replace(old, new))
print(f"eco2_fault: {name} planted in {path}")
