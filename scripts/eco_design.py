#!/usr/bin/env python3
"""Write the design description of a patched copy of the sources, with paths from the project root."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project root")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    copy = Path(arguments.copy)
    design = json.loads((copy / "design.json").read_text())

    # Point the sources and the bench at the copy
    # Files that the copy lacks, such as the specification and the model, stay
    # those of the project.
    def moved(name):
        return str(copy / name) if (copy / name).exists() else name

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco: wrote {arguments.out} with {len(design['files'])} design files from {copy}")


if __name__ == "__main__":
    main()
