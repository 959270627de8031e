#!/usr/bin/env python3
# Run-time technology kit

import argparse
import hashlib
import os
import re
import shutil
import sys
from pathlib import Path

WITHDRAWN = "sky130_sram_2kbyte_1rw1r_32x512_8"
MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
CORNERS = ["ss_100C_1v60", "ff_n40C_1v95", "tt_025C_1v80"]

# The mag folder is left out: its shared leaf cells name the withdrawn macro's GDS
# as their source, and Magic reads the macros' GDS and maglef views instead.
SRAM_VIEWS = ["gds", "lef", "lib", "maglef", "spice", "verilog"]


def log(text):
    print(f"make_kit: {text}", flush=True)


def fail(text):
    print(f"make_kit: ERROR: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def environment_path(name):
    value = os.environ.get(name)
    if not value:
        fail(f"{name} is not set")
    path = Path(value)
    if not path.is_dir():
        fail(f"{name} names no folder: {path}")
    return path


def withdrawn_files(folder):
    found = []
    for path in sorted(folder.rglob("*")):
        if path.is_symlink() or not path.is_file():
            if WITHDRAWN in path.name:
                found.append(path)
            continue
        if WITHDRAWN in path.name or WITHDRAWN.encode() in path.read_bytes():
            found.append(path)
    return found


def check_kit(folder):
    found = withdrawn_files(folder)
    for path in found[:20]:
        log(f"withdrawn macro still present: {path}")
    if found:
        fail(f"{len(found)} files in {folder} hold {WITHDRAWN}")
    log(f"no trace of {WITHDRAWN} in {folder}")


def relax_liberty(path):
    text = path.read_text()

    # Raise the address and mask limits to the macro's default
    pattern = re.compile(r"(\n\s*bus\((addr0|addr1|wmask0)\)\{.*?\n\s*max_transition\s*:\s*)0\.04(\s*;)", re.S)
    text, count = pattern.subn(r"\g<1>0.5\3", text)
    if count != 3:
        fail(f"expected 3 address and mask limits of 0.04 ns in {path}, raised {count}")
    if re.search(r"max_transition\s*:\s*0\.04", text):
        fail(f"a 0.04 ns limit is left in {path}")

    # Write the default limit onto every other data and control input
    # The timer applies default_max_transition to no input pin, so the
    # macro's 0.5 ns would otherwise give way to the constraints' limit.
    pattern = re.compile(r"(\n(\s*)(?:bus|pin)\((din0|csb0|web0|csb1)\)\{\s*\n(?:\s*bus_type[^\n]*\n)?\s*direction\s*:\s*input\s*;[^\n]*)")
    text, count = pattern.subn(r"\1\n\2    max_transition : 0.5 ;", text)
    if count != 4:
        fail(f"expected 4 inputs without a limit in {path}, found {count}")
    path.write_text(text)
    log(f"held every data and control input of {path.name} to 0.5 ns")


def add_antenna_area(path):
    lines = path.read_text().splitlines(keepends=True)
    patched = []
    count = 0
    for line in lines:
        patched.append(line)
        if line.strip() == "DIRECTION INPUT ;":
            indent = line[: len(line) - len(line.lstrip())]
            patched.append(f"{indent}ANTENNAGATEAREA 0.06 ;\n")
            count += 1
    if count != 57:
        fail(f"expected 57 input pins in {path}, found {count}")
    path.write_text("".join(patched))
    log(f"added ANTENNAGATEAREA 0.06 to {count} input pins in {path.name}")


def write_manifest(folder):
    lines = []
    for path in sorted(folder.rglob("*")):
        if path.is_file() and path.name != "MANIFEST.sha256":
            digest = hashlib.sha256(path.read_bytes()).hexdigest()
            lines.append(f"{digest}  {path.relative_to(folder)}\n")
    (folder / "MANIFEST.sha256").write_text("".join(lines))
    log(f"wrote MANIFEST.sha256 for {len(lines)} files")


def build(out):
    pdk_root = environment_path("PDK_ROOT")
    flow_home = environment_path("FLOW_HOME")
    cells = pdk_root / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
    srams = pdk_root / "sky130A/libs.ref/sky130_sram_macros"
    platform = flow_home / "platforms/sky130hd"

    # Start from an empty folder
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Copy the flow platform
    log(f"copying {platform}")
    shutil.copytree(platform, out / "platform")

    # Copy the corner libraries
    (out / "lib").mkdir()
    for corner in CORNERS:
        source = cells / f"sky130_fd_sc_hd__{corner}.lib"
        if not source.is_file():
            fail(f"missing {source}")
        shutil.copy2(source, out / "lib")
        log(f"copied {source.name}")

    # Copy the SRAM views without the withdrawn macro
    for view in SRAM_VIEWS:
        source = srams / view
        if not source.is_dir():
            fail(f"missing {source}")
        skip = shutil.ignore_patterns(f"{WITHDRAWN}*")
        shutil.copytree(source, out / "sram" / view, ignore=skip)
        log(f"copied sram/{view}")

    # Patch the 256x32 views
    relax_liberty(out / "sram/lib" / f"{MACRO}_TT_1p8V_25C.lib")
    add_antenna_area(out / "sram/lef" / f"{MACRO}.lef")

    # Check and record the result
    check_kit(out)
    write_manifest(out)
    log(f"kit ready in {out}")


def main():
    parser = argparse.ArgumentParser(description="Build the run-time copy of the sky130hd kit.")
    parser.add_argument("--out", type=Path, default=Path("build/kit"), help="kit folder (build/kit)")
    parser.add_argument("--check", type=Path, metavar="FOLDER", help="only check FOLDER for the withdrawn macro")
    args = parser.parse_args()
    if args.check:
        check_kit(args.check)
    else:
        build(args.out)


if __name__ == "__main__":
    main()
