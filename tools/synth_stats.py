#!/usr/bin/env python3
# ==========================================================================
# synth_stats.py : cell counts of a gatesyn run, by kind and Vt
# ==========================================================================

import re
import sys


def main(log_path, slvt_max):
    rows = []
    for line in open(log_path):
        match = re.match(r"\s+(\d+)\s+([\d.]+|-)\s+(\S+)$", line)
        if match and match.group(3) not in ("cells", "ports", "bits"):
            area = 0.0 if match.group(2) == "-" else float(match.group(2))
            rows.append((match.group(3), int(match.group(1)), area))
    if not rows:
        sys.exit(f"{log_path}: no cell usage report")

    def total(select):
        chosen = [row for row in rows if select(row[0])]
        return sum(row[1] for row in chosen), sum(row[2] for row in chosen)

    def is_macro(cell):
        return not cell.endswith(("_L", "_R", "_SL"))

    cells, area = total(lambda cell: True)
    macros, macro_area = total(is_macro)
    flops, flop_area = total(lambda cell: cell.startswith(("DFF", "SDF")))
    gates, gate_area = total(lambda cell: cell.startswith("ICG"))
    standard = cells - macros

    print(f"{'kind':<24}{'cells':>10}{'area um2':>14}")
    print(f"{'all':<24}{cells:>10}{area:>14.1f}")
    print(f"{'standard cells':<24}{standard:>10}{area - macro_area:>14.1f}")
    print(f"{'flops':<24}{flops:>10}{flop_area:>14.1f}")
    print(f"{'clock gates':<24}{gates:>10}{gate_area:>14.1f}")
    print(f"{'macros and blocks':<24}{macros:>10}{macro_area:>14.1f}")
    shares = {}
    for suffix, name in (("_L", "LVT"), ("_R", "RVT"), ("_SL", "SLVT")):
        count, vt_area = total(lambda cell: cell.endswith(suffix))
        shares[name] = 100.0 * count / standard if standard else 0.0
        print(f"{name + ' share':<24}{count:>10}{vt_area:>14.1f}  {shares[name]:5.1f}%")

    for cell, count, cell_area in sorted(rows):
        if is_macro(cell) or cell.startswith(("DFF", "SDF", "ICG")):
            print(f"  {cell:<30}{count:>8}{cell_area:>12.1f}")

    for line in open(log_path):
        if "[FLOW-040]" in line:
            print(line.strip().split("] ", 1)[1])

    if shares["SLVT"] > slvt_max:
        sys.exit(f"SLVT share {shares['SLVT']:.1f}% of the standard cells is over the limit of {slvt_max:g}%")


def units(log_path, netlist_path):
    own = {}
    module = None
    for line in open(log_path):
        header = re.match(r"=== (\S+) ===", line)
        if header:
            module = header.group(1)
            continue
        match = re.match(r"\s+(\d+)\s+([\d.]+)\s+cells$", line)
        if module and match:
            own[module] = (int(match.group(1)), float(match.group(2)))
            module = None
    if not own:
        sys.exit(f"{log_path}: no module reports")

    # Each kept module counts once for every instance in the netlist
    instances = {}
    for line in open(netlist_path):
        match = re.match(r"\s+(\S+)\s+\S+\s*\($", line)
        if match and match.group(1) in own:
            instances[match.group(1)] = instances.get(match.group(1), 0) + 1

    totals = {}
    for variant, (count, area) in own.items():
        copies = instances.get(variant, 1)
        name = re.sub(r"(__[0-9a-f]{8})?(\$\d+)?$", "", variant)
        cells, unit_area, placed = totals.get(name, (0, 0.0, 0))
        totals[name] = (cells + copies * count, unit_area + copies * area, placed + copies)

    print(f"{'module':<24}{'instances':>10}{'cells':>10}{'area um2':>12}")
    for name, (count, area, placed) in sorted(totals.items(), key=lambda item: -item[1][1]):
        print(f"{name:<24}{placed:>10}{count:>10}{area:>12.1f}")


if __name__ == "__main__":
    if sys.argv[1] == "--units":
        units(sys.argv[2], sys.argv[3])
    elif sys.argv[1] == "--slvt-max":
        main(sys.argv[3], float(sys.argv[2]))
    else:
        sys.exit("usage: synth_stats.py --slvt-max PERCENT LOG | --units LOG NETLIST")
