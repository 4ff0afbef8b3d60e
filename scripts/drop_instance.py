#!/usr/bin/env python3
# ==========================================================================
# drop_instance.py : a netlist with one instance taken out
# ==========================================================================

"""Copies a Verilog netlist from stdin to stdout without the named
instance, for checks that must fail on an incomplete netlist."""

import re
import sys

name = sys.argv[1]
start = re.compile(r"^\s*\S+\s+" + re.escape(name) + r"\s*\(")
dropped = 0
skipping = False
for line in sys.stdin:
    if not skipping and start.match(line):
        skipping = True
        dropped += 1
    if skipping:
        if line.rstrip().endswith(");"):
            skipping = False
        continue
    sys.stdout.write(line)

if dropped != 1:
    sys.exit(f"drop_instance: {name} found {dropped} times")
