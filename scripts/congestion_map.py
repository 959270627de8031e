#!/usr/bin/env python3
"""Congestion map of a placement."""

import argparse
import re
import struct
import sys
import zlib
from collections import Counter

SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
TAP = "sky130_fd_sc_hd__tapvpwrvgnd_1"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True, help="congestion report of global_route")
    parser.add_argument("--sram-size", default="479.78x397.5", help="macro width x height in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--microns-per-pixel", type=float, default=6.9)
    args = parser.parse_args()

    # Read the die, the macros and the cells
    print(f"congestion_map: reading {args.def_path}")
    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    scale = args.microns_per_pixel
    width = int(die[2] / scale) + 1
    height = int(die[3] / scale) + 1
    density = Counter()
    macros = []
    sram_width, sram_height = (float(value) for value in args.sram_size.split("x"))
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        master = match.group(2)
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        if master == SRAM:
            rotated = match.group(5) in ("E", "W", "FE", "FW")
            macros.append((x, y, sram_height if rotated else sram_width, sram_width if rotated else sram_height))
        elif master != TAP:
            density[(int(x / scale), int(y / scale))] += 1

    # Read the overflow of each gcell
    overflow = Counter()
    report = open(args.report).read()
    for match in re.finditer(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report):
        value = int(match.group(1))
        x0, y0, x1, y1 = (float(match.group(index)) for index in range(2, 6))
        for column in range(int(x0 / scale), int(x1 / scale) + 1):
            for row in range(int(y0 / scale), int(y1 / scale) + 1):
                overflow[(column, row)] += value
    print(f"congestion_map: {sum(1 for _ in re.finditer('violation type', report))} congested gcells")

    # Draw cells in grey, macros in blue and overflow in red
    pixels = bytearray(width * height * 3)
    peak = max(density.values()) if density else 1
    for (column, row), count in density.items():
        if 0 <= column < width and 0 <= row < height:
            level = 40 + int(160 * min(1.0, count / (0.6 * peak)))
            offset = ((height - 1 - row) * width + column) * 3
            pixels[offset:offset + 3] = bytes((level, level, level))
    for x, y, macro_width, macro_height in macros:
        for column in range(int(x / scale), int((x + macro_width) / scale)):
            for row in range(int(y / scale), int((y + macro_height) / scale)):
                if 0 <= column < width and 0 <= row < height:
                    offset = ((height - 1 - row) * width + column) * 3
                    pixels[offset:offset + 3] = bytes((30, 50, 110))
    for (column, row), value in overflow.items():
        if 0 <= column < width and 0 <= row < height:
            offset = ((height - 1 - row) * width + column) * 3
            pixels[offset:offset + 3] = bytes((255, max(0, 200 - 40 * value), 0))
    write_png(args.out, width, height, pixels)
    print(f"congestion_map: wrote {args.out} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
