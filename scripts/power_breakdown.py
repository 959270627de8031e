#!/usr/bin/env python3
"""Power breakdown of the routed grooming switch."""

import argparse
import csv
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from added_cells import REPEATER, read_lef, read_liberty  # noqa: E402

CORE_FREQUENCY = 77.76e6
TOLERANCE = 0.01
QUIET_TOGGLES = 0.1
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|decap|fill|diode)_\d+$")
TIE = re.compile(r"sky130_fd_sc_hd__conb_\d+$")
MUX = re.compile(r"sky130_fd_sc_hd__mux2i?_\d+$")
ENABLE_FLOP = re.compile(r"sky130_fd_sc_hd__s?edf")
SKEW_BINS = [-0.2, -0.1, 0.0, 0.1, 0.2, 0.3, 0.4]
GROUPS = ["clock network", "registers", "combinational", "macros", "spare and tie cells",
          "fill, tap and diode cells"]
SIGNOFF_GROUPS = {
    "clock": "clock_power_mw",
    "sequential": "sequential_power_mw",
    "combinational": "combinational_power_mw",
    "macro": "macro_power_mw",
}

UNITS = [
    ("ingress", ["u_ingress."]),
    ("ring buffer", ["u_ring_buffer."]),
    ("address generator", ["u_address_generator."]),
    ("STS map", ["u_sts_map."]),
    ("VT map", ["u_vt_map."]),
    ("read scheduler", ["u_read_scheduler."]),
    ("crossbar", ["u_byte_crossbar."]),
    ("reorder buffers", ["g_port["]),
    ("APB interface and bridge", ["u_apb_interface.", "u_config_bridge."]),
    ("time base", ["u_time_base."]),
    ("egress registers", ["egr_"]),
    ("reset synchronizers", ["u_core_reset.", "u_apb_reset."]),
    ("clock tree", []),
    ("reset tree", ["reset_"]),
    ("scan trees", ["scan_en_", "scan_mode_"]),
]
UNIT_NAMES = [name for name, _ in UNITS]
UNIT_BIT = {name: 1 << index for index, name in enumerate(UNIT_NAMES)}
COARSE_BIT = 1 << len(UNIT_NAMES)
COARSE_REGISTER = re.compile(r"u_ring_buffer\.g_bank\[\d+\]\.u_bank\.coarse_")
PORT_UNITS = [
    ("ing_", "ingress"), ("egr_", "egress registers"), ("apb_clk", "clock tree"), ("core_clk", "clock tree"),
    ("apb_rst_n", "reset synchronizers"), ("core_rst_n", "reset synchronizers"), ("apb_", "APB interface and bridge"),
    ("scan_", "scan trees"),
]
UNATTRIBUTED = "unattributed"

STAGE_CAUSES = [
    (re.compile(r"rebuffer\d+$"), {"place": "setup (timing-driven placement)", "route": "setup (repair)"}),
    (re.compile(r"remap\d+$"), {"route": "setup (logic rebuilt)"}),
    (re.compile(r"load_slew\d+$"), "slew"),
    (re.compile(r"max_cap\d+$"), "capacitance"),
    (re.compile(r"(fanout|split)\d+$"), "fanout"),
    (re.compile(r"hold\d+$"), "hold"),
    (re.compile(r"(input|output)\d+$"), "ports"),
    (re.compile(r"(antbuf|antload)\d+$|ANTENNA_\d+$"), "antenna"),
    (re.compile(r"(reset|scan_en|scan_mode)_(leaf|level\d+|root|trunk)_\d+$"), "reset and scan trees"),
    (re.compile(r"scan_out_gate_\d+$"), "scan chain"),
    (re.compile(r"spare_"), "spare"),
]


def fail(message):
    print(f"power_breakdown: FAIL {message}")
    sys.exit(1)


def progress(message):
    print(f"power_breakdown: {message}", flush=True)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def plain(name):
    return name.replace("\\", "")


def mw(watts):
    return watts * 1e3


# Readers

def read_instances(path):
    power = {}
    with open(need(path)) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                fail(f"{path}:{number}: expected 6 columns, got {len(row)}")
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                fail(f"{path}:{number}: power is not a number")
            power[row[0]] = (row[1], *values)
    return power


