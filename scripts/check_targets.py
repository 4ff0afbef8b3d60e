#!/usr/bin/env python3
# ==========================================================================
# check_targets.py : layout targets that the sign-off does not measure
# ==========================================================================

import argparse
import csv
import os
import re
import sys
from pathlib import Path

UTILIZATION_MAX = 50.0
CHANNEL_MAX_UM = 12.0
SLVT_MAX = 32.0
MACRO = "fakeram7_64x28"
MACROS_PER_PARTITION = 13
PARTITIONS = 8
MACROS_IN_ALL = 104
PARTITION = "ldpc_part"
WITHDRAWN = "64x256"
INTERFACES = ("llr", "dec", "reg")
INTERFACE_PORT = re.compile(r"^(llr_|dec_|reg_(req|write|addr|wdata|ack|rdata))")


class Unreadable(Exception):
    pass


# --------------------------------------------------------------------------
# LEF and DEF
# --------------------------------------------------------------------------

def read_lef(paths):
    """Class and size in um of every macro, and the sites' sizes."""
    masters, sites = {}, {}
    for path in paths:
        kind, name, fields = None, None, {}
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                kind, name, fields = words[0], words[1], {}
            elif name and words[0] == "CLASS":
                fields.setdefault("class", " ".join(words[1:]).rstrip(" ;"))
            elif name and words[0] == "SIZE":
                fields["size"] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                if "size" not in fields:
                    raise Unreadable(f"{path}: {name} has no SIZE")
                (masters if kind == "MACRO" else sites)[name] = fields
                kind, name = None, None
    return masters, sites


def statements(text, section):
    """The '- ...' statements of a DEF section, with the count it declares."""
    match = re.search(rf"^{section} (\d+) ;\s*$(.*?)^END {section}\s*$", text, re.M | re.S)
    if not match:
        return None
    items = []
    for item in match.group(2).split(";"):
        item = " ".join(item.split())
        if not item:
            continue
        if not item.startswith("- "):
            raise Unreadable(f"{section}: statement not understood: {item[:80]}")
        items.append(item[2:])
    if len(items) != int(match.group(1)):
        raise Unreadable(f"{section} declares {match.group(1)} items and holds {len(items)}")
    return items


class Def:
    def __init__(self, path, masters, sites):
        self.path = path
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        design = re.search(r"^DESIGN (\S+) ;", text, re.M)
        if not (units and die and design):
            raise Unreadable(f"{path}: no DESIGN, UNITS or rectangular DIEAREA")
        self.name = design.group(1)
        self.dbu = float(units.group(1))
        self.die = tuple(int(value) / self.dbu for value in die.groups())

        # Core: the rows' extent
        rows = []
        for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
            site, x, y, across, up, step_x, step_y = row.groups()
            if site not in sites:
                raise Unreadable(f"{path}: row site {site} in no LEF")
            width, height = sites[site]["size"]
            x, y = int(x) / self.dbu, int(y) / self.dbu
            rows.append((x, y, x + (int(across) - 1) * int(step_x) / self.dbu + width,
                         y + (int(up) - 1) * int(step_y) / self.dbu + height))
        if len(rows) != len(re.findall(r"^ROW ", text, re.M)):
            raise Unreadable(f"{path}: a ROW statement not understood")
        self.core = (min(r[0] for r in rows), min(r[1] for r in rows),
                     max(r[2] for r in rows), max(r[3] for r in rows)) if rows else None

        self.components = []
        for item in statements(text, "COMPONENTS") or []:
            words = item.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
            if words[1] not in masters:
                raise Unreadable(f"{path}: master {words[1]} of {words[0]} in no LEF")
            origin = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None
            self.components.append((words[0], words[1], origin, place.group(4) if place else None))

        self.pins = {}
        self.pin_layers = {}
        self.supply_pins = {}
        for item in statements(text, "PINS") or []:
            name = item.split()[0]
            if "+ USE POWER" in item or "+ USE GROUND" in item:
                self.supply_pins[name] = supply_shapes(path, name, item, self.dbu)
                continue
            layer = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
            if not (layer and place):
                self.pins[name] = None
                continue
            self.pin_layers[name] = re.search(r"\+ LAYER (\S+)", item).group(1)
            self.pins[name] = shape(layer.groups(), place.groups()[1:], self.dbu)


def supply_shapes(path, name, item, dbu):
    """A supply pin's shapes in um as sorted (layer, rectangle) pairs, from
    each PORT's LAYER rectangles and its placement."""
    shapes = []
    for port in item.split("+ PORT")[1:]:
        rectangles = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if not (rectangles and place):
            raise Unreadable(f"{path}: supply pin {name} has a PORT without LAYER or placement")
        for layer, *corners in rectangles:
            shapes.append((layer, shape(corners, place.groups()[1:], dbu)))
    if not shapes:
        raise Unreadable(f"{path}: supply pin {name} has no shape")
    return sorted(shapes)


