#!/usr/bin/env python3
# Equivalence job for eqcheck

import argparse
import re
import shutil
import sys
from pathlib import Path

# Findings of the reference that leave a value open, for which golden_x must be dont_care
OPEN_VALUES = {"x", "undriven", "full_case", "parallel_case"}


def log(text):
    print(f"eqcheck_job: {text}", flush=True)


def fail(text):
    print(f"eqcheck_job: ERROR: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def strip_outputs(text, top, ports):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"module {top} not found in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"{port} is not a port of {top}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2 {port};", text)
        if count != 1:
            fail(f"expected one output declaration of {port}, found {count}")
    return text


def open_findings(path):
    kinds = set()
    for line in path.read_text().splitlines():
        if line.strip():
            kinds.add(line.split()[0])
    return sorted(kinds & OPEN_VALUES)


def main():
    parser = argparse.ArgumentParser(description="Prepare an eqcheck job of the netlist against the RTL reference.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--reference", type=Path, required=True, help="reference of gatesyn ref, with its .boxes beside it")
    parser.add_argument("--findings", type=Path, required=True)
    parser.add_argument("--stages", type=Path, required=True)
    parser.add_argument("--lib", type=Path, action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE held in both designs")
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # Work in the real folder with every input one folder below it
    out = args.out.resolve()
    inputs = out / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    for stale in ("job.yaml", "report.json", "eqcheck.log"):
        (out / stale).unlink(missing_ok=True)

    # Copy the reference, its boxes, the libraries and the stages
    shutil.copy2(args.reference, inputs / "reference.v")
    boxes = Path(f"{args.reference}.boxes")
    if not boxes.is_file():
        fail(f"missing {boxes}")
    shutil.copy2(boxes, inputs / "reference.v.boxes")
    libraries = []
    for library in args.lib:
        shutil.copy2(library, inputs / library.name)
        libraries.append(f"in/{library.name}")
    if not args.stages.is_dir():
        fail(f"missing stages folder {args.stages}")
    shutil.copytree(args.stages, inputs / "stages")

    # Copy the netlist without the outputs that the reference lacks
    netlist = args.netlist.read_text()
    if args.remove_port:
        netlist = strip_outputs(netlist, args.top, args.remove_port)
        log(f"removed {', '.join(args.remove_port)} from the netlist copy")
    (inputs / "netlist.v").write_text(netlist)

    # Choose how an x of the reference is judged
    open_kinds = open_findings(args.findings)
    golden_x = "dont_care" if open_kinds else "free"
    log(f"golden_x: {golden_x}" + (f" (the reference holds {', '.join(open_kinds)})" if open_kinds else ""))

    # Write the job
    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    clocks = ", ".join(f"'{clock}'" for clock in args.clock)
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{', '.join(repr(name) for name in libraries)}]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    # Several clocks need the pulse rule off, so glitches and crossings are left to other checks.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    (out / "job.yaml").write_text("\n".join(lines) + "\n")
    log(f"wrote {out / 'job.yaml'}")


if __name__ == "__main__":
    main()
