#!/usr/bin/env python3
# ==========================================================================
# views_vs_flat.py : top register slack, hierarchical against flat
# ==========================================================================

"""Compare two slack tables of scripts/views_vs_flat.tcl (hierarchical
first) and print the worst slack of each, the spread of their difference
and the pins that differ most. Exits 1 on a missing, empty or unparsed
table, or on tables of different pins."""

import argparse
import sys


def read_table(path):
    header = None
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                header = line[1:].split()
                continue
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"views_vs_flat: error: {path}:{number}: unparsed line")
            pin, slack, early, late = fields
            try:
                rows[pin] = (float(slack), float(early) if early != "-" else None,
                             float(late) if late != "-" else None)
            except ValueError:
                sys.exit(f"views_vs_flat: error: {path}:{number}: unparsed line")
    if header is None or len(header) != 4:
        sys.exit(f"views_vs_flat: error: {path}: no header line")
    if not rows:
        sys.exit(f"views_vs_flat: error: {path}: no pins")
    return header, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("hier")
    parser.add_argument("flat")
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()

    hier_header, hier = read_table(args.hier)
    flat_header, flat = read_table(args.flat)
    if hier_header[1:] != flat_header[1:]:
        sys.exit(f"views_vs_flat: error: tables of {' '.join(hier_header[1:])} and {' '.join(flat_header[1:])}")
    if set(hier) != set(flat):
        sys.exit(f"views_vs_flat: error: {len(set(hier) ^ set(flat))} pins in one table only")

    mode, corner, delay = hier_header[1:]
    pins = sorted(hier)
    difference = {pin: flat[pin][0] - hier[pin][0] for pin in pins}
    ordered = sorted(difference.values())
    worst_hier = min(pins, key=lambda pin: hier[pin][0])
    worst_flat = min(pins, key=lambda pin: flat[pin][0])

    print(f"mode {mode}, corner {corner}, {'setup' if delay == 'max' else 'hold'}, {len(pins)} data pins of the top's registers and output ports (ps)")
    print(f"worst hierarchical {hier[worst_hier][0]:8.2f}  {worst_hier}")
    print(f"worst flat         {flat[worst_flat][0]:8.2f}  {worst_flat}")
    print(f"flat less hierarchical: min {ordered[0]:.2f}, median {ordered[len(ordered) // 2]:.2f}, max {ordered[-1]:.2f}")
    arrival = [flat[pin][1] - hier[pin][1] for pin in pins if hier[pin][1] is not None and flat[pin][1] is not None]
    if arrival:
        arrival.sort()
        print(f"early clock arrival, flat less hierarchical: min {arrival[0]:.2f}, max {arrival[-1]:.2f}")
    print("largest differences:")
    for pin in sorted(pins, key=lambda pin: abs(difference[pin]), reverse=True)[:args.worst]:
        print(f"  {difference[pin]:8.2f}  hier {hier[pin][0]:8.2f}  flat {flat[pin][0]:8.2f}  {pin}")
    print("lowest flat slack:")
    for pin in sorted(pins, key=lambda pin: flat[pin][0])[:args.worst]:
        print(f"  flat {flat[pin][0]:8.2f}  hier {hier[pin][0]:8.2f}  {pin}")


if __name__ == "__main__":
    main()
