#!/usr/bin/env python3
# ==========================================================================
# scan_sim.py : scan shift bench and verdict for a level's netlist
# ==========================================================================

import argparse
import json
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(L|R|SL)$")
ANY_FLOP = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_(L|R|SL)$")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")

MAX_CHAIN = 2000
# Bits compared after the longest chain; a wrong length of a random
# pattern then matches with odds of 2^-200
TAIL = 200
PERIOD_NS = 10
SIM_TIMEOUT_S = 1800


def fail(message):
    sys.exit(f"scan-sim: {message}")


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

def name_of(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def split_items(text):
    items, depth, current = [], 0, ""
    for char in text:
        if char == "," and depth == 0:
            items.append(current)
            current = ""
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        current += char
    if current.strip():
        items.append(current)
    return items


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.aliases = []

    def bits(self, expression):
        """Nets of an expression, most significant first."""
        expression = expression.strip()
        if expression.startswith("{"):
            nets = []
            for item in split_items(expression[1:-1]):
                nets.extend(self.bits(item))
            return nets
        constant = re.match(r"^(\d*)'[bh]\w+$", expression)
        if constant:
            return [f"const:{expression}"] * int(constant.group(1) or 1)
        name = name_of(expression)
        if not expression.startswith("\\") and "[" not in name and name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def read_netlist(path, top, ports_only=False):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"{path}: no module {top}")
    module = Module(top)
    body = match.group(1)
    header, _, body = body.partition(";")
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        declared = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement)
        if declared:
            kind, _, high, low, names = declared.groups()
            for name in split_items(names):
                name = name_of(name)
                if high is not None:
                    module.vectors[name] = (int(high), int(low))
                if kind != "wire":
                    module.ports[name] = (kind, (int(high), int(low)) if high is not None else None)
            continue
        if ports_only:
            continue
        assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement)
        if assign:
            module.aliases.append(assign.groups())
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not instance:
            fail(f"{path}: statement not understood: {statement[:120]}")
        cell, name, connections = instance.groups()
        pins = {}
        for item in split_items(connections):
            pin = re.match(r"^\s*\.(\w+)\s*\((.*)\)\s*$", item, re.S)
            if not pin:
                fail(f"{path}: connection not understood in {name_of(name)}: {item[:80]}")
            if pin.group(2).strip():
                pins[pin.group(1)] = pin.group(2)
        module.instances.append((cell, name_of(name), pins))
    return module


def port_bits(module, port):
    kind, vector = module.ports[port]
    if vector is None:
        return [port]
    high, low = vector
    step = -1 if high >= low else 1
    return [f"{port}[{index}]" for index in range(high, low + step, step)]


# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------

class Nets:
    """Scan loads of every net, with the netlist's assigns folded in."""

    def __init__(self, module, boxes):
        self.module = module
        self.boxes = boxes
        self.parent = {}
        for left, right in module.aliases:
            for a, b in zip(module.bits(left), module.bits(right)):
                self.join(a, b)
        self.loads = {}
        for index, (cell, name, pins) in enumerate(module.instances):
            for pin, expression in pins.items():
                if pin in ("SI", "A") or (cell in boxes and pin == "scan_in"):
                    for bit, net in enumerate(reversed(module.bits(expression))):
                        self.loads.setdefault(self.root(net), []).append((index, pin, bit))
        self.outputs = {}
        for net in port_bits(module, "scan_out"):
            self.outputs.setdefault(self.root(net), []).append(net)

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def join(self, a, b):
        a, b = self.root(a), self.root(b)
        if a != b:
            self.parent[a] = b

    def ends(self, net):
        """Scan inputs, box scan inputs and output ports reached through repeaters."""
        found, waiting, seen = [], [(net, 0)], set()
        while waiting:
            net, inverted = waiting.pop()
            net = self.root(net)
            if net in seen:
                continue
            seen.add(net)
            for port in self.outputs.get(net, []):
                found.append(("port", port, inverted))
            for index, pin, bit in self.loads.get(net, []):
                cell, name, pins = self.module.instances[index]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", index, inverted))
                elif cell in self.boxes:
                    found.append(("box", (index, bit), inverted))
                elif REPEATER.match(cell) and pin == "A" and "Y" in pins:
                    waiting.append((self.module.bits(pins["Y"])[0], inverted ^ bool(INVERTER.match(cell))))
        return found


