#!/usr/bin/env python3
# =============================================================================
# power_sources.py : supply feed points on the TopMetal1 straps of a DEF
# =============================================================================

# Usage: scripts/power_sources.py FINAL.def PITCH_UM|edges
# Prints the [power] sources of the sign-off configuration: one point on each
# TopMetal1 strap of each supply net every PITCH_UM along y, where the chip's
# TopMetal2 straps are to cross them, or with 'edges' one point at each end
# of every strap, where it reaches the north and south edges.

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: power_sources.py FINAL.def PITCH_UM|edges")
path, feed = sys.argv[1], sys.argv[2]

text = open(path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
height = int(die.group(4)) / units

special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
if not special:
    sys.exit("power_sources: no SPECIALNETS in " + path)

straps = {}
for block in re.split(r"^\s*- ", special.group(0), flags=re.M)[1:]:
    net = block.split()[0]
    for x0, y0, x1, y1 in re.findall(
            r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
        if x0 == x1:
            ends = straps.setdefault(net, {}).setdefault(int(x0) / units, [height, 0.0])
            ends[0] = min(ends[0], int(y0) / units)
            ends[1] = max(ends[1], int(y1) / units)

for net in ("VDD", "VSS"):
    if not straps.get(net):
        sys.exit("power_sources: no TopMetal1 straps on " + net)

for net in ("VDD", "VSS"):
    points = []
    for x in sorted(straps[net]):
        low, high = straps[net][x]
        if feed == "edges":
            # One micron in from each end of the strap
            points.append('["TopMetal1", %.2f, %.2f]' % (x, low + 1.0))
            points.append('["TopMetal1", %.2f, %.2f]' % (x, high - 1.0))
            continue
        pitch = float(feed)
        y = pitch / 2
        while y < height:
            points.append('["TopMetal1", %.2f, %.2f]' % (x, y))
            y += pitch
    print("sources.%s = [%s]" % (net, ",\n    ".join(points)))
