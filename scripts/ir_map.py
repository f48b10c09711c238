#!/usr/bin/env python3
# ============================================================================
# ir_map.py : PNG drop map of a static IR analysis
# ============================================================================
# usage: scripts/ir_map.py VOLTAGE_CSV NET SUPPLY_V PNG [MAX_PERCENT]
# VOLTAGE_CSV is analyze_power_grid's -voltage_file (one row per instance
# supply pin). Each 2 um square shows its worst drop, scaled
# from white at 0 through yellow to red at MAX_PERCENT (default 3).

import csv
import sys

from png import write_png

path, net, supply, picture = sys.argv[1:5]
supply = float(supply)
limit = float(sys.argv[5]) if len(sys.argv) > 5 else 3.0
step = 2.0

drops = {}
worst = (0.0, "", 0.0, 0.0)
with open(path) as handle:
    for row in csv.DictReader(handle):
        x = float(row["X location"])
        y = float(row["Y location"])
        volts = float(row["Voltage"])
        drop = 100.0 * (supply - volts if net != "VSS" else volts) / supply
        key = (int(x / step), int(y / step))
        drops[key] = max(drops.get(key, 0.0), drop)
        if drop > worst[0]:
            worst = (drop, row["Instance"], x, y)

width = max(i for i, _ in drops) + 1
height = max(j for _, j in drops) + 1


def colour(drop):
    value = max(0.0, min(1.0, drop / limit))
    if value < 0.5:
        return (255, 255, int(255 * (1 - 2 * value)))
    return (255, int(255 * (2 - 2 * value)), 0)


zoom = 3
pixels = [[colour(drops[(i // zoom, j // zoom)]) if (i // zoom, j // zoom) in drops else (64, 64, 64)
           for i in range(width * zoom)] for j in reversed(range(height * zoom))]
write_png(picture, pixels)
print(f"{net}: worst drop {worst[0]:.2f}% at {worst[1]} ({worst[2]:.1f}, {worst[3]:.1f}), scale 0 to {limit}%")
