#!/usr/bin/env python3
"""Global routing overflow map"""

import argparse
import re
import struct
import sys
import zlib


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=2.5, help="pixels per um")
    args = parser.parse_args()

    # Read the die and the macros
    with open(args.def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = []
    for name, master, x, y, orient in re.findall(
            r"\n\s*- (\S+) (fake\S+) .*?(?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\S+)", text):
        macros.append((master, int(x) / units, int(y) / units))
    print(f"congestion map: die {die[2]:.1f} x {die[3]:.1f} um, {len(macros)} macros")

    # Read the overflowing gcell edges
    with open(args.report) as handle:
        report = handle.read()
    edges = re.findall(r"comment: capacity:\d+ usage:\d+ congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - "
                       r"\(([\d.]+), ([\d.]+)\)", report)
    if report.count("violation type:") != len(edges):
        print(f"congestion map: FAIL: read {len(edges)} of {report.count('violation type:')} entries")
        return 1
    total = sum(int(e[0]) for e in edges)
    print(f"congestion map: {len(edges)} gcell edges over the adjusted capacity, {total} tracks")

    # Draw the die, the macros and the overflow
    width = int(die[2] * args.scale) + 1
    height = int(die[3] * args.scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 * args.scale)), min(height, int(y1 * args.scale) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x0 * args.scale)), min(width, int(x1 * args.scale) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    macro_sizes = {"fakeram7_256x256": (33.25, 84.0), "fakeregfile_128x64": (8.36, 33.6)}
    for master, x, y in macros:
        w, h = macro_sizes.get(master, (0.0, 0.0))
        fill(x, y, x + w, y + h, (200, 200, 215))
    for amount, x0, y0, x1, y1 in edges:
        level = min(int(amount), 5)
        colour = (255, 200 - 40 * level, 0) if level < 5 else (160, 0, 0)
        cx = (float(x0) + float(x1)) / 2
        cy = (float(y0) + float(y1)) / 2
        fill(cx - 1.0, cy - 1.0, cx + 1.0, cy + 1.0, colour)
    write_png(args.out, width, height, pixels)
    print(f"congestion map: wrote {args.out}, {width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
