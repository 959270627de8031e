#!/usr/bin/env python3
"""Put the remapped logic of a metal-only change onto the spare cells and write the edits."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_cones import read_def_places  # noqa: E402
from eco_netlist import Netlist, Simulator, random_sources, read_liberty  # noqa: E402


REACH_PER_DRIVE = 140000
BUFFER_FROM = 300000


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the released layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the released layout")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--plan", required=True, help="plan written by eco_cones.py")
    parser.add_argument("--mapped", required=True, help="the patch remapped onto the spare masters")
    parser.add_argument("--change", required=True, help="the change's settings (TOML)")
    parser.add_argument("--edits", required=True, help="edit list for the layout session")
    parser.add_argument("--record", required=True, help="what was used and changed (JSON)")
    parser.add_argument("--exclude", help="file of spare cells that the router found shut in, one a line")
    arguments = parser.parse_args()
    settings = tomllib.loads(Path(arguments.change).read_text())
    plan = json.loads(Path(arguments.plan).read_text())

    # Read the base and the remapped patch
    cells = read_liberty(arguments.lib)
    base = Netlist(arguments.base, cells)
    patch = Netlist(arguments.mapped, cells)
    places = read_def_places(arguments.def_file)
    target = plan["target"]

    # Collect the spare cells by group
    # A spare is free while no output pin of it is on a net.
    spare = re.compile(settings.get("spare_cells", r"^spare_"))
    excluded = set(Path(arguments.exclude).read_text().split()) if arguments.exclude else set()
    if excluded:
        print(f"spares: leaving out {len(excluded)} spare cells with a pin that the router can't reach: {sorted(excluded)}")
    groups = {}
    for name, (master, pins) in base.instances.items():
        if not spare.search(name) or name in excluded or master not in cells or not cells[master].outputs:
            continue
        if any(pins.get(pin) is not None for pin in cells[master].outputs):
            continue
        group = re.sub(r"_[a-z0-9]+_\d+$", "", name)
        groups.setdefault(group, []).append((name, master))
    print(f"spares: {sum(len(members) for members in groups.values())} free spare cells in {len(groups)} groups", flush=True)

    # Check the clock of each spare flop against the clock of the added registers
    sources = random_sources(256, 2, settings.get("constants", {}))
    base_sim = Simulator(base, 256, sources, settings.get("constants", {}))
    flop_master = settings["spare_flop"]

    def free_flops(clock):
        return [(name, group) for group, members in groups.items() for name, master in members
                if master == flop_master and base.instances[name][1].get("CLK") is not None
                and base_sim.value(base.instances[name][1]["CLK"]) == base_sim.value(clock)]

    def place_of_net(net):
        """Places of the pins of a base net."""
        pins = base.loads.get(net, []) + ([base.driver[net]] if net in base.driver else [])
        return [places[instance] for instance, _ in pins if instance in places]

    # Collect the pins of each net of the patch
    # Fixed pins are the drivers of the cut nets and the changed registers.
    # Cells of the patch and added registers move with their spare.
    net_pins = {}
    for name, (master, pins) in patch.instances.items():
        for pin, net in pins.items():
            if net is not None:
                net_pins.setdefault(net, []).append(("cell", name))
    fixed = {}
    added_flops = {}
    for port, cut in plan["cuts"].items():
        if "added" in cut:
            net_pins.setdefault(port, []).append(("flop", cut["added"]))
        else:
            driver = base.driver.get(cut["base"])
            if driver and driver[0] in places:
                fixed.setdefault(port, []).append(places[driver[0]])
    for name, root in plan["roots"].items():
        if root["added"]:
            net_pins.setdefault(root["port"], []).append(("flop", name))
            added_flops[name] = None
        elif root["base_instance"] in places:
            fixed.setdefault(root["port"], []).append(places[root["base_instance"]])

    # Weigh the nets of the patch
    # The measure of a placement is the half perimeter of each net's pins,
    # weighted by the inverse drive strength of its driver, so that a long net
    # falls to a strong driver rather than to a spare gate. A net longer than
    # its driver's reach, REACH_PER_DRIVE for each unit of drive strength,
    # pays ten times for the excess, since a spare gate of strength 2 missed
    # the slew limit at ss on 500 um.
    def drive(master):
        found = re.search(r"_(\d+)$", master)
        return max(1, int(found.group(1))) if found else 1

    strengths = {}
    for port, cut in plan["cuts"].items():
        if "added" in cut:
            strengths[port] = drive(flop_master)
        else:
            driver = base.driver.get(cut["base"])
            strengths[port] = drive(base.instances[driver[0]][0]) if driver and driver[0] != "port" else 4
            fixed[port] = place_of_net(cut["base"])
    for name, (master, pins) in patch.instances.items():
        for pin, net in pins.items():
            if net is not None and pin in cells[master].outputs:
                strengths[net] = drive(master)
    weight = {net: 1.0 / strength for net, strength in strengths.items()}
    cell_nets = {name: [net for net in pins.values() if net is not None] for name, (master, pins) in patch.instances.items()}
    flop_nets = {name: [net for net, items in net_pins.items() if ("flop", name) in items] for name in added_flops}
    item_nets = {("cell", name): cell_nets[name] for name in patch.instances}
    item_nets.update({("flop", name): flop_nets[name] for name in added_flops})
    position = {}

    def net_cost(net):
        points = fixed.get(net, []) + [position[item] for item in net_pins.get(net, [])]
        if len(points) < 2:
            return 0.0
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        excess = max(0.0, length - REACH_PER_DRIVE * strengths.get(net, 1))
        return weight.get(net, 1.0) * length + 10.0 * excess

    def local_cost(item):
        return sum(net_cost(net) for net in item_nets[item])

    def pair_cost(item, other):
        return local_cost(item) + (local_cost(other) if other is not None else 0.0)

    def choices_of(item):
        if item[0] == "flop":
            return free_flops(plan["added_pins"][item[1]]["CLK"]["base"][0])
        master = patch.instances[item[1]][0]
        return [(spare_name, group) for group, members in groups.items() for spare_name, spare_master in members
                if spare_master == master]

    def nearest(point, choices):
        return min(choices, key=lambda choice: abs(places[choice[0]][0] - point[0]) + abs(places[choice[0]][1] - point[1]))

    def first_places(spread):
        """Nearest free spares, from the mean of the fixed pins or all from the target."""
        for name in patch.instances:
            points = [point for net in cell_nets[name] for point in fixed.get(net, [])] if spread else []
            position[("cell", name)] = (sum(x for x, _ in points) / len(points),
                                        sum(y for _, y in points) / len(points)) if points else tuple(target)
        for name in added_flops:
            position[("flop", name)] = tuple(target)
        assignment = {}
        for round_number in range(8):
            taken = set()
            assignment = {}
            for item in sorted(item_nets, key=lambda item: (item[0] != "flop", -len(item_nets[item]))):
                points = []
                for net in item_nets[item]:
                    points += fixed.get(net, [])
                    points += [position[other] for other in net_pins.get(net, []) if other != item]
                goal = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) \
                    if points and spread else position[item]
                choices = [choice for choice in choices_of(item) if choice[0] not in taken]
                if not choices:
                    print(f"spares: ERROR: no free spare is left for {item}", flush=True)
                    sys.exit(1)
                assignment[item] = nearest(goal, choices)
                taken.add(assignment[item][0])
            moved = sum(position[item] != tuple(places[choice[0]]) for item, choice in assignment.items())
            for item, choice in assignment.items():
                position[item] = tuple(places[choice[0]])
            if moved == 0:
                break
        return assignment

    def improve(assignment):
        """Moves and swaps of one cell at a time while the measure falls."""
        for pass_number in range(20):
            improved = False
            for item in sorted(assignment):
                owner = {choice[0]: other for other, choice in assignment.items()}
                best_delta, best_move = -1.0, None
                for choice in choices_of(item):
                    other = owner.get(choice[0])
                    if other == item:
                        continue
                    old_cost = pair_cost(item, other)
                    saved = (position[item], position.get(other))
                    position[item] = tuple(places[choice[0]])
                    if other is not None:
                        position[other] = saved[0]
                    delta = pair_cost(item, other) - old_cost
                    position[item] = saved[0]
                    if other is not None:
                        position[other] = saved[1]
                    if delta < best_delta:
                        best_delta, best_move = delta, (choice, other)
                if best_move is not None:
                    choice, other = best_move
                    if other is not None:
                        assignment[other] = assignment[item]
                        position[other] = position[item]
                    assignment[item] = choice
                    position[item] = tuple(places[choice[0]])
                    improved = True
            if not improved:
                break
        return sum(net_cost(net) for net in weight)

    # Place the patch on the spares from two starts and keep the better
    best = None
    for spread in (True, False):
        assignment = first_places(spread)
        measure = improve(assignment)
        print(f"spares: start {'at the fixed pins' if spread else 'at the target'}: weighted wire "
              f"{measure / 1000:.0f} um", flush=True)
        if best is None or measure < best[0]:
            best = (measure, dict(assignment))
    assignment = best[1]
    for item, choice in assignment.items():
        position[item] = tuple(places[choice[0]])

    # Buffer the patch's own nets that run beyond their driver's reach
    # A free spare buffer nearest the middle between the driver and its loads
    # takes the loads, and the driver keeps only the wire to the buffer.
    # Nets under BUFFER_FROM are left alone, since a far buffer would lengthen
    # the wire more than it shortens the driver's load.
    buffer_master = settings["spare_buffer"]
    flop_output = {name: None for name in added_flops}
    drivers = {}
    for name, (master, pins) in patch.instances.items():
        for pin, net in pins.items():
            if net is not None and pin in cells[master].outputs:
                drivers[net] = ("cell", name, pin)
    for port, cut in plan["cuts"].items():
        if "added" in cut:
            drivers[port] = ("flop", cut["added"], "Q")
    taken = {choice[0] for choice in assignment.values()}
    buffered = 0
    for net in sorted(drivers):
        driver = drivers[net]
        item = driver[:2]
        loads = [position[other] for other in net_pins.get(net, []) if other != item]
        loads += [point for root in plan["roots"].values() if root["port"] == net and not root["added"]
                  for point in fixed.get(net, [])]
        if not loads:
            continue
        points = loads + [position[item]]
        length = max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) - min(y for _, y in points)
        reach = max(REACH_PER_DRIVE * strengths.get(net, 1), BUFFER_FROM)
        if length <= reach:
            continue
        middle = ((position[item][0] + sum(x for x, _ in loads) / len(loads)) / 2,
                  (position[item][1] + sum(y for _, y in loads) / len(loads)) / 2)
        choices = [(spare_name, group) for group, members in groups.items() for spare_name, spare_master in members
                   if spare_master == buffer_master and spare_name not in taken]
        if not choices:
            print(f"spares: ERROR: no free spare buffer is left for net {net}", flush=True)
            sys.exit(1)
        choice = nearest(middle, choices)
        taken.add(choice[0])
        buffered += 1
        name = f"buffer_{buffered}"
        driven = f"{net}_driven"
        patch.instances[name] = (buffer_master, {"A": driven, "X": net})
        if driver[0] == "cell":
            patch.instances[driver[1]][1][driver[2]] = driven
        else:
            flop_output[driver[1]] = driven
        assignment[("cell", name)] = choice
        position[("cell", name)] = tuple(places[choice[0]])
        print(f"spares: net {net} spans {length / 1000:.0f} um, beyond the {reach / 1000:.0f} um reach of its "
              f"driver, so {choice[0]} drives its loads", flush=True)

    edits = []
    record = {"cells": [], "nets": {}, "registers": {}, "excluded": sorted(excluded)}
    new_nets = set()
    rerouted = set()
    extended = set()

    def new_net(name):
        if name not in new_nets:
            new_nets.add(name)
            edits.append(f"create_net {tcl_word(name)}")
        rerouted.add(name)
        return name

    # Name the nets of the patch
    # Inputs are nets of the base, or the output of an added register; outputs
    # drive the data pins of the changed registers.
    net_of = {}
    for name, root in sorted(plan["roots"].items()):
        label = re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")
        net_of[root["port"]] = new_net(f"eco_{label}_next")
        if root["added"]:
            flop, group = assignment[("flop", name)]
            added_flops[name] = flop
            record["registers"][name] = {"spare": flop, "group": group}
            print(f"spares: register {name} on {flop}", flush=True)
    for port, cut in plan["cuts"].items():
        if "added" in cut:
            if flop_output[cut["added"]] is None:
                net_of[port] = new_net(cut["added"])
            else:
                net_of[flop_output[cut["added"]]] = new_net(cut["added"])
        else:
            net_of[port] = cut["base"]
            extended.add(cut["base"])

    # Rewire the spares that the patch takes
    for name, (master, pins) in sorted(patch.instances.items()):
        spare_name, group = assignment[("cell", name)]
        record["cells"].append({"cell": name, "master": master, "spare": spare_name, "group": group})
        spare_pins = base.instances[spare_name][1]
        for pin, net in pins.items():
            if net is None:
                continue
            if net not in net_of:
                net_of[net] = new_net(f"eco_{spare_name}_{pin}")
            if spare_pins.get(pin) is not None:
                rerouted.add(spare_pins[pin])
            edits.append(f"connect {tcl_word(spare_name)} {pin} {tcl_word(net_of[net])}")
        print(f"spares: {name} ({master}) on {spare_name}", flush=True)

    # Rewire the changed registers and the added ones
    # An added register takes the equal reset net nearest its spare flop.
    for name, root in sorted(plan["roots"].items()):
        net = net_of[root["port"]]
        if root["added"]:
            flop = added_flops[name]
            spare_pins = base.instances[flop][1]
            edits.append(f"connect {tcl_word(flop)} D {tcl_word(net)}")
            here = places[flop]
            reset = min(plan["added_pins"][name]["RESET_B"]["base"],
                        key=lambda candidate: min(abs(x - here[0]) + abs(y - here[1]) for x, y in place_of_net(candidate)))
            record["registers"][name]["reset"] = reset
            edits.append(f"connect {tcl_word(flop)} RESET_B {tcl_word(reset)}")
            extended.add(reset)
            rerouted.update([spare_pins["D"], spare_pins["RESET_B"]])
            edits.append(f"connect {tcl_word(flop)} Q {tcl_word(new_net(name))}")
        else:
            instance = root["base_instance"]
            old = base.instances[instance][1]["D"]
            edits.append(f"connect {tcl_word(instance)} D {tcl_word(net)}")
            rerouted.add(old)
            if not root["keeps_old_data"]:
                record["nets"].setdefault("released", []).append(old)

    # Lift dont_touch only where the change rewires
    used = [entry["spare"] for entry in record["cells"]] + list(added_flops.values())
    edits.insert(0, "lift_dont_touch " + " ".join(tcl_word(name) for name in sorted(used)))
    if record["nets"].get("released"):
        edits.append("release_unloaded " + " ".join(tcl_word(net) for net in sorted(record["nets"]["released"])))
    # Route again whole the nets that lose a pin, and extend those that only gain one
    # A net that only gains pins keeps its wiring, so that its layers and its
    # other loads stay as they were, and the router adds the new branches.
    extended -= rerouted
    edits.append("reroute " + " ".join(tcl_word(net) for net in sorted(rerouted)))
    edits.append("extend " + " ".join(tcl_word(net) for net in sorted(extended)))
    Path(arguments.edits).write_text("\n".join(edits) + "\n")

    # List the ends of the change's own paths for its timing report
    ends = [f"endpoint {root['base_instance']}/D" for root in plan["roots"].values() if not root["added"]]
    ends += [f"endpoint {flop}/D" for flop in added_flops.values()]
    ends += [f"startpoint {flop}" for flop in added_flops.values()]
    Path(arguments.edits).with_name("path_ends.txt").write_text("\n".join(ends) + "\n")
    record["nets"]["new"] = sorted(new_nets)
    record["nets"]["rerouted"] = sorted(rerouted)
    record["nets"]["extended"] = sorted(extended)
    Path(arguments.record).write_text(json.dumps(record, indent=2) + "\n")
    print(f"spares: {len(used)} spare cells used, {len(new_nets)} new nets, {len(rerouted)} nets to route again, "
          f"{len(extended)} to extend", flush=True)


if __name__ == "__main__":
    main()
