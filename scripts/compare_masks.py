#!/usr/bin/env python3
"""Compare two GDS files of one block layer by layer and list the layers that differ."""

import argparse
import sys
import time

import klayout.db as db

# sky130 drawing layers by GDS number, lowest first
LAYER_ORDER = [
    ("nwell", 64, 20), ("diff", 65, 20), ("tap", 65, 44), ("poly", 66, 20), ("licon", 66, 44),
    ("li1", 67, 20), ("mcon", 67, 44), ("met1", 68, 20), ("via", 68, 44), ("met2", 69, 20), ("via2", 69, 44),
    ("met3", 70, 20), ("via3", 70, 44), ("met4", 71, 20), ("via4", 71, 44), ("met5", 72, 20),
]


def layer_name(number, datatype):
    for name, layer, kind in LAYER_ORDER:
        if (layer, kind) == (number, datatype):
            return name
    return f"{number}/{datatype}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not differ")
    parser.add_argument("--lowest-changed", required=True, help="the lowest layer that may differ")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # Read both layouts
    layouts = []
    for path in (arguments.before, arguments.after):
        print(f"masks: reading {path}", flush=True)
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    before, after = layouts
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})

    # Compare each layer flat, with shared cells kept as cells
    store = db.DeepShapeStore()
    store.threads = 4
    lines = []
    differing = []
    for number, datatype in keys:
        start = time.time()
        regions = []
        for layout in layouts:
            index = layout.find_layer(number, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        count = difference.count()
        name = layer_name(number, datatype)
        verdict = "differs" if count else "same"
        if count:
            differing.append(name)
        lines.append(f"{name:8s} {number:3d}/{datatype:<3d} {verdict:8s} {count:8d} shapes {area:12.3f} um2")
        print(f"masks: {lines[-1]} ({time.time() - start:.0f} s)", flush=True)

    # Judge the held layers and those below the lowest that may change
    order = [name for name, _, _ in LAYER_ORDER]
    lowest = order.index(arguments.lowest_changed)
    faults = [name for name in differing if name in arguments.held]
    faults += [name for name in differing if name in order and order.index(name) < lowest]
    faults += [name for name in differing if name not in order and name not in faults]
    lines.append(f"Layers that differ: {', '.join(differing) if differing else 'none'}")
    lines.append(f"Held layers: {', '.join(arguments.held)}; lowest layer that may differ: {arguments.lowest_changed}")
    verdict = "MASKS FAIL: " + ", ".join(sorted(set(faults))) if faults else "MASKS PASS"
    lines.append(verdict)
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"masks: {verdict}", flush=True)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
