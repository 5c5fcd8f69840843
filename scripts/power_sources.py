#!/usr/bin/env python3
# =============================================================================
# power_sources.py : supply feed points on the TopMetal1 straps of a DEF
# =============================================================================

# Usage: scripts/power_sources.py FINAL.def PITCH_UM|edges [NET=OFFSET_UM ..]
# Prints the [power] sources of the sign-off configuration: one point on each
# TopMetal1 strap of each supply net every PITCH_UM along y, where the chip's
# TopMetal2 straps of that net cross them, or with 'edges' one point at each
# end of every strap, where it reaches the north and south edges. NET=OFFSET_UM
# puts a net's first point OFFSET_UM above the south edge; without it the
# first point lies half a pitch up.

import re
import sys

NETS = ("VDD", "VSS")

if len(sys.argv) < 3:
    sys.exit("usage: power_sources.py FINAL.def PITCH_UM|edges [NET=OFFSET_UM ..]")
path, feed = sys.argv[1], sys.argv[2]

offsets = {}
for item in sys.argv[3:]:
    match = re.fullmatch(r"(\w+)=(\d+(?:\.\d*)?)", item)
    if not match or match.group(1) not in NETS:
        sys.exit("power_sources: %s is no NET=OFFSET_UM of %s" % (item, " or ".join(NETS)))
    offsets[match.group(1)] = float(match.group(2))
if feed == "edges":
    if offsets:
        sys.exit("power_sources: offsets need a pitch, not 'edges'")
    pitch = None
else:
    try:
        pitch = float(feed)
    except ValueError:
        sys.exit("power_sources: %s is neither a pitch in um nor 'edges'" % feed)
    if pitch <= 0:
        sys.exit("power_sources: pitch %s um" % feed)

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

for net in NETS:
    if not straps.get(net):
        sys.exit("power_sources: no TopMetal1 straps on " + net)
    if offsets.get(net, 0.0) >= height:
        sys.exit("power_sources: offset of %s beyond the die height %.2f um" % (net, height))

for net in NETS:
    points = []
    for x in sorted(straps[net]):
        low, high = straps[net][x]
        if pitch is None:
            # One micron in from each end of the strap
            points.append('["TopMetal1", %.2f, %.2f]' % (x, low + 1.0))
            points.append('["TopMetal1", %.2f, %.2f]' % (x, high - 1.0))
            continue
        y = offsets.get(net, pitch / 2)
        while y < height:
            points.append('["TopMetal1", %.2f, %.2f]' % (x, y))
            y += pitch
    print("sources.%s = [%s]" % (net, ",\n    ".join(points)))
