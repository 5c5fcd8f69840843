#!/usr/bin/env python3
# =============================================================================
# gap_traffic.py : nets through the gaps of scd-w16's macro rows
# =============================================================================

# Usage: scripts/gap_traffic.py FINAL.def
# Each macro row blocks Metal1 to Metal4 and Metal5 runs east-west, so a net
# that joins the channel to the north band or to the south ports passes a
# gap of the row. A net counts once for each gap where a vertical wire of it
# crosses the row's middle line. Nets are grouped by their port or by the
# unit that most of their cells belong to.

import re
import sys
from collections import Counter, defaultdict

if len(sys.argv) != 2:
    sys.exit("usage: gap_traffic.py FINAL.def")
text = open(sys.argv[1]).read()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    sys.exit("gap_traffic: no UNITS line in %s" % sys.argv[1])
dbu = int(units.group(1))

# -----------------------------------------------------------------------------
# Macro rows
# -----------------------------------------------------------------------------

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
gaps = []
for row_y, macros in sorted(rows.items()):
    row = "south" if not gaps else "north"
    macros.sort()
    edges = [die_x0] + [edge for x, name in macros for edge in (x, x + width)] + [die_x1]
    line_y = row_y + height // 2
    for index in range(0, len(edges), 2):
        gaps.append((row, index // 2, edges[index], edges[index + 1], line_y))

# -----------------------------------------------------------------------------
# Vertical wires across each row's middle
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
        if x0 != x1:
            continue
        low, high = min(y0, y1), max(y0, y1)
        for gap in gaps:
            row, index, gap_x0, gap_x1, line_y = gap
            if gap_x0 <= x0 <= gap_x1 and low <= line_y <= high:
                crossings[gap].add(net)

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

# A net belongs to its port, else to the unit that most of its cells name
def unit(net):
    return owner.get(net, "repeaters")

print("%-6s %-4s %9s %9s %6s  %s" % ("row", "gap", "x0 um", "x1 um", "nets", "largest groups"))
for gap in gaps:
    row, index, gap_x0, gap_x1, line_y = gap
    nets = crossings[gap]
    groups = Counter(unit(net) for net in nets).most_common(4)
    print("%-6s %-4d %9.2f %9.2f %6d  %s" % (row, index, gap_x0 / dbu, gap_x1 / dbu, len(nets),
                                             ", ".join("%s %d" % group for group in groups)))
