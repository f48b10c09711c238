#!/usr/bin/env python3
# ============================================================================
# congestion_png.py : PNG picture of a routing congestion dump
# ============================================================================
# usage: scripts/congestion_png.py CSV PNG
# CSV is OpenROAD's gui::dump_heatmap of "Routing" (x0,y0,x1,y1,value (%)).
# Usage runs from white at 0% through yellow at 50% to red at 100%.

import csv
import sys

from png import write_png

cells = []
with open(sys.argv[1]) as handle:
    for row in csv.DictReader(handle):
        cells.append((float(row["x0"]), float(row["y0"]), float(row["value (%)"])))

step = min(x for x, _, _ in cells if x > 0)
width = int(round(max(x for x, _, _ in cells) / step)) + 1
height = int(round(max(y for _, y, _ in cells) / step)) + 1
grid = [[0.0] * width for _ in range(height)]
for x, y, value in cells:
    grid[height - 1 - int(round(y / step))][int(round(x / step))] = value


def colour(value):
    value = max(0.0, min(100.0, value))
    if value < 50.0:
        return (255, 255, int(255 * (1 - value / 50.0)))
    return (255, int(255 * (1 - (value - 50.0) / 50.0)), 0)


write_png(sys.argv[2], [[colour(value) for value in line] for line in grid])

peak = max(value for _, _, value in cells)
print(f"{width} x {height} gcells of {step} um, peak usage {peak:.1f}%")