def trace(nets, chain):
    """Length and inversion of chain from scan_in[chain] to scan_out[chain]."""
    module = nets.module
    net = f"scan_in[{chain}]"
    length, inverted, boxes = 0, 0, []
    used = set()
    while True:
        ends = nets.ends(net)
        if len(ends) != 1:
            shown = ", ".join(str(end[1]) for end in ends[:4])
            return None, f"forks or stops after {length} flops ({len(ends)} ends: {shown})"
        kind, thing, flip = ends[0]
        inverted ^= flip
        if kind == "port":
            if thing != f"scan_out[{chain}]":
                return None, f"ends on {thing}"
            return (length, inverted, boxes, used), ""
        if kind == "flop":
            if thing in used:
                return None, f"meets {module.instances[thing][1]} twice"
            used.add(thing)
            length += 1
            inverted ^= 1
            net = module.bits(module.instances[thing][2]["QN"])[0]
        else:
            index, bit = thing
            cell, name, pins = module.instances[index]
            outputs = list(reversed(module.bits(pins.get("scan_out", ""))))
            if bit >= len(outputs):
                return None, f"box {name} has no scan_out[{bit}]"
            # A box stands for one flop of its chain, without inversion
            length += 1
            boxes.append(name)
            net = outputs[bit]
        if length > 4 * MAX_CHAIN:
            return None, "does not end"


# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------

KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_*.v", "asap7sc7p5t_INVBUF_RVT_TT_*.v", "asap7sc7p5t_OA_RVT_TT_*.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_*.v", "asap7sc7p5t_SEQ_RVT_TT_*.v", "empty.v"]


def write_models(kit, path):
    """The kit's RVT models, copied under the LVT and SLVT names."""
    sources = []
    for pattern in KIT_FILES:
        found = sorted(Path(kit).glob(pattern))
        if not found:
            fail(f"no cell models {pattern} under {kit}")
        sources.append(found[0].read_text())
    text = []
    for vt in ("R", "L", "SL"):
        for source in sources:
            if vt != "R":
                source = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", source, flags=re.S)
                source = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", source)
            text.append(source)
    Path(path).write_text("\n".join(text))


# --------------------------------------------------------------------------
# Bench
# --------------------------------------------------------------------------

def chain_list(text):
    chains = []
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-")
            chains.extend(range(int(first), int(last) + 1))
        else:
            chains.append(int(part))
    return chains


