#!/usr/bin/env python3
"""Picture of the layout."""

import argparse
import os
import shutil
import subprocess
import sys
import tempfile


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--copy")
    parser.add_argument("--microns-per-pixel", type=float, default=4.0)
    parser.add_argument("--routed", action="store_true",
                        help="draw the signal wires rather than the cell outlines")
    args = parser.parse_args()

    # Write the drawing script
    options = ["{Nets/Power false}", "{Nets/Ground false}"]
    if not args.routed:
        options += ["{{Misc/Detailed view} true}"]
    lines = [f"read_lef {os.path.abspath(lef)}" for lef in args.lef]
    lines += [
        f"read_def {os.path.abspath(args.def_file)}",
        f"save_image -resolution {args.microns_per_pixel} "
        + " ".join(f"-display_option {option}" for option in options)
        + f" {os.path.abspath(args.out)}",
    ]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(lines) + "\n")

    # Draw it off screen
    print(f"Drawing {args.def_file} into {args.out}", flush=True)
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    result = subprocess.run(["openroad", "-no_splash", "-exit", script.name],
                            env=environment, capture_output=True, text=True)
    os.unlink(script.name)
    if result.returncode != 0 or not os.path.isfile(args.out):
        print(result.stdout[-3000:] + result.stderr[-3000:], file=sys.stderr)
        print("layout_picture: openroad made no picture", file=sys.stderr)
        return 1

    # Copy it for the documents
    if args.copy:
        shutil.copyfile(args.out, args.copy)
        print(f"Copied to {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
