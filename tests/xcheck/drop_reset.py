#!/usr/bin/env python3
"""Copy the RTL with the reset of one register taken out."""

import argparse
import re
import shutil
import sys
from pathlib import Path


def source_files(file_list):
    names = []
    for line in Path(file_list).read_text().splitlines():
        line = re.sub(r"(//|#).*", "", line).strip()
        if line:
            names.append(line)
    return names


def drop_reset(text, module, register):
    """Delete the register's assignments inside the reset branches of the module."""
    lines = text.splitlines(keepends=True)
    kept = []
    in_module = False
    in_reset = False
    dropped = 0
    for line in lines:
        if re.match(rf"\s*module\s+{module}\b", line):
            in_module = True
        elif re.match(r"\s*endmodule\b", line):
            in_module = False
        if in_module and re.search(r"if\s*\(\s*!\s*\w*reset\w*\s*\)\s*begin", line):
            in_reset = True
        elif in_reset and re.match(r"\s*end\b", line):
            in_reset = False
        if in_reset and re.match(rf"\s*{register}\s*<=", line):
            dropped += 1
            continue
        kept.append(line)
    return "".join(kept), dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", required=True, help="file list of the RTL")
    parser.add_argument("--module", required=True)
    parser.add_argument("--register", required=True)
    parser.add_argument("--out", required=True, help="folder of the copy")
    arguments = parser.parse_args()

    # Copy every source
    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    (out / "rtl").mkdir(parents=True)
    copies = []
    for name in source_files(arguments.files):
        copy = out / "rtl" / Path(name).name
        shutil.copyfile(name, copy)
        copies.append(copy)

    # Edit the module's file
    dropped = 0
    for copy in copies:
        text = copy.read_text()
        if re.search(rf"^\s*module\s+{arguments.module}\b", text, re.M):
            text, dropped = drop_reset(text, arguments.module, arguments.register)
            copy.write_text(text)
            print(f"drop_reset: {dropped} reset assignment of {arguments.register} taken out of {copy}")
    if dropped == 0:
        print(f"drop_reset: no reset assignment of {arguments.register} found in module {arguments.module}")
        sys.exit(1)

    (out / "files.f").write_text("".join(f"{copy}\n" for copy in copies))


if __name__ == "__main__":
    main()
