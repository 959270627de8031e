#!/usr/bin/env python3
"""Check of the hand-off views of the grooming switch."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile

TOP = "grooming_switch"
PIN_SIDES = [
    (["core_clk", "core_rst_n", "ing_*"], "west"),
    (["egr_*"], "east"),
    (["apb_*", "scan_*"], "south"),
]
# Supply straps may be reached through the obstruction over this distance
# from the outline, as the abstract opens it in front of their ends.
SUPPLY_REACH_UM = 10.0
TOOL_TIMEOUT = 900
REMOVED_CELLS = re.compile(r"\bsky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_\d+\b")


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("  pass  " if condition else "  FAIL  ") + message, flush=True)
        if not condition:
            self.failures += 1
        return condition


def run_tool(check, label, command, script):
    """Run a Tcl script in a tool and return its output, or None when the run fails."""
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "check.tcl")
        with open(path, "w") as out:
            out.write(script)
        try:
            result = subprocess.run(command + [path], capture_output=True, text=True, timeout=TOOL_TIMEOUT)
        except FileNotFoundError:
            check.expect(False, f"{label}: {command[0]} is not installed")
            return None
        except subprocess.TimeoutExpired:
            check.expect(False, f"{label}: {command[0]} ran past {TOOL_TIMEOUT} s")
            return None
    output = result.stdout + result.stderr
    if not check.expect(result.returncode == 0 and "CHECK SCRIPT END" in output,
                        f"{label}: {command[0]} ran to the end (exit code {result.returncode})"):
        print("\n".join("        " + line for line in output.splitlines()[-10:]))
        return None
    return output


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def read_def(path):
    """Units, die, pins and layer blockages, read up to the end of the blockages."""
    design = {"units": None, "die": None, "pins": set(), "blocked": {}}
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = tuple(int(value) for value in re.findall(r"-?\d+", line))
            elif words[0] in ("PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == "BLOCKAGES":
                break
            elif words[0] == "END":
                section = None
            elif section == "PINS" and words[0] == "-":
                design["pins"].add(words[1].replace("\\", ""))
            elif section == "BLOCKAGES" and words[:2] == ["-", "LAYER"]:
                box = tuple(int(value) for value in re.findall(r"-?\d+", line.split("RECT")[1]))
                design["blocked"].setdefault(box, set()).add(words[2])
    return design


def uncovered_cells(region, boxes):
    """Rectangles of region that no box covers, on the grid of all their edges."""
    xs = sorted({region[0], region[2], *[min(max(value, region[0]), region[2]) for box in boxes for value in (box[0], box[2])]})
    ys = sorted({region[1], region[3], *[min(max(value, region[1]), region[3]) for box in boxes for value in (box[1], box[3])]})
    cells = []
    for x0, x1 in zip(xs, xs[1:]):
        column = [box for box in boxes if box[0] <= x0 and box[2] >= x1]
        for y0, y1 in zip(ys, ys[1:]):
            if not any(box[1] <= y0 and box[3] >= y1 for box in column):
                cells.append((x0, y0, x1, y1))
    return cells


def supply_reach(strap, die, notch, reach):
    """Strips between the ends of a supply strap and the outline it faces, within reach."""
    x0, y0, x1, y1 = strap
    strips = []
    if x1 - x0 >= y1 - y0:
        east = die[2] if y1 <= notch[1] else notch[0]
        strips += [(die[0], y0, x0, y1)] if 0 < x0 - die[0] <= reach else []
        strips += [(x1, y0, east, y1)] if 0 < east - x1 <= reach else []
    else:
        north = die[3] if x1 <= notch[0] else notch[1]
        strips += [(x0, die[1], x1, y0)] if 0 < y0 - die[1] <= reach else []
        strips += [(x0, y1, x1, north)] if 0 < north - y1 <= reach else []
    return strips


def check_abstract(check, args):
    print(f"Abstract {args.lef}")
    if not check.expect(args.def_file and args.tech_lef, "the abstract is checked against a DEF and a technology LEF"):
        return
    design = read_def(args.def_file)
    die = design["die"]
    if not check.expect(design["units"] is not None and die is not None and len(die) == 4,
                        f"{args.def_file} gives units and a rectangular die area"):
        return
    routing = {"li1", "met1", "met2", "met3", "met4", "met5"}
    notches = [box for box, layers in design["blocked"].items()
               if routing <= layers and box[2] == die[2] and box[3] == die[3]]
    if not check.expect(len(notches) == 1, f"the DEF blocks one north-east notch on li1 to met5 ({len(notches)} found)"):
        return
    notch = notches[0]

    script = f"""
