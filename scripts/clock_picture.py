#!/usr/bin/env python3
"""Picture of the core_clk upper levels."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

UPPER = re.compile(r"clock_(trunk|htree[0-3])_\d+_net$")
END = re.compile(r"clock_htree4_\d+_net$")
NODE = re.compile(r"clock_(trunk|htree\d+)_\d+$")
HEAD = re.compile(r"clock_region_\d+$")

# Layer, fill colour, frame colour, width of drawn wires in um
STYLES = {
    "outline": (0x000000, 0x808080, 0),
    "macro": (0x3a3a5a, 0x8080c0, 0),
    "end": (0x000000, 0x3f8f3f, 4),
    "upper": (0x000000, 0xffb000, 8),
    "head": (0x40c0ff, 0x40c0ff, 0),
    "node": (0xff3030, 0xff3030, 0),
}


def read_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"clock_picture: no {name} section")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--copy")
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    # Read the routed DEF
    print(f"clock_picture: reading {args.def_file}", flush=True)
    sizes = read_sizes(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+(.*?);", text).group(1)
    outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("clock_upper_levels")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(STYLES)}

    # Draw the outline and the macros
    if len(outline) == 2:
        top.shapes(layers["outline"]).insert(db.Box(*outline[0], *outline[1]))
    else:
        top.shapes(layers["outline"]).insert(db.Polygon([db.Point(x, y) for x, y in outline]))
    counts = {"macro": 0, "node": 0, "head": 0, "upper": 0, "end": 0}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.S):
        name, master, rest = match.group(1), match.group(2), match.group(3)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if not place or master not in sizes:
            continue
        x, y = int(place.group(2)), int(place.group(3))
        width, height = (round(value * units) for value in sizes[master])
        if place.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        plain = name.replace("\\", "")
        if "sram" in master:
            kind = "macro"
        elif NODE.match(plain):
            kind = "node"
        elif HEAD.match(plain) or "sdlclkp" in master:
            kind = "head"
        else:
            continue
        if kind != "macro":
            x, y, width, height = x - 6 * units, y - 6 * units, 12 * units, 12 * units
        top.shapes(layers[kind]).insert(db.Box(x, y, x + width, y + height))
        counts[kind] += 1

    # Draw the routed wires of the trunk, the H-tree and its end nodes
    for match in re.finditer(r"-\s+(\S+)(.*?);", section(text, "NETS"), re.S):
        name, rest = match.group(1), match.group(2)
        kind = "upper" if UPPER.match(name) else "end" if END.match(name) else None
        if not kind:
            continue
        counts[kind] += 1
        width = STYLES[kind][2] * units
        for segment in re.split(r"\bNEW\b|\+ ROUTED", rest)[1:]:
            points = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            if len(points) >= 2:
                top.shapes(layers[kind]).insert(db.Path([db.Point(*point) for point in points], width))
    print("clock_picture: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()), flush=True)
    if not counts["node"] or not counts["upper"]:
        print("clock_picture: no H-tree cells or wires found", file=sys.stderr)
        return 1

    # Render it
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, (fill, frame, _) in STYLES.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(STYLES).index(name) + 1}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0 if name in ("macro", "head", "node", "upper", "end") else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().bbox()
    height = round(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"clock_picture: wrote {args.out}", flush=True)
    if args.copy:
        with open(args.out, "rb") as source, open(args.copy, "wb") as target:
            target.write(source.read())
        print(f"clock_picture: copied to {args.copy}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
