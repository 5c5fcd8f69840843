#!/usr/bin/env python3
# =============================================================================
# power_sources.py : supply feed points on the TopMetal1 straps of a DEF
# =============================================================================

# Usage: scripts/power_sources.py FINAL.def PITCH_UM
# Prints the [power] sources of the sign-off configuration: one point on each
# TopMetal1 strap of each supply net every PITCH_UM along y, where the chip's
# TopMetal2 straps are to cross them.

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: power_sources.py FINAL.def PITCH_UM")
path, pitch = sys.argv[1], float(sys.argv[2])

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
            straps.setdefault(net, set()).add(int(x0) / units)

for net in ("VDD", "VSS"):
    if not straps.get(net):
        sys.exit("power_sources: no TopMetal1 straps on " + net)

for net in ("VDD", "VSS"):
    points = []
    for x in sorted(straps[net]):
        y = pitch / 2
        while y < height:
            points.append('["TopMetal1", %.2f, %.2f]' % (x, y))
            y += pitch
    print("sources.%s = [%s]" % (net, ",\n    ".join(points)))