read_lef {{{args.tech_lef}}}
read_lef {{{args.lef}}}
set tech [ord::get_db_tech]
puts "UNITS [$tech getDbUnitsPerMicron]"
foreach layer [$tech getLayers] {{
  puts "LAYER [$layer getName] [$layer getType]"
}}
set master [[ord::get_db] findMaster {TOP}]
if {{$master eq "NULL"}} {{
  error "no master {TOP}"
}}
puts "MASTER [$master getType] [$master getWidth] [$master getHeight]"
foreach mterm [$master getMTerms] {{
  puts "TERM [$mterm getName] [$mterm getSigType]"
  foreach mpin [$mterm getMPins] {{
    foreach box [$mpin getGeometry] {{
      puts "PIN [$mterm getName] [$mterm getSigType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
}}
foreach box [$master getObstructions] {{
  puts "OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
puts "CHECK SCRIPT END"
"""
    output = run_tool(check, "OpenROAD reads the abstract", ["openroad", "-no_splash", "-exit"], script)
    if output is None:
        return
    messages = [line for line in output.splitlines() if re.match(r"\[(WARNING|ERROR|CRITICAL)", line)]
    check.expect(not messages, "OpenROAD reads the abstract without a warning" + "".join("\n        " + line for line in messages[:10]))

    units = None
    layer_types = {}
    master = None
    terms = {}
    pins = []
    obstructions = []
    for line in output.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[1])
        elif words[0] == "LAYER":
            layer_types[words[1]] = words[2]
        elif words[0] == "MASTER":
            master = (words[1], int(words[2]), int(words[3]))
        elif words[0] == "TERM":
            terms[words[1]] = words[2]
        elif words[0] == "PIN":
            pins.append((words[1], words[2], words[3], tuple(int(value) for value in words[4:8])))
        elif words[0] == "OBS":
            obstructions.append((words[1], tuple(int(value) for value in words[2:6])))
    if not check.expect(master is not None and units is not None, "OpenROAD finds the master"):
        return

    # Bring the DEF's figures to the LEF's units
    scale = units / design["units"]
    die = tuple(round(value * scale) for value in die)
    notch = tuple(round(value * scale) for value in notch)
    reach = round(SUPPLY_REACH_UM * units)
    microns = lambda box: "(" + ", ".join(f"{value / units:.2f}" for value in box) + ")"
    print(f"  info  die {microns(die)}, notch {microns(notch)} um")

    check.expect(master[0] == "BLOCK", f"the master is a block ({master[0]})")
    check.expect((0, 0, master[1], master[2]) == die, f"the master's size {master[1] / units:.2f} x {master[2] / units:.2f} um is the die's")
    missing = sorted(design["pins"] - set(terms))
    extra = sorted(set(terms) - design["pins"])
    check.expect(not missing and not extra,
                 f"the abstract has the DEF's {len(design['pins'])} pins ({len(missing)} missing, {len(extra)} extra)")

    # Check that the notch is free
    for layer in sorted({name for name, _ in obstructions} | {layer for _, _, layer, _ in pins}):
        blocked = [box for name, box in obstructions if name == layer and overlaps(box, notch)]
        pinned = [name for name, _, pin_layer, box in pins if pin_layer == layer and overlaps(box, notch)]
        check.expect(not blocked and not pinned, f"no obstruction and no pin on {layer} enters the notch"
                     + (f" ({len(blocked)} obstructions, {len(pinned)} pin shapes do{': ' + ', '.join(pinned[:5]) if pinned else ''})"
                        if blocked or pinned else ""))

    # Check the side of every signal pin
    for patterns, side in PIN_SIDES:
        names = [name for name in terms if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        wrong = []
        for name in names:
            boxes = [box for pin_name, _, _, box in pins if pin_name == name]
            on_side = {
                "west": lambda box: box[0] == die[0],
                "east": lambda box: box[2] == die[2] and box[3] <= notch[1],
                "south": lambda box: box[1] == die[1],
            }[side]
            if not boxes or not all(on_side(box) for box in boxes):
                wrong.append(name)
        check.expect(names and not wrong, f"{len(names)} pins of {', '.join(patterns)} lie on the {side} edge"
                     + (f" ({len(wrong)} do not: {', '.join(wrong[:5])})" if wrong else ""))
    sides = {name for patterns, _ in PIN_SIDES for name in terms if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)}
    loose = sorted(name for name, kind in terms.items() if kind == "SIGNAL" and name not in sides)
    check.expect(not loose, f"every signal pin has a side ({', '.join(loose[:5]) or 'none left'})")

    # Check the obstructions outside the notch
    west_part = (die[0], die[1], notch[0], die[3])
    south_part = (notch[0], die[1], die[2], notch[1])
    for layer in sorted(name for name, kind in layer_types.items() if kind == "ROUTING"):
        boxes = [box for name, box in obstructions if name == layer]
        if not check.expect(boxes, f"{layer} carries obstructions"):
            continue
        strips = [strip for _, kind, pin_layer, box in pins if pin_layer == layer and kind in ("POWER", "GROUND")
                  for strip in supply_reach(box, die, notch, reach)]
        open_cells = [cell for part in (west_part, south_part) for cell in uncovered_cells(part, boxes)]
        stray = [cell for cell in open_cells if not any(strip[0] <= cell[0] and strip[1] <= cell[1]
                                                        and strip[2] >= cell[2] and strip[3] >= cell[3] for strip in strips)]
        area = sum((cell[2] - cell[0]) * (cell[3] - cell[1]) for cell in open_cells) / units / units
        check.expect(not stray, f"obstructions on {layer} cover the outline up to the notch"
                     + (f", but for {len(stray)} openings, the first {microns(stray[0])}" if stray
                        else f" ({area:.1f} um2 open in front of supply strap ends)" if area else ""))


def check_netlists(check, args):
    counts = {}
    for path, with_supplies in ((args.netlist, False), (args.pg_netlist, True)):
        if not path:
            continue
        print(f"Netlist {path}")
        text = open(path).read()
        check.expect(re.search(rf"^module {TOP}\b", text, re.M) is not None, f"{path} holds module {TOP}")
        removed = REMOVED_CELLS.findall(text)
        check.expect(not removed, f"{path} holds no fill, decap or tap cell ({len(removed)} found)")
        supplies = len(re.findall(r"\.VPWR\(", text))
        if with_supplies:
            check.expect(supplies > 0, f"{path} connects {supplies} VPWR pins")
        else:
            check.expect(supplies == 0, f"{path} connects no supply pin ({supplies} VPWR found)")
        counts[path] = len(re.findall(r"^\s*sky130_\w+\s+\S+\s*\(", text, re.M))
    if len(counts) == 2:
        first, second = counts.values()
        check.expect(first == second, f"both netlists hold the same {first} cells ({second} with supplies)")


def check_sdc(check, args, path):
    print(f"Constraints {path}")
    if not check.expect(args.netlist and args.macro_lib and args.corner, "the constraints are read with a netlist, the macro's and each corner's Liberty"):
        return
    lines = open(path).read().splitlines()
    named = [line for line in lines if re.search(r"(^|[\s{\"\[])/\w", line)]
    check.expect(not named, f"{path} names no installed file" + "".join("\n        " + line for line in named[:5]))
    sourced = [line for line in lines if re.match(r"\s*source\b", line)]
    check.expect(not sourced, f"{path} sources no other file" + "".join("\n        " + line for line in sourced[:5]))
    calls = [line for line in lines if not line.lstrip().startswith("#") and re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", line)]
    check.expect(not calls, f"{path} calls no helper procedure ({len(calls)} calls)")

    for corner, lib in args.corner:
        script = f"""
read_liberty {{{lib}}}
read_liberty {{{args.macro_lib}}}
read_verilog {{{args.netlist}}}
link_design {TOP}
read_sdc {{{path}}}
puts "CLOCKS [llength [all_clocks]]"
puts "CHECK SCRIPT END"
"""
        output = run_tool(check, f"{path} at {corner}", ["sta", "-no_splash", "-exit"], script)
        if output is None:
            continue
        messages = [line for line in output.splitlines() if re.match(r"(Warning|Error)\b", line)]
        clocks = re.search(r"^CLOCKS (\d+)", output, re.M)
        check.expect(not messages and clocks and int(clocks.group(1)) > 0,
                     f"sta reads {path} alone with the netlist at {corner}, {clocks.group(1) if clocks else 'no'} clocks, without a warning"
                     + "".join("\n        " + line for line in messages[:10]))


def corner_of(args, path):
    names = [corner for corner, _ in args.corner if corner in os.path.basename(path)]
    return names[0] if len(names) == 1 else None


def check_libs(check, args):
    worst = {}
    for path in args.lib:
        print(f"Timing view {path}")
        corner = corner_of(args, path)
        if not check.expect(corner is not None, f"{path} names one of the corners"):
            continue
        text = open(path).read()
        check.expect(re.search(rf"cell\s*\(\s*\"?{TOP}\"?\s*\)", text) is not None, f"{path} holds cell {TOP}")
        voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
        temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
        expected = re.match(r"\w+_(n?\d+)C_(\d)v(\d+)", corner)
        if expected and voltage and temperature:
            want_voltage = float(f"{expected.group(2)}.{expected.group(3)}")
            want_temperature = float(expected.group(1).replace("n", "-"))
            check.expect(abs(float(voltage.group(1)) - want_voltage) < 1e-6 and abs(float(temperature.group(1)) - want_temperature) < 1e-6,
                         f"{path} is characterized at {voltage.group(1)} V and {temperature.group(1)} C")
        else:
            check.expect(False, f"{path} gives its voltage and temperature")
        delays = [float(value) for table in re.findall(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\(([^)]*)\)", text)
                  for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table)]
        if check.expect(delays, f"{path} holds delay arcs ({len(delays)} table values)"):
            worst[corner] = max(delays)

        script = f"""
read_liberty {{{path}}}
puts "CHECK SCRIPT END"
"""
        output = run_tool(check, f"sta reads {path}", ["sta", "-no_splash", "-exit"], script)
        if output is not None:
            messages = [line for line in output.splitlines() if re.match(r"(Warning|Error)\b", line)]
            check.expect(not messages, f"sta reads {path} without a warning" + "".join("\n        " + line for line in messages[:10]))
    order = [corner for corner, _ in args.corner if corner in worst]
    if len(order) > 1:
        values = [worst[corner] for corner in order]
        check.expect(all(a > b for a, b in zip(values, values[1:])),
                     "the longest arc shortens from slow to fast: " + ", ".join(f"{corner} {worst[corner]:.3f} ns" for corner in order))


def check_spefs(check, args):
    totals = {}
    for path in args.spef:
        print(f"Parasitics {path}")
        corner = corner_of(args, path)
        if not check.expect(corner is not None, f"{path} names one of the corners"):
            continue
        total = 0.0
        nets = 0
        unit = None
        design = None
        with open(path) as text:
            for line in text:
                if line.startswith("*D_NET"):
                    total += float(line.split()[2])
                    nets += 1
                elif line.startswith("*C_UNIT"):
                    words = line.split()
                    unit = float(words[1]) * {"PF": 1e-12, "FF": 1e-15}[words[2].upper()]
                elif line.startswith("*DESIGN "):
                    design = line.split('"')[1]
        check.expect(design == TOP, f"{path} describes {design}")
        if check.expect(nets > 0 and unit, f"{path} holds {nets} nets"):
            totals[corner] = total * unit * 1e12
            print(f"  info  total net capacitance {totals[corner]:.1f} pF")
    order = [corner for corner, _ in args.corner if corner in totals]
    if len(order) > 1:
        values = [totals[corner] for corner in order]
        check.expect(all(a > b for a, b in zip(values, values[1:])),
                     "the net capacitance falls from slow to fast: " + ", ".join(f"{corner} {totals[corner]:.1f} pF" for corner in order))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="routed DEF that the views come from")
    parser.add_argument("--tech-lef", help="technology LEF")
    parser.add_argument("--macro-lib", help="Liberty of the SRAM macro")
    parser.add_argument("--corner", nargs=2, action="append", default=[], metavar=("NAME", "LIB"),
                        help="a corner and its cell Liberty, given from slow to fast")
    parser.add_argument("--lef", help="abstract LEF")
    parser.add_argument("--netlist", help="netlist without supplies")
    parser.add_argument("--pg-netlist", help="netlist with supplies")
    parser.add_argument("--sdc", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[], help="timing view of one corner")
    parser.add_argument("--spef", action="append", default=[], help="parasitics of one corner")
    args = parser.parse_args()

    check = Check()
    for path in [args.def_file, args.tech_lef, args.macro_lib, args.lef, args.netlist, args.pg_netlist,
                 *[lib for _, lib in args.corner], *args.sdc, *args.lib, *args.spef]:
        if path:
            check.expect(os.path.isfile(path), f"{path} exists")
    if check.failures == 0:
        if args.lef:
            check_abstract(check, args)
        if args.netlist or args.pg_netlist:
            check_netlists(check, args)
        for path in args.sdc:
            check_sdc(check, args, path)
        if args.lib:
            check_libs(check, args)
        if args.spef:
            check_spefs(check, args)

    print(f"Views check: {check.failures} failure(s)")
    print("VIEWS CHECK " + ("PASS" if check.failures == 0 else "FAIL"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