def box_stub(box, ports, clock):
    """A stand-in of one flop a chain for a block checked at its own level.

    The top's chains through the block still shift, so the wiring to and
    from each of its scan ports is checked.
    """
    lines = [f"module {box} ("]
    declarations = []
    for port, (kind, vector) in ports.items():
        width = f"[{vector[0]}:{vector[1]}] " if vector else ""
        declarations.append(f"  {kind} logic {width}{port}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    for port, (kind, vector) in ports.items():
        if kind == "output" and port != "scan_out":
            lines.append(f"  assign {port} = '0;")
    lines.append(f"  always @(posedge {clock}) scan_out <= scan_in;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def bench(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    module = read_netlist(args.netlist, args.top)
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in module.ports:
            fail(f"{args.netlist}: {args.top} has no port {port}")
    stub = ""
    if args.box:
        box_module = read_netlist(args.box_netlist, args.box, ports_only=True)
        stub = box_stub(args.box, box_module.ports, "clk")
    nets = Nets(module, {args.box} if args.box else set())
    clocks = args.clocks
    for clock in clocks:
        if clock not in module.ports:
            fail(f"{args.netlist}: {args.top} has no clock {clock}")

    chains = chain_list(args.chains)
    expected, broken = {}, []
    on_chains = set()
    for chain in chains:
        traced, reason = trace(nets, chain)
        if traced is None:
            broken.append(f"chain {chain} {reason}")
            continue
        length, inverted, boxes, used = traced
        on_chains |= used
        expected[chain] = {"length": length, "inverted": inverted, "boxes": boxes}
    flops = [index for index, (cell, _, _) in enumerate(module.instances) if ANY_FLOP.match(cell)]
    loose = [module.instances[index][1] for index in flops if index not in on_chains]

    cycles = max([entry["length"] for entry in expected.values()] + [0]) + TAIL
    rng = random.Random(args.seed)
    patterns = {chain: "".join(rng.choice("01") for _ in range(cycles)) for chain in expected}
    plan = {"netlist": str(args.netlist), "top": args.top, "cycles": cycles, "chains": chains,
            "expected": expected, "broken": broken, "flops": len(flops), "loose": loose[:20],
            "loose_count": len(loose), "patterns": patterns}
    (out / "plan.json").write_text(json.dumps(plan, indent=1))

    write_models(args.kit, out / "cells.v")

    lines = ["`timescale 1ns/10ps", "module scan_tb;"]
    for port, (kind, vector) in module.ports.items():
        width = f"[{vector[0]}:{vector[1]}] " if vector else ""
        lines.append(f"  {'logic' if kind == 'input' else 'wire'} {width}{port};")
    lines.append(f"  {args.top} dut (")
    lines.append(",\n".join(f"    .{port}({port})" for port in module.ports))
    lines.append("  );")
    for chain in expected:
        lines.append(f"  localparam bit [{cycles - 1}:0] pattern_{chain} = {cycles}'b{patterns[chain][::-1]};")
        lines.append(f"  logic [{cycles - 1}:0] seen_{chain};")
    lines.append("  initial begin")
    for port, (kind, vector) in module.ports.items():
        if kind == "input":
            value = "1'b1" if port == "scan_en" else "'0"
            lines.append(f"    {port} = {value};")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    for chain in expected:
        lines.append(f"      scan_in[{chain}] = pattern_{chain}[cycle];")
    lines.append("      #1;")
    for chain in expected:
        lines.append(f"      seen_{chain}[cycle] = scan_out[{chain}];")
    half = PERIOD_NS // 2
    lines.append(f"      #{half - 1} {' '.join(f'{clock} = 1;' for clock in clocks)}")
    lines.append(f"      #{half} {' '.join(f'{clock} = 0;' for clock in clocks)}")
    lines.append("    end")
    for chain in expected:
        lines.append(f'    $display("seen %0d %b", {chain}, seen_{chain});')
    lines.append(f'    $display("scan bench done after %0d cycles", {cycles});')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    (out / "scan_tb.sv").write_text("\n".join(lines) + "\n" + stub)

    (out / "files.f").write_text(f"{out / 'cells.v'}\n{args.netlist}\n" +
                                 "".join(f"{model}\n" for model in args.model) + f"{out / 'scan_tb.sv'}\n")
    print(f"scan-sim: {len(expected)} of {len(chains)} chains traced in {args.netlist}, "
          f"{cycles} cycles, bench in {out}")


# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

def shift_of(pattern, seen):
    """Every delay and inversion after which seen repeats pattern."""
    cycles = len(pattern)
    matches = []
    for delay in range(0, cycles - TAIL + 1):
        window = seen[delay:]
        if any(bit not in "01" for bit in window):
            continue
        for inverted in (0, 1):
            if all((int(a) ^ inverted) == int(b) for a, b in zip(pattern, window)):
                matches.append((delay, inverted))
    return matches


def judge(args, log):
    plan = json.loads((Path(args.out) / "plan.json").read_text())
    seen = {}
    done = False
    for line in Path(log).read_text().splitlines():
        match = re.match(r"^seen (\d+) ([01xzXZ]+)$", line.strip())
        if match:
            seen[int(match.group(1))] = match.group(2).lower()[::-1]
        elif re.match(r"^scan bench done after \d+ cycles$", line.strip()):
            done = True
    if not done:
        fail(f"{log}: the bench did not finish")

    failed = 0
    for reason in plan["broken"]:
        print(f"FAIL  {reason}")
        failed += 1
    own = 0
    for chain in plan["chains"]:
        key = str(chain)
        if key not in plan["expected"]:
            continue
        expected = plan["expected"][key]
        polarity = "inverted" if expected["inverted"] else "true"
        if chain not in seen or len(seen[chain]) != plan["cycles"]:
            print(f"FAIL  chain {chain}: no complete record in the log")
            failed += 1
            continue
        matches = shift_of(plan["patterns"][key], seen[chain])
        own += expected["length"] - len(expected["boxes"])
        figure = f"{expected['length']} flop{'' if expected['length'] == 1 else 's'}, {polarity}"
        if expected["boxes"]:
            figure += f", through the stand-in for {', '.join(expected['boxes'])}"
        if matches == [(expected["length"], expected["inverted"])] and expected["length"] <= MAX_CHAIN:
            print(f"PASS  chain {chain}: pattern out after {figure}")
        elif expected["length"] > MAX_CHAIN:
            print(f"FAIL  chain {chain}: {figure}, over the limit of {MAX_CHAIN}")
            failed += 1
        elif not matches:
            unknown = sum(bit not in "01" for bit in seen[chain][expected["length"]:])
            print(f"FAIL  chain {chain}: pattern not seen (netlist traces {figure}; "
                  f"{unknown} unknown bits after that)")
            failed += 1
        else:
            shown = ", ".join(f"{delay} {'inverted' if inverted else 'true'}" for delay, inverted in matches)
            print(f"FAIL  chain {chain}: pattern out after {shown}; the netlist traces {figure}")
            failed += 1
    if plan["loose_count"]:
        print(f"FAIL  {plan['loose_count']} of {plan['flops']} flops on no checked chain "
              f"({', '.join(plan['loose'][:5])})")
        failed += 1
    else:
        print(f"PASS  all {plan['flops']} flops of {plan['top']} on the checked chains ({own} traced)")
    checked = len(plan["chains"])
    print(f"scan-sim: {plan['top']} from {plan['netlist']}, {checked} chains, {failed} failures")
    if failed or checked == 0:
        sys.exit(1)


def simulate(args):
    out = Path(args.out)
    command = shlex.split(args.simulator.format(files=out / "files.f", top="scan_tb"))
    log = out / "sim.log"
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=SIM_TIMEOUT_S).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the simulation did not run to its end: {error}")
    if status != 0:
        print("\n".join(log.read_text().splitlines()[-20:]))
        fail(f"the simulation exited with {status} (see {log})")
    return log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="e.g. 0-5 or 0-50")
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    parser.add_argument("--box", help="module that stands as a black box")
    parser.add_argument("--box-netlist", help="netlist whose header gives the box's ports")
    parser.add_argument("--model", action="append", default=[], help="memory model")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    bench(args)
    judge(args, simulate(args))


if __name__ == "__main__":
    main()
