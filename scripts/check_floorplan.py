#!/usr/bin/env python3
"""Floorplan and scan check of the placed grooming switch."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
TAP = "sky130_fd_sc_hd__tapvpwrvgnd_1"
TIE = "sky130_fd_sc_hd__conb_1"
PIN_SIDES = [
    (["core_clk", "core_rst_n", "ing_*"], "west"),
    (["egr_*"], "east"),
    (["apb_*", "scan_*"], "south"),
]
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
GRID_LAYERS = {"met1", "met4", "met5"}
MACRO_SPACING = 40.0
NOTCH_CLEARANCE = 100.0
CHAINS = 8
CORE_CHAINS = 7
SPARE_REACH = 50.0


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("  pass  " if condition else "  FAIL  ") + message)
        if not condition:
            self.failures += 1


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "INPUT", "rects": []}
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin:
                masters[name]["pins"][pin]["rects"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [],
              "special": [], "wires": [], "nets": {}, "pin_net": {}, "status": {}}
    section = None
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / units for value in die.groups()]
    for statement in re.finditer(r"ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text):
        x, y, _, count, _, step, _ = statement.groups()
        design["rows"].append((int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units))
    for block in re.split(r"\n(?=[A-Z]+ \d+ ;|END [A-Z]+)", text):
        head = block.split(None, 1)[0] if block.strip() else ""
        if head == "COMPONENTS":
            for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block):
                name, master, status, x, y, orient = match.groups()
                design["components"][unescape(name)] = (master, int(x) / units, int(y) / units, orient)
                design["status"][unescape(name)] = status
        elif head == "PINS":
            for entry in block.split("\n    - ")[1:]:
                name = unescape(entry.split()[0])
                net = re.search(r"\+ NET (\S+)", entry).group(1)
                design["pin_net"][name] = unescape(net)
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
                for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                    if placed:
                        px, py = int(placed.group(1)), int(placed.group(2))
                        rect = ((px + int(x0)) / units, (py + int(y0)) / units, (px + int(x1)) / units, (py + int(y1)) / units)
                        design["pins"].setdefault(name, []).append((layer, rect))
        elif head == "BLOCKAGES":
            for entry in block.split("\n    - ")[1:]:
                kind = entry.split()[0] if entry.split()[0] == "PLACEMENT" else entry.split()[1]
                soft = "SOFT" in entry or "PARTIAL" in entry
                for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                    design["blockages"].append((kind, soft, [int(value) / units for value in rect]))
        elif head in ("SPECIALNETS", "NETS"):
            for entry in block.split("\n    - ")[1:]:
                name = unescape(entry.split()[0])
                if head == "NETS":
                    design["nets"][name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])]
                for layer, width, shape, rest in re.findall(r"(?:ROUTED|NEW) (\S+)(?: (\d+))?( \+ SHAPE \S+)? ((?:\( [-\d* ]+ \) ?)+\S*)", entry):
                    points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*) (?:-?\d+ )?\)", rest)
                    target = design["special" if head == "SPECIALNETS" else "wires"]
                    target.append((layer, int(width or 0) / units, shape.replace(" + SHAPE ", ""), points, units))
    return design


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def wire_boxes(wires, special=False):
    # DEF extends a regular wire half its width past its end points, while a
    # special wire ends flush with them
    for layer, width, shape, points, units in wires:
        resolved = []
        for x, y in points:
            x = resolved[-1][0] if x == "*" else int(x) / units
            y = resolved[-1][1] if y == "*" else int(y) / units
            resolved.append((x, y))
        half = width / 2
        if len(resolved) == 1:
            shape = "VIA"
        for start, end in zip(resolved, resolved[1:] or resolved):
            end_x = 0.0 if special and start[1] == end[1] and start[0] != end[0] else half
            end_y = 0.0 if special and start[0] == end[0] and start[1] != end[1] else half
            yield layer, shape, (min(start[0], end[0]) - end_x, min(start[1], end[1]) - end_y,
                                 max(start[0], end[0]) + end_x, max(start[1], end[1]) + end_y)


def component_box(design, masters, name):
    master, x, y, orient = design["components"][name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def read_settings(path):
    settings = {}
    for match in re.finditer(r"set ::env\((\w+)\) (\{[^}]*\}|\S+)", open(path).read()):
        settings[match.group(1)] = match.group(2).strip("{}").strip()
    return settings


def netlist_area(path, masters):
    area = 0.0
    for master in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+\S+\s*\(", open(path).read(), re.M):
        width, height = masters[master]["size"]
        area += width * height
    return area


def is_flop(pins):
    return "CLK" in pins and ("Q" in pins or "Q_N" in pins)


def check_spares(check, design, masters, settings, core, notch, pin_of, loads, on_chain, clock_port):
    components = design["components"]
    print("Checking the spare cells")
    if "SPARE_REGIONS" not in settings or "SPARE_GROUP_CELLS" not in settings:
        check.expect(False, "the settings name the spare regions and group cells")
        return
    words = settings["SPARE_GROUP_CELLS"].split()
    mix = {"sky130_fd_sc_hd__" + cell: int(count) for cell, count in zip(words[::2], words[1::2])}
    mix[TIE] = mix.get(TIE, 0) + 1
    words = settings["SPARE_REGIONS"].split()
    regions = {region: (int(groups), clock) for region, groups, clock in zip(words[::3], words[1::3], words[2::3])}

    # Count the groups and their cells
    groups = defaultdict(list)
    strays = []
    for name in components:
        match = re.match(r"spare_([a-z]+)_(\d+)_", name)
        if match and match.group(1) in regions:
            groups[(match.group(1), int(match.group(2)))].append(name)
        elif name.startswith("spare_"):
            strays.append(name)
    check.expect(not strays, "every spare cell belongs to a stated region"
                 + (f" ({len(strays)} not, e.g. {strays[0]})" if strays else ""))
    kinds = sorted(mix)
    print("  " + f"{'region':8s} {'groups':>6s} " + " ".join(f"{kind.split('__')[1]:>8s}" for kind in kinds))
    for region, (count, clock) in regions.items():
        found = sorted(number for name, number in groups if name == region)
        totals = defaultdict(int)
        wrong = []
        for number in found:
            masters_of = defaultdict(int)
            for name in groups[(region, number)]:
                masters_of[components[name][0]] += 1
                totals[components[name][0]] += 1
            if dict(masters_of) != mix:
                wrong.append(number)
        print("  " + f"{region:8s} {len(found):6d} " + " ".join(f"{totals[kind]:8d}" for kind in kinds))
        check.expect(found == list(range(1, count + 1)) and not wrong,
                     f"{region}: {len(found)} of {count} spare groups, each of {sum(mix.values())} cells in the stated mix"
                     + (f" (group {wrong[0]} differs)" if wrong else ""))
    spares = [name for members in groups.values() for name in members]
    logic = sum(1 for value in components.values()
                if any(pin["direction"] == "OUTPUT" for pin in masters[value[0]]["pins"].values()))
    print(f"  info  {len(spares)} spare cells, {100.0 * len(spares) / max(1, logic):.2f}% of the {logic} cells with outputs")

    # Fixed and clear of the halos and channels
    loose = [name for name in spares if design["status"][name] != "FIXED"]
    check.expect(not loose, "every spare cell is fixed" + (f" ({len(loose)} not, e.g. {loose[0]})" if loose else ""))
    halo = float(settings["MACRO_CELL_HALO"])
    halos = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
             for box in (component_box(design, masters, name) for name, value in components.items() if value[0] == SRAM)]
    placement_blockages = [rect for kind, soft, rect in design["blockages"] if kind == "PLACEMENT"]
    clearance = float(settings["NOTCH_CELL_CLEARANCE"])
    keep_back = (notch[0] - clearance, notch[1] - clearance, notch[2], notch[3])
    east = core[2] - float(settings["EGRESS_REGISTER_DEPTH"])
    boxes = {name: component_box(design, masters, name) for name in spares}
    in_halo = [name for name in spares if any(overlaps(boxes[name], box) for box in halos)]
    check.expect(not in_halo, f"no spare cell in the macro halos of {halo:.0f} um"
                 + (f" ({len(in_halo)} found, e.g. {in_halo[0]})" if in_halo else ""))
    blocked = [name for name in spares if any(overlaps(boxes[name], rect) for rect in placement_blockages)]
    check.expect(not blocked, "no spare cell on a placement blockage"
                 + (f" ({len(blocked)} found, e.g. {blocked[0]})" if blocked else ""))
    cleared = [name for name in spares if overlaps(boxes[name], keep_back) or boxes[name][2] > east + 0.001]
    check.expect(not cleared, f"no spare cell within {clearance:.0f} um of the notch or in the east strip of the egress registers"
                 + (f" ({len(cleared)} found, e.g. {cleared[0]})" if cleared else ""))

    # Near the logic of their region
    reach = SPARE_REACH
    for region in regions:
        patterns = settings.get("SPARE_UNITS_" + region.upper(), "").split()
        fanin = settings.get("SPARE_FANIN_" + region.upper(), "").split()
        members = set()
        queue = []
        for name, value in components.items():
            if value[0] == SRAM or name.startswith("spare_"):
                continue
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                members.add(name)
            if "D" in pin_of[name] and any(fnmatch.fnmatchcase(name, pattern) for pattern in fanin):
                queue.append(pin_of[name]["D"])
        seen = set()
        while queue:
            for cell, pin in loads[queue.pop()]:
                pins = masters[components[cell][0]]["pins"]
                if pins[pin]["direction"] != "OUTPUT" or cell in seen:
                    continue
                seen.add(cell)
                if "CLK" in pins or components[cell][0] == SRAM:
                    continue
                members.add(cell)
                queue += [pin_of[cell][name] for name, value in pins.items() if value["direction"] == "INPUT" and name in pin_of[cell]]
        bins = defaultdict(list)
        for name in members:
            box = component_box(design, masters, name)
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            bins[(int(centre[0] // reach), int(centre[1] // reach))].append(centre)
        units = sum(len(points) for points in bins.values())
        far = []
        for name in (name for (group_region, _), cells in groups.items() if group_region == region for name in cells):
            box = boxes[name]
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            column, row = int(x // reach), int(y // reach)
            near = any((x - px) ** 2 + (y - py) ** 2 <= reach ** 2 for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                       for px, py in bins.get((column + dx, row + dy), []))
            if not near:
                far.append(name)
        check.expect(units > 0 and not far, f"{region}: every spare cell within {reach:.0f} um of one of its {units} instances"
                     + (f" ({len(far)} not, e.g. {far[0]})" if far else ""))

    # Tied, clocked, open and off the chains
    ports_of_nets = set(design["pin_net"].values())
    untied = []
    unclocked = []
    driving = []
    for (region, number), members in groups.items():
        tie = f"spare_{region}_{number}_tie"
        for name in members:
            pins = masters[components[name][0]]["pins"]
            for pin, value in pins.items():
                net = pin_of[name].get(pin)
                if value["direction"] == "OUTPUT" and name != tie:
                    if net is not None and (any(cell != name for cell, _ in loads[net]) or net in ports_of_nets):
                        driving.append(f"{name}/{pin}")
                elif value["direction"] == "INPUT" and pin == "CLK":
                    if clock_port(name) != regions[region][1]:
                        unclocked.append(name)
                elif value["direction"] == "INPUT" and pin not in ("VPWR", "VGND", "VPB", "VNB"):
                    level = "HI" if pin in ("RESET_B", "SET_B") else "LO"
                    if net is None or (tie, level) not in loads[net]:
                        untied.append(f"{name}/{pin}")
    check.expect(not untied, "every spare input but the clocks on its group's tie cell, resets high and data low"
                 + (f" ({len(untied)} not, e.g. {untied[0]})" if untied else ""))
    flops = [name for name in spares if is_flop(masters[components[name][0]]["pins"])]
    check.expect(not unclocked, f"{len(flops)} spare flops, each clocked from its region's clock port"
                 + (f" ({len(unclocked)} not, e.g. {unclocked[0]})" if unclocked else ""))
    check.expect(not driving, "every spare output is open" + (f" ({len(driving)} not, e.g. {driving[0]})" if driving else ""))
    chained = [name for name in flops if name in on_chain or "SCD" in masters[components[name][0]]["pins"]]
    check.expect(not chained, "no spare flop is a scan flop or on a chain" + (f" ({len(chained)} are)" if chained else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pdn", required=True)
    args = parser.parse_args()

    check = Check()
    print(f"Reading {args.def_file}")
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = read_settings(args.settings)
    components = design["components"]
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    # Core and notch
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + 2.72)
    notch = None
    for kind, soft, rect in design["blockages"]:
        if kind == "PLACEMENT" and not soft and rect[2] >= die[2] and rect[3] >= die[3]:
            notch = rect
    print(f"Die {die_width:.2f} x {die_height:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    check.expect(1.4 <= die_width / die_height <= 1.6, f"outline aspect {die_width / die_height:.3f} is about 3:2, long in x")
    check.expect(notch is not None, "a hard placement blockage covers the north-east corner")
    if notch is None:
        return 1
    notch_width, notch_height = notch[2] - notch[0], notch[3] - notch[1]
    print(f"Notch {notch_width:.2f} x {notch_height:.2f} um from ({notch[0]:.2f}, {notch[1]:.2f})")
    check.expect(notch_width >= die_width / int(settings["NOTCH_WIDTH_DIVISOR"]) - 0.5,
                 "notch is at least a fifth of the width")
    check.expect(notch_height >= die_height / int(settings["NOTCH_HEIGHT_DIVISOR"]) - 2.72,
                 "notch is at least a third of the height")
    routing = {kind for kind, soft, rect in design["blockages"]
               if kind != "PLACEMENT" and rect[0] <= notch[0] and rect[1] <= notch[1] and rect[2] >= notch[2] and rect[3] >= notch[3]}
    missing = {"li1", "met1", "met2", "met3", "met4", "met5"} - routing
    check.expect(not missing, "routing blockages on every layer in the notch" + (f" (missing {sorted(missing)})" if missing else ""))
    inside = [name for name in components if overlaps(component_box(design, masters, name), notch)]
    check.expect(not inside, f"no cell in the notch ({len(inside)} found{', e.g. ' + inside[0] if inside else ''})")
    clearance = float(settings["NOTCH_CELL_CLEARANCE"])
    keep_back = (notch[0] - clearance, notch[1] - clearance, notch[2], notch[3])
    rows = [row for row in design["rows"] if overlaps((row[0], row[1], row[2], row[1] + 2.72), keep_back)]
    check.expect(not rows, f"no row in the notch or within {clearance:.0f} um of it ({len(rows)} found)")
    grid = [box for layer, shape, box in wire_boxes(design["special"], special=True) if overlaps(box, notch)]
    grid += [rect for pin in ("VPWR", "VGND") for layer, rect in design["pins"].get(pin, []) if overlaps(rect, notch)]
    check.expect(not grid, f"no grid shape in the notch ({len(grid)} found)")
    wires = [box for layer, shape, box in wire_boxes(design["wires"]) if overlaps(box, notch)]
    check.expect(not wires, f"no signal wire in the notch ({len(wires)} found)")

    # Utilization
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    notch_core = max(0.0, min(core[2], notch[2]) - max(core[0], notch[0])) * max(0.0, min(core[3], notch[3]) - max(core[1], notch[1]))
    free_core = core_area - notch_core
    area = defaultdict(float)
    for name, (master, *_rest) in components.items():
        width, height = masters[master]["size"]
        kind = "macro" if master == SRAM else "tap" if master == TAP else "cell"
        area[kind] += width * height
    synthesized = netlist_area(args.netlist, masters)
    freeze = 100.0 * (synthesized + area["tap"] + area["macro"]) / free_core
    placed = 100.0 * (area["cell"] + area["tap"] + area["macro"]) / free_core
    target = float(settings["CORE_UTILIZATION"])
    print(f"Core less notch {free_core:.0f} um2: synthesized cells {synthesized:.0f}, taps {area['tap']:.0f}, macros {area['macro']:.0f} um2")
    # The outline stays frozen when a later netlist is smaller, so only more than the target fails.
    check.expect(freeze <= target + 0.5, f"utilization at freeze {freeze:.2f}% is at most {target + 0.5:.1f}%")
    print(f"  info  utilization as placed {placed:.2f}%")

    # Pins
    misplaced = check.failures
    for name, shapes in sorted(design["pins"].items()):
        if name in ("VPWR", "VGND"):
            continue
        sides = set()
        for layer, rect in shapes:
            if rect[0] <= die[0]:
                sides.add("west")
            if rect[2] >= die[2]:
                sides.add("east")
            if rect[1] <= die[1]:
                sides.add("south")
            if rect[3] >= die[3]:
                sides.add("north")
        wanted = [side for patterns, side in PIN_SIDES if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not wanted or sides != set(wanted):
            check.expect(False, f"pin {name} on {sorted(sides)}, wanted {wanted}")
        if any(overlaps(rect, notch) or (rect[2] >= die[2] and rect[3] > notch[1]) for layer, rect in shapes):
            check.expect(False, f"pin {name} lies at the notch")
        if any(layer not in SIGNAL_LAYERS for layer, rect in shapes):
            check.expect(False, f"pin {name} is on a layer outside {SIGNAL_LAYERS}")
    check.expect(check.failures == misplaced, f"{len(design['pins']) - 2} signal pins on their edges, egress below the notch")

    # Egress stretches
    pin_clearance = float(settings["EGRESS_PIN_CLEARANCE"])
    low, high = core[1] + pin_clearance, notch[1] - pin_clearance
    stretch = (high - low) / 8
    outside = []
    egress = 0
    for name, shapes in sorted(design["pins"].items()):
        match = re.match(r"egr_(data|row|spe|mfr)\[(\d+)\]$", name)
        if not match:
            continue
        egress += 1
        port = int(match.group(2)) // 8 if match.group(1) == "data" else int(match.group(2))
        centre = sum((rect[1] + rect[3]) / 2 for layer, rect in shapes) / len(shapes)
        if not low + port * stretch - 0.5 <= centre <= low + (port + 1) * stretch + 0.5:
            outside.append(name)
    check.expect(egress == 88 and not outside,
                 f"{egress} egress pins, each in its port's eighth of the east edge below the notch"
                 + (f" ({len(outside)} outside, e.g. {outside[0]})" if outside else ""))
    depth = float(settings["EGRESS_REGISTER_DEPTH"])
    registers = 0
    far = []
    for name, (master, x, y, orient) in components.items():
        match = re.match(r"(?:egr_(?:row|spe|mfr)\[(\d+)\]|g_port\[(\d+)\]\.u_reorder\.egress_byte\[\d+\])\$", name)
        if not match:
            continue
        registers += 1
        port = int(match.group(1) or match.group(2))
        box = component_box(design, masters, name)
        if box[0] < core[2] - depth - 0.5 or not low + port * stretch - 0.5 <= box[1] <= low + (port + 1) * stretch + 0.5:
            far.append(name)
    check.expect(registers == 88 and not far,
                 f"{registers} egress output registers, each within {depth:.0f} um of the east edge beside its port's pins"
                 + (f" ({len(far)} away, e.g. {far[0]})" if far else ""))

    # Macros
    macros = {name: value for name, value in components.items() if value[0] == SRAM}
    check.expect(len(macros) == 10, f"{len(macros)} macros of {SRAM}")
    boxes = {name: component_box(design, masters, name) for name in macros}
    data = [name for name in macros if re.search(r"u_ring_buffer.*g_bank\[\d\]", name)]
    maps = [name for name in macros if "u_vt_map" in name]
    check.expect(len(data) == 8 and len(maps) == 2, f"{len(data)} data macros and {len(maps)} map macros")
    port0 = [rect for pin, value in masters[SRAM]["pins"].items() if re.match(r"[a-z]+0(\[|$)", pin) for rect in value["rects"]]
    width, height = masters[SRAM]["size"]
    port0_dy = sum((rect[2] + rect[4]) / 2 for rect in port0) / len(port0) - height / 2
    middle = sum((boxes[name][1] + boxes[name][3]) / 2 for name in data) / max(1, len(data))
    for name in data:
        flipped = components[name][3] in ("FS", "S")
        facing = -port0_dy if flipped else port0_dy
        centre = (boxes[name][1] + boxes[name][3]) / 2
        toward = facing > 0 if centre < middle else facing < 0
        check.expect(toward, f"{name} ({components[name][3]}) has port 0 toward the middle band")
    south_top = max((boxes[name][3] for name in data if boxes[name][3] < middle), default=core[1])
    north_bottom = min((boxes[name][1] for name in data if boxes[name][1] > middle), default=core[3])
    for name in maps:
        check.expect(south_top < boxes[name][1] and boxes[name][3] < north_bottom, f"{name} stands in the middle band")
        check.expect(components[name][3] == "N", f"{name} ({components[name][3]}) is unflipped")
    names = sorted(macros)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            box, second = boxes[name], boxes[other]
            gap = max(second[0] - box[2], box[0] - second[2], second[1] - box[3], box[1] - second[3])
            if gap < MACRO_SPACING:
                check.expect(False, f"{name} and {other} are {gap:.1f} um apart")
        if boxes[name][3] > notch[1]:
            clearance = notch[0] - boxes[name][2]
            if clearance < NOTCH_CLEARANCE:
                check.expect(False, f"{name} ends {clearance:.1f} um west of the notch")
    north = [boxes[name][2] for name in data if boxes[name][3] > notch[1]]
    check.expect(bool(north), f"north row ends {notch[0] - max(north, default=0):.1f} um west of the notch, macros at least {MACRO_SPACING:.0f} um apart")

    # Routing layers
    check.expect(settings.get("MIN_ROUTING_LAYER") == "met1" and settings.get("MAX_ROUTING_LAYER") == "met4",
                 f"signal layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')} in the settings")
    stripes = set(re.findall(r"add_pdn_stripe .*-layer (\w+)", open(args.pdn).read()))
    check.expect(stripes == GRID_LAYERS, f"grid layers {sorted(stripes)} in the power grid script")
    shapes = {layer for layer, shape, box in wire_boxes(design["special"], special=True) if shape not in ("DRCFILL", "VIA")}
    check.expect(shapes <= GRID_LAYERS, f"grid shapes on {sorted(shapes)}")
    signal = {layer for layer, shape, box in wire_boxes(design["wires"])}
    check.expect(signal <= set(SIGNAL_LAYERS), f"signal wires on {sorted(signal) or 'no layer yet'}")

    # Scan flops
    pin_of = defaultdict(dict)
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst != "PIN":
                pin_of[inst][pin] = net
                loads[net].append((inst, pin))
    ports_on = defaultdict(set)
    for port, net in design["pin_net"].items():
        ports_on[net].add(port)
    all_flops = {name for name, value in components.items() if is_flop(masters[value[0]]["pins"])}
    flops = {name for name in all_flops if not name.startswith("spare_")}
    print(f"  info  {len(all_flops) - len(flops)} spare flops (spare_*) left out of the scan checks")
    plain = sorted(name for name in flops if "SCD" not in masters[components[name][0]]["pins"])
    check.expect(not plain, f"{len(flops)} flops, every one a scan flop" + (f" ({len(plain)} plain, e.g. {plain[0]})" if plain else ""))

    def through_buffers(net):
        # Follow a net forward through buffers, inverters and the scan_out gates,
        # which pass pin A while scan_mode is 1
        reached, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            reached.append(current)
            for inst, pin in loads[current]:
                pins = masters[components[inst][0]]["pins"]
                outputs = [name for name, value in pins.items() if value["direction"] == "OUTPUT"]
                inputs = [name for name, value in pins.items() if value["direction"] == "INPUT"]
                if len(inputs) == 1 and len(outputs) == 1 and outputs[0] in pin_of[inst]:
                    queue.append(pin_of[inst][outputs[0]])
                elif inst.startswith("scan_out_gate_") and pin == "A" and "X" in pin_of[inst]:
                    queue.append(pin_of[inst]["X"])
        return reached

    def clock_port(inst):
        # Walk a clock pin back through its drivers to a port
        net = pin_of[inst].get("CLK")
        for _ in range(64):
            if net is None:
                return None
            for port in ports_on[net]:
                return port
            driver = next((cell for cell, pin in loads[net]
                           if masters[components[cell][0]]["pins"][pin]["direction"] == "OUTPUT"), None)
            if driver is None:
                return None
            net = pin_of[driver].get("CLK", pin_of[driver].get("A"))
        return None

    scan_enable = set(through_buffers(design["pin_net"].get("scan_en", "")))
    loose = [name for name in flops if pin_of[name].get("SCE") not in scan_enable]
    check.expect(not loose, f"scan_en reaches every scan enable ({len(loose)} missed)")

    scan_mode = set(through_buffers(design["pin_net"].get("scan_mode", "")))
    gates = [name for name in components if name.startswith("scan_out_gate_")]
    open_gates = [name for name in gates if pin_of[name].get("B") not in scan_mode]
    check.expect(len(gates) == CHAINS and not open_gates,
                 f"{len(gates)} scan_out gates, each enabled by scan_mode" + (f" ({len(open_gates)} not)" if open_gates else ""))

    on_chain = {}
    lengths = []
    for chain in range(CHAINS):
        print(f"Tracing chain {chain}")
        net = design["pin_net"].get(f"scan_in[{chain}]")
        order = []
        while net is not None:
            reached = through_buffers(net)
            if any(f"scan_out[{chain}]" in ports_on[item] for item in reached):
                break
            nxt = [inst for item in reached for inst, pin in loads[item] if pin == "SCD"]
            if len(nxt) != 1 or nxt[0] in on_chain:
                check.expect(False, f"chain {chain} breaks after {len(order)} flops")
                order = None
                break
            on_chain[nxt[0]] = chain
            order.append(nxt[0])
            net = pin_of[nxt[0]].get("Q", pin_of[nxt[0]].get("Q_N"))
        if not order:
            lengths.append(0)
            continue
        lengths.append(len(order))
        domain = "apb_clk" if chain == CHAINS - 1 else "core_clk"
        strangers = [inst for inst in order if clock_port(inst) != domain]
        check.expect(not strangers, f"chain {chain}: {len(order)} flops, all on {domain}" + (f" ({len(strangers)} not, e.g. {strangers[0]})" if strangers else ""))
        check.expect("stage_first" not in order[-1], f"chain {chain} ends on {order[-1]}, no synchronizer first stage")
    check.expect(len(on_chain) == len(flops), f"{len(on_chain)} of {len(flops)} scan flops on the {CHAINS} chains")
    core_lengths = lengths[:CORE_CHAINS]
    check.expect(max(core_lengths) - min(core_lengths) <= 1, f"core chains balanced: {core_lengths}")

    # Spare cells
    spare_failures = check.failures
    check_spares(check, design, masters, settings, core, notch, pin_of, loads, on_chain, clock_port)
    print(f"  info  {check.failures - spare_failures} spare cell failure(s)")

    print(f"Floorplan check: {check.failures} failure(s)")
    print("FLOORPLAN CHECK " + ("PASS" if check.failures == 0 else "FAIL"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