def read_groups(path):
    clock, sequential, clocks = set(), set(), {}
    for number, line in enumerate(open(need(path)), 1):
        words = line.split(" ", 2)
        if words[0] == "GROUP" and len(words) == 3 and words[1] in ("clock", "sequential"):
            (clock if words[1] == "clock" else sequential).add(words[2].rstrip("\n"))
        elif words[0] == "CLOCK" and len(line.split()) == 4:
            clocks[line.split()[1]] = float(line.split()[2])
        elif line.strip() != "SCRIPT FINISHED":
            fail(f"{path}:{number}: cannot parse {line.strip()!r}")
    if not clock or not sequential:
        fail(f"{path}: no clock or sequential group")
    return clock, sequential, clocks


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for number, line in enumerate(open(need(path)), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        # The table ends in the loop that applies it to the pins and ports
        if line.startswith("foreach {objects setter}") and activity:
            break
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{number}: cannot parse {line[:80]!r}")
        activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_latencies(path):
    latency = {}
    for number, line in enumerate(open(need(path)), 1):
        if not line.startswith("sink\t"):
            continue
        words = line.rstrip("\n").split("\t")
        if len(words) != 4:
            fail(f"{path}:{number}: a sink row needs 4 columns")
        try:
            latency[words[2].rsplit("/", 1)[0]] = float(words[3])
        except ValueError:
            fail(f"{path}:{number}: latency is not a number")
    if not latency:
        fail(f"{path}: no sink rows")
    return latency


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(need(path)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
    return sizes


def read_components(path):
    components = {}
    inside = False
    for line in open(need(path)):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return components
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            components[plain(words[1])] = words[2]
    fail(f"{path}: no COMPONENTS section")


def read_nets(path):
    # Routed nets carry coordinates in parentheses too, so each net's
    # terminals are read only up to its first '+'.
    nets = {}
    inside = False
    name = None
    collecting = False
    terminal = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for line in open(need(path)):
        if not inside:
            inside = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            return nets
        stripped = line.strip()
        if stripped.startswith("- ") and (name is None or not collecting):
            words = stripped.split()
            name = plain(words[1])
            nets[name] = []
            stripped = stripped[len(words[0]) + len(words[1]) + 2:]
            collecting = True
        if collecting:
            head = stripped.split("+", 1)[0].split(";", 1)[0]
            nets[name].extend((plain(inst), pin) for inst, pin in terminal.findall(head))
            if "+" in stripped or ";" in stripped:
                collecting = False
        if stripped.endswith(";"):
            name = None
            collecting = False
    fail(f"{path}: no END NETS")


def read_synthesized(path):
    text = open(need(path)).read()
    return {match.group(2).lstrip("\\"): match.group(1)
            for match in re.finditer(r"^\s*(sky130_\S+)\s+(\S+)\s*\(", text, re.M)}


# Naming

def unit_by_name(name):
    for unit, prefixes in UNITS:
        for prefix in prefixes:
            if name.startswith(prefix):
                if prefix == "g_port[" and ".u_reorder." not in name:
                    continue
                return unit
    return None


def unit_of_port(port):
    for prefix, unit in PORT_UNITS:
        if port.startswith(prefix):
            return unit
    return None


def register_group(name):
    base = name.split("$", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", base)


def cause_of(name, master, stage, clock):
    if clock:
        return "clock tree"
    if TIE.match(master) and not name.startswith("spare_"):
        return "tie"
    if PHYSICAL.match(master) and not master.endswith("diode_2"):
        return "fill and taps"
    for pattern, cause in STAGE_CAUSES:
        if pattern.match(name):
            if isinstance(cause, dict):
                return cause.get(stage, f"unexpected at {stage}")
            return cause
    return "unclassified"


def bin_label(value):
    previous = None
    for bound in SKEW_BINS:
        if value < bound:
            return f"{previous:+.1f} to {bound:+.1f}" if previous is not None else f"below {bound:+.1f}"
        previous = bound
    return f"{SKEW_BINS[-1]:+.1f} or more"


def table(title, header, rows, widths=None):
    print()
    print(title)
    widths = widths or [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    line = "  ".join(f"{{:{'<' if index == 0 else '>'}{width}}}" for index, width in enumerate(widths))
    print("  " + line.format(*header))
    for row in rows:
        print("  " + line.format(*[str(value) for value in row]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="sign-off power of every instance (instances.tsv)")
    parser.add_argument("--clocks", required=True, help="sign-off power groups (clocks.log)")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--limits", required=True, help="sign-off limits TOML with power.macro_mw")
    parser.add_argument("--activity", required=True, help="workload activity (activity.tcl)")
    parser.add_argument("--sta-func", required=True, help="sta.tsv of mode func at the fast corner")
    parser.add_argument("--sta-shift", required=True, help="sta.tsv of mode shift at the fast corner")
    parser.add_argument("--synthesized", required=True, help="synthesized netlist")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF",
                        help="DEF of each layout stage in flow order; the last one is the final layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True,
                        help="typical-corner Liberty of the cells and macros")
    parser.add_argument("--json", help="write the tables here")
    args = parser.parse_args()

    for path in [args.instances, args.clocks, args.report, args.limits, args.activity, args.sta_func,
                 args.sta_shift, args.synthesized] + args.liberty + args.lef:
        need(path)
    stages = []
    for entry in args.stage:
        if "=" not in entry:
            fail(f"--stage {entry}: expected NAME=DEF")
        stages.append(tuple(entry.split("=", 1)))
        need(stages[-1][1])

    # Read the sign-off results
    progress(f"reading {args.instances}")
    power = read_instances(args.instances)
    clock_cells, sequential_cells, clock_periods = read_groups(args.clocks)
    report = json.load(open(args.report))["figures"]
    for key in ["power_mw"] + list(SIGNOFF_GROUPS.values()):
        if key not in report:
            fail(f"{args.report}: no figure {key}")
    limits = tomllib.load(open(args.limits, "rb"))
    listed_macro_mw = limits.get("power", {}).get("macro_mw", {})
    progress(f"{len(power)} instances, {len(clock_cells)} clock and {len(sequential_cells)} sequential cells")

    progress(f"reading {args.activity}")
    activity = read_activity(args.activity)
    latency = {"func": read_latencies(args.sta_func), "shift": read_latencies(args.sta_shift)}
    progress(f"{len(activity)} activities, {len(latency['func'])} clock pins with a latency")

    # Read the views
    progress("reading LEF and Liberty")
    directions = read_lef(args.lef)
    sizes = read_sizes(args.lef)
    library = {}
    for path in args.liberty:
        library.update(read_liberty(path))
    progress(f"reading {args.synthesized}")
    synthesized = read_synthesized(args.synthesized)
    stage_components = []
    for stage, path in stages:
        progress(f"reading components of {path}")
        stage_components.append((stage, read_components(path)))
    final = stage_components[-1][1]
    progress(f"reading nets of {stages[-1][1]}")
    nets = read_nets(stages[-1][1])
    progress(f"{len(final)} components, {len(nets)} nets, {len(synthesized)} synthesized cells")

    missing = [name for name in final if name not in power]
    extra = [name for name in power if name not in final]
    if missing or extra:
        fail(f"{len(missing)} components lack a power (first {missing[:3]}), "
             f"{len(extra)} powers name no component (first {extra[:3]})")
    unsized = sorted({master for master in final.values() if master not in sizes})
    if unsized:
        fail(f"no LEF SIZE for {unsized[:5]}")

    # Connect drivers and loads
    driver_of = {}
    output_nets = defaultdict(list)
    loads_of = defaultdict(list)
    input_nets = defaultdict(list)
    pin_net = {}
    port_loads = defaultdict(list)
    port_drivers = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            if inst == "PIN":
                continue
            pin_net[(inst, pin)] = net
            direction = directions.get(final.get(inst), {}).get(pin)
            if direction == "OUTPUT":
                driver_of[net] = (inst, pin)
                output_nets[inst].append(net)
            elif direction == "INPUT":
                loads_of[net].append((inst, pin))
                input_nets[inst].append((pin, net))
        for inst, pin in terminals:
            if inst == "PIN":
                if net in driver_of:
                    port_loads[net].append(pin)
                else:
                    port_drivers[net] = pin

    # Sort the instances
    stage_of = {}
    for stage, components in stage_components:
        for name in components:
            if name not in synthesized and name not in stage_of:
                stage_of[name] = stage
    kind, unit, origin = {}, {}, {}
    for name, master in final.items():
        origin[name] = "synthesis" if name in synthesized else "layout"
        if PHYSICAL.match(master):
            kind[name], unit[name] = "fill, tap and diode cells", "fill, tap and diode cells"
        elif "sram" in master:
            kind[name], unit[name] = "macros", unit_by_name(name)
        elif name in clock_cells:
            kind[name], unit[name] = "clock network", "clock tree"
        elif name.startswith("spare_"):
            kind[name], unit[name] = "spare and tie cells", "spare cells"
        elif name in sequential_cells:
            kind[name], unit[name] = "registers", unit_by_name(name)
            if unit[name] is None:
                fail(f"register {name} names no unit")
        elif TIE.match(master):
            kind[name] = "spare and tie cells"
        else:
            kind[name] = "combinational"
            named = unit_by_name(name)
            if named in ("reset tree", "scan trees") or (named and name in synthesized):
                unit[name] = named
    if any(kind[name] == "macros" and unit[name] is None for name in final):
        fail("a macro names no unit")

    # Attribute unnamed logic by its cones
    # The forward cone stops at registers, macros, tree cells and ports; a
    # cell that reaches one unit belongs to it. A cell whose fan-in starts only
    # at the banks' coarse registers and that reaches the reorder buffers is
    # the crossbar, which keeps no names after synthesis.
    progress("tracing the cones of unnamed logic")
    logic = {name for name in final if kind[name] in ("combinational", "spare and tie cells")
             and name not in unit and not name.startswith("spare_")}

    def endpoint_bit(inst):
        owner = unit_by_name(inst) if CLOCK_GATE.match(final[inst]) else unit.get(inst)
        return UNIT_BIT.get(owner, 0)

    forward, backward = {}, {}

    def cone(start, table_of, neighbours):
        stack = [(start, False)]
        while stack:
            inst, done = stack.pop()
            if inst in table_of and not done:
                continue
            if done:
                mask = 0
                for other, bit in neighbours(inst):
                    mask |= bit if other is None else table_of.get(other, 0)
                table_of[inst] = mask
                continue
            table_of[inst] = 0
            stack.append((inst, True))
            for other, _ in neighbours(inst):
                if other is not None and other not in table_of:
                    stack.append((other, False))

    def fanout(inst):
        for net in output_nets[inst]:
            for load, _ in loads_of[net]:
                yield (load, 0) if load in logic else (None, endpoint_bit(load))
            for port in port_loads[net]:
                owner = unit_of_port(port)
                yield None, UNIT_BIT[owner] if owner else 0

    def fanin(inst):
        for _, net in input_nets[inst]:
            if net in driver_of:
                source = driver_of[net][0]
                if source in logic:
                    yield source, 0
                elif kind[source] in ("registers", "macros"):
                    yield None, COARSE_BIT if COARSE_REGISTER.match(source) else endpoint_bit(source)
            elif net in port_drivers:
                owner = unit_of_port(port_drivers[net])
                if owner not in (None, "clock tree", "reset synchronizers", "scan trees"):
                    yield None, UNIT_BIT[owner]

    for name in logic:
        cone(name, forward, fanout)
        cone(name, backward, fanin)

    def single(mask):
        units = [unit_name for unit_name, bit in UNIT_BIT.items() if mask & bit]
        return units[0] if len(units) == 1 else None

    rule_count = Counter()
    for name in logic:
        ahead = forward[name]
        behind = backward[name]
        source = single(behind | (UNIT_BIT["ring buffer"] if behind & COARSE_BIT else 0))
        if behind == COARSE_BIT and ahead == UNIT_BIT["reorder buffers"]:
            unit[name], rule = "crossbar", "fan-in only the banks' coarse registers"
        elif single(ahead):
            unit[name], rule = single(ahead), "output cone reaches one unit"
        elif source:
            unit[name] = source
            rule = "output cone reaches several units, fan-in one" if ahead else "no output cone, fan-in one unit"
        else:
            unit[name], rule = UNATTRIBUTED, "several units or none both ways"
        rule_count[rule] += 1
    rule_power = Counter()
    for name in logic:
        rule_power[unit[name] == UNATTRIBUTED] += power[name][4]
    progress(f"{len(logic)} cells attributed by connectivity")

    # Total by group
    group_power = Counter()
    group_count = Counter()
    group_area = Counter()
    signoff = Counter()
    for name, master in final.items():
        total = power[name][4]
        group_power[kind[name]] += total
        group_count[kind[name]] += 1
        group_area[kind[name]] += sizes[master]
        if kind[name] == "clock network":
            signoff["clock"] += total
        elif kind[name] == "macros":
            signoff["macro"] += total
        elif name in sequential_cells:
            signoff["sequential"] += total
        else:
            signoff["combinational"] += total
    listed = sum(listed_macro_mw.get(master, 0.0) for master in final.values() if "sram" in master)
    macro_masters = {master for master in final.values() if "sram" in master}
    if not all(master in listed_macro_mw for master in macro_masters):
        progress(f"note: {args.limits} lists no power for some macros ({sorted(macro_masters)})")

    rows = []
    for group in GROUPS:
        extra_mw = listed if group == "macros" else 0.0
        rows.append([group, group_count[group], f"{group_area[group]:.0f}", f"{mw(group_power[group]):.3f}",
                     f"{mw(group_power[group]) + extra_mw:.3f}"])
    total_mw = mw(sum(group_power.values())) + listed
    rows.append(["total", sum(group_count.values()), f"{sum(group_area.values()):.0f}",
                 f"{mw(sum(group_power.values())):.3f}", f"{total_mw:.3f}"])
    table("a. Power at the workload by group (tt, mW; macros include the listed power)",
          ["group", "cells", "area um2", "instances mW", "with listed mW"], rows)

    check_rows = []
    worst = 0.0
    for group, key in SIGNOFF_GROUPS.items():
        ours = mw(signoff[group]) + (listed if group == "macro" else 0.0)
        theirs = report[key]
        difference = ours - theirs
        share = abs(difference) / theirs if theirs else (0.0 if ours == 0 else 1.0)
        worst = max(worst, share)
        check_rows.append([key, f"{ours:.4f}", f"{theirs:.4f}", f"{difference:+.5f}", f"{100 * share:.4f}"])
    share = abs(total_mw - report["power_mw"]) / report["power_mw"]
    worst = max(worst, share)
    check_rows.append(["power_mw", f"{total_mw:.4f}", f"{report['power_mw']:.4f}",
                       f"{total_mw - report['power_mw']:+.5f}", f"{100 * share:.4f}"])
    table("a. Check against report.json (sequential includes spare flops; combinational includes spare gates, "
          "ties, fill, taps and diodes)", ["figure", "sum mW", "report mW", "difference", "%"], check_rows)
    if worst > TOLERANCE:
        fail(f"the sums miss report.json by {100 * worst:.2f} %, more than {100 * TOLERANCE:.0f} %")

    clock_levels = defaultdict(lambda: [0, 0.0])
    for name in clock_cells:
        level = "gates" if CLOCK_GATE.match(final[name]) else re.sub(r"\d*_\d+$", "", name)
        clock_levels[level][0] += 1
        clock_levels[level][1] += power[name][4]
    table("a. Clock network by level", ["level", "cells", "mW"],
          [[level, count, f"{mw(value):.3f}"] for level, (count, value) in
           sorted(clock_levels.items(), key=lambda item: -item[1][1])])

    # Total by unit
    unit_rows = []
    unit_table = defaultdict(Counter)
    for name, master in final.items():
        owner = unit[name]
        total = power[name][4]
        if kind[name] == "registers":
            part = "registers"
        elif kind[name] == "macros":
            part = "macros"
        elif owner in ("clock tree", "reset tree", "scan trees", "spare cells", "fill, tap and diode cells"):
            part = "added" if origin[name] == "layout" else "synthesized"
        else:
            part = "synthesized" if origin[name] == "synthesis" else "added"
        unit_table[owner][part] += total
        unit_table[owner][part + " cells"] += 1
        unit_table[owner]["area"] += sizes[master]
    order = UNIT_NAMES + ["spare cells", "fill, tap and diode cells", UNATTRIBUTED]
    for owner in order:
        parts = unit_table[owner]
        total = sum(parts[part] for part in ("registers", "synthesized", "added", "macros"))
        unit_rows.append([owner, parts["registers cells"], f"{mw(parts['registers']):.3f}",
                          parts["synthesized cells"], f"{mw(parts['synthesized']):.3f}",
                          parts["added cells"], f"{mw(parts['added']):.3f}",
                          f"{mw(parts['macros']):.3f}", f"{mw(total):.3f}"])
    unit_rows.append(["listed macro power", "", "", "", "", "", "", f"{listed:.3f}", f"{listed:.3f}"])
    table("b. Power by unit (tt, mW)",
          ["unit", "registers", "mW", "synthesized", "mW", "added", "mW", "macros mW", "total mW"], unit_rows)
    rule_rows = [[rule, count] for rule, count in rule_count.most_common()]
    table("b. Rules that placed unnamed logic", ["rule", "cells"], rule_rows)
    print(f"  unattributed: {unit_table[UNATTRIBUTED]['synthesized cells'] + unit_table[UNATTRIBUTED]['added cells']}"
          f" cells, {mw(rule_power[True]):.3f} mW")

    # Added cells by stage and cause
    added = {name for name in final if origin[name] == "layout"}
    stage_rows = defaultdict(lambda: [0, 0.0, 0.0])
    cause = {}
    for name in added:
        stage = stage_of[name]
        cause[name] = cause_of(name, final[name], stage, name in clock_cells)
        entry = stage_rows[(stage, cause[name])]
        entry[0] += 1
        entry[1] += sizes[final[name]]
        entry[2] += power[name][4]
    unclassified = [name for name in added if cause[name] == "unclassified" or cause[name].startswith("unexpected")]
    stage_order = [stage for stage, _ in stages]
    rows = [[stage, cause, values[0], f"{values[1]:.0f}", f"{mw(values[2]):.3f}"]
            for (stage, cause), values in sorted(stage_rows.items(),
                                                 key=lambda item: (stage_order.index(item[0][0]), -item[1][2]))]
    table("c. Cells added by the layout, by stage and cause", ["stage", "cause", "cells", "area um2", "mW"], rows)
    if unclassified:
        print(f"  {len(unclassified)} added cells fit no naming rule, first {unclassified[:5]}")
    causes_shown = ["slew", "capacitance", "setup (timing-driven placement)", "setup (repair)",
                    "setup (logic rebuilt)", "hold", "ports", "antenna", "tie"]
    by_unit = defaultdict(Counter)
    for name in added:
        if cause[name] in causes_shown:
            by_unit[unit.get(name, UNATTRIBUTED)][cause[name]] += power[name][4]
            by_unit[unit.get(name, UNATTRIBUTED)]["cells"] += 1
    table("c. Power of repair, placement and tie cells by unit (mW)", ["unit", "cells"] + causes_shown,
          [[owner, values["cells"]] + [f"{mw(values[item]):.3f}" for item in causes_shown]
           for owner, values in sorted(by_unit.items(), key=lambda item: -sum(v for k, v in item[1].items()
                                                                            if k != "cells"))])
    resized = sum(1 for name, master in synthesized.items() if name in final and final[name] != master)
    removed = sum(1 for name in synthesized if name not in final)
    print(f"  {resized} synthesized cells were resized or remapped, {removed} were removed")

    # Trees of added repeaters
    repeaters = {name for name in added if REPEATER.match(final[name]) and name not in clock_cells
                 and not name.startswith(("spare_", "reset_", "scan_en_", "scan_mode_"))}

    def root_of(inst):
        seen = set()
        while inst in repeaters and inst not in seen:
            seen.add(inst)
            nets_in = [net for pin, net in input_nets[inst]]
            if not nets_in:
                return None, None
            net = nets_in[0]
            if net in driver_of:
                source = driver_of[net][0]
                if source not in repeaters:
                    return source, net
                inst = source
            else:
                return "port " + port_drivers.get(net, "?"), net
        return None, None

    trees = defaultdict(list)
    for name in repeaters:
        trees[root_of(name)].append(name)
    tree_rows = []
    for (root, net), cells in trees.items():
        if root is None:
            owner = UNATTRIBUTED
        elif root.startswith("port "):
            owner = unit_of_port(root[5:]) or UNATTRIBUTED
        else:
            owner = unit.get(root) or UNATTRIBUTED
        causes = Counter(cause[cell] for cell in cells)
        tree_rows.append({
            "root": root, "net": net, "unit": owner, "cells": len(cells),
            "area_um2": round(sum(sizes[final[cell]] for cell in cells), 2),
            "power_mw": round(mw(sum(power[cell][4] for cell in cells)), 5),
            "causes": dict(causes),
        })
    tree_rows.sort(key=lambda row: (-row["power_mw"], -row["cells"]))
    table("c. The twenty added trees with the most power",
          ["root driver", "net", "unit", "cells", "area um2", "mW", "causes"],
          [[row["root"], row["net"], row["unit"], row["cells"], f"{row['area_um2']:.0f}", f"{row['power_mw']:.3f}",
            " ".join(f"{cause}:{count}" for cause, count in sorted(row["causes"].items()))]
           for row in tree_rows[:20]])
    root_kinds = defaultdict(lambda: [0, 0, 0.0])
    for row in tree_rows:
        root = row["root"]
        if root is None or root.startswith("port "):
            root_kind = "port"
        elif kind.get(root) in ("registers", "macros"):
            root_kind = kind[root][:-1]
        elif origin.get(root) == "layout":
            root_kind = "added logic"
        else:
            root_kind = "synthesized logic"
        entry = root_kinds[(row["unit"], root_kind)]
        entry[0] += 1
        entry[1] += row["cells"]
        entry[2] += row["power_mw"]
    table("c. Added repeater trees by unit and kind of root driver, largest 15 by power",
          ["unit", "root", "trees", "cells", "mW"],
          [[owner, root_kind, trees_count, cells, f"{value:.3f}"] for (owner, root_kind), (trees_count, cells, value)
           in sorted(root_kinds.items(), key=lambda item: -item[1][2])[:15]])
    sizes_of_trees = Counter(min(row["cells"], 10) for row in tree_rows)
    print("  trees by cells (10 means 10 or more): "
          + ", ".join(f"{size}: {count}" for size, count in sorted(sizes_of_trees.items())))

    # Hold buffers and the skew they serve
    progress("walking the paths of the hold buffers")
    holds = sorted(name for name in added if re.match(r"hold\d+$", name))
    registers = {name for name in final if kind[name] in ("registers", "spare and tie cells")
                 and name in sequential_cells}

    def walk(start, ahead, limit=5000):
        found = set()
        stack = [start]
        seen = {start}
        while stack and len(seen) < limit:
            inst = stack.pop()
            if ahead:
                steps = [(load, pin) for net in output_nets[inst] for load, pin in loads_of[net]]
            else:
                steps = [driver_of[net] for _, net in input_nets[inst] if net in driver_of]
                found.update(("port", port_drivers[net]) for _, net in input_nets[inst] if net in port_drivers)
            for other, pin in steps:
                if other in seen:
                    continue
                if other in registers or kind[other] == "macros":
                    found.add((other, pin))
                    continue
                if kind[other] in ("clock network",) or other.startswith(("reset_", "scan_en_", "scan_mode_")):
                    continue
                seen.add(other)
                stack.append(other)
        return found, len(seen) >= limit

    hold_rows = []
    for name in holds:
        captures, capped_ahead = walk(name, True)
        launches, capped_behind = walk(name, False)
        best = None
        pairs = 0
        for capture, pin in captures:
            mode = "shift" if pin in ("SCD", "SCE") else "func"
            for launch, _ in launches:
                if launch == "port":
                    continue
                pairs += 1
                if capture in latency[mode] and launch in latency[mode]:
                    skew = latency[mode][capture] - latency[mode][launch]
                    if best is None or skew > best[0]:
                        best = (skew, launch, capture, pin, mode)
        sources = {launch for launch, _ in launches}
        if best:
            source_kind = "register"
        elif "port" in sources:
            source_kind = "input port"
        elif any(kind.get(launch) == "macros" for launch in sources):
            source_kind = "macro"
        else:
            source_kind = "none found"
        row = {"buffer": name, "stage": stage_of.get(name), "power_mw": mw(power[name][4]), "source": source_kind,
               "capture_pins": sorted({pin for _, pin in captures}),
               "area_um2": sizes[final[name]], "pairs": pairs, "capped": capped_ahead or capped_behind}
        if best:
            skew, launch, capture, pin, mode = best
            row.update({"launch": launch, "capture": capture, "pin": pin, "mode": mode,
                        "launch_latency": latency[mode][launch], "capture_latency": latency[mode][capture],
                        "skew": skew, "launch_unit": unit[launch], "capture_unit": unit[capture]})
        hold_rows.append(row)
    timed = [row for row in hold_rows if "skew" in row]
    histogram = Counter(bin_label(row["skew"]) for row in timed)
    labels = [bin_label(bound - 0.05) for bound in SKEW_BINS] + [bin_label(SKEW_BINS[-1] + 1)]
    table("d. Hold buffers by the skew of their worst pair (capture minus launch latency at ff, ns)",
          ["skew ns", "buffers"], [[label, histogram[label]] for label in labels])
    later = sum(1 for row in timed if row["skew"] > 0)
    print(f"  {len(holds)} hold buffers ({Counter(row['stage'] for row in hold_rows)}), "
          f"{sum(row['power_mw'] for row in hold_rows):.3f} mW, "
          f"{sum(row['area_um2'] for row in hold_rows):.0f} um2")
    print(f"  {len(timed)} with a launch and capture register, {len(holds) - len(timed)} without one; "
          f"{later} where the capture clock arrives later than the launch clock")
    single_pair = [row for row in timed if row["pairs"] == 1]
    print(f"  {len(single_pair)} timed buffers serve exactly one register pair, "
          f"{sum(1 for row in single_pair if row['skew'] > 0)} of them with the later capture clock; "
          f"{sum(1 for row in hold_rows if row['capped'])} walks were cut short")
    print(f"  worst pair captured at a scan input: {sum(1 for row in timed if row['mode'] == 'shift')}, "
          f"at a data pin: {sum(1 for row in timed if row['mode'] == 'func')}")
    print("  launch side of the buffers without a register pair: "
          + ", ".join(f"{key}: {value}" for key, value in Counter(row["source"] for row in hold_rows
                                                                  if "skew" not in row).items()))
    print("  capture pins of the buffers without a register pair: "
          + ", ".join(f"{key}: {value}" for key, value in Counter(
              "/".join(row["capture_pins"]) or "none" for row in hold_rows if "skew" not in row).items()))
    pair_rows = defaultdict(list)
    for row in timed:
        pair_rows[(row["launch_unit"], row["capture_unit"])].append(row)
    table("d. Hold buffers by unit pair", ["launch unit", "capture unit", "buffers", "mean skew ns",
                                           "later capture", "mW"],
          [[launch, capture, len(group), f"{sum(row['skew'] for row in group) / len(group):+.3f}",
            sum(1 for row in group if row["skew"] > 0), f"{sum(row['power_mw'] for row in group):.3f}"]
           for (launch, capture), group in sorted(pair_rows.items(), key=lambda item: -len(item[1]))])

    # Registers that hold their value on an ungated clock
    progress("tracing register clocks")
    capacitance = {}
    for master in set(final.values()):
        pins = library.get(master, ({}, {}))[0]
        capacitance[master] = pins

    def clock_path(register):
        net = pin_net.get((register, "CLK"))
        leaf = None
        gated = False
        root = None
        hops = 0
        while net is not None and hops < 50:
            if net not in driver_of:
                root = port_drivers.get(net)
                break
            source = driver_of[net][0]
            if leaf is None:
                leaf = (source, net)
            if CLOCK_GATE.match(final[source]):
                gated = True
                net = pin_net.get((source, "CLK"))
            else:
                nets_in = [other for pin, other in input_nets[source]]
                net = nets_in[0] if len(nets_in) == 1 else None
            hops += 1
        return leaf, gated, root

    leaf_load = Counter()
    path_of = {}
    for name in registers:
        if name.startswith("spare_"):
            continue
        path_of[name] = clock_path(name)
    for net in {leaf[1] for leaf, _, _ in path_of.values() if leaf}:
        for load, pin in loads_of[net]:
            value = capacitance[final[load]].get(pin)
            if value is None:
                fail(f"no Liberty capacitance for {final[load]}/{pin}")
            leaf_load[net] += value
    groups = defaultdict(lambda: {"bits": 0, "density": 0.0, "power": 0.0, "leaf": 0.0, "enable": 0,
                                  "cell": Counter(), "hold": Counter()})
    gated_bits = 0
    unrooted = [name for name, (leaf, gated, root) in path_of.items() if root is None]
    if unrooted:
        fail(f"{len(unrooted)} registers trace to no clock port, first {unrooted[:3]}")
    for name, (leaf, gated, root) in path_of.items():
        if root != "core_clk":
            continue
        if gated:
            gated_bits += 1
            continue
        q = activity.get(f"{name}.Q")
        if q is None:
            fail(f"no activity for {name}.Q")
        group = groups[register_group(name)]
        group["bits"] += 1
        group["density"] += q[0]
        group["power"] += power[name][4]
        leaf_inst, leaf_net = leaf
        pin_cap = capacitance[final[name]]["CLK"]
        group["leaf"] += power[leaf_inst][4] * pin_cap / leaf_load[leaf_net]
        group["cell"][final[name]] += 1
        d_net = pin_net.get((name, "D"))
        q_net = pin_net.get((name, "Q"))
        source = driver_of.get(d_net, (None,))[0]
        if source and REPEATER.match(final[source]) and input_nets[source]:
            source = driver_of.get(input_nets[source][0][1], (None,))[0]
        feedback = source and source not in registers and q_net in [net for _, net in input_nets[source]]
        if ENABLE_FLOP.search(final[name]):
            group["enable"] += 1
            group["hold"]["enable flop"] += 1
        elif feedback and MUX.match(final[source]):
            group["enable"] += 1
            group["hold"]["mux2 from Q"] += 1
        elif feedback:
            group["hold"]["Q back through " + re.sub(r"sky130_fd_sc_hd__|_\d+$", "", final[source])] += 1
        else:
            group["hold"]["no feedback"] += 1
    quiet = []
    for group_name, group in groups.items():
        toggles = group["density"] / group["bits"] / CORE_FREQUENCY
        group["relative"] = toggles / 2
        group["toggles"] = toggles
        if toggles < QUIET_TOGGLES:
            quiet.append((group_name, group))
    quiet.sort(key=lambda item: -item[1]["power"])
    quiet_bits = sum(group["bits"] for _, group in quiet)
    table("e. Ungated core_clk register groups whose Q toggles in fewer than 10 % of cycles, top 25 by power",
          ["register group", "bits", "relative density", "toggles/cycle", "registers mW", "leaf clock mW",
           "held by"],
          [[group_name, group["bits"], f"{group['relative']:.4f}", f"{group['toggles']:.4f}",
            f"{mw(group['power']):.3f}", f"{mw(group['leaf']):.3f}",
            ", ".join(f"{how} {count}" for how, count in group["hold"].most_common())]
           for group_name, group in quiet[:25]])
    print(f"  {len(quiet)} quiet groups, {quiet_bits} bits, registers {mw(sum(g['power'] for _, g in quiet)):.3f} mW,"
          f" leaf clock share {mw(sum(g['leaf'] for _, g in quiet)):.3f} mW; {gated_bits} core_clk registers are gated")

    if args.json:
        result = {
            "groups": {group: {"cells": group_count[group], "area_um2": group_area[group],
                               "power_mw": mw(group_power[group])} for group in GROUPS},
            "listed_macro_mw": listed,
            "check": {row[0]: {"sum": float(row[1]), "report": float(row[2])} for row in check_rows},
            "units": {owner: {part: (mw(value) if not part.endswith("cells") and part != "area" else value)
                              for part, value in unit_table[owner].items()} for owner in order},
            "rules": dict(rule_count),
            "unattributed_mw": mw(rule_power[True]),
            "added": [{"stage": stage, "cause": cause, "cells": values[0], "area_um2": values[1],
                       "power_mw": mw(values[2])} for (stage, cause), values in stage_rows.items()],
            "trees": tree_rows[:100],
            "holds": hold_rows,
            "quiet_groups": [{"group": group_name, "bits": group["bits"], "relative_density": group["relative"],
                              "toggles_per_cycle": group["toggles"], "power_mw": mw(group["power"]),
                              "leaf_clock_mw": mw(group["leaf"]), "enable_bits": group["enable"],
                              "cells": dict(group["cell"]), "held_by": dict(group["hold"])}
                             for group_name, group in quiet],
        }
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)
        progress(f"wrote {args.json}")
    progress("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
