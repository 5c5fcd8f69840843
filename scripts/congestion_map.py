#!/usr/bin/env python3
# =============================================================================
# congestion_map.py : routing demand by tile from global-route guides
# =============================================================================

# Usage: scripts/congestion_map.py STAGE.guide STAGE.def TILE_UM
# Each character is one tile: the guides' wire length in the busier direction
# over the tracks the router may use there, in tenths ('#' at 100% or more,
# '.' under 5%). A guide's wire is shared among the tiles that it crosses.
# The capacity is that of open ground on Metal2 to Metal5, so a tile over a
# macro, where only Metal5 is free, reads lower than the router's share.

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: congestion_map.py STAGE.guide STAGE.def TILE_UM")
guide_path, def_path, tile_um = sys.argv[1], sys.argv[2], float(sys.argv[3])

# Tracks of the flow on Metal2 to Metal5, and its global-route adjustments
pitch = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
vertical = {"Metal2", "Metal4"}
config = open("flow/config.tcl").read()
found = re.search(r"set layer_adjustment\s+\{([^}]*)\}", config)
if not found:
    sys.exit("congestion_map: no layer_adjustment in flow/config.tcl")
words = found.group(1).split()
adjustment = {layer: float(value) for layer, value in zip(words[::2], words[1::2])}
if set(adjustment) != set(pitch):
    sys.exit("congestion_map: adjustments given for %s" % " ".join(sorted(adjustment)))

text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
columns = int(die[2] // tile_um) + 1
rows = int(die[3] // tile_um) + 1

demand = {d: [[0.0] * columns for _ in range(rows)] for d in ("h", "v")}
guides = 0
with open(guide_path) as guide:
    for line in guide:
        fields = line.split()
        if len(fields) != 5 or fields[4] not in pitch:
            continue
        x0, y0, x1, y1 = (int(v) / units for v in fields[:4])
        direction = "v" if fields[4] in vertical else "h"
        # A guide is one gcell wide; the wire runs between the centres of its
        # end gcells, and a one-gcell guide only holds a via
        gcell = (x1 - x0) if direction == "v" else (y1 - y0)
        if direction == "v":
            low, high = y0 + gcell / 2, y1 - gcell / 2
            column = min(columns - 1, int(((x0 + x1) / 2) // tile_um))
        else:
            low, high = x0 + gcell / 2, x1 - gcell / 2
            row = min(rows - 1, int(((y0 + y1) / 2) // tile_um))
        # Each tile along the wire takes the part that crosses it
        first = int(low // tile_um)
        for index in range(first, int(high // tile_um) + 1):
            part = min(high, (index + 1) * tile_um) - max(low, index * tile_um)
            if part <= 0:
                continue
            if direction == "v":
                demand["v"][min(rows - 1, index)][column] += part
            else:
                demand["h"][row][min(columns - 1, index)] += part
        guides += 1
if guides == 0:
    sys.exit("congestion_map: no guides on Metal2 to Metal5 in " + guide_path)

capacity = {
    "h": sum((1 - adjustment[l]) / pitch[l] for l in pitch if l not in vertical) * tile_um * tile_um,
    "v": sum((1 - adjustment[l]) / pitch[l] for l in pitch if l in vertical) * tile_um * tile_um,
}

peak = (0.0, 0, 0)
lines = []
for row in reversed(range(rows)):
    cells = []
    for column in range(columns):
        share = max(demand[d][row][column] / capacity[d] for d in ("h", "v"))
        if share > peak[0]:
            peak = (share, column, row)
        cells.append("#" if share >= 1 else "." if share < 0.05 else str(int(share * 10)))
    lines.append("".join(cells))

print("routing demand by %g um tile, north up, %d guides" % (tile_um, guides))
print("\n".join(lines))
print("busiest tile %.0f%% at x %.0f to %.0f um, y %.0f to %.0f um" % (
    peak[0] * 100, peak[1] * tile_um, (peak[1] + 1) * tile_um, peak[2] * tile_um, (peak[2] + 1) * tile_um))
