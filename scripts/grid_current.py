#!/usr/bin/env python3
"""Grid current density against the technology LEF's average limits."""

import argparse
import bisect
import collections
import csv
import re
import sys


def read_limits(lef_file):
    """DCCURRENTDENSITY AVERAGE of each layer: mA per um (routing) or per cut (cut)."""
    limits, widths, kinds = {}, {}, {}
    layer = None
    for line in open(lef_file):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[0] == "TYPE":
            kinds[layer] = words[1]
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limits[layer] = float(words[2])
        elif layer and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1])
    return limits, widths, kinds


def read_grid(def_file):
    """Supply wires and vias of the DEF's special nets."""
    text = open(def_file).read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        sys.exit("grid_current: no UNITS in the DEF")
    units = float(match.group(1))

    # Via definitions: layers and cut count
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
        if not layers:
            sys.exit("grid_current: via %s has no LAYERS" % name)
        cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
        vias[name] = (layers.group(1), layers.group(2), layers.group(3), cuts)

    # Wires and vias of each special net
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        sys.exit("grid_current: no SPECIALNETS section in the DEF")
    wires = collections.defaultdict(list)
    points = collections.defaultdict(list)
    joined = {}
    net = None
    for line in section.group(1).splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
            for pin in re.findall(r"\( \* (\S+) \)", line):
                joined[pin] = net
        shape = re.search(r"(met\d|li1) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) (.*)", line)
        if not shape or shape.group(3) == "DRCFILL":
            continue
        layer, width = shape.group(1), int(shape.group(2)) / units
        x1, y1 = int(shape.group(4)) / units, int(shape.group(5)) / units
        rest = shape.group(6).split()
        if rest and rest[0] == "(":
            x2 = x1 if rest[1] == "*" else int(rest[1]) / units
            y2 = y1 if rest[2] == "*" else int(rest[2]) / units
            half = width / 2
            wires[(net, layer)].append((min(x1, x2) - half, min(y1, y2) - half,
                                        max(x1, x2) + half, max(y1, y2) + half, width))
        elif rest and rest[0].rstrip(";") in vias:
            name = rest[0].rstrip(";")
            bottom, cut, top, cuts = vias[name]
            points[(net, bottom, top)].append((x1, y1, cut, cuts, name))
        elif rest:
            sys.exit("grid_current: unread special-net shape: %s" % line.strip())
    for key in points:
        points[key].sort()

    # Placed macros
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit("grid_current: no COMPONENTS section in the DEF")
    placed = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
                        section.group(1), re.M)
    instances = [(name, master, int(x) / units, int(y) / units, orient) for name, master, x, y, orient in placed]
    return wires, points, joined, instances


