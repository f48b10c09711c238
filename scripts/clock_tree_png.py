#!/usr/bin/env python3
# ============================================================================
# clock_tree_png.py : PNG picture of a clock tree dump
# ============================================================================
# usage: scripts/clock_tree_png.py CSV PNG
# Lines run from each driver to the buffers and gates it drives, coloured by
# the driver's arrival from blue (early) to red (late). Register clock pins
# are grey dots and SRAM clock pins black squares.

import csv
import sys

from png import write_png

rows = list(csv.DictReader(open(sys.argv[1])))
scale = 3.0
width = int(max(max(float(r["x0"]), float(r["x1"])) for r in rows) * scale) + 10
height = int(max(max(float(r["y0"]), float(r["y1"])) for r in rows) * scale) + 10
pixels = [[(255, 255, 255)] * width for _ in range(height)]
late = max(float(r["arrival_ps"]) for r in rows) or 1.0


def colour(arrival):
    value = max(0.0, min(1.0, arrival / late))
    return (int(255 * value), 40, int(255 * (1 - value)))


def line(x0, y0, x1, y1, rgb):
    steps = int(max(abs(x1 - x0), abs(y1 - y0))) + 1
    for step in range(steps + 1):
        x = int(x0 + (x1 - x0) * step / steps)
        y = int(y0 + (y1 - y0) * step / steps)
        if 0 <= x < width and 0 <= y < height:
            pixels[height - 1 - y][x] = rgb


order = sorted(rows, key=lambda r: r["kind"] != "register")
for row in order:
    x0, y0, x1, y1 = (float(row[k]) * scale for k in ("x0", "y0", "x1", "y1"))
    if row["kind"] == "register":
        line(x1, y1, x1, y1, (170, 170, 170))
        continue
    line(x0, y0, x1, y1, colour(float(row["arrival_ps"])))
    if row["kind"] == "sram":
        for dx in range(-4, 5):
            for dy in range(-4, 5):
                line(x1 + dx, y1 + dy, x1 + dx, y1 + dy, (0, 0, 0))

write_png(sys.argv[2], pixels)
print(f"{len(rows)} segments, latest driver arrival {late:.1f} ps")
