#!/usr/bin/env python3
"""Clock, reset and scan tree check of the routed grooming switch."""

import argparse
import re
import sys
from collections import Counter

CLOCKS = ["core_clk", "apb_clk"]
SCAN_PORTS = ["scan_en", "scan_mode"]
TREE_ROOT = re.compile(r"(reset|scan_en|scan_mode)_root_\d+$")
HTREE_NODE = re.compile(r"clock_htree(\d+)_\d+$")
HTREE_LAST = 4
# Legalization spreads the node to load distances of one level by about 10 um,
# and 30 um of clock wire adds about 4 ps to a clkinv_16 stage at ss.
HTREE_SPREAD = 30.0
RESET_PINS = {"RESET_B", "SET_B"}
RESET_FANOUT = 32
LISTED_PINS = 20
PUNCTUATION = set("(){},.;:[]#='")
TOKEN = re.compile(r"\\(\S+)(\s*\[\d+\])?|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message, pins=()):
        print(("  pass  " if condition else "  FAIL  ") + message)
        if not condition:
            self.failures += 1
            shown = len(pins) if len(pins) <= LISTED_PINS else LISTED_PINS - 1
            for pin in list(pins)[:shown]:
                print("        " + pin)
            if len(pins) > shown:
                print(f"        and {len(pins) - shown} more")
        return condition


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = pin = None
        for line in open(path):
            opened = re.match(r'\s*(\w+)\s*\(([^)]*)\)\s*\{', line)
            if opened:
                kind, name = opened.group(1), opened.group(2).split(",")[0].strip(' "')
                if kind == "cell":
                    cell = cells[name] = {"pins": {}, "gate": False}
                elif kind in ("pin", "bus") and cell is not None:
                    pin = cell["pins"].setdefault(name.split("[")[0], {})
                stack.append(kind)
                stack += ["?"] * (line.count("{") - 1)
            elif "{" in line:
                stack += ["?"] * line.count("{")
            else:
                attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;', line)
                if attribute and stack and stack[-1] in ("pin", "bus"):
                    pin[attribute.group(1)] = attribute.group(2)
                elif attribute and stack and stack[-1] == "cell":
                    cell["gate"] |= attribute.group(1) == "clock_gating_integrated_cell"
            for _ in range(line.count("}")):
                kind = stack.pop() if stack else None
                if kind == "cell":
                    cell = None
    for cell in cells.values():
        classify(cell)
    return cells


def classify(cell):
    pins = cell["pins"]
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    cell["outputs"] = {name for name, pin in pins.items() if pin.get("direction") in ("output", "inout")}
    cell["clocks"] = {name for name in inputs if pins[name].get("clock") == "true"}
    cell["kind"] = "other"
    if cell["gate"]:
        cell["kind"] = "gate"
        cell["input"] = next((name for name in inputs if pins[name].get("clock_gate_clock_pin") == "true"), None)
        cell["output"] = next((name for name in cell["outputs"] if pins[name].get("clock_gate_out_pin") == "true"), None)
    elif len(inputs) == 1 and len(cell["outputs"]) == 1:
        output = next(iter(cell["outputs"]))
        function = re.sub(r"[\s()]", "", pins[output].get("function", ""))
        cell["input"], cell["output"] = inputs[0], output
        if function == inputs[0]:
            cell["kind"] = "buffer"
        elif function == "!" + inputs[0]:
            cell["kind"] = "inverter"


def tokenize(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, select, name, number, other = match.groups()
        if escaped:
            yield escaped + (select or "").strip().replace(" ", "")
        elif name:
            yield name
        elif number:
            yield "'"
        else:
            yield other


def read_netlist(path):
    netlist = {"modules": 0, "ports": set(), "instances": {}, "nets": {}}
    aliases = {}
    statement = []
    for token in tokenize(open(path).read()):
        if token != ";":
            statement.append(token)
            continue
        while statement and statement[0] == "endmodule":
            statement.pop(0)
        if not statement:
            continue
        keyword = statement[0]
        names = [token for token in statement[1:] if token not in PUNCTUATION]
        if keyword == "module":
            netlist["modules"] += 1
        elif keyword in ("input", "output", "inout"):
            netlist["ports"].update(names)
        elif keyword == "assign":
            if len(names) == 2:
                aliases[names[0]] = names[1]
        elif keyword not in ("wire", "reg", "supply0", "supply1", "tri"):
            connect(netlist, statement)
        statement = []

    # Merge assigned nets into one
    def resolve(net):
        while net in aliases:
            net = aliases[net]
        return net
    if aliases:
        for instance in netlist["instances"].values():
            instance[1].update({pin: resolve(net) for pin, net in instance[1].items()})
        nets = {}
        for net, loads in netlist["nets"].items():
            nets.setdefault(resolve(net), []).extend(loads)
        netlist["nets"] = nets
    return netlist


def connect(netlist, statement):
    cell, name = statement[0], statement[1]
    pins = {}
    index = 2
    while index < len(statement):
        if statement[index] == "." and index + 2 < len(statement):
            pin = statement[index + 1]
            depth = 0
            index += 2
            nets = []
            while index < len(statement):
                token = statement[index]
                depth += (token == "(") - (token == ")")
                if depth == 0:
                    break
                if token not in PUNCTUATION:
                    nets.append(token)
                index += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            for net in nets:
                netlist["nets"].setdefault(net, []).append((name, pin))
        index += 1
    netlist["instances"][name] = (cell, pins)


def short(cell):
    return cell.split("__")[-1]


def distribution(values):
    return ", ".join(f"{value}: {count}" for value, count in sorted(Counter(values).items()))


def check_clock(port, netlist, library, check):
    print(f"Tracing {port}")
    if not check.expect(port in netlist["ports"] and port in netlist["nets"], f"{port} is a port with loads"):
        return set()
    instances = netlist["instances"]
    sinks, gates, others, unknown = [], [], [], set()
    seen = set()
    queue = [(port, 0, ())]

    # Walk the tree from the port to the clock pins
    while queue:
        net, inversions, path = queue.pop()
        if net in seen:
            check.expect(False, f"{port} reaches net {net} twice")
            continue
        seen.add(net)
        for name, pin in netlist["nets"][net]:
            cell_name, pins = instances[name]
            cell = library.get(cell_name)
            if cell is None:
                unknown.add(cell_name)
                continue
            if pin in cell["outputs"]:
                continue
            if cell["kind"] in ("buffer", "inverter", "gate") and pin == cell["input"]:
                if cell["kind"] == "gate":
                    gates.append((f"{name}/{pin}", inversions))
                output = pins.get(cell["output"])
                if output in netlist["nets"]:
                    queue.append((output, inversions + (cell["kind"] == "inverter"), path + (name,)))
            elif pin in cell["clocks"]:
                sinks.append((f"{name}/{pin}", inversions, path))
            else:
                others.append(f"{name}/{pin}")
    check.expect(not unknown, f"{port}: every cell on the tree is in the Liberty files", sorted(unknown))
    if not check.expect(sinks, f"{port}: the tree reaches clock pins"):
        return set()

    # Report what the clock pins see
    pin_names = Counter(pin.split("/")[-1] for pin, _, _ in sinks)
    print(f"  info  {len(sinks)} clock pins ({distribution(pin_names.elements())}), {len(gates)} clock gates")
    print(f"  info  inverters at the clock pins  {distribution(inversions for _, inversions, _ in sinks)}")
    print(f"  info  stages at the clock pins     {distribution(len(path) for _, _, path in sinks)}")
    stages = {}
    for _, _, path in sinks:
        for stage, name in enumerate(path, 1):
            stages.setdefault(stage, set()).add(name)
    for stage, names in sorted(stages.items()):
        kinds = Counter(short(instances[name][0]) for name in names)
        print(f"  info  stage {stage:2d}  " + ", ".join(f"{kind} x{count}" for kind, count in sorted(kinds.items())))
    if gates:
        print(f"  info  inverters at the gate clock pins  {distribution(inversions for _, inversions in gates)}")
    if others:
        print(f"  info  {len(others)} other loads, first {others[0]}")

    # Check parity and stage count
    odd = [f"{pin} sees {inversions} inverters" for pin, inversions, _ in sinks if inversions % 2]
    check.expect(not odd, f"{port}: every clock pin sees an even number of inverters", odd)
    odd = [f"{pin} sees {inversions} inverters" for pin, inversions in gates if inversions % 2]
    check.expect(not odd, f"{port}: every gate clock pin sees an even number of inverters", odd)
    common = Counter(len(path) for _, _, path in sinks).most_common(1)[0][0]
    uneven = [f"{pin} sees {len(path)} stages" for pin, _, path in sinks if len(path) != common]
    check.expect(not uneven, f"{port}: every clock pin sees {common} stages", uneven)
    return {pin for pin, _, _ in sinks} | {pin for pin, _ in gates}


def drivers(netlist, library):
    driven = {}
    for name, (cell_name, pins) in netlist["instances"].items():
        outputs = library.get(cell_name, {}).get("outputs", ())
        for pin in outputs:
            if pin in pins:
                driven[pins[pin]] = name
    return driven


def check_tree(root, netlist, library, driven, check):
    instances = netlist["instances"]
    prefix = TREE_ROOT.match(root).group(1)
    root_cell = library.get(instances[root][0], {})
    source = instances[root][1].get(root_cell.get("input"))
    if not check.expect(source in netlist["nets"], f"{root}: input is connected"):
        return set()

    # Walk back through the trunk to the tree's source
    trunk = 0
    while re.fullmatch(rf"{prefix}_trunk_\d+", driven.get(source, "")):
        cell_name, pins = instances[driven[source]]
        source = pins.get(library[cell_name]["input"])
        trunk += 1
    origin = driven.get(source, "the pin" if source in netlist["ports"] else "nothing")
    print(f"Tracing the tree of {root} from {source}, driven by {origin} (trunk buffers: {trunk})")
    if prefix in SCAN_PORTS:
        check.expect(source == prefix, f"{root}: the tree starts at pin {prefix}")

    # Reject a repair cell ahead of the trunk
    origin_kind = library.get(instances[origin][0], {}).get("kind") if origin in instances else None
    check.expect(origin_kind not in ("buffer", "inverter"),
                 f"{root}: the tree's source {source} is not driven by a buffer or inverter",
                 [f"{origin} ({short(instances[origin][0])})"] if origin in instances else [])

    # Walk forward through buffers to the loads
    loads, seen, foreign = [], set(), []
    own_cell = re.compile(rf"{prefix}_(leaf|level\d+|root|trunk)_\d+")
    queue = [(source, 0)]
    while queue:
        net, depth = queue.pop()
        if net in seen:
            check.expect(False, f"{root}: tree reaches net {net} twice")
            continue
        seen.add(net)
        for name, pin in netlist["nets"][net]:
            cell_name, pins = instances[name]
            cell = library.get(cell_name)
            if cell is None:
                check.expect(False, f"{root}: cell {cell_name} of {name} is in the Liberty files")
            elif pin in cell["outputs"]:
                continue
            elif cell["kind"] == "buffer" and pins.get(cell["output"]) in netlist["nets"]:
                queue.append((pins[cell["output"]], depth + 1))
                if not own_cell.fullmatch(name):
                    foreign.append(f"{name} ({short(cell_name)}) on {net}")
            else:
                loads.append((f"{name}/{pin}", depth))
    check.expect(not foreign, f"{root}: every buffer of the tree is a {prefix} tree cell", sorted(foreign))
    if not check.expect(loads, f"{root}: the tree has loads"):
        return seen
    print(f"  info  {len(loads)} loads ({distribution(pin.split('/')[-1] for pin, _ in loads)})")
    print(f"  info  buffers at the loads  {distribution(depth for _, depth in loads)}")
    common = Counter(depth for _, depth in loads).most_common(1)[0][0]
    uneven = [f"{pin} sees {depth} buffers" for pin, depth in loads if depth != common]
    check.expect(not uneven, f"{root}: every load sees {common} buffers", uneven)
    return seen


def read_def(path, check):
    places = {}
    units = None
    statement = []
    inside = False
    declared = parsed = 0
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if not statement or statement[-1] != ";":
                continue
            parsed += 1
            name = statement[1] if statement[0] == "-" and len(statement) > 2 else None
            if name is None:
                check.expect(False, f"{path}: component statement parsed", [" ".join(statement)])
            elif HTREE_NODE.match(name):
                places[name] = None
                for index, word in enumerate(statement[:-4]):
                    if word in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
                        places[name] = (float(statement[index + 2]), float(statement[index + 3]))
            statement = []
    check.expect(units is not None, f"{path}: the DEF gives its distance units")
    check.expect(inside and parsed == declared, f"{path}: {parsed} of {declared} components read")
    if units is None:
        return {}
    return {name: place and (place[0] / units, place[1] / units) for name, place in places.items()}


def check_htree(netlist, library, places, check):
    print("Measuring the core_clk H-tree")
    instances = netlist["instances"]
    nodes = {name: int(HTREE_NODE.match(name).group(1)) for name in instances if HTREE_NODE.match(name)}
    levels = sorted(set(nodes.values()))
    counts = Counter(nodes.values())
    print("  info  cells by level  " + ", ".join(f"{level}: {counts[level]}" for level in levels))
    check.expect(levels and levels == list(range(levels[-1] + 1)),
                 f"H-tree levels run from 0 without a gap ({', '.join(map(str, levels)) or 'none'})")
    check.expect(levels and levels[-1] == HTREE_LAST, f"H-tree has its last level at {HTREE_LAST}")
    unplaced = sorted(name for name in nodes if not places.get(name))
    check.expect(not unplaced, "every H-tree cell is placed in the DEF", unplaced)
    masters = Counter(short(instances[name][0]) for name in nodes)
    check.expect(len(masters) == 1, f"every H-tree cell is one master ({distribution(masters.elements())})")

    # Collect the H-tree loads of each node
    distances = {}
    crowded, strays = [], []
    for name, level in sorted(nodes.items(), key=lambda item: (item[1], item[0])):
        if level >= HTREE_LAST:
            continue
        cell_name, pins = instances[name]
        cell = library.get(cell_name, {})
        output = pins.get(cell.get("output"))
        if cell.get("kind") not in ("buffer", "inverter") or output not in netlist["nets"]:
            check.expect(False, f"{name}: {short(cell_name)} is an inverter or buffer with a connected output")
            continue
        children = sorted({load for load, _ in netlist["nets"][output] if load in nodes and load != name})
        if len(children) > 2:
            crowded.append(f"{name} drives {', '.join(children)}")
        for child in children:
            if nodes[child] != level + 1:
                strays.append(f"{name} drives {child}")
            elif places.get(name) and places.get(child):
                # Measure from cell origin to cell origin, which for cells of one
                # master is the distance between their centres whatever the flip.
                (x0, y0), (x1, y1) = places[name], places[child]
                distances.setdefault(level, []).append((abs(x1 - x0) + abs(y1 - y0), name, child))
    check.expect(not crowded, "no H-tree node drives more than two H-tree cells", crowded)
    check.expect(not strays, "every H-tree node drives cells of the next level only", strays)

    # Compare the wires of each level
    print("  info  level  count  shortest  longest  spread (um)")
    for level in sorted(distances):
        values = sorted(distances[level])
        spread = values[-1][0] - values[0][0]
        print(f"  info  {level:5d}  {len(values):5d}  {values[0][0]:8.1f}  {values[-1][0]:7.1f}  {spread:6.1f}")
    for level in range(HTREE_LAST):
        values = sorted(distances.get(level, []))
        if not check.expect(values, f"H-tree level {level} has loads at level {level + 1}"):
            continue
        spread = values[-1][0] - values[0][0]
        middle = values[len(values) // 2][0]
        outliers = sorted(values, key=lambda value: -abs(value[0] - middle))
        check.expect(spread <= HTREE_SPREAD,
                     f"H-tree level {level}: spread of {spread:.1f} um in the node to load distances "
                     f"is within {HTREE_SPREAD:.0f} um",
                     [f"{parent} to {child}: {distance:.1f} um" for distance, parent, child in outliers])


def check_resets(netlist, library, check):
    print("Finding the reset and scan trees")
    roots = sorted(name for name in netlist["instances"] if TREE_ROOT.match(name))
    kinds = Counter(TREE_ROOT.match(name).group(1) for name in roots)
    print(f"  info  tree roots: {distribution(kinds.elements())}")
    check.expect(kinds["reset"] >= 1, "at least one reset tree")
    for port in SCAN_PORTS:
        check.expect(kinds[port] == 1, f"exactly one {port} tree")
    driven = drivers(netlist, library)
    tree_nets = set()
    for root in roots:
        tree_nets |= check_tree(root, netlist, library, driven, check)

    # Look for large reset nets outside the trees
    print("Counting reset and set pins on the other nets")
    large = []
    for net, loads in netlist["nets"].items():
        count = sum(pin in RESET_PINS for _, pin in loads)
        if count > RESET_FANOUT and net not in tree_nets:
            large.append(f"{net} drives {count} reset and set pins")
    check.expect(not large, f"no net outside the trees drives more than {RESET_FANOUT} reset and set pins", large)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--def", dest="def_file")
    args = parser.parse_args()
    check = Check()

    # Read the cell views and the netlist
    library = {}
    try:
        print(f"Reading {', '.join(args.lib)}", flush=True)
        library = read_liberty(args.lib)
        print(f"Reading {args.netlist}", flush=True)
        netlist = read_netlist(args.netlist)
        places = None
        if args.def_file:
            print(f"Reading {args.def_file}", flush=True)
            places = read_def(args.def_file, check)
    except OSError as error:
        check.expect(False, f"cannot read {error.filename}")
        netlist = None
    if netlist:
        kinds = Counter(cell["kind"] for cell in library.values())
        print(f"  info  {len(library)} cells: {distribution(kinds.elements())}")
        print(f"  info  {len(netlist['instances'])} instances, {len(netlist['nets'])} nets")
        check.expect(netlist["modules"] == 1, "the netlist holds exactly one module")
        missing = sorted({cell for cell, _ in netlist["instances"].values()} - set(library))
        if missing:
            print(f"  info  cells without a Liberty view: {', '.join(short(cell) for cell in missing)}")

        reached = set()
        for port in CLOCKS:
            reached |= check_clock(port, netlist, library, check)

        # Look for clock pins that neither clock reaches
        print("Counting the clock pins outside the trees")
        stray = []
        for name, (cell_name, pins) in netlist["instances"].items():
            for pin in library.get(cell_name, {}).get("clocks", ()):
                if pin in pins and f"{name}/{pin}" not in reached:
                    stray.append(f"{name}/{pin} on {pins[pin]}")
        check.expect(not stray, f"every connected clock pin is on the {' or '.join(CLOCKS)} tree", stray)
        if places is not None:
            check_htree(netlist, library, places, check)
        else:
            print("  info  no DEF given, the H-tree is not measured")
        check_resets(netlist, library, check)

    print(f"Tree check: {check.failures} failure(s)")
    print("TREE CHECK " + ("PASS" if check.failures == 0 else "FAIL"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
