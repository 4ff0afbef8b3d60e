#!/usr/bin/env python3
# ==========================================================================
# eq_job.py : eqcheck job of a synthesized netlist against its RTL
# ==========================================================================

# Where the reference's findings name an x (a read past an array's end),
# the netlist may hold any value there, so the job takes x as don't-care
# and says so on standard error.

import os
import sys


def main(top, build, folder, wall, threads, *libraries):
    findings = os.path.join(build, folder, "ref.findings")
    kinds = {line.split()[0] for line in open(findings) if line.strip()}
    loose = kinds & {"x", "undriven", "full_case", "parallel_case"}
    if loose:
        print(f"eq_job: the reference holds {', '.join(sorted(loose))}: golden_x is dont_care", file=sys.stderr)
    names = ", ".join(f"'{library}'" for library in libraries)
    print("input_paths:")
    print(f"  - ['{folder}/ref.v', '{folder}/ref.v.boxes']")
    print(f"  - ['{folder}/net.v', '{folder}/ref.v.boxes']")
    print(f"verilog_design1_top: '{top}'")
    print(f"verilog_design2_top: '{top}'")
    print(f"liberty_files: [{names}]")
    print("mode: replace")
    print(f"golden_x: {'dont_care' if loose else 'free'}")
    print("coarse_cells: true")
    print("clock: ['clk']")
    print(f"hints: ['{folder}/stages']")
    print(f"report_json: '{folder}/report.json'")
    print(f"budget_wall_s: {wall}")
    print(f"threads: {threads}")


if __name__ == "__main__":
    main(*sys.argv[1:])