def shape(rectangle, placement, dbu):
    """A pin's rectangle in um, turned by its DEF orientation."""
    x0, y0, x1, y1 = (int(value) for value in rectangle)
    px, py, orient = int(placement[0]), int(placement[1]), placement[2]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
            "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orient]
    corners = [turn(x, y) for x in (x0, x1) for y in (y0, y1)]
    xs = [px + x for x, _ in corners]
    ys = [py + y for _, y in corners]
    return (min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu)


# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def line(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<14} {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def is_standard(masters, master):
    kind = masters[master]["class"]
    return kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE WELLTAP")


def utilization(report, part, masters):
    if part.core is None:
        report.line(False, "utilization", f"{part.path} has no rows")
        return
    used = 0.0
    for _, master, _, _ in part.components:
        kind = masters[master]["class"]
        if kind != "CORE SPACER":
            width, height = masters[master]["size"]
            used += width * height
    x0, y0, x1, y1 = part.core
    core = (x1 - x0) * (y1 - y0)
    share = 100.0 * used / core
    report.line(share <= UTILIZATION_MAX, "utilization",
                f"{share:.1f}% of the partition's {core:.0f} um2 core, cells with taps and macros (target {UTILIZATION_MAX:.0f}%)")


def slvt(report, level, masters):
    cells = [master for _, master, _, _ in level.components if is_standard(masters, master)]
    share = 100.0 * sum(master.endswith("_SL") for master in cells) / len(cells) if cells else 0.0
    report.line(bool(cells) and share <= SLVT_MAX, "slvt_" + ("part" if level.name == PARTITION else "top"),
                f"{share:.1f}% SLVT of {len(cells)} standard cells in {level.name} (target {SLVT_MAX:.0f}%)")


def channels(report, top, masters):
    boxes = []
    for name, master, origin, orient in top.components:
        if master != PARTITION:
            continue
        width, height = masters[master]["size"]
        if origin is None:
            report.line(False, "channels", f"{name} is not placed")
            return
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, origin[0], origin[1], origin[0] + width, origin[1] + height))
    if len(boxes) != PARTITIONS:
        report.line(False, "channels", f"{len(boxes)} partitions in {top.path}, not {PARTITIONS}")
        return
    gaps = []
    for name, x0, y0, x1, y1 in boxes:
        east = [(bx0 - x1, other) for other, bx0, by0, bx1, by1 in boxes
                if other != name and bx0 >= x0 + (x1 - x0) / 2 and by0 < y1 and by1 > y0]
        south = [(y0 - by1, other) for other, bx0, by0, bx1, by1 in boxes
                 if other != name and by1 <= y0 + (y1 - y0) / 2 and bx0 < x1 and bx1 > x0]
        if east:
            gaps.append((*min(east), name, "east"))
        if south:
            gaps.append((*min(south), name, "south"))
    if not gaps:
        report.line(False, "channels", "no two partitions face each other")
        return
    bad = [f"{gap:.2f} um {name} to {other}" for gap, other, name, _ in gaps if gap < 0 or gap > CHANNEL_MAX_UM]
    widths = sorted({round(gap, 3) for gap, _, _, _ in gaps})
    report.line(not bad, "channels",
                f"{len(gaps)} channels of {', '.join(f'{width:g}' for width in widths)} um (target 0 to {CHANNEL_MAX_UM:g})"
                + (f"; out of range: {', '.join(bad[:4])}" if bad else ""))


def pin_order(report, top, table):
    try:
        rows = list(csv.DictReader(open(table)))
    except OSError as error:
        report.line(False, "pin_order", f"cannot read {table}: {error}")
        return
    listed = [row["pin"] for row in rows if row.get("interface") in INTERFACES]
    if len(listed) != len(rows) or not listed:
        report.line(False, "pin_order", f"{table}: rows outside the interfaces {', '.join(INTERFACES)}")
        return
    missing = [pin for pin in listed if top.pins.get(pin) is None]
    unlisted = sorted(pin for pin in top.pins if INTERFACE_PORT.match(pin) and pin not in listed)
    north = top.die[3]
    off_edge = [pin for pin in listed if top.pins.get(pin) and abs(top.pins[pin][3] - north) > 1e-6]
    centres = [(top.pins[pin][0] + top.pins[pin][2]) / 2 for pin in listed if top.pins.get(pin)]
    turns = [listed[index + 1] for index in range(len(centres) - 1) if centres[index + 1] <= centres[index]]
    problems = []
    if missing:
        problems.append(f"{len(missing)} not placed ({', '.join(missing[:3])})")
    if unlisted:
        problems.append(f"{len(unlisted)} interface ports not in the table ({', '.join(unlisted[:3])})")
    if off_edge:
        problems.append(f"{len(off_edge)} off the north edge ({', '.join(off_edge[:3])})")
    if turns:
        problems.append(f"{len(turns)} out of order ({', '.join(turns[:3])})")
    report.line(not problems, "pin_order",
                f"{len(listed) - len(missing)} of {len(listed)} pins of {table} on the north edge, west to east"
                + (f"; {'; '.join(problems)}" if problems else ""))


