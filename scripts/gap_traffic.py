#!/usr/bin/env python3
# =============================================================================
# gap_traffic.py : nets through the passages between macros
# =============================================================================

# Usage: scripts/gap_traffic.py FINAL.def [REGIONS]
# The macros block Metal1 to Metal4 and Metal5 runs east-west, so routes
# between the units pass the gaps between macros. For scd-w16 these are the
# gaps of each macro row, crossed at the row's middle line. With the compact
# level's region table they are the spine, crossed at the line between its
# south and north regions, and the mouths of the two north strips into the
# spine. A net counts once for each line that a wire of it crosses at right
# angles. Nets are grouped by their port or by the unit that most of their
# cells belong to.

import re
import sys
from collections import Counter, defaultdict

if len(sys.argv) not in (2, 3):
    sys.exit("usage: gap_traffic.py FINAL.def [REGIONS]")
text = open(sys.argv[1]).read()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    sys.exit("gap_traffic: no UNITS line in %s" % sys.argv[1])
dbu = int(units.group(1))

# -----------------------------------------------------------------------------
# Crossing lines: (name, vertical wires or not, fixed coordinate, low, high)
# -----------------------------------------------------------------------------

gaps = []
if len(sys.argv) == 3:
    region = {}
    for line in open(sys.argv[2]):
        words = line.split()
        if words and not words[0].startswith("#"):
            region[words[0]] = [round(float(value) * dbu) for value in words[1:5]]
    for name in ("south_spine", "north_spine", "west_strip", "east_strip"):
        if name not in region:
            sys.exit("gap_traffic: no region %s in %s" % (name, sys.argv[2]))
    south, north = region["south_spine"], region["north_spine"]
    west, east = region["west_strip"], region["east_strip"]
    gaps.append(("spine at y %.2f" % (south[3] / dbu), True, south[3], south[0], south[2]))
    gaps.append(("west strip mouth", False, west[2], west[1], west[3]))
    gaps.append(("east strip mouth", False, east[0], east[1], east[3]))
else:
    macro_size = (402.61, 385.37)
    rows = defaultdict(list)
    for name, x, y in re.findall(r"^\s*- (u_\w+)\.u_macro RM_IHPSG13_2P_1024x16_c2_bm_bist\s*\+ \w+ \( (-?\d+) (-?\d+) \)",
                                 text, re.M):
        rows[int(y)].append((int(x), name))
    if sorted(len(macros) for macros in rows.values()) != [5, 5]:
        sys.exit("gap_traffic: %s holds no two rows of five 1024x16 macros" % sys.argv[1])

    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        sys.exit("gap_traffic: no DIEAREA in %s" % sys.argv[1])
    die_x0, die_x1 = int(die.group(1)), int(die.group(3))

    width = round(macro_size[0] * dbu)
    height = round(macro_size[1] * dbu)
    for row_y, macros in sorted(rows.items()):
        row = "south" if not gaps else "north"
        macros.sort()
        edges = [die_x0] + [edge for x, name in macros for edge in (x, x + width)] + [die_x1]
        line_y = row_y + height // 2
        for index in range(0, len(edges), 2):
            gaps.append(("%s row gap %d" % (row, index // 2), True, line_y, edges[index], edges[index + 1]))
# -----------------------------------------------------------------------------
# Wires across each line
# -----------------------------------------------------------------------------

nets_section = text[text.index("\nNETS "):text.index("\nEND NETS")]
crossings = defaultdict(set)
owner = {}
for block in re.split(r"\n\s*- ", nets_section)[1:]:
    net = block.split()[0]
    header = block.split("+", 1)[0]
    ports = re.findall(r"\( PIN (\w+)", header)
    cells = Counter(match.group(1) for match in (re.match(r"\\?(u_[a-z]+)\.", inst)
                                                 for inst in re.findall(r"\( ([^ ()]+) [^ ()]+ \)", header))
                    if match)
    if ports:
        owner[net] = re.match(r"[a-z]+", ports[0]).group(0)
    elif cells:
        owner[net] = cells.most_common(1)[0][0]
    else:
        owner[net] = "repeaters"
    for segment in re.finditer(r"(?:ROUTED|NEW) (Metal[1-5]) (?:\d+ )?\( (-?\d+) (-?\d+)(?: -?\d+)? \) "
                               r"\( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)", block):
        layer, x0, y0, x1, y1 = segment.groups()
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        for gap in gaps:
            name, vertical, line, low, high = gap
            if vertical and x0 == x1 and low <= x0 <= high and min(y0, y1) <= line <= max(y0, y1):
                crossings[gap].add(net)
            if not vertical and y0 == y1 and low <= y0 <= high and min(x0, x1) <= line <= max(x0, x1):
                crossings[gap].add(net)

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

# A net belongs to its port, else to the unit that most of its cells name
def unit(net):
    return owner.get(net, "repeaters")

print("%-18s %9s %9s %6s  %s" % ("passage", "from um", "to um", "nets", "largest groups"))
for gap in gaps:
    name, vertical, line, low, high = gap
    nets = crossings[gap]
    groups = Counter(unit(net) for net in nets).most_common(5)
    print("%-18s %9.2f %9.2f %6d  %s" % (name, low / dbu, high / dbu, len(nets),
                                         ", ".join("%s %d" % group for group in groups)))
