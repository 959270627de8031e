#!/usr/bin/env python3
"""Cut the changed cones of a resynthesized netlist down to what the routed netlist lacks."""

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_netlist import Miter, Netlist, Simulator, random_sources, read_liberty, register_name  # noqa: E402
from eco_wires import split_sections  # noqa: E402

WIDTH = 4096
EXACT_LIMIT = 22
LOAD_COST = 10000
DRIVE_COST = 400000
CUT_REACH = 600000
HELD_COST = 1000000
TERM_CANDIDATES = 150
INVERTER_COST = 50000


def read_def_places(path):
    """Lower left corners of the components and places of the pins, in DEF units."""
    places = {}
    section = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("COMPONENTS") or line.startswith("PINS"):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+).*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
        elif section == "PINS":
            match = re.match(r"\s*- (\S+) \+ NET", line)
            if match:
                pin = match.group(1).replace("\\", "")
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[pin] = (int(match.group(1)), int(match.group(2)))
    return places


def held_nets(path, layers):
    """Nets whose wiring lies on a held layer, or on a via that reaches one."""
    if not layers:
        return set()
    _, _, entries, _ = split_sections(Path(path).read_text())
    found = set()
    for name, entry in entries.items():
        if "+ ROUTED" not in entry:
            continue
        routing = entry.split("+ ROUTED", 1)[1]
        statements = [statement.split() for statement in routing.split(" NEW ")]
        words = {word for statement in statements for word in statement}
        if any(statement and statement[0] in layers for statement in statements) or \
                any(layer.upper().replace("MET", "M") in word for layer in layers for word in words if "_PR" in word):
            found.add(name)
    return found


def truth_patterns(count):
    """The columns of a truth table of count variables, as integers of 2**count bits."""
    size = 1 << count
    patterns = []
    for index in range(count):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        span = 2 * block
        while span < size:
            pattern |= pattern << span
            span *= 2
        patterns.append(pattern)
    return patterns


class Support:
    """The sources that a net depends on, up to a limit."""

    def __init__(self, simulator):
        self.simulator = simulator

    def of(self, net, limit):
        found = set()
        seen = set()
        stack = [net]
        netlist = self.simulator.netlist
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            origin = self.simulator.source(current)
            if origin is not None:
                if origin[0] in ("port", "register", "block"):
                    if not (origin[0] == "port" and origin[1] in self.simulator.constants):
                        found.add(origin[:2])
                        if len(found) > limit:
                            return None
                continue
            instance, _ = netlist.driver[current]
            master, pins = netlist.instances[instance]
            for name in netlist.cells[master].inputs:
                if pins.get(name) is not None:
                    stack.append(pins[name])
        return found


