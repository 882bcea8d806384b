#!/usr/bin/env python3
# ------------------------------------------------------------------
# congestion_map.py    heat map of global-route usage as a PNG
# ------------------------------------------------------------------
"""Draws the usage over capacity of the vertical (Metal2, Metal4) and the
horizontal (Metal3, Metal5) layers of every routing cell, side by side, with
the SRAM outlines, and prints the largest ratios outside the SRAMs, over the
whole die and across the row of a named SRAM."""

import argparse
import csv
import struct
import zlib
from collections import defaultdict

VERTICAL = {"Metal2", "Metal4"}

# Colour scale from free to full and over
SCALE = [(0.0, (10, 20, 60)), (0.5, (30, 90, 200)), (0.8, (240, 220, 40)),
         (1.0, (250, 120, 20)), (1.01, (255, 0, 0))]


def colour(ratio):
    if ratio >= SCALE[-1][0]:
        return SCALE[-1][1]
    for (low, low_rgb), (high, high_rgb) in zip(SCALE, SCALE[1:]):
        if ratio <= high:
            t = (ratio - low) / (high - low) if high > low else 0.0
            return tuple(int(a + (b - a) * max(0.0, min(1.0, t))) for a, b in zip(low_rgb, high_rgb))
    return SCALE[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(v for rgb in pixels[y * width:(y + 1) * width] for v in rgb)
                    for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("macros")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=0.4, help="pixels per um")
    parser.add_argument("--row", metavar="SRAM",
                        help="also report the largest ratios across the height of this SRAM instance")
    arguments = parser.parse_args()

    cells = defaultdict(lambda: {"v": [0.0, 0.0], "h": [0.0, 0.0]})
    with open(arguments.table) as stream:
        for row in csv.DictReader(stream):
            box = tuple(float(row[k]) for k in ("x0", "y0", "x1", "y1"))
            side = "v" if row["layer"] in VERTICAL else "h"
            cells[box][side][0] += float(row["capacity"])
            cells[box][side][1] += float(row["usage"])
    if not cells:
        raise SystemExit("congestion map: the table is empty")
    macros = []
    row = None
    with open(arguments.macros) as stream:
        for line in stream:
            if line.strip():
                name, *values = line.strip().split(",")
                macros.append(tuple(float(v) for v in values))
                if arguments.row and arguments.row in name:
                    row = (macros[-1][1], macros[-1][3])
    if arguments.row and row is None:
        raise SystemExit(f"congestion map: no SRAM named {arguments.row}")

    die_w = max(box[2] for box in cells)
    die_h = max(box[3] for box in cells)
    gap = 20
    panel_w = int(die_w * arguments.scale)
    height = int(die_h * arguments.scale)
    width = 2 * panel_w + gap
    pixels = [(255, 255, 255)] * (width * height)

    def under_macro(box):
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        return any(m[0] <= x <= m[2] and m[1] <= y <= m[3] for m in macros)

    worst = {"v": (0.0, None), "h": (0.0, None)}
    row_worst = {"v": (0.0, None), "h": (0.0, None)}
    overflow = 0
    for box, sides in cells.items():
        covered = under_macro(box)
        for panel, side in enumerate(("v", "h")):
            capacity, usage = sides[side]
            ratio = usage / capacity if capacity > 0 else (2.0 if usage > 0 else 0.0)
            if not covered:
                overflow += usage > capacity
                if ratio > worst[side][0]:
                    worst[side] = (ratio, box)
                if row and box[1] < row[1] and box[3] > row[0] \
                        and ratio > row_worst[side][0]:
                    row_worst[side] = (ratio, box)
            rgb = (90, 90, 90) if covered else colour(ratio)
            x0 = panel * (panel_w + gap) + int(box[0] * arguments.scale)
            x1 = panel * (panel_w + gap) + int(box[2] * arguments.scale)
            y0 = height - int(box[3] * arguments.scale)
            y1 = height - int(box[1] * arguments.scale)
            for y in range(max(0, y0), min(height, y1)):
                pixels[y * width + x0:y * width + x1] = [rgb] * (x1 - x0)

    for panel in range(2):
        for x0, y0, x1, y1 in macros:
            left = panel * (panel_w + gap) + int(x0 * arguments.scale)
            right = panel * (panel_w + gap) + int(x1 * arguments.scale) - 1
            top = height - int(y1 * arguments.scale)
            bottom = height - int(y0 * arguments.scale) - 1
            for x in range(left, right + 1):
                for y in (top, bottom):
                    if 0 <= y < height:
                        pixels[y * width + x] = (255, 255, 255)
            for y in range(max(0, top), min(height, bottom + 1)):
                for x in (left, right):
                    pixels[y * width + x] = (255, 255, 255)

    write_png(arguments.png, width, height, pixels)
    for scope, table in (("die", worst), ("row", row_worst)):
        if scope == "row" and not row:
            continue
        for side, label in (("v", "vertical (Metal2, Metal4)"), ("h", "horizontal (Metal3, Metal5)")):
            ratio, box = table[side]
            where = f"x {box[0]:.0f}-{box[2]:.0f} um, y {box[1]:.0f}-{box[3]:.0f} um" if box else "no routing cell"
            print(f"largest usage over capacity outside the SRAMs, {scope}, {label}: {ratio:.2f} at {where}")
    print(f"routing cells over capacity outside the SRAMs: {overflow}")
    print(f"congestion map: {arguments.png}, vertical layers left, horizontal right, "
          "free dark blue, 80% yellow, full orange, over capacity red, SRAMs grey")


if __name__ == "__main__":
    main()
