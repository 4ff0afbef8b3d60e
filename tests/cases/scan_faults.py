#!/usr/bin/env python3
# ==========================================================================
# scan_faults.py : bad copies of a partition netlist for the scan check
# ==========================================================================

# enable_lost ties one flop's scan enable low, which the chain trace
# cannot see and only the shift simulation shows. outputs_swapped crosses
# the ends of chains 1 and 2.

import re
import sys
from pathlib import Path


def enable_lost(text):
    flops = list(re.finditer(r"\bSDFHx\d+_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S))
    if len(flops) < 1000:
        sys.exit(f"scan_faults: only {len(flops)} scan flops")
    flop = flops[len(flops) // 2]
    body = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", flop.group(2), count=1)
    if body == flop.group(2):
        sys.exit("scan_faults: the chosen flop has no SE connection")
    return text[:flop.start(2)] + body + text[flop.end(2):]


def outputs_swapped(text):
    header, body = text.split(";", 1)
    body = body.replace("scan_out[1]", "scan_out[@]").replace("scan_out[2]", "scan_out[1]").replace("scan_out[@]", "scan_out[2]")
    if body.count("scan_out[1]") == 0 or body.count("scan_out[2]") == 0:
        sys.exit("scan_faults: no scan_out[1] or scan_out[2] in the netlist")
    return header + ";" + body


def main(netlist, out):
    text = Path(netlist).read_text()
    Path(out).mkdir(parents=True, exist_ok=True)
    for fault in (enable_lost, outputs_swapped):
        Path(out, f"{fault.__name__}.v").write_text(fault(text))


if __name__ == "__main__":
    main(*sys.argv[1:])
