#!/usr/bin/env python3
# ==========================================================================
# netlist_fault.py : one changed gate in a netlist, for a failing check
# ==========================================================================

# Copies a netlist from standard input and turns its first AND2 of the
# named Vt into an OR2 of the same size, so that an equivalence check of
# the copy must fail.

import re
import sys


def main(vt):
    pattern = re.compile(rf"\bAND2x(\d+)_ASAP7_75t_{vt}\b")
    changed = False
    for line in sys.stdin:
        if not changed and pattern.search(line):
            line = pattern.sub(rf"OR2x\1_ASAP7_75t_{vt}", line, count=1)
            changed = True
        sys.stdout.write(line)
    if not changed:
        sys.exit(f"netlist_fault: no AND2 of Vt {vt}")


if __name__ == "__main__":
    main(sys.argv[1])