def read_macro_supplies(lef_file):
    """Supply pin rectangles of each macro of a LEF: {master: (width, height, [(pin, layer, rect)])}."""
    macros = {}
    text = open(lef_file).read()
    for master, body in re.findall(r"^\s*MACRO (\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if not size:
            sys.exit("grid_current: macro %s has no SIZE" % master)
        shapes = []
        for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
            if not re.search(r"USE (POWER|GROUND)", pin_body):
                continue
            layer = None
            for line in pin_body.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    shapes.append((pin, layer, tuple(float(word) for word in words[1:5])))
        macros[master] = (float(size.group(1)), float(size.group(2)), shapes)
    return macros


def place_rect(rect, width, height, x, y, orient):
    """A macro's rectangle in die coordinates."""
    x1, y1, x2, y2 = rect
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    else:
        sys.exit("grid_current: macro orientation %s is not handled" % orient)
    return (x + box[0], y + box[1], x + box[2], y + box[3])


def wire_width(wires, x1, y1, x2, y2):
    """Widest supply shape that holds the segment's midpoint."""
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    best = 0.0
    for low_x, low_y, high_x, high_y, width in wires:
        if low_x <= x <= high_x and low_y <= y <= high_y:
            best = max(best, width)
    return best


def nearest_via(candidates, x, y, reach):
    """Via of the net between the two layers nearest to (x, y), within reach um."""
    index = bisect.bisect_left(candidates, (x - reach,))
    best = None
    while index < len(candidates) and candidates[index][0] <= x + reach:
        via = candidates[index]
        distance = abs(via[0] - x) + abs(via[1] - y)
        if distance <= reach and (best is None or distance < best[0]):
            best = (distance, via)
        index += 1
    return best[1] if best else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[],
                        help="a macro LEF whose supply pins join the grid")
    parser.add_argument("--net", nargs=2, action="append", required=True, metavar=("NET", "CURRENT_CSV"),
                        help="a supply net and the segment currents (A) of its IR-drop run")
    parser.add_argument("--reach-um", type=float, default=3.0,
                        help="how far a via of the solver may lie from the DEF's via")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    limits, min_widths, kinds = read_limits(args.tech_lef)
    wires, points, joined, instances = read_grid(args.def_file)
    print("Read %d supply wires and %d supply vias" % (sum(map(len, wires.values())), sum(map(len, points.values()))))

    # Add the supply pins of the placed macros
    macros = {}
    for lef_file in args.macro_lef:
        macros.update(read_macro_supplies(lef_file))
    pins = 0
    for name, master, x, y, orient in instances:
        if master not in macros:
            continue
        width, height, shapes = macros[master]
        for pin, layer, rect in shapes:
            if pin not in joined:
                sys.exit("grid_current: %s/%s joins no supply net" % (name, pin))
            box = place_rect(rect, width, height, x, y, orient)
            wires[(joined[pin], layer)].append(box + (min(box[2] - box[0], box[3] - box[1]),))
            pins += 1
    print("Added %d supply pin shapes of %d macro masters" % (pins, len(macros)))

    lines = ["Grid current density against the LEF's DCCURRENTDENSITY AVERAGE (Tj 90 C)",
             "%-6s %-12s %10s %10s %7s  %s" % ("net", "layer", "mA", "limit mA", "ratio", "where")]
    over = 0
    unread = 0
    for net, csv_file in args.net:
        worst = {}
        excess = []
        segments = 0
        for row in csv.DictReader(open(csv_file)):
            segments += 1
            try:
                layers = (row["Node0 Layer"], row["Node1 Layer"])
                x1, y1 = float(row["Node0 X location"]), float(row["Node0 Y location"])
                x2, y2 = float(row["Node1 X location"]), float(row["Node1 Y location"])
                current = abs(float(row["Current"])) * 1e3
            except (KeyError, ValueError):
                sys.exit("grid_current: unread line in %s: %s" % (csv_file, row))
            if layers[0] == layers[1]:
                layer = layers[0]
                if layer not in limits:
                    sys.exit("grid_current: no current limit for %s" % layer)
                width = wire_width(wires.get((net, layer), []), x1, y1, x2, y2)
                if width == 0.0:
                    # A cell's or macro's own shape: its layer's minimum width is the bound
                    width = min_widths[layer]
                limit = limits[layer] * width
                where = "(%.2f, %.2f)-(%.2f, %.2f), %.2f um wide" % (x1, y1, x2, y2, width)
            else:
                bottom, top = sorted(layers, key=lambda name: int(name[3:]) if name.startswith("met") else 0)
                # The solver may put either end of a via on a grid node beside it
                candidates = points.get((net, bottom, top), [])
                via = nearest_via(candidates, x1, y1, args.reach_um) or nearest_via(candidates, x2, y2, args.reach_um)
                if via is None:
                    unread += 1
                    continue
                layer = via[2]
                if layer not in limits:
                    sys.exit("grid_current: no current limit for %s" % layer)
                limit = limits[layer] * via[3]
                where = "(%.2f, %.2f), %s, %d cuts" % (via[0], via[1], via[4], via[3])
            ratio = current / limit
            if layer not in worst or ratio > worst[layer][2]:
                worst[layer] = (current, limit, ratio, where)
            if ratio > 1.0:
                excess.append((ratio, layer, current, limit, where))
        if segments == 0:
            sys.exit("grid_current: %s has no segments" % csv_file)
        for layer in sorted(worst):
            current, limit, ratio, where = worst[layer]
            lines.append("%-6s %-12s %10.3f %10.3f %7.3f  %s" % (net, layer, current, limit, ratio, where))
        for ratio, layer, current, limit, where in sorted(excess, reverse=True):
            lines.append("OVER   %-6s %-8s %8.3f mA, limit %.3f mA (%.1f%% over) at %s"
                         % (net, layer, current, limit, 100 * (ratio - 1), where))
        over += len(excess)
        print("%s: %d segments read" % (net, segments))

    if unread:
        lines.append("UNREAD %d via segments of the solver match no via of the DEF" % unread)
    verdict = "GRID CURRENT PASS" if over == 0 and unread == 0 else "GRID CURRENT FAIL"
    lines.append("%s: %d segments over their limit" % (verdict, over))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict.endswith("PASS") else 1)


if __name__ == "__main__":
    main()
