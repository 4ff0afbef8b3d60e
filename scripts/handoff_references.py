#!/usr/bin/env python3
# ==========================================================================
# handoff_references.py : port budget registers of the hand-off constraints
# ==========================================================================

import argparse
import os
import re
import sys

LEVELS = {"ldpc_top": ("clk", "reg_clk"), "ldpc_part": ("clk",)}
MODES = ("func", "shift")
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

BUDGET = re.compile(r"-clock \[get_clocks \{([^}]+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, item, ok, detail=""):
        if ok:
            print(f"PASS  {item}")
        else:
            print(f"FAIL  {item}: {detail}")
            self.failures += 1


def sdc_references(path):
    """{clock: set of reference pins} of an SDC, and its unparsed lines."""
    found = {}
    unparsed = []
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            if "-reference_pin" not in line:
                continue
            match = BUDGET.search(line)
            if not match:
                unparsed.append(f"line {number}")
                continue
            found.setdefault(match.group(1), set()).add(match.group(2))
    return found, unparsed


def reference_file(path):
    """{clock: register} of a file of 'clock register' lines."""
    found = {}
    unparsed = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2 or fields[0] in found:
                unparsed.append(f"line {number}")
                continue
            found[fields[0]] = fields[1]
    return found, unparsed


def compare(report, item, clocks, expected, found):
    """Each clock must have exactly the one expected register."""
    wrong = []
    for clock in clocks:
        pins = found.get(clock, set())
        if pins != {expected.get(clock)}:
            wrong.append(f"{clock} refers to {', '.join(sorted(pins)) or 'nothing'}, "
                         f"expected {expected.get(clock, 'nothing')}")
    extra = sorted(set(found) - set(clocks))
    if extra:
        wrong.append(f"budgets on other clocks: {', '.join(extra)}")
    report.check(item, not wrong, "; ".join(wrong))


def readable(report, item, path):
    if not os.path.isfile(path):
        report.check(item, False, f"missing {path}")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description="port budget registers of the hand-off constraints")
    parser.add_argument("--folder", required=True, help="hand-off folder")
    parser.add_argument("--flat", required=True,
                        help="reports folder of the top's build, with the flat timing's register files")
    parser.add_argument("--signoff-top", help="the top's sign-off folder")
    parser.add_argument("--signoff-part", help="the partition's sign-off folder")
    args = parser.parse_args()

    report = Report()
    picked = {}

    # Registers picked for the hand-off, one file a level and corner
    for level, clocks in LEVELS.items():
        for corner in CORNERS:
            name = f"{level}_{corner}.reference"
            path = os.path.join(args.folder, "reports", name)
            if not readable(report, f"{name}: present", path):
                continue
            found, unparsed = reference_file(path)
            missing = [clock for clock in clocks if clock not in found]
            report.check(f"{name}: one register for each of {', '.join(clocks)}",
                         not unparsed and not missing and len(found) == len(clocks),
                         f"unparsed {', '.join(unparsed)}; missing {', '.join(missing)}; {len(found)} clocks")
            picked[level, corner] = found

    # The flat timing's registers, written for the slow and fast corners
    for corner in ("slow", "fast"):
        if ("ldpc_top", corner) not in picked:
            continue
        path = os.path.join(args.flat, f"6_final.{corner}.reference")
        item = f"ldpc_top_{corner}.reference: the flat timing's registers"
        if not readable(report, item, path):
            continue
        found, unparsed = reference_file(path)
        if unparsed:
            report.check(item, False, f"{path}: unparsed {', '.join(unparsed)}")
            continue
        compare(report, item, LEVELS["ldpc_top"], found,
                {clock: {register} for clock, register in picked["ldpc_top", corner].items()})

    # Every budget of every written SDC, and of the sign-off's constraints
    signoff = {"ldpc_top": args.signoff_top, "ldpc_part": args.signoff_part}
    for level, folder in signoff.items():
        if not folder:
            print(f"SKIP  {level}: budgets against the sign-off's constraints, no sign-off folder given")
    for level, clocks in LEVELS.items():
        for mode in MODES:
            for corner, tag in CORNERS.items():
                if (level, corner) not in picked:
                    continue
                expected = picked[level, corner]
                name = f"{level}_{mode}_{corner}.sdc"
                path = os.path.join(args.folder, name)
                if readable(report, f"{name}: budgets", path):
                    found, unparsed = sdc_references(path)
                    if unparsed:
                        report.check(f"{name}: budgets", False, f"unparsed {', '.join(unparsed[:5])}")
                    else:
                        compare(report, f"{name}: budgets on the registers of {level}_{corner}.reference",
                                clocks, expected, found)
                if signoff[level]:
                    path = os.path.join(signoff[level], "timing", mode, tag, "effective.sdc")
                    item = f"{name}: budgets on the sign-off's registers ({mode} {tag})"
                    if readable(report, item, path):
                        found, unparsed = sdc_references(path)
                        if unparsed:
                            report.check(item, False, f"{path}: unparsed {', '.join(unparsed[:5])}")
                        else:
                            compare(report, item, clocks, expected, found)

    print(f"handoff_references: {report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
