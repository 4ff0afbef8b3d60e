#!/usr/bin/env python3
# ==========================================================================
# handoff_notes.py : notes of the hand-off folder
# ==========================================================================

import argparse
import datetime
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")


def read_text(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        sys.exit(f"handoff_notes: {error}")


def field(text, name, path):
    match = re.search(rf"\b{name}\s*:\s*([-0-9.]+)", text)
    if not match:
        sys.exit(f"handoff_notes: no {name} in {path}")
    return float(match.group(1))


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"handoff_notes: git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header, *rows]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return "\n".join(["   " + rule, "   " + line(header), "   " + rule,
                      *("   " + line(row) for row in rows), "   " + rule])


def count_words(number):
    return ("no", "one", "two", "three", "four")[number] if number < 5 else str(number)


def stamp(build):
    path = Path(build, "6_final.stamp")
    return path.read_text().strip()[:12] if path.is_file() else "none"


def summary(build):
    path = Path(build, "reports", "6_final.summary.rpt")
    if not path.is_file():
        return f"   ({path} is missing)"
    return "\n".join(("   " + line).rstrip() for line in path.read_text().rstrip().splitlines())


parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--top", required=True, help="the top's build folder")
parser.add_argument("--part", required=True, help="the partition's build folder")
parser.add_argument("--rules", required=True, help="the extraction rules of the platform")
parser.add_argument("--ram-lib", required=True, help="the memory macro's Liberty view")
options = parser.parse_args()
folder = Path(options.folder)

# --------------------------------------------------------------------------
# Facts read from the views and the kit
# --------------------------------------------------------------------------

lef = read_text(folder / "ldpc_top.lef")
size = re.search(r"MACRO ldpc_top.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef, re.S)
if not size:
    sys.exit("handoff_notes: no SIZE of ldpc_top in ldpc_top.lef")
width, height = size.groups()

conditions = {}
for corner in CORNERS:
    path = folder / f"ldpc_top_{corner}.lib"
    text = read_text(path)
    conditions[corner] = (field(text, "nom_voltage", path), field(text, "nom_temperature", path))

# Each RC condition of the rules is one density model
models = len(re.findall(r"^DensityModel\s+\d+", read_text(options.rules), re.M))
if not models:
    sys.exit(f"handoff_notes: no DensityModel in {options.rules}")

ram = read_text(options.ram_lib)
ram_conditions = re.findall(r"operating_conditions\s*\(\s*([^)\s]+)\s*\)", ram)
ram_voltage = field(ram, "nom_voltage", options.ram_lib)
ram_temperature = field(ram, "nom_temperature", options.ram_lib)

commit = git("rev-parse", "--short=7", "HEAD")
changed = git("status", "--porcelain", "--", "Makefile", "tools", "flow", "scripts", "constraints", "rtl")
source = f"commit ``{commit}``" + (", with uncommitted changes to the flow" if changed else "")
today = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")

# --------------------------------------------------------------------------
# Notes
# --------------------------------------------------------------------------

rc = "rcx_typical"
views = [
    ("ldpc_top.gds", "top", "Merged GDS with the eight partitions", "-"),
    ("ldpc_top.lef", "top", "Outline, signal pins, M8/M9 supply pins, M1 to M7 blocked", "-"),
    ("ldpc_top_<corner>.lib", "top", "Timing view, func mode, clk and reg_clk", "each corner"),
    ("ldpc_top.v", "top", "Final netlist with scan, partitions as cells", "-"),
    (f"ldpc_top_{rc}.spef", "top", "Parasitics of the top's own wires", "typical RC"),
    ("ldpc_top_<mode>_<corner>.sdc", "top", "Constraints with numeric values", "each mode and corner"),
    ("pin_order.csv", "top", "Pin order of the three interfaces", "-"),
    ("ldpc_part.lef", "partition", "Abstract of the partition, as the top uses it", "-"),
    ("ldpc_part_<corner>.lib", "partition", "Timing view, as the top uses it", "each corner"),
    ("ldpc_part.v", "partition", "Final netlist with scan", "-"),
    (f"ldpc_part_{rc}.spef", "partition", "Parasitics of the partition", "typical RC"),
    ("ldpc_part_<mode>_<corner>.sdc", "partition", "Constraints with numeric values", "each mode and corner"),
]
corners = [(corner, {"slow": "SS", "typical": "TT", "fast": "FF"}[corner],
            f"{voltage:.2f} V", f"{temperature:.0f} C")
           for corner, (voltage, temperature) in conditions.items()]

notes = f"""..
   notes.rst : written by scripts/handoff_notes.py for make handoff

============================
Congaree-LDPC Hand-off Views
============================

The decoder top ``ldpc_top`` is {width} x {height} um, with its signal pins on
the north edge and its supply on the M8 and M9 mesh.
It holds eight instances of the hardened partition ``ldpc_part``, each with
13 ``fakeram7_64x28`` macros.

The views were written at {today}, at {source}.
They come from the builds below, and ``scripts/handoff_check.tcl`` reads
them back, one session a level, with its verdicts in ``reports/``.

.. table:: Builds

{table(("Level", "Build", "Final stamp"), [("top", options.top, stamp(options.top)), ("partition", options.part, stamp(options.part))])}

1 Views
=======

The folder holds the views below, with ``<corner>`` one of slow, typical and
fast and ``<mode>`` one of func and shift.

.. table:: Views

{table(("File", "Level", "Contents", "Condition"), views)}

2 Corners
=========

Each timing view and set of constraints is of one corner of the kit, at the
conditions below.

.. table:: Corners

{table(("Corner", "Kit", "Voltage", "Temperature"), corners)}

The memory macro ``fakeram7_64x28`` has a single Liberty view, at
{ram_voltage:.2f} V and {ram_temperature:.0f} C ({', '.join(ram_conditions) or 'no operating condition named'}).
It stands in at every corner, with a derate of 10% either way.
Every figure that rests on it, in the partition's views and therefore in the
top's, is an estimate.
The GDS leaves the macro empty, because the platform has no layout of it.

3 Parasitics
============

Both SPEF files were extracted once, with the platform's
``rcx_patterns.rules``.
That file holds {count_words(models)} RC model{'s' if models != 1 else ''} and names no corner, and the platform
has no other rules, so its condition is taken as the typical (nominal) one.
The flow times the slow, typical and fast corners on the same parasitics.
The partition's SPEF holds one copy, and it applies to each instance under
``u_part0`` to ``u_part7``.

4 Notes on Use
==============

The top's timing views are of the func mode, with ``scan_en`` held at 0.
They carry no driver on the inputs, so the integration times its own.
The bounds between ``clk`` and ``reg_clk`` (``set_max_delay -to``) are left
out of them, because the model drops exceptions that name an end point, so
a path that crosses the two clocks may come out tighter than constrained.

The constraints are written per corner because each port budget refers to
the register whose clock arrives nearest the mean at that corner
(``-reference_pin``).
The shift constraints leave ``scan_en`` free, as the flow does, while the
sign-off's shift mode holds it at 1.

The netlists contain the fill and tap cells, which have no timing view.

5 Timing of the Builds
======================

The final stage of each build reported the slack below (ps), on the same
parasitics and with the memory's typical view, so these are estimates.

Top, ``{options.top}/reports/6_final.summary.rpt``::

{summary(options.top)}

Partition, ``{options.part}/reports/6_final.summary.rpt``::

{summary(options.part)}
"""

(folder / "notes.rst").write_text(notes)
