#!/usr/bin/env python3
"""Build the testbench once with Verilator and run every plusargs entry of design.json."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb"
KIT_VERILOG = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
KIT_FILES = ["primitives.v", "sky130_fd_sc_hd.v"]
MACRO_MODEL = "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"


def kit_models():
    """Run-time copies of the standard cell models, which hold the clock gate cell."""
    folder = BUILD / "kit"
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for name in KIT_FILES:
        copy = folder / name
        if not copy.exists():
            shutil.copyfile(KIT_VERILOG / name, copy)
        copies.append(copy)
    return copies


# The sign-off forbids the bench to override the design's parameters, so a build
# at another value compiles a copy of the bench with the override on dut.
def bench_files(design, parameters):
    """The bench's files, with the one that instantiates dut copied when parameters are given."""
    files = [ROOT / name for name in design["bench"]["files"]]
    if not parameters:
        return files
    overrides = ", ".join(f".{name} ({value})" for name, value in (parameter.split("=", 1) for parameter in parameters))
    instance = re.compile(rf"^(\s*){design['top']}\s+dut\s*\(", re.M)
    for number, path in enumerate(files):
        text, found = instance.subn(rf"\1{design['top']} #({overrides}) dut (", path.read_text())
        if found == 1:
            files[number] = BUILD / path.name
            files[number].write_text(text)
            print(f"copied {path.relative_to(ROOT)} to {files[number]} with {design['top']} #({overrides}) dut", flush=True)
            return files
    print(f"no bench file instantiates {design['top']} once as dut")
    sys.exit(1)


def design_files(design, rtl):
    """The design's files, those under rtl/ taken from the folder rtl when it is given."""
    if not rtl:
        return [ROOT / name for name in design["files"]]
    return [ROOT / rtl / Path(name).relative_to("rtl") if name.startswith("rtl/") else ROOT / name for name in design["files"]]


def build(design, jobs, parameters, added, rtl):
    bench = design["bench"]
    sources = design_files(design, rtl) + [ROOT / MACRO_MODEL] + bench_files(design, parameters) + [ROOT / name for name in added]
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "--Mdir", str(BUILD / "obj"), "-o", "bench", "--build-jobs", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", *map(str, sources), *map(str, kit_models())]
    print(f"building the bench in {BUILD / 'obj'}", flush=True)
    start = time.time()
    log = BUILD / "build.log"
    with open(log, "w") as output:
        done = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    if done.returncode:
        errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("%Error")]
        print("\n".join(errors[:20]) or f"build failed, see {log}")
        sys.exit(1)
    print(f"built in {time.time() - start:.0f} s", flush=True)


def pick(entries, names):
    """The plusargs entries that hold one of the named tests; a test picked out of a list runs alone."""
    picked = []
    for entry in entries:
        found = re.search(r"\+test=(\S+)", entry)
        tests = found[1].split(",") if found else []
        wanted = [name for name in tests if name in names]
        if wanted == tests and wanted:
            picked.append(entry)
        else:
            picked += [entry.replace(found[0], f"+test={name}") for name in wanted]
    return picked


def run(plusargs, period, cases):
    name = plusargs.lstrip("+").replace(" +", ",")
    log = BUILD / f"run.{name}.log"
    command = [str(BUILD / "obj" / "bench"), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period}"]
    if cases:
        command.append(f"+cases={cases}")
    start = time.time()
    done = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
    wall = time.time() - start
    log.write_text(done.stdout)
    cpu = re.findall(r"^- Verilator: cpu ([\d.]+) s", done.stdout, re.M)
    lines = [line.strip() for line in done.stdout.splitlines()
             if line.strip() and not re.match(r"FIGURE |- |SIGNOFF ", line.strip())]
    first_error = next((line for line in lines if line.startswith("ERROR")), "")
    passed = done.returncode == 0 and lines[-1:] == ["BENCH PASS"] and "BENCH FAIL" not in done.stdout and not first_error
    figures = re.findall(r"^FIGURE (\S+) (\S+)", done.stdout, re.M)
    return name, passed, float(cpu[-1]) if cpu else wall, wall, figures, first_error, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--no-build", action="store_true", help="reuse the last build")
    parser.add_argument("--only", action="append", metavar="NAME", help="run only the test NAME, alone")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build", default="build/tb", help="build and log folder, default build/tb")
    parser.add_argument("--param", action="append", default=[], metavar="NAME=VALUE", help="parameter of the design instance")
    parser.add_argument("--add", action="append", default=[], metavar="FILE", help="one more source file for this build")
    parser.add_argument("--cases", metavar="DIR", help="case folder, default tests/cases")
    parser.add_argument("--rtl", metavar="DIR", help="folder that replaces rtl/ for the design's files")
    parser.add_argument("--run", action="append", metavar="PLUSARGS", help="run these plusargs instead of the design's entries")
    parser.add_argument("--expect", action="append", default=[], metavar="NAME=VALUE",
                        help="figure that some run must print with exactly this value")
    arguments = parser.parse_args()

    global BUILD
    BUILD = ROOT / arguments.build
    design = json.loads((ROOT / "design.json").read_text())
    BUILD.mkdir(parents=True, exist_ok=True)
    if not arguments.no_build:
        build(design, arguments.jobs, arguments.param, arguments.add, arguments.rtl)
    entries = arguments.run or design["bench"]["plusargs"]
    runs = pick(entries, arguments.only) if arguments.only else entries
    cases = (ROOT / arguments.cases).resolve() if arguments.cases else None
    if not runs:
        print(f"no run holds {', '.join(arguments.only)}")
        sys.exit(1)
    period = design["clocks"][0]["period_ns"]

    print(f"running {len(runs)} runs, {arguments.jobs} at a time", flush=True)
    results = []
    printed = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        for name, passed, cpu, wall, figures, first_error, log in pool.map(lambda entry: run(entry, period, cases), runs):
            verdict = "PASS" if passed else "FAIL"
            print(f"{name:32s} {verdict}  cpu {cpu:6.2f} s  wall {wall:6.2f} s  {os.path.relpath(log, ROOT)}", flush=True)
            for figure, value in figures:
                print(f"{'':32s} {figure} {value}")
                printed.setdefault(figure, []).append(value)
            if first_error:
                print(f"{'':32s} {first_error}")
            results.append((passed, cpu))
    total = sum(cpu for _, cpu in results)
    failed = sum(not passed for passed, _ in results)
    print(f"{len(results) - failed} of {len(results)} runs passed, {total:.1f} s of simulation in all")

    # compare the figures with the expected values
    missed = 0
    for expected in arguments.expect:
        figure, _, value = expected.partition("=")
        seen = printed.get(figure, [])
        agrees = bool(seen) and all(float(number) == float(value) for number in seen)
        missed += not agrees
        print(f"figure {figure}: expected {value}, printed {', '.join(seen) or 'by no run'}  {'PASS' if agrees else 'FAIL'}")
    if arguments.expect:
        print(f"{len(arguments.expect) - missed} of {len(arguments.expect)} figures as expected")
    sys.exit(1 if failed or missed else 0)


if __name__ == "__main__":
    main()
