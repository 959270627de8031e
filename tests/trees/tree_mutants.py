#!/usr/bin/env python3
"""Tree check against mutated netlists and DEFs."""

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_trees.py")


class Unmade(Exception):
    pass


def find(pattern, text, what, where="netlist"):
    match = re.search(pattern, text)
    if not match:
        raise Unmade(f"no {what} in the {where}")
    return match


def reset_trunk(text):
    cells = re.findall(r"sky130_fd_sc_hd__\w+ (reset_trunk_\d+) \(\.A\(([^)]*)\),\s*\.X\(([^)]*)\)", text)
    if not cells:
        raise Unmade("no reset trunk cell in the netlist")
    return cells


def splice_buffer(text, pin):
    # Feed the pin through a new buffer from its old net
    net = pin.group(1)
    text = text[:pin.start(1)] + "mutant_splice_net" + text[pin.end(1):]
    extra = (f" wire mutant_splice_net;\n sky130_fd_sc_hd__buf_2 mutant_splice (.A({net}),\n"
             "    .X(mutant_splice_net));\nendmodule")
    return re.sub(r"endmodule\s*$", extra, text, count=1)


def leaf_buffer(text):
    leaf = find(r"sky130_fd_sc_hd__clkinv_16 (clock_leaf_\d+) \(\.A\(([^)]*)\),\s*\.Y\(", text, "clock leaf")
    return text[:leaf.start()] + f"sky130_fd_sc_hd__buf_16 {leaf.group(1)} (.A({leaf.group(2)}),\n    .X(" + text[leaf.end():]


def register_up_one_level(text):
    register = find(r"\.CLK\((clock_leaf_(\d+)_net)\)", text, "register on a clock leaf")
    leaf = find(rf"sky130_fd_sc_hd__\w+ clock_leaf_{register.group(2)} \(\.A\(([^)]*)\)", text, "driving leaf")
    return text[:register.start(1)] + leaf.group(1) + text[register.end(1):]


def reset_leaf_buffered(text):
    leaf = find(r"sky130_fd_sc_hd__\w+ (reset_leaf_\d+) \(", text, "reset tree leaf").group(1)
    text = re.sub(rf"\.(?!X\()(\w+)\({leaf}_net\)", r".\1(mutant_reset_net)", text)
    extra = (f" wire mutant_reset_net;\n sky130_fd_sc_hd__buf_8 mutant_reset_buffer (.A({leaf}_net),\n"
             "    .X(mutant_reset_net));\nendmodule")
    return re.sub(r"endmodule\s*$", extra, text, count=1)


def buffer_above_reset_root(text):
    outputs = {output for _, _, output in reset_trunk(text)}
    for root in re.finditer(r"sky130_fd_sc_hd__\w+ reset_root_\d+ \(\.A\(([^)]*)\)", text):
        if root.group(1) in outputs:
            return splice_buffer(text, root)
    raise Unmade("no reset root fed by the trunk in the netlist")


def buffer_below_synchronizer(text):
    cells = reset_trunk(text)
    outputs = {output for _, _, output in cells}
    first = next((name for name, net, _ in cells if net not in outputs), None)
    if first is None:
        raise Unmade("no reset trunk cell fed from outside the trunk in the netlist")
    return splice_buffer(text, find(rf"sky130_fd_sc_hd__\w+ {first} \(\.A\(([^)]*)\)", text, first))


def reset_leaf_renamed(text):
    leaf = find(r"sky130_fd_sc_hd__buf_\d+ (reset_leaf_\d+) \(", text, "reset tree leaf")
    return text[:leaf.start(1)] + "rebuffer_mutant" + text[leaf.end(1):]


def htree_third_load(text):
    node = find(r"sky130_fd_sc_hd__\w+ clock_htree3_\d+ \(\.A\((clock_htree2_(\d+)_net)\)", text, "level 3 H-tree node")
    other = find(rf"\.Y\((clock_htree2_(?!{node.group(2)}_)\d+_net)\)", text, "second level 2 H-tree node")
    return text[:node.start(1)] + other.group(1) + text[node.end(1):]


