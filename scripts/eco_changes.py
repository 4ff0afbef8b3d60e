#!/usr/bin/env python3
# ==========================================================================
# eco_changes.py : logic changes of a patched netlist, as layout edits
# ==========================================================================
"""Writes the edits that give a routed layout the logic of a patched
netlist, as a Tcl file for flow/eco2.tcl."""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

from eco_cones import read_netlist, register_key

WORDS = 4
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1
REGISTER = re.compile(r"^(DFFHQN|SDFH)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
BLOCKS = ("ldpc_part",)


def fail(message):
    print(f"eco_changes: error: {message}", file=sys.stderr)
    sys.exit(1)


# --------------------------------------------------------------------------
# Cell functions from Liberty
# --------------------------------------------------------------------------

def read_functions(paths):
    functions = {}
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    functions.setdefault(cell, {})
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*output", line):
                    outputs[cell].add(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions, outputs


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s()~&|^]+", expression):
        fail(f"function {text} is not understood")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(expression, text, "eval")
    return names, code


# --------------------------------------------------------------------------
# Netlist with signatures
# --------------------------------------------------------------------------

# Each net's signature is its value under random values of the leaves
# (register and clock gate outputs, ports, block pins), which are keyed by
# name so that both netlists draw the same values
class Design:
    def __init__(self, path, top, functions, outputs, leaf_values):
        self.ports, self.instances = read_netlist(path, top)
        self.functions = functions
        self.outputs = outputs
        self.leaf_values = leaf_values
        self.driver = {}
        self.loads = defaultdict(list)
        self.leaf_of = {}
        for name, (master, pins) in self.instances.items():
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if self.is_output(master, pin):
                        self.driver[bit] = (name, pin, index, len(bits))
                    else:
                        self.loads[bit].append((name, pin, index, len(bits)))
        for name, (master, pins) in self.instances.items():
            for pin, bits in pins.items():
                if not self.is_output(master, pin):
                    continue
                for index, bit in enumerate(bits):
                    if REGISTER.match(master):
                        self.leaf_of[bit] = f"register {register_key(name)} {pin}"
                    elif CLOCK_GATE.match(master):
                        self.leaf_of[bit] = f"gate {name} {pin}"
        for name, (master, pins) in self.instances.items():
            if master not in BLOCKS:
                continue
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if bit not in self.driver and bit.split("[")[0] not in self.ports:
                        self.leaf_of[bit] = f"block {name}/{pin}[{len(bits) - 1 - index}]"
        for port, direction in self.ports.items():
            if direction == "input":
                for bit in self.port_bits(port):
                    self.leaf_of[bit] = f"port {bit}"
        self.signatures = {}

    def is_output(self, master, pin):
        if master in BLOCKS:
            return False
        if master in self.outputs:
            return pin in self.outputs[master]
        return pin in {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}

    def port_bits(self, port):
        bits = [net for net in list(self.driver) + list(self.loads) if net == port or net.startswith(port + "[")]
        return sorted(set(bits)) or [port]

    def signature(self, net):
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if current in self.leaf_of:
                self.signatures[current] = self.leaf_values(self.leaf_of[current])
                stack.pop()
                continue
            if current not in self.driver:
                fail(f"net {current} has no driver")
            name, pin, _, _ = self.driver[current]
            master, pins = self.instances[name]
            if master not in self.functions or pin not in self.functions[master]:
                fail(f"{name} ({master}) has no function for {pin}")
            names, code = compile_function(self.functions[master][pin])
            inputs = {}
            pending = []
            for input_name in names:
                if input_name not in pins:
                    fail(f"{name} ({master}) has no connection on {input_name}")
                bit = pins[input_name][0]
                if bit in self.signatures:
                    inputs[input_name] = self.signatures[bit]
                else:
                    pending.append(bit)
            if pending:
                stack.extend(pending)
                continue
            self.signatures[current] = eval(code, {}, inputs) & MASK
            stack.pop()
        return self.signatures[net]

    def through_buffers(self, net):
        """The net at the root of the buffers in front of a net."""
        while net in self.driver:
            name, pin, _, _ = self.driver[net]
            master, pins = self.instances[name]
            if not BUFFER.match(master) or "A" not in pins:
                break
            net = pins["A"][0]
        return net

    def terminal_loads(self, net):
        """Load pins of a net, through buffers."""
        result = []
        work = [net]
        while work:
            current = work.pop()
            for name, pin, index, width in self.loads.get(current, []):
                master, pins = self.instances[name]
                if BUFFER.match(master) and pin == "A":
                    work.append(pins["Y"][0])
                else:
                    result.append((name, pin, index))
        return result

    def fanout_cells(self, nets):
        """Combinational cells downstream of nets, up to registers."""
        cells = set()
        work = list(nets)
        seen = set()
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin, _, _ in self.loads.get(net, []):
                master, pins = self.instances[name]
                if REGISTER.match(master) or CLOCK_GATE.match(master) or master in BLOCKS or name in cells:
                    continue
                cells.add(name)
                for out_pin, bits in pins.items():
                    if self.is_output(master, out_pin):
                        work.extend(bits)
        return cells


# --------------------------------------------------------------------------
# Sinks
# --------------------------------------------------------------------------

def sinks(design):
    """Changed-logic endpoints by key: register D, gate ENA, block inputs,
    output ports."""
    result = {}
    for name, (master, pins) in design.instances.items():
        if REGISTER.match(master) and "D" in pins:
            result[f"register {register_key(name)} D"] = (name, "D", 0, pins["D"][0])
        elif CLOCK_GATE.match(master) and "ENA" in pins:
            result[f"gate {name} ENA"] = (name, "ENA", 0, pins["ENA"][0])
        elif master in BLOCKS:
            for pin, bits in pins.items():
                if pin.startswith("scan_"):
                    continue
                for index, bit in enumerate(bits):
                    if bit in design.driver or bit in design.leaf_of:
                        result[f"block {name}/{pin}[{len(bits) - 1 - index}]"] = (name, pin, index, bit)
    for port, direction in design.ports.items():
        if direction == "output":
            for bit in design.port_bits(port):
                result[f"port {bit}"] = (None, bit, 0, bit)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout to edit")
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", required=True, help="Liberty files of the cells, space separated")
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    functions, outputs = read_functions(args.libs.split())
    values = {}
    generator = random.Random(args.seed)

    def leaf_values(key):
        if key not in values:
            values[key] = generator.getrandbits(WIDTH)
        return values[key]

    patched = Design(args.netlist, args.top, functions, outputs, leaf_values)
    layout = Design(args.layout, args.top, functions, outputs, leaf_values)

    registers_patched = {register_key(name) for name, (master, _) in patched.instances.items() if REGISTER.match(master)}
    registers_layout = {register_key(name) for name, (master, _) in layout.instances.items() if REGISTER.match(master)}
    if registers_patched != registers_layout:
        fail(f"registers differ: {sorted(registers_patched ^ registers_layout)[:10]}; new registers are not handled")

    patched_sinks = sinks(patched)
    layout_sinks = sinks(layout)
    changed = []
    for key, (name, pin, index, net) in sorted(patched_sinks.items()):
        if key.startswith("port scan_"):
            continue
        if key not in layout_sinks:
            fail(f"{key} is not in the layout")
        layout_net = layout_sinks[key][3]
        if patched.signature(net) != layout.signature(layout_net):
            changed.append((key, net, layout_net, layout_sinks[key]))
    if not changed:
        fail("no sink of the layout differs from the patched netlist")

    changed_pins = {(entry[3][0], entry[3][1], entry[3][2]) for entry in changed}

    # Change points: the cones are followed back while the gates have the
    # same function and one input differs, and while every load of the
    # layout's net leads to a changed sink
    points = {}
    for key, patched_net, layout_net, (sink_name, sink_pin, sink_index, _) in changed:
        via = (sink_name, sink_pin, sink_index)
        while True:
            layout_net = layout.through_buffers(layout_net)
            if patched_net not in patched.driver or layout_net not in layout.driver:
                break
            if not all(load in changed_pins for load in layout.terminal_loads(layout_net)):
                break
            patched_cell, patched_pin, _, _ = patched.driver[patched_net]
            layout_cell, layout_pin, _, _ = layout.driver[layout_net]
            patched_master, patched_pins = patched.instances[patched_cell]
            layout_master, layout_pins = layout.instances[layout_cell]
            if (patched_master not in functions or layout_master not in functions or
                    functions[patched_master].get(patched_pin) != functions[layout_master].get(layout_pin)):
                break
            names = compile_function(functions[patched_master][patched_pin])[0]
            differing = [name for name in names
                         if patched.signature(patched_pins[name][0]) != layout.signature(layout_pins[name][0])]
            if len(differing) != 1:
                break
            patched_net = patched_pins[differing[0]][0]
            layout_net = layout_pins[differing[0]][0]
            via = (layout_cell, differing[0], 0)
            changed_pins.add(via)
        points.setdefault((layout_net, patched_net), set()).add(via)

    # A point whose every load is among the changed ones gets a new driver;
    # otherwise its changed loads move to a new net. The new logic is built
    # from the patched cone, and a net whose signature the layout already
    # has is taken from the layout.
    redriven = {}
    moved = []
    for (layout_net, patched_net), vias in sorted(points.items()):
        loads = set(layout.terminal_loads(layout_net))
        if layout_net in layout.driver and layout_net not in layout.leaf_of and loads <= vias:
            redriven[layout_net] = patched_net
        else:
            moved.append((patched_net, sorted(vias, key=str)))

    # Nets whose function the edit changes are not reused
    via_cells = {name for _, vias in moved for name, _, _ in vias if name}
    via_nets = set()
    for name in via_cells:
        master, pins = layout.instances[name]
        for pin, bits in pins.items():
            if layout.is_output(master, pin):
                via_nets.update(bits)
    barred = set(redriven) | via_nets
    for name in layout.fanout_cells(list(redriven) + list(via_nets)):
        master, pins = layout.instances[name]
        for pin, bits in pins.items():
            if layout.is_output(master, pin):
                barred.update(bits)

    # A net driven by a gate is preferred to a buffer's copy of it
    def buffered(net):
        driver = layout.driver.get(net)
        return bool(driver) and bool(BUFFER.match(layout.instances[driver[0]][0]))

    reusable = {}
    for net in sorted(set(layout.driver) | set(layout.leaf_of)):
        if net in barred:
            continue
        value = layout.signature(net)
        if value not in reusable or (buffered(reusable[value]) and not buffered(net)):
            reusable[value] = net

    def new_name(name):
        return args.prefix + re.sub(r"[^\w]", "_", name)

    cells = {}
    connections = []
    built = {}

    def build(net, target=None):
        """The layout net that carries a patched net, building what is missing.
        With a target, the net's driver is built to drive that layout net,
        once more if an earlier target took it (ECO 1 left two copies of
        one net in its top)."""
        if target is None and net in built:
            return built[net]
        value = patched.signature(net)
        if target is None and value in reusable:
            built[net] = ("net", reusable[value])
            return built[net]
        if net not in patched.driver:
            fail(f"patched net {net} is a leaf that the layout lacks")
        cell, pin, _, _ = patched.driver[net]
        master, pins = patched.instances[cell]
        name = new_name(cell)
        copy = 1
        while name in cells:
            name = f"{new_name(cell)}_{copy}"
            copy += 1
        output = ("net", target) if target else ("new", new_name(net))
        if net not in built:
            built[net] = output
        cells[name] = master
        for input_pin, bits in sorted(pins.items()):
            if not patched.is_output(master, input_pin):
                connections.append((name, input_pin) + build(bits[0]))
        for output_pin, bits in sorted(pins.items()):
            if patched.is_output(master, output_pin):
                if bits[0] != net:
                    fail(f"{cell} drives {bits[0]} beside {net}; cells of more than one output are not handled")
                connections.append((name, output_pin) + output)
        return output

    disconnects = []
    for layout_net, patched_net in sorted(redriven.items()):
        driver, pin, _, _ = layout.driver[layout_net]
        disconnects.append((driver, pin))
        build(patched_net, target=layout_net)
    for patched_net, vias in moved:
        reference = build(patched_net)
        for name, pin, index in vias:
            if name is None:
                fail(f"output port {pin} would move to a new net")
            connections.append((name, pin) + reference)

    def tcl(words):
        return "{" + " ".join("{" + str(word) + "}" for word in words) + "}"

    lines = ["# Generated by scripts/eco_changes.py; do not edit", ""]
    lines.append("set eco_disconnects {")
    lines.extend("    " + tcl(entry) for entry in disconnects)
    lines.append("}")
    lines.append("set eco_cells {")
    lines.extend("    " + tcl([name, master]) for name, master in sorted(cells.items()))
    lines.append("}")
    lines.append("set eco_connections {")
    lines.extend("    " + tcl(entry) for entry in connections)
    lines.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"eco_changes: {len(changed)} changed sinks, {len(points)} change points, "
          f"{len(redriven)} nets driven anew, {sum(len(vias) for _, vias in moved)} loads moved, "
          f"{len(cells)} new cells")
    for key, _, layout_net, _ in changed[:20]:
        print(f"  sink {key} (layout net {layout_net})")
    if len(changed) > 20:
        print(f"  ... and {len(changed) - 20} more sinks")
    for layout_net, patched_net in sorted(redriven.items()):
        print(f"  driven anew {layout_net} with the function of {patched_net}")
    for patched_net, vias in moved:
        print(f"  moved to {patched_net}: {' '.join(f'{name}/{pin}' for name, pin, _ in vias)}")
    for name, master in sorted(cells.items()):
        print(f"  cell {name} {master}")


if __name__ == "__main__":
    main()