def macros(report, part, top, masters):
    blocks = [master for _, master, _, _ in part.components if masters[master]["class"].startswith("BLOCK")]
    own = blocks.count(MACRO)
    report.line(own == MACROS_PER_PARTITION and len(blocks) == own, "macros_part",
                f"{own} {MACRO} in {part.name}, {len(blocks) - own} other blocks (target {MACROS_PER_PARTITION})")
    placed = [master for _, master, _, _ in top.components]
    partitions = placed.count(PARTITION)
    in_top = placed.count(MACRO)
    total = partitions * own + in_top
    report.line(total == MACROS_IN_ALL and partitions == PARTITIONS, "macros_all",
                f"{total} {MACRO}: {partitions} partitions of {own} and {in_top} in the top (target {MACROS_IN_ALL})")


def dropin(report, name, level, reference, positions):
    """Outline and pins equal to those of an earlier release; with positions,
    each pin's layer and shape too."""
    problems = []
    if level.die != reference.die:
        problems.append(f"outline {level.die} against {reference.die}")
    missing = sorted(set(reference.pins) - set(level.pins))
    extra = sorted(set(level.pins) - set(reference.pins))
    moved = sorted(pin for pin in set(level.pins) & set(reference.pins)
                   if positions and (level.pins[pin] != reference.pins[pin]
                                     or level.pin_layers.get(pin) != reference.pin_layers.get(pin)))
    if missing:
        problems.append(f"{len(missing)} pins missing ({', '.join(missing[:3])})")
    if extra:
        problems.append(f"{len(extra)} pins added ({', '.join(extra[:3])})")
    if moved:
        problems.append(f"{len(moved)} pins moved or on another layer ({', '.join(moved[:3])})")
    if positions:
        if set(level.supply_pins) != set(reference.supply_pins):
            problems.append(f"supply pins {', '.join(sorted(level.supply_pins))} against "
                            f"{', '.join(sorted(reference.supply_pins))}")
        for supply in sorted(set(level.supply_pins) & set(reference.supply_pins)):
            ours, theirs = level.supply_pins[supply], reference.supply_pins[supply]
            if ours != theirs:
                changed = len(set(ours) ^ set(theirs))
                problems.append(f"supply pin {supply}: {len(ours)} shapes against {len(theirs)}, "
                                f"{changed} moved, added, removed or on another layer")
    width, height = reference.die[2] - reference.die[0], reference.die[3] - reference.die[1]
    report.line(not problems, name,
                f"{level.name}: outline {width:g} x {height:g} um and {len(reference.pins)} pins of "
                f"{reference.path}" + (f"; {'; '.join(problems)}" if problems else
                                       ", each in place, supply pins too" if positions else ", pins by name"))


def withdrawn(report, folders, defs):
    files = []
    for folder in folders:
        for root, _, names in os.walk(folder):
            files += [os.path.join(root, name) for name in names if re.search(r"\.(v|sv|vg|def)$", name)]
    files = sorted(set(files) | set(defs))
    held = []
    for path in files:
        tail = b""
        with open(path, "rb") as stream:
            while True:
                block = stream.read(1 << 23)
                if not block:
                    break
                if WITHDRAWN.encode() in tail + block:
                    held.append(path)
                    break
                tail = block[-64:]
    report.line(bool(files) and not held, "withdrawn",
                f"{len(files)} netlists and DEFs, {len(held)} holding a {WITHDRAWN} macro"
                + (f" ({', '.join(held[:3])})" if held else ""))


def main():
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    parser = argparse.ArgumentParser()
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-lef", required=True, help="the partition's abstract")
    parser.add_argument("--pin-order", default="constraints/pin_order.csv")
    parser.add_argument("--netlists", action="append", default=[], help="folder searched for the withdrawn macro")
    parser.add_argument("--reference-part-def", help="an earlier release's partition, whose outline and pins must stay")
    parser.add_argument("--reference-top-def", help="an earlier release's top, whose outline and pins must stay")
    args = parser.parse_args()

    lefs = [os.path.join(kit, name) for name in
            ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", f"{MACRO}.lef")] + [args.part_lef]
    report = Report()
    try:
        masters, sites = read_lef(lefs)
        part = Def(args.part_def, masters, sites)
        top = Def(args.top_def, masters, sites)
        reference_part = Def(args.reference_part_def, masters, sites) if args.reference_part_def else None
        reference_top = Def(args.reference_top_def, masters, sites) if args.reference_top_def else None
    except (OSError, Unreadable, KeyError, ValueError) as error:
        report.line(False, "design", f"cannot read the layouts: {error}")
        print(f"targets: {report.passed} passed, {report.failed} failed")
        sys.exit(1)
    if part.name != PARTITION or top.name == PARTITION:
        report.line(False, "design", f"{args.part_def} holds {part.name}, {args.top_def} holds {top.name}")

    utilization(report, part, masters)
    channels(report, top, masters)
    slvt(report, part, masters)
    slvt(report, top, masters)
    pin_order(report, top, args.pin_order)
    macros(report, part, top, masters)
    withdrawn(report, args.netlists, [args.part_def, args.top_def])
    if reference_part:
        dropin(report, "dropin_part", part, reference_part, positions=False)
    if reference_top:
        dropin(report, "dropin_top", top, reference_top, positions=True)

    print(f"targets: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed or not report.passed else 0)


if __name__ == "__main__":
    main()
