#!/usr/bin/env python3
"""Short wiring of a routed layout by gcell."""

import argparse
import re
import sys
from collections import Counter

PITCH = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--gcell", type=float, default=6.9, help="gcell size in um")
    parser.add_argument("--stub", type=float, default=2.0, help="longest segment counted as pin access, um")
    args = parser.parse_args()

    # Read the routed nets
    print(f"pin_access: reading {args.def_path}")
    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    body = text[start:text.index("END NETS", start)]
    gcell = round(args.gcell * units)
    stub = args.stub * units

    # Sum the short segments of each layer by gcell
    # A segment no longer than the stub length is taken as the pin access and
    # jogs of a connection. Its share of the gcell's track length is what the
    # router must leave free on that layer beside the wires that pass through.
    print(f"{'layer':6s} {'segments':>9s} {'median':>7s} {'p90':>7s} {'p99':>7s} {'p99.9':>7s} {'most':>7s}")
    failures = 0
    for layer, pitch in PITCH.items():
        short = Counter()
        cells = set()
        segments = 0
        pattern = re.compile(r"(?:ROUTED|NEW) " + layer + r" \( (\d+) (\d+)(?: \d+)? \) \( (\*|\d+) (\*|\d+)(?: \d+)? \)")
        for match in pattern.finditer(body):
            x1, y1 = int(match.group(1)), int(match.group(2))
            x2 = x1 if match.group(3) == "*" else int(match.group(3))
            y2 = y1 if match.group(4) == "*" else int(match.group(4))
            length = abs(x2 - x1) + abs(y2 - y1)
            cell = (min(x1, x2) // gcell, min(y1, y2) // gcell)
            cells.add(cell)
            segments += 1
            if length <= stub:
                short[cell] += length
        if not segments:
            print(f"pin_access: no {layer} wiring found")
            failures += 1
            continue
        capacity = int(args.gcell / pitch) * gcell
        shares = sorted(short[cell] / capacity for cell in cells)
        quantile = lambda q: shares[int(q * (len(shares) - 1))]
        print(f"{layer:6s} {segments:9d} {quantile(0.5):7.3f} {quantile(0.9):7.3f} {quantile(0.99):7.3f} "
              f"{quantile(0.999):7.3f} {shares[-1]:7.3f}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