def exact_equal(new_sim, new_net, base_sim, base_net, invert):
    """True or False by a truth table where the supports are small, else by SAT; None if undecided."""
    new_support = Support(new_sim).of(new_net, EXACT_LIMIT)
    base_support = Support(base_sim).of(base_net, EXACT_LIMIT)
    variables = sorted(new_support | base_support) if new_support is not None and base_support is not None else None
    if variables is None or len(variables) > EXACT_LIMIT:
        return Miter(new_sim, base_sim).equal(new_net, base_net, invert)
    width = 1 << len(variables)
    columns = dict(zip(variables, truth_patterns(len(variables))))

    def value(origin):
        if origin[0] == "constant":
            return (1 << width) - 1 if origin[1] == "1'b1" else 0
        if origin[0] == "port" and origin[1] in new_sim.constants:
            return (1 << width) - 1 if new_sim.constants[origin[1]] else 0
        column = columns.get(origin[:2], 0)
        return ~column if origin[0] == "register" and origin[2] else column

    first = Simulator(new_sim.netlist, width, value, new_sim.constants).value(new_net)
    second = Simulator(base_sim.netlist, width, value, base_sim.constants).value(base_net)
    if invert:
        second = ~second & ((1 << width) - 1)
    return first == second


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the released layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the released layout")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--change", required=True, help="the change's settings (TOML)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    settings = tomllib.loads(Path(arguments.change).read_text())
    constants = settings.get("constants", {})

    # Read both netlists
    print("eco: reading Liberty", flush=True)
    cells = read_liberty(arguments.lib)
    print(f"eco: reading {arguments.base}", flush=True)
    base = Netlist(arguments.base, cells)
    print(f"eco: reading {arguments.new}", flush=True)
    new = Netlist(arguments.new, cells)
    places = read_def_places(arguments.def_file)
    held = held_nets(arguments.def_file, settings.get("held_layers", []))

    # Simulate both on the same random sources
    sources = random_sources(WIDTH, 1, constants)
    base_sim = Simulator(base, WIDTH, sources, constants)
    new_sim = Simulator(new, WIDTH, sources, constants)

    def registers(netlist):
        found = {}
        for name, (master, _) in netlist.instances.items():
            if netlist.cells.get(master) is not None and netlist.cells[master].kind == "ff":
                found[register_name(name)] = name
        return found

    spare = re.compile(settings.get("spare_cells", r"^spare_"))
    base_registers = {name: instance for name, instance in registers(base).items() if not spare.search(instance)}
    new_registers = registers(new)
    print(f"eco: {len(base_registers)} registers in the base netlist, {len(new_registers)} in the new one", flush=True)

    # Compare every register, output, macro input and clock gate enable
    changed = []
    added = sorted(set(new_registers) - set(base_registers))
    removed = sorted(set(base_registers) - set(new_registers))
    for name, instance in sorted(new_registers.items()):
        if name in base_registers and new_sim.next_state(instance) != base_sim.next_state(base_registers[name]):
            changed.append(name)
    outputs = [port for port, direction in new.ports.items() if direction == "output" and port in base.ports]
    free = re.compile(settings.get("free_outputs", r"^$"))
    differing_outputs = [port for port in outputs if new_sim.value(port) != base_sim.value(port) and not free.search(port)]
    differing_pins = []
    for instance, (master, pins) in new.instances.items():
        cell = cells.get(master)
        if cell is None or cell.kind not in ("block", "gate") or instance not in base.instances:
            continue
        base_pins = base.instances[instance][1]
        for pin, net in pins.items():
            if net is None or pin in cell.outputs or pin.split("[")[0] in cell.outputs or pin not in base_pins:
                continue
            if cell.kind == "gate" and pin != "GATE":
                continue
            if new_sim.value(net) != base_sim.value(base_pins[pin]):
                differing_pins.append(f"{instance}/{pin}")
    print(f"eco: registers added {added}, removed {removed}, with another next state {changed}", flush=True)
    print(f"eco: outputs that differ {differing_outputs}, macro and gate pins that differ {differing_pins}", flush=True)
    expected = sorted(settings["registers"])
    unexpected = sorted(set(changed) - set(expected)) + sorted(set(added) - set(expected))
    if removed or differing_outputs or differing_pins or unexpected:
        print(f"eco: ERROR: the change's settings expect the registers {expected} to change, and nothing else", flush=True)
        sys.exit(1)

    # Prove that each named register changes
    # Random patterns rarely reach a register read, so each named register is
    # compared by SAT, with the scan enable held low.
    for name in expected:
        if name in added:
            continue
        if name not in base_registers or name not in new_registers:
            print(f"eco: ERROR: register {name} is missing from a netlist", flush=True)
            sys.exit(1)
        new_d = new.instances[new_registers[name]][1]["D"]
        base_d = base.instances[base_registers[name]][1]["D"]
        verdict = exact_equal(new_sim, new_d, base_sim, base_d, False)
        print(f"eco: {name}: next state equal to the base's: {verdict}", flush=True)
        if verdict is not False:
            print(f"eco: ERROR: register {name} is not shown to change", flush=True)
            sys.exit(1)
        if name not in changed:
            changed.append(name)
    if sorted(added + changed) != expected:
        print(f"eco: ERROR: registers {sorted(added + changed)} change, the settings name {expected}", flush=True)
        sys.exit(1)

    # Index the base nets by value
    print("eco: simulating the base netlist", flush=True)
    mask = (1 << WIDTH) - 1
    index = {}
    excluded = re.compile(settings.get("excluded_nets", r"^spare_"))
    for net in base.driver:
        if excluded.search(net):
            continue
        origin = base_sim.source(net)
        if origin is not None and origin[0] == "block" and base.cells[base.instances[origin[1]][0]].kind == "gate":
            continue
        index.setdefault(base_sim.value(net), []).append(net)

    # Take the target place as the centre of the changed registers of the base
    points = [places[base_registers[name]] for name in changed if base_registers[name] in places]
    target = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    print(f"eco: patch centred at ({target[0] / 1000:.1f}, {target[1] / 1000:.1f}) um", flush=True)

    def distance(net):
        driver = base.driver.get(net)
        place = places.get(driver[0] if driver and driver[0] != "port" else net)
        return math.inf if place is None else abs(place[0] - target[0]) + abs(place[1] - target[1])

    added_sources = set(added)

    # Prefer near nets with few loads and a strong driver, since each cut net
    # gets a new branch and may be routed again whole, nets of their own
    # polarity, which need no inverter, and nets with no wire on a held layer.
    # Logic nets on a held layer are not cut at all, and a register or port
    # value is taken from one only where no equal net keeps off those layers.
    def strength(net):
        driver = base.driver.get(net)
        if driver is None or driver[0] == "port":
            return 4
        found = re.search(r"_(\d+)$", base.instances[driver[0]][0])
        return max(1, int(found.group(1))) if found else 1

    def cost(net, invert):
        return (distance(net) + LOAD_COST * len(base.loads.get(net, [])) + DRIVE_COST / strength(net)
                + (INVERTER_COST if invert else 0) + (HELD_COST if net in held else 0))

    # Walk back from each changed register until a net of the base gives the value
    roots = {}
    for name in changed:
        roots[name] = new.instances[new_registers[name]][1]["D"]
    for name in added:
        master, pins = new.instances[new_registers[name]]
        if cells[master].next_state.strip("()") != "D":
            print(f"eco: ERROR: added register {name} is a {master}, not a plain D flop", flush=True)
            sys.exit(1)
        roots[name] = pins["D"]
    cuts = {}
    logic = []
    visited = set()
    queue = list(roots.values())

    # Keep the old next state where the new one is it joined with one term
    # Where the new next state of a changed register equals its old data net
    # or-ed or and-ed with one net of the new cone, the patch is that gate and
    # the cone of the term alone, and the old logic stays in use.
    combined = {}
    failed = []
    for name in changed + [name for name in changed]:
        if name in combined:
            continue
        root = roots[name]
        old = base.instances[base_registers[name]][1]["D"]
        root_value = new_sim.value(root)
        old_value = base_sim.value(old)
        terms = []
        seen = {root}
        frontier = [root]
        while frontier and len(terms) < TERM_CANDIDATES:
            following = []
            for net in frontier:
                if new_sim.source(net) is not None:
                    continue
                instance, _ = new.driver[net]
                master, pins = new.instances[instance]
                for pin in cells[master].inputs:
                    other = pins.get(pin)
                    if other is not None and other not in seen:
                        seen.add(other)
                        terms.append(other)
                        following.append(other)
            frontier = following
        found = None
        # The terms found for the other registers are tried first.
        terms = [join["term"] for join in combined.values()] + terms[:TERM_CANDIDATES]
        for term in terms:
            term_value = new_sim.value(term)
            for form in ("or", "and"):
                for invert in (False, True):
                    value = ~term_value & mask if invert else term_value
                    joined = (old_value | value) if form == "or" else (old_value & value)
                    if joined != root_value:
                        continue
                    if Miter(new_sim, base_sim).equal_combined(root, old, term, form, invert) is True:
                        found = (term, form, invert)
                        break
                if found:
                    break
            if found:
                break
        if found:
            term, form, invert = found
            combined[name] = {"old": old, "term": term, "form": form, "invert": invert}
            queue.remove(root)
            queue.append(term)
            print(f"eco: {name}: new next state = old data net {old} {form} {'not ' if invert else ''}{term}", flush=True)
        elif name not in failed:
            failed.append(name)
            print(f"eco: {name}: no single term joins the old data net yet", flush=True)
    for name in changed:
        if name not in combined:
            print(f"eco: {name}: the whole cone is cut", flush=True)
    while queue:
        net = queue.pop(0)
        if net in visited:
            continue
        visited.add(net)
        origin = new_sim.source(net)
        if origin is not None and origin[0] == "register" and origin[1] in added_sources:
            cuts[net] = {"added": origin[1], "invert": bool(origin[2])}
            continue
        value = new_sim.value(net)
        match = None
        if net not in roots.values():
            candidates = [(net_name, False) for net_name in index.get(value, [])]
            candidates += [(net_name, True) for net_name in index.get(~value & mask, [])]
            candidates.sort(key=lambda item: cost(item[0], item[1]))
            # Logic whose every equal lies far off is taken into the patch,
            # since a spare gate on a far net adds a long branch to its driver.
            # A register or port value has to be taken where it is.
            if origin is None:
                candidates = [item for item in candidates if distance(item[0]) <= CUT_REACH and item[0] not in held]
            for candidate, invert in candidates[:40]:
                verdict = exact_equal(new_sim, net, base_sim, candidate, invert)
                if verdict is True:
                    match = (candidate, invert)
                    break
        if match:
            cuts[net] = {"base": match[0], "invert": match[1]}
            continue
        if origin is not None:
            print(f"eco: ERROR: source {origin} of the new netlist has no equal in the base", flush=True)
            sys.exit(1)
        instance, pin = new.driver[net]
        master, pins = new.instances[instance]
        logic.append(instance)
        for input_pin in cells[master].inputs:
            if pins.get(input_pin) is not None:
                queue.append(pins[input_pin])

    # Clocks and resets of the added registers
    added_pins = {}
    for name in added:
        master, pins = new.instances[new_registers[name]]
        for pin in cells[master].inputs:
            if pin == "D":
                continue
            net = pins[pin]
            value = new_sim.value(net)
            candidates = sorted(index.get(value, []), key=lambda item: (distance(item), len(base.loads.get(item, []))))
            chosen = [candidate for candidate in candidates[:400] if len(base.loads.get(candidate, [])) < 60
                      and exact_equal(new_sim, net, base_sim, candidate, False)]
            if not chosen:
                print(f"eco: ERROR: no net of the base equals {net} at {name}/{pin}", flush=True)
                sys.exit(1)
            added_pins.setdefault(name, {})[pin] = {"new": net, "base": chosen}
            print(f"eco: {name}/{pin}: new net {net}, {len(chosen)} equal nets in the base", flush=True)

    # Write the patch as plain logic for remapping onto the spare cells
    names = {}

    def port_name(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    lines = ["// Logic of the metal-only change, cut from the resynthesized netlist (written by scripts/eco_cones.py)",
             "module eco_patch ("]
    ports = []
    inputs = {}
    for name, join in sorted(combined.items()):
        cuts[f"old data of {name}"] = {"base": join["old"], "invert": False}
    for net, cut in sorted(cuts.items()):
        inputs[net] = f"{port_name(net)}_inverted" if cut["invert"] else port_name(net)
        ports.append(f"  input {inputs[net]}")
    for name, net in sorted(roots.items()):
        ports.append(f"  output {port_name(net)}")
    lines.append(",\n".join(ports))
    lines.append(");")
    internal = set()
    for instance in logic:
        master, pins = new.instances[instance]
        for pin, function in cells[master].outputs.items():
            if pins.get(pin) is not None and pins[pin] not in roots.values():
                internal.add(pins[pin])
    for net in sorted(internal):
        lines.append(f"  wire {port_name(net)};")
    for net, cut in sorted(cuts.items()):
        if cut["invert"]:
            lines.append(f"  wire {port_name(net)};")
            lines.append(f"  assign {port_name(net)} = ~{inputs[net]};")
    for instance in logic:
        master, pins = new.instances[instance]
        for pin, function in cells[master].outputs.items():
            if pins.get(pin) is None:
                continue
            expression = function
            for input_pin in sorted(cells[master].inputs, key=len, reverse=True):
                net = pins.get(input_pin)
                operand = port_name(net) if net is not None else "1'b0"
                expression = re.sub(rf"\b{input_pin}\b", operand, expression)
            expression = expression.replace("!", "~").replace("+", "|").replace("*", "&")
            lines.append(f"  assign {port_name(pins[pin])} = {expression};")
    for name, join in sorted(combined.items()):
        operator = "|" if join["form"] == "or" else "&"
        term = f"~{port_name(join['term'])}" if join["invert"] else port_name(join["term"])
        lines.append(f"  assign {port_name(roots[name])} = {inputs[f'old data of {name}']} {operator} {term};")
    lines.append("endmodule")
    (out / "eco_patch.v").write_text("\n".join(lines) + "\n")

    # List every cell but the spare masters for the remapping
    allowed = set(settings["spare_masters"])
    barred = sorted(name for name, cell in cells.items() if cell.kind == "logic" and name not in allowed)
    (out / "dont_use.txt").write_text("\n".join(barred) + "\n")

    plan = {
        "target": target,
        "roots": {name: {"port": port_name(net), "new_net": net,
                         "base_instance": base_registers.get(name), "added": name in added,
                         "keeps_old_data": name in combined}
                  for name, net in roots.items()},
        "cuts": {inputs[net]: cut for net, cut in cuts.items()},
        "added_pins": added_pins,
        "logic": logic,
    }
    (out / "eco_plan.json").write_text(json.dumps(plan, indent=2) + "\n")
    print(f"eco: {len(logic)} cells of the new netlist in the patch, {len(cuts)} cut nets", flush=True)
    for port, cut in sorted(plan["cuts"].items()):
        print(f"eco:   {port} <- {cut}", flush=True)


if __name__ == "__main__":
    main()
