#!/usr/bin/env python3
"""Tree check against mutated netlists."""

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_trees.py")


def find(pattern, text, what):
    match = re.search(pattern, text)
    if not match:
        raise SystemExit(f"tree_mutants: no {what} in the netlist")
    return match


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


MUTANTS = [
    ("clock leaf inverter made a buffer", leaf_buffer, "every clock pin sees an even number of inverters"),
    ("register moved from its leaf to the branch net", register_up_one_level, "stages"),
    ("reset leaf loads behind an extra buffer", reset_leaf_buffered, "every load sees"),
]


def run_check(args, netlist):
    command = [sys.executable, CHECK, "--netlist", netlist]
    for lib in args.lib:
        command += ["--lib", lib]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    passed = failed = 0

    # Check the netlist as routed
    print("Checking the routed netlist as it is", flush=True)
    result = run_check(args, args.netlist)
    if result.returncode == 0:
        print("  ok    unmutated netlist passes")
        passed += 1
    else:
        print(result.stdout[-2000:])
        print("  wrong unmutated netlist fails")
        failed += 1

    # Check each mutant
    text = open(args.netlist).read()
    for index, (name, mutate, expected) in enumerate(MUTANTS):
        print(f"Checking mutant: {name}", flush=True)
        mutant_text = mutate(text)
        if mutant_text == text:
            print("  wrong mutation changed nothing")
            failed += 1
            continue
        netlist = os.path.join(args.work, f"mutant_{index}.v")
        with open(netlist, "w") as out:
            out.write(mutant_text)
        result = run_check(args, netlist)
        line = next((row.strip() for row in result.stdout.splitlines() if expected in row and "FAIL" in row), None)
        if result.returncode != 0 and line:
            print(f"  ok    caught: {line}")
            passed += 1
            os.remove(netlist)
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