def htree_level_skipped(text):
    return re.sub(r"\bclock_htree3_(\d+)(?!\w)", r"clock_htree5_\1", text)


def htree_node_moved(text):
    units = float(find(r"UNITS DISTANCE MICRONS (\d+)", text, "distance units", "DEF").group(1))
    place = find(r"- clock_htree2_\d+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) ", text, "level 2 H-tree node", "DEF")
    return text[:place.start(1)] + str(int(place.group(1)) + int(200 * units)) + text[place.end(1):]


# Pair each mutant with the FAIL line it must cause
MUTANTS = [
    ("clock leaf inverter made a buffer", leaf_buffer, None, "every clock pin sees an even number of inverters"),
    ("register moved from its leaf to the branch net", register_up_one_level, None, "stages"),
    ("reset leaf loads behind an extra buffer", reset_leaf_buffered, None, "every load sees"),
    ("level 2 H-tree node moved 200 um", None, htree_node_moved, "um in the node to load distances"),
    ("level 3 H-tree node moved to a second parent", htree_third_load, None, "more than two H-tree cells"),
    ("level 3 of the H-tree named level 5", htree_level_skipped, htree_level_skipped, "without a gap"),
    ("buffer spliced between the reset trunk and root", buffer_above_reset_root, None,
     "is not driven by a buffer or inverter"),
    ("buffer spliced between the synchronizer and the reset trunk", buffer_below_synchronizer, None,
     "is not driven by a buffer or inverter"),
    ("reset leaf renamed as a repair buffer", reset_leaf_renamed, None, "every buffer of the tree is a"),
]


def run_check(args, netlist, layout):
    command = [sys.executable, CHECK, "--netlist", netlist, "--def", layout]
    for lib in args.lib:
        command += ["--lib", lib]
    return subprocess.run(command, capture_output=True, text=True)


def write(path, text):
    with open(path, "w") as out:
        out.write(text)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    passed = failed = 0

    # Check the layout as routed
    print("Checking the routed netlist and DEF as they are", flush=True)
    result = run_check(args, args.netlist, args.def_file)
    if result.returncode == 0:
        print("  ok    unmutated layout passes")
        passed += 1
    else:
        print(result.stdout[-2000:])
        print("  wrong unmutated layout fails")
        failed += 1

    # Check each mutant
    netlist_text = open(args.netlist).read()
    def_text = open(args.def_file).read()
    for index, (name, edit_netlist, edit_def, expected) in enumerate(MUTANTS):
        print(f"Checking mutant: {name}", flush=True)
        netlist, layout, written = args.netlist, args.def_file, []
        try:
            netlist_mutant = edit_netlist(netlist_text) if edit_netlist else netlist_text
            def_mutant = edit_def(def_text) if edit_def else def_text
        except Unmade as error:
            print(f"  wrong cannot make the mutant: {error}")
            failed += 1
            continue
        if netlist_mutant != netlist_text:
            netlist = write(os.path.join(args.work, f"mutant_{index}.v"), netlist_mutant)
            written.append(netlist)
        if def_mutant != def_text:
            layout = write(os.path.join(args.work, f"mutant_{index}.def"), def_mutant)
            written.append(layout)
        if not written:
            print("  wrong mutation changed nothing")
            failed += 1
            continue
        result = run_check(args, netlist, layout)
        line = next((row.strip() for row in result.stdout.splitlines() if expected in row and "FAIL" in row), None)
        if result.returncode != 0 and line:
            print(f"  ok    caught: {line}")
            passed += 1
            for path in written:
                os.remove(path)
        else:
            print(f"  wrong not caught (exit {result.returncode})")
            for row in result.stdout.splitlines():
                if "FAIL" in row:
                    print("        " + row.strip())
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
