#!/usr/bin/env python3
"""Notch and supply access in the abstract LEF."""

import argparse
import re
import sys

# Supply straps end one core margin short of the outline, and nothing else of
# the block lies on their layer in that margin. The obstruction in front of a
# strap end is opened when the gap is at most this wide.
REACH_UM = 10.0


def read_def_outline(path):
    """Die area, notch and units of the DEF, read up to its blockages."""
    units = None
    die = None
    hard = []
    in_blockages = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    sys.exit(f"cut_abstract: the die area of {path} is no rectangle")
                die = tuple(numbers)
            elif line.startswith("BLOCKAGES"):
                in_blockages = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif in_blockages and "PLACEMENT" in line and "SOFT" not in line and "PARTIAL" not in line:
                hard.append(tuple(int(value) for value in re.findall(r"-?\d+", line.split("RECT")[1])))
    if units is None or die is None:
        sys.exit(f"cut_abstract: no units or die area in {path}")
    notches = [box for box in hard if box[2] == die[2] and box[3] == die[3]]
    if len(notches) != 1:
        sys.exit(f"cut_abstract: expected one hard placement blockage at the north-east corner of {path}, found {len(notches)}")
    return units, die, notches[0]


def subtract(box, cutter):
    """Pieces of box outside cutter."""
    x0, y0, x1, y1 = box
    cx0, cy0, cx1, cy1 = cutter
    if cx0 >= x1 or cx1 <= x0 or cy0 >= y1 or cy1 <= y0:
        return [box]
    pieces = []
    if cy0 > y0:
        pieces.append((x0, y0, x1, cy0))
    if cy1 < y1:
        pieces.append((x0, cy1, x1, y1))
    band0, band1 = max(y0, cy0), min(y1, cy1)
    if cx0 > x0:
        pieces.append((x0, band0, cx0, band1))
    if cx1 < x1:
        pieces.append((cx1, band0, x1, band1))
    return pieces


def supply_channels(strap, die, notch, reach):
    """Openings between the ends of one supply strap and the outline it faces."""
    x0, y0, x1, y1 = strap
    channels = []
    if x1 - x0 >= y1 - y0:
        east = die[2] if y1 <= notch[1] else notch[0] if y0 >= notch[1] else None
        if 0 < x0 - die[0] <= reach:
            channels.append((die[0], y0, x0, y1))
        if east is not None and 0 < east - x1 <= reach:
            channels.append((x1, y0, east, y1))
    else:
        north = die[3] if x1 <= notch[0] else notch[1] if x0 >= notch[0] else None
        if 0 < y0 - die[1] <= reach:
            channels.append((x0, die[1], x1, y0))
        if north is not None and 0 < north - y1 <= reach:
            channels.append((x0, y1, x1, north))
    return channels


def microns(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract as written by the layout tool")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, notch = read_def_outline(args.def_file)
    reach = round(REACH_UM * units)
    print(f"Notch {microns(notch[0], units)} {microns(notch[1], units)} to "
          f"{microns(notch[2], units)} {microns(notch[3], units)} um, from {args.def_file}")

    lines = open(args.lef).read().splitlines()
    lef_units = units
    for line in lines:
        match = re.match(r"\s*DATABASE MICRONS (\d+)", line)
        if match:
            lef_units = int(match.group(1))
    if lef_units != units:
        sys.exit(f"cut_abstract: LEF units {lef_units} differ from DEF units {units}")

    def box_of(words):
        return tuple(round(float(value) * units) for value in words[1:5])

    # Find the supply straps
    channels = {}
    pin = use = layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, use = words[1], "SIGNAL"
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin:
            box = box_of(words)
            if box[0] < notch[2] and box[2] > notch[0] and box[1] < notch[3] and box[3] > notch[1]:
                sys.exit(f"cut_abstract: pin {pin} lies in the notch on {layer}")
            if use in ("POWER", "GROUND"):
                channels.setdefault(layer, []).extend(supply_channels(box, die, notch, reach))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    print(f"Supply strap ends opened: {', '.join(f'{len(found)} on {name}' for name, found in channels.items()) or 'none'}")

    # Cut the obstructions
    written = ["# Obstructions cut at the notch and opened at the supply strap ends by scripts/cut_abstract.py"]
    in_obs = False
    counts = {"in": 0, "out": 0}
    for line in lines:
        words = line.split()
        if words and words[0] == "OBS":
            in_obs = True
        elif words and words[0] == "END" and in_obs:
            in_obs = False
        elif in_obs and words and words[0] == "LAYER":
            layer = words[1]
        elif in_obs and words and words[0] in ("POLYGON", "PATH", "VIA"):
            sys.exit(f"cut_abstract: {words[0]} in the obstructions, which this script does not cut")
        elif in_obs and words and words[0] == "RECT":
            pieces = [box_of(words)]
            for cutter in [notch] + channels.get(layer, []):
                pieces = [piece for box in pieces for piece in subtract(box, cutter)]
            indent = line[:len(line) - len(line.lstrip())]
            for piece in pieces:
                written.append(indent + "RECT  " + " ".join(microns(value, units) for value in piece) + " ;")
            counts["in"] += 1
            counts["out"] += len(pieces)
            continue
        written.append(line)
    if counts["in"] == 0:
        sys.exit(f"cut_abstract: {args.lef} holds no obstruction")

    with open(args.out, "w") as out:
        out.write("\n".join(written) + "\n")
    print(f"Wrote {args.out}: {counts['in']} obstruction rectangles became {counts['out']}")


if __name__ == "__main__":
    main()
