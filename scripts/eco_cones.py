#!/usr/bin/env python3
# ==========================================================================
# eco_cones.py : changed registers' input cones, as layout edits
# ==========================================================================
"""Reads the netlist of the patched RTL and the netlist of the release it
patches, and writes a Tcl file of the edits that bring the release's layout
to the patched logic: the registers that are new, and the input cones of
those and of the registers named as changed, down to registers, ports and
block pins. The layout script applies the file."""

import argparse
import fnmatch
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
REGISTER = re.compile(r"^(DFFHQN|SDFH)")
CLOCK_GATE = re.compile(r"^ICG")


def fail(message):
    print(f"eco_cones: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path, top):
    """Instances of the top module: name -> (master, {pin: [bit nets]})."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not match:
        fail(f"{path} has no module {top}")
    body = match.group(1)

    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = direction

    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [bit.strip() for bit in value.strip("{} \n").split(",")]
            else:
                bits = [value]
            for bit in bits:
                if re.match(r"^\d+'[bh]", bit):
                    fail(f"{name}.{pin}: constant {bit} is not handled")
            pins[pin] = [bit[1:].strip() if bit.startswith("\\") else bit for bit in bits]
        instances[name] = (master, pins)
    if not instances:
        fail(f"{path}: no instance read in {top}")
    return ports, instances


def register_key(name):
    """A register's RTL name, without the suffix that synthesis adds."""
    return name.split("$", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the patched RTL")
    parser.add_argument("--release", required=True, help="netlist of the release")
    parser.add_argument("--top", required=True)
    parser.add_argument("--changed", action="append", default=[],
                        help="pattern of registers of the release whose input logic changed")
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports, instances = read_netlist(args.netlist, args.top)
    _, release = read_netlist(args.release, args.top)

    released = {register_key(name) for name, (master, _) in release.items() if REGISTER.match(master)}
    registers = {name for name, (master, _) in instances.items() if REGISTER.match(master)}

    # Drivers of every net: cell outputs, then the block pins that no cell
    # drives, which are the blocks' outputs
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS and master != "ldpc_part":
                drivers[bits[0]] = (name, pin, 0, 1)
    for name, (master, pins) in instances.items():
        if master != "ldpc_part":
            continue
        for pin, bits in pins.items():
            for index, bit in enumerate(bits):
                if bit not in drivers and bit.split("[")[0] not in ports:
                    drivers[bit] = (name, pin, index, len(bits))

    new = sorted(name for name in registers if register_key(name) not in released)
    changed = sorted(name for name in registers
                     if register_key(name) in released and any(fnmatch.fnmatchcase(register_key(name), pattern) for pattern in args.changed))
    for pattern in args.changed:
        if not any(fnmatch.fnmatchcase(register_key(name), pattern) for name in registers):
            fail(f"--changed {pattern} matches no register")
    if not new and not changed:
        fail("no register is new or changed")

    # Cone of each root register's D input, stopping at registers, clock
    # gates, ports and block pins
    cells = {}
    leaves = {}
    nets = set()
    work = []
    for name in new + changed:
        master, pins = instances[name]
        work.extend(pins["D"])

    while work:
        net = work.pop()
        if net in nets or net in leaves:
            continue
        if net.split("[")[0] in ports:
            leaves[net] = ("port", net)
            continue
        if net not in drivers:
            fail(f"net {net} has no driver")
        name, pin, index, width = drivers[net]
        master, pins = instances[name]
        if REGISTER.match(master):
            leaves[net] = ("register", register_key(name))
            continue
        if CLOCK_GATE.match(master) or master == "ldpc_part":
            leaves[net] = ("pin", f"{name}/{pin}" + (f"[{width - 1 - index}]" if width > 1 else ""))
            continue
        nets.add(net)
        cells[name] = master
        for input_pin, bits in pins.items():
            if input_pin not in OUTPUT_PINS:
                work.extend(bits)

    # Clock of each new register: its clock gate or clock port
    clocks = {}
    for name in new:
        clock = instances[name][1]["CLK"][0]
        if clock.split("[")[0] in ports:
            clocks[name] = ("port", clock)
        elif clock in drivers and CLOCK_GATE.match(instances[drivers[clock][0]][0]):
            clocks[name] = ("gate", drivers[clock][0])
        else:
            fail(f"{name}: clock {clock} comes from neither a port nor a clock gate")

    def reference(net):
        if net in leaves:
            return list(leaves[net])
        if net in nets:
            return ["new", args.prefix + re.sub(r"[^\w]", "_", net)]
        fail(f"net {net} is outside the cones")

    def tcl(words):
        return "{" + " ".join("{" + str(word) + "}" for word in words) + "}"

    def register_output(name):
        pins = instances[name][1]
        return pins.get("QN", [None])[0]

    lines = ["# Generated by scripts/eco_cones.py; do not edit", ""]
    lines.append("set eco_new_registers {")
    for name in new:
        master, pins = instances[name]
        scan = re.sub(r"^DFFHQNx(\d+)", r"SDFHx\1", master)
        output = register_output(name)
        lines.append("    " + tcl([name, scan, clocks[name][0], clocks[name][1],
                                   args.prefix + re.sub(r"[^\w]", "_", output) if output else ""]))
    lines.append("}")
    lines.append("set eco_changed_registers {")
    for name in changed:
        lines.append("    " + tcl([register_key(name)]))
    lines.append("}")

    # A new register's output net is new; an old register's output is found
    # in the layout by the register's name
    for name in new:
        output = register_output(name)
        if output:
            key = ("register", register_key(name))
            for net, leaf in list(leaves.items()):
                if leaf == key:
                    leaves[net] = ("new", args.prefix + re.sub(r"[^\w]", "_", output))

    lines.append("set eco_cells {")
    for name in sorted(cells):
        lines.append("    " + tcl([args.prefix + re.sub(r"[^\w]", "_", name), cells[name]]))
    lines.append("}")
    lines.append("set eco_connections {")
    for name in sorted(cells):
        master, pins = instances[name]
        for pin in sorted(pins):
            lines.append("    " + tcl([args.prefix + re.sub(r"[^\w]", "_", name), pin] + reference(pins[pin][0])))
    for name in new + changed:
        lines.append("    " + tcl([register_key(name) if name in changed else name, "D"] + reference(instances[name][1]["D"][0])))
    lines.append("}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_cones: {len(new)} new registers, {len(changed)} changed, {len(cells)} cells in their cones, "
          f"{len(leaves)} leaf nets")


if __name__ == "__main__":
    main()
