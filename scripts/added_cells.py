#!/usr/bin/env python3
"""Added cells of a placed layout."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

TAP = "sky130_fd_sc_hd__tapvpwrvgnd_1"
REPEATER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|bufinv|bufbuf)_(\d+)$")
LENGTH_BINS = [50, 100, 200, 400, 800, 1600]


def read_lef(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        name = name.replace("\\", "")
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        x, y = (int(place.group(1)) / units, int(place.group(2)) / units) if place else (0.0, 0.0)
        components[name] = (master, x, y)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+\+ NET\s+\S+(.*?);", section, re.S):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(2))
        if place:
            pins[match.group(1)] = (int(place.group(1)) / units, int(place.group(2)) / units)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for match in re.finditer(r"-\s+(\S+)(.*?);", section, re.S):
        name, rest = match.groups()
        rest = rest.split("+")[0]
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)]
    return components, pins, nets


def read_liberty(path):
    cells = {}
    text = open(path).read()
    starts = [match.start() for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text)]
    starts.append(len(text))
    for begin, end in zip(starts, starts[1:]):
        body = text[begin:end]
        name = re.search(r'cell\s*\(\s*"?([\w]+)"?\s*\)', body).group(1)
        pins = {}
        outputs = {}
        for match in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = body[match.end():match.end() + 200000]
            following = re.search(r'\n\s*pin\s*\(', pin_body)
            if following:
                pin_body = pin_body[:following.start()]
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            if not direction or match.group(1) in pins or match.group(1) in outputs:
                continue
            if direction.group(1) == "input":
                capacitance = re.search(r'\n\s*capacitance\s*:\s*([\d.eE+-]+)', pin_body)
                pins[match.group(1)] = float(capacitance.group(1)) if capacitance else 0.0
            elif direction.group(1) == "output":
                limit = re.search(r'max_capacitance\s*:\s*([\d.eE+-]+)', pin_body)
                tables = []
                for kind in ("rise_transition", "fall_transition"):
                    table = re.search(kind + r'\s*\("?[\w]*"?\)\s*\{\s*index_1\s*\(\s*"([^"]+)"\s*\);\s*index_2\s*\(\s*"([^"]+)"\s*\);\s*values\s*\(([^;]+)\);', pin_body)
                    if table:
                        slews = [float(value) for value in table.group(1).split(",")]
                        loads = [float(value) for value in table.group(2).split(",")]
                        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', table.group(3))]
                        tables.append((slews, loads, rows))
                outputs[match.group(1)] = (float(limit.group(1)) if limit else None, tables)
        cells[name] = (pins, outputs)
    return cells


def interpolate(axis, value):
    if value <= axis[0]:
        return 0, 0.0
    for index in range(len(axis) - 1):
        if value <= axis[index + 1]:
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    return len(axis) - 2, (value - axis[-2]) / (axis[-1] - axis[-2])


def table_value(table, slew, load):
    slews, loads, rows = table
    row, row_share = interpolate(slews, slew)
    column, column_share = interpolate(loads, load)
    low = rows[row][column] + (rows[row][column + 1] - rows[row][column]) * column_share
    high = rows[row + 1][column] + (rows[row + 1][column + 1] - rows[row + 1][column]) * column_share
    return low + (high - low) * row_share


def read_netlist_instances(path):
    text = open(path).read()
    return {match.group(2).lstrip("\\"): match.group(1)
            for match in re.finditer(r"^\s*(sky130_\S+)\s+(\S+)\s*\(", text, re.M)}


def strength(master):
    match = re.search(r"_(\d+)$", master)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--liberty", action="append", default=[], help="slow-corner Liberty of the cells and macros")
    parser.add_argument("--slew-limit", type=float, default=0.5, help="max transition of the constraints (ns)")
    parser.add_argument("--wire-capacitance", type=float, default=0.172e-3, help="signal wire pF per um")
    parser.add_argument("--input-slew", type=float, default=0.2, help="slew taken at the driver's input (ns)")
    parser.add_argument("--json", help="write the per-cell table here")
    args = parser.parse_args()

    # Read the views
    print(f"added_cells: reading {args.def_path}")
    directions = read_lef(args.lef)
    components, pins, nets = read_def(args.def_path)
    synthesized = read_netlist_instances(args.netlist)
    print(f"added_cells: {len(components)} placed components, {len(synthesized)} synthesized cells")

    # Find the driver and loads of each net
    driver_of = {}
    loads_of = defaultdict(list)
    output_net = {}
    input_nets = defaultdict(list)
    for net, terminals in nets.items():
        for inst, pin in terminals:
            if inst == "PIN":
                direction = "OUTPUT" if pin in pins and False else None
                continue
            master = components.get(inst, ("", 0, 0))[0]
            direction = directions.get(master, {}).get(pin)
            if direction == "OUTPUT":
                driver_of[net] = inst
                output_net[inst] = net
            elif direction == "INPUT":
                loads_of[net].append(inst)
                input_nets[inst].append(net)

    def net_length(net):
        points = []
        for inst, pin in nets[net]:
            if inst == "PIN":
                if pin in pins:
                    points.append(pins[pin])
            elif inst in components:
                points.append(components[inst][1:])
        if len(points) < 2:
            return 0.0
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    # Sort the added cells
    added = {name: value[0] for name, value in components.items()
             if name not in synthesized and value[0] != TAP}
    resized = sum(1 for name, master in synthesized.items()
                  if name in components and components[name][0] != master)
    repeaters = {name for name, master in added.items() if REPEATER.match(master)}
    by_step = Counter(re.sub(r"\d+$", "", name.split("_")[0] if name.startswith("load_slew") is False else "load_slew")
                      for name in added)

    # Trace each repeater back to the first synthesized driver
    def root(inst):
        seen = 0
        while inst in repeaters and seen < 1000:
            nets_in = input_nets.get(inst, [])
            if not nets_in or nets_in[0] not in driver_of:
                return None
            inst = driver_of[nets_in[0]]
            seen += 1
        return inst

    trees = defaultdict(list)
    for inst in repeaters:
        trees[root(inst)].append(inst)

    def tree_loads(top):
        count = 0
        stack = [output_net.get(top)]
        while stack:
            net = stack.pop()
            if net is None:
                continue
            for load in loads_of.get(net, []):
                if load in repeaters:
                    stack.append(output_net.get(load))
                else:
                    count += 1
            count += sum(1 for inst, pin in nets[net] if inst == "PIN")
        return count

    # Estimate what each added cell keeps within its limits
    # Each buffer or inverter is taken out alone and its loads are joined to
    # its driver. The driver's slew then comes from its slow-corner table at
    # the joined pin load and the half-perimeter wire of the joined pins.
    library = {}
    for path in args.liberty:
        print(f"added_cells: reading {path}")
        library.update(read_liberty(path))
    pin_of_net = defaultdict(list)
    for net, terminals in nets.items():
        for inst, pin in terminals:
            pin_of_net[net].append((inst, pin))

    def points_of(terminals):
        points = []
        for inst, pin in terminals:
            if inst == "PIN":
                if pin in pins:
                    points.append(pins[pin])
            elif inst in components:
                points.append(components[inst][1:])
        return points

    def limit_of(inst):
        if not library or inst not in input_nets or not input_nets[inst]:
            return "unknown", 0.0
        net_in = input_nets[inst][0]
        net_out = output_net.get(inst)
        joined = [terminal for terminal in pin_of_net[net_in] if terminal[0] != inst]
        if net_out:
            joined += [terminal for terminal in pin_of_net[net_out] if terminal[0] != inst]
        driver = driver_of.get(net_in)
        driver_master = components[driver][0] if driver else "sky130_fd_sc_hd__buf_4"
        driver_pin = None
        if driver:
            for terminal_inst, terminal_pin in pin_of_net[net_in]:
                if terminal_inst == driver:
                    driver_pin = terminal_pin
        cell = library.get(driver_master)
        if cell is None:
            return "unknown", 0.0
        input_pins, output_pins = cell
        output = output_pins.get(driver_pin) if driver_pin else next(iter(output_pins.values()), None)
        if output is None or not output[1]:
            return "unknown", 0.0
        load = 0.0
        for terminal_inst, terminal_pin in joined:
            if terminal_inst == "PIN" or terminal_inst == driver:
                continue
            load += library.get(components[terminal_inst][0], ({}, {}))[0].get(terminal_pin, 0.0)
        points = points_of(joined)
        length = (max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)) if len(points) > 1 else 0.0
        load += length * args.wire_capacitance
        slew = max(table_value(table, args.input_slew, load) for table in output[1])
        if output[0] is not None and load > output[0]:
            return "capacitance", slew
        if slew > 1.5:
            return "slew over the cells' own 1.5 ns", slew
        if slew > args.slew_limit:
            return f"slew between {args.slew_limit} and 1.5 ns", slew
        return "no limit (setup or none)", slew

    # Tabulate
    rows = []
    for top, cells in trees.items():
        master = components[top][0] if top in components else "port"
        root_net = output_net.get(top)
        for inst in cells:
            rows.append({
                "cell": inst,
                "master": added[inst],
                "step": "placement" if inst.startswith("rebuffer") else "repair",
                "root": top or "port",
                "root_master": master,
                "root_strength": strength(master),
                "tree_size": len(cells),
                "tree_loads": tree_loads(top) if top else 0,
                "net_length": round(net_length(output_net[inst]), 1) if inst in output_net else 0.0,
                "root_net_length": round(net_length(root_net), 1) if root_net else 0.0,
                "limit": limit_of(inst)[0],
            })

    print(f"added_cells: {len(added)} added cells ({len(repeaters)} buffers and inverters), {resized} synthesized cells resized")
    print("added cells by master")
    for master, count in Counter(added.values()).most_common():
        print(f"  {master:36s} {count:6d}")
    print("added cells by step")
    for step, count in Counter(row["step"] for row in rows).most_common():
        print(f"  {step:36s} {count:6d}")
    print("added cells by the limit that their driver breaks without them (estimate)")
    for limit, count in Counter(row["limit"] for row in rows).most_common():
        print(f"  {limit:36s} {count:6d}")
    print("trees by size (trees, cells)")
    sizes = Counter()
    cells_by_size = Counter()
    for top, cells in trees.items():
        size = len(cells) if len(cells) < 5 else (5 if len(cells) < 20 else (20 if len(cells) < 100 else 100))
        sizes[size] += 1
        cells_by_size[size] += len(cells)
    for size in sorted(sizes):
        label = {5: "5 to 19", 20: "20 to 99", 100: "100 or more"}.get(size, str(size))
        print(f"  {label:36s} {sizes[size]:6d} {cells_by_size[size]:6d}")
    print("single-cell trees by root loads")
    single = [row for row in rows if row["tree_size"] == 1]
    for bound in [1, 2, 5, 20, 10 ** 9]:
        count = sum(1 for row in single if row["tree_loads"] <= bound)
        print(f"  loads <= {bound if bound < 10 ** 9 else 'any':>8}                    {count:6d}")
    print("added cells by the root driver's strength")
    for value, count in sorted(Counter(row["root_strength"] for row in rows).items()):
        print(f"  drive {value:<30d} {count:6d}")
    print("added cells by root driver kind")
    kinds = Counter(re.sub(r"sky130_fd_sc_hd__|_\d+$", "", row["root_master"]) for row in rows)
    for kind, count in kinds.most_common(15):
        print(f"  {kind:36s} {count:6d}")
    print("added cells by the length of the net that they drive (um)")
    previous = 0
    for bound in LENGTH_BINS + [10 ** 9]:
        count = sum(1 for row in rows if previous <= row["net_length"] < bound)
        print(f"  {previous:5d} to {bound if bound < 10 ** 9 else 'more':>5}                     {count:6d}")
        previous = bound
    print("largest trees")
    for top, cells in sorted(trees.items(), key=lambda item: -len(item[1]))[:12]:
        master = components[top][0] if top in components else "port"
        print(f"  {len(cells):5d} cells {tree_loads(top):6d} loads  {master:32s} {top}")

    if args.json:
        json.dump(rows, open(args.json, "w"), indent=0)
        print(f"added_cells: wrote {args.json}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
