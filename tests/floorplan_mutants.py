#!/usr/bin/env python3
"""Floorplan check against mutated layouts."""

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "check_floorplan.py")


def move_pin_north(text, settings):
    die_width, die_height = map(int, re.search(r"DIEAREA \( \S+ \S+ \) \( (\d+) (\d+) \)", text).groups())
    entry = re.search(r"- ing_data\[0\] \+ NET.*?\+ PLACED \( (-?\d+) (-?\d+) \)", text, re.S)
    return text[:entry.start(1)] + f"{die_width // 3} {die_height - 150}" + text[entry.end(2):], settings


def notch_centre(text):
    box = re.search(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    x0, y0, x1, y1 = map(int, box.groups())
    return (x0 + x1) // 2, (y0 + y1) // 2


def cell_into_notch(text, settings):
    x, y = notch_centre(text)
    entry = re.search(r"- \S+ sky130_fd_sc_hd__(?!tap)\S+ \+ (?:SOURCE \S+ \+ )?PLACED \( (\d+) (\d+) \)", text)
    return text[:entry.start(1)] + f"{x} {y}" + text[entry.end(2):], settings


def turn_macro_outward(text, settings):
    pattern = r"(u_ring_buffer\.g_bank\\\[2\\\]\.u_bank\.u_lo\.u_sram \S+ \+ FIXED \( \d+ \d+ \) )N"
    return re.sub(pattern, r"\1FS", text, count=1), settings


def plain_flop(text, settings):
    return re.sub(r"sky130_fd_sc_hd__sdfrtp_1", "sky130_fd_sc_hd__dfrtp_1", text, count=1), settings


def break_chain(text, settings):
    return re.sub(r" \( \S+ SCD \)", "", text, count=1), settings


def grid_into_notch(text, settings):
    x, y = notch_centre(text)
    wire = f"+ ROUTED met4 1600 + SHAPE STRIPE ( {x} {y} ) ( {x} {y + 50000} )\n      NEW"
    return text.replace("+ ROUTED", wire, 1), settings


def strap_end_into_notch(text, settings):
    box = re.search(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    notch_x, notch_y = int(box.group(1)), int(box.group(2))
    for strap in re.finditer(r"met5 \d+ \+ SHAPE STRIPE \( -?\d+ (\d+) \) \( (\d+) \d+ \)", text):
        if int(strap.group(1)) > notch_y and int(strap.group(2)) < notch_x:
            return text[:strap.start(2)] + str(notch_x + 1000) + text[strap.end(2):], settings
    raise SystemExit("floorplan_mutants: no met5 strap ends short of the notch")


def signal_on_met5(text, settings):
    return text, settings.replace("set ::env(MAX_ROUTING_LAYER) met4", "set ::env(MAX_ROUTING_LAYER) met5")


def smaller_target(text, settings):
    return text, settings.replace("set ::env(CORE_UTILIZATION) 46", "set ::env(CORE_UTILIZATION) 40")


def swap_egress_pins(text, settings):
    first = re.search(r"- egr_data\[0\] \+ NET.*?\+ PLACED \( (-?\d+) (-?\d+) \)", text, re.S)
    last = re.search(r"- egr_data\[63\] \+ NET.*?\+ PLACED \( (-?\d+) (-?\d+) \)", text, re.S)
    low, high = first.group(2), last.group(2)
    text = text[:last.start(2)] + low + text[last.end(2):]
    first = re.search(r"- egr_data\[0\] \+ NET.*?\+ PLACED \( (-?\d+) (-?\d+) \)", text, re.S)
    return text[:first.start(2)] + high + text[first.end(2):], settings


def row_against_notch(text, settings):
    return text, settings.replace("set ::env(NOTCH_CELL_CLEARANCE) 40", "set ::env(NOTCH_CELL_CLEARANCE) 60")


def flip_map_macro(text, settings):
    pattern = r"(u_vt_map\.g_page\\\[1\\\]\.u_page\.u_sram \S+ \+ FIXED \( \d+ \d+ \) )N"
    return re.sub(pattern, r"\1FN", text, count=1), settings


def egress_register_inland(text, settings):
    entry = re.search(r"- g_port\\\[3\\\]\.u_reorder\.egress_byte\\\[0\\\]\S* \S+ \+ (?:SOURCE \S+ \+ )?PLACED \( (\d+) (\d+) \)", text)
    return text[:entry.start(1)] + str(int(entry.group(1)) - 400000) + text[entry.end(1):], settings


def spare_into_halo(text, settings):
    macro = re.search(r"u_sram sky130_sram_1kbyte_1rw1r_32x256_8 \+ FIXED \( (\d+) (\d+) \)", text)
    x, y = int(macro.group(1)) + 100000, int(macro.group(2)) - 10880
    entry = re.search(r"- spare_\S+ \S+ \+ (?:SOURCE \S+ \+ )?FIXED \( (\d+) (\d+) \)", text)
    return text[:entry.start(1)] + f"{x} {y}" + text[entry.end(2):], settings


def spare_flop_removed(text, settings):
    name = re.search(r"- (spare_\S+_dfrtp_\d+) ", text).group(1)
    text = re.sub(rf"\n    - {name} [^;]*;", "", text, count=1)
    return re.sub(rf" \( {name} \w+ \)", "", text), settings


def spare_group_moved_east(text, settings):
    def move(entry):
        return f"{entry.group(1)}{int(entry.group(2)) + 1500000} {entry.group(3)}"
    pattern = r"(- spare_apb_\d+_\S+ \S+ \+ (?:SOURCE \S+ \+ )?FIXED \( )(\d+) (\d+)"
    return re.sub(pattern, move, text), settings


MUTANTS = [
    ("ingress pin on the north edge", move_pin_north, "FAIL  pin ing_data[0] on ['north']"),
    ("cell in the notch", cell_into_notch, "FAIL  no cell in the notch"),
    ("north macro with port 0 outward", turn_macro_outward, "FAIL  u_ring_buffer.g_bank[2].u_bank.u_lo.u_sram (FS)"),
    ("plain flop", plain_flop, "every one a scan flop (1 plain"),
    ("broken scan chain", break_chain, "breaks after"),
    ("grid strap in the notch", grid_into_notch, "FAIL  no grid shape in the notch"),
    ("met5 strap end 1 um into the notch", strap_end_into_notch, "FAIL  no grid shape in the notch"),
    ("signals up to met5", signal_on_met5, "FAIL  signal layers met1 to met5"),
    ("utilization target of 40%", smaller_target, "FAIL  utilization at freeze"),
    ("egress ports 0 and 7 swapped on one pin", swap_egress_pins, "each in its port's eighth"),
    ("rows nearer the notch than the clearance", row_against_notch, "within 60 um of it"),
    ("map macro mirrored", flip_map_macro, "is unflipped"),
    ("egress register 400 um inland", egress_register_inland, "egress output registers"),
    ("spare cell in a macro halo", spare_into_halo, "no spare cell in the macro halos"),
    ("spare flop removed", spare_flop_removed, "spare groups, each of"),
    ("APB spares moved 1.5 mm east", spare_group_moved_east, "apb: every spare cell within"),
]


def run_check(args, def_file, settings_file):
    command = [sys.executable, CHECK, "--def", def_file, "--netlist", args.netlist,
               "--settings", settings_file, "--pdn", args.pdn]
    for lef in args.lef:
        command += ["--lef", lef]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    passed = failed = 0

    # Check the layout as placed
    print("Checking the placed layout as it is", flush=True)
    result = run_check(args, args.def_file, args.settings)
    if result.returncode == 0:
        print("  ok    unmutated layout passes")
        passed += 1
    else:
        print(result.stdout[-2000:])
        print("  wrong unmutated layout fails")
        failed += 1

    # Check each mutant
    text = open(args.def_file).read()
    settings = open(args.settings).read()
    for index, (name, mutate, expected) in enumerate(MUTANTS):
        print(f"Checking mutant: {name}", flush=True)
        mutant_text, mutant_settings = mutate(text, settings)
        if mutant_text == text and mutant_settings == settings:
            print("  wrong mutation changed nothing")
            failed += 1
            continue
        def_file = os.path.join(args.work, f"mutant_{index}.def")
        settings_file = os.path.join(args.work, f"mutant_{index}_settings.tcl")
        with open(def_file, "w") as out:
            out.write(mutant_text)
        with open(settings_file, "w") as out:
            out.write(mutant_settings)
        result = run_check(args, def_file, settings_file)
        line = next((row.strip() for row in result.stdout.splitlines() if expected in row and "FAIL" in row), None)
        if result.returncode != 0 and line:
            print(f"  ok    caught: {line}")
            passed += 1
        else:
            print(f"  wrong not caught (exit {result.returncode})")
            for row in result.stdout.splitlines():
                if "FAIL" in row:
                    print("        " + row.strip())
            failed += 1
        if line:
            os.remove(def_file)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
