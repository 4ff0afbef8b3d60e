#!/usr/bin/env python3
# ==========================================================================
# targets_faults.py : bad copies of both levels' DEFs for the target check
# ==========================================================================

# Each copy carries one fault that the target check must report:
# core_cut, slvt_swapped and macro_removed change the partition,
# part_moved, pins_swapped and supply_moved the top.

import os
import re
import sys
from pathlib import Path


def core_cut(text):
    """Rows of the upper half removed, so the same cells fill half a core."""
    height = int(re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \) ;", text, re.M).group(1))
    rows = re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n", text, re.M)
    kept = re.sub(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n",
                  lambda row: row.group(0) if int(row.group(1)) < height // 2 else "", text, flags=re.M)
    if not rows or kept == text:
        sys.exit("targets_faults: no rows to cut")
    return kept


def slvt_swapped(text, slvt_cells):
    """Every RVT cell that has an SLVT twin turned SLVT."""
    def swap(match):
        twin = match.group(3) + "_ASAP7_75t_SL"
        return match.group(1) + twin if twin in slvt_cells else match.group(0)

    start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")
    section = re.sub(r"^( {4}- \S+ )((\S+)_ASAP7_75t_R)\b", swap, text[start:end], flags=re.M)
    return text[:start] + section + text[end:]


def macro_removed(text):
    """The first memory macro deleted."""
    match = re.search(r"^ {4}- \S+ fakeram7_64x28 .*?;\n", text, re.M | re.S)
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    if not match or not count:
        sys.exit("targets_faults: no memory macro")
    text = text[:match.start()] + text[match.end():]
    return text.replace(count.group(0), f"COMPONENTS {int(count.group(1)) - 1} ;", 1)


def part_moved(text):
    """u_part1 moved 20 um east, so one channel widens and the next closes."""
    moved, count = re.subn(r"(^ {4}- u_part1 ldpc_part \+ (?:FIXED|PLACED) \( )(-?\d+)",
                           lambda m: m.group(1) + str(int(m.group(2)) + 20000), text, count=1, flags=re.M)
    if not count:
        sys.exit("targets_faults: no u_part1")
    return moved


def pins_swapped(text):
    """llr_data[0] and llr_data[1] trade places."""
    places = {}
    for pin in ("llr_data[0]", "llr_data[1]"):
        match = re.search(rf"^ {{4}}- {re.escape(pin)} .*?\+ (PLACED|FIXED) \( (-?\d+ -?\d+) \)", text, re.M | re.S)
        if not match:
            sys.exit(f"targets_faults: no pin {pin}")
        places[pin] = match
    first, second = places["llr_data[0]"], places["llr_data[1]"]
    spans = sorted([(first.start(2), first.end(2), second.group(2)), (second.start(2), second.end(2), first.group(2))])
    for start, end, value in reversed(spans):
        text = text[:start] + value + text[end:]
    return text


def supply_moved(text):
    """The first M9 shape of the VDD pin moves 1 um east."""
    match = re.search(r"^ {4}- VDD \+ NET VDD .*?\+ LAYER M9 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                      text, re.M | re.S)
    if not match:
        sys.exit("targets_faults: no M9 shape on pin VDD")
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    x0, y0, x1, y1 = (int(value) for value in match.groups())
    moved = f"( {x0 + dbu} {y0} ) ( {x1 + dbu} {y1} )"
    return text[:match.start(1) - 2] + moved + text[match.end(4) + 2:]


def main(part_def, top_def, out):
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    slvt_cells = set(re.findall(r"^MACRO (\S+)", (kit / "asap7sc7p5t_28_SL_1x_220121a.lef").read_text(), re.M))
    part = Path(part_def).read_text()
    top = Path(top_def).read_text()
    Path(out).mkdir(parents=True, exist_ok=True)
    copies = {
        "core_cut": core_cut(part),
        "slvt_swapped": slvt_swapped(part, slvt_cells),
        "macro_removed": macro_removed(part),
        "part_moved": part_moved(top),
        "pins_swapped": pins_swapped(top),
        "supply_moved": supply_moved(top),
    }
    for name, text in copies.items():
        Path(out, f"{name}.def").write_text(text)


if __name__ == "__main__":
    main(*sys.argv[1:])
