#!/usr/bin/env python3
# =============================================================================
# corridor_nets.py : routing demand in one area by unit and direction
# =============================================================================

# Usage: scripts/corridor_nets.py STAGE.guide STAGE.def X0 Y0 X1 Y1 [TOP]
# Sums the global-route guides inside the box (um) by the units that each net
# joins, in the horizontal and vertical direction, and lists the TOP largest
# groups and nets. Synthesis flattens the design, so a cell without a unit in
# its name takes the unit of the registers that its output reaches.

import collections
import re
import sys

if len(sys.argv) not in (7, 8):
    sys.exit("usage: corridor_nets.py STAGE.guide STAGE.def X0 Y0 X1 Y1 [TOP]")
guide_path, def_path = sys.argv[1], sys.argv[2]
box = [float(v) for v in sys.argv[3:7]]
top = int(sys.argv[7]) if len(sys.argv) == 8 else 15

vertical_layers = {"Metal2", "Metal4"}
routing_layers = {"Metal2", "Metal3", "Metal4", "Metal5"}

# -----------------------------------------------------------------------------
# Cells and nets of the DEF
# -----------------------------------------------------------------------------

text = open(def_path).read()
units_per_um = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
nets_section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
if not components or not nets_section:
    sys.exit("corridor_nets: no COMPONENTS or NETS section in " + def_path)

master = {}
for match in re.finditer(r"^\s*- (\S+) (\S+)", components.group(1), re.M):
    master[match.group(1).replace("\\", "")] = match.group(2)

net_pins = {}
for record in nets_section.group(1).split(";"):
    head = re.match(r"\s*- (\S+)", record)
    if not head:
        continue
    pins = re.findall(r"\( (\S+) (\S+) \)", record.split("+")[0])
    net_pins[head.group(1).replace("\\", "")] = [(c.replace("\\", ""), p) for c, p in pins]


def named_unit(cell):
    if master.get(cell, "").startswith("RM_IHPSG13"):
        return "sram"
    found = re.match(r"(u_map\.u_chan_c\d|u_map_c\d_b\d|u_comb_b\d|u_\w+?)[.\[$]", cell + ".")
    if not found:
        return None
    unit = found.group(1)
    if re.match(r"u_map_c\d_b\d|u_comb_b\d", unit):
        return "sram wrapper"
    return unit


# Output pins of the kit's cells
outputs = {"X", "Y", "Q", "Q_N", "GCLK", "Z", "ZN", "CO", "S"}
drives = collections.defaultdict(list)
for net, pins in net_pins.items():
    for cell, pin in pins:
        if cell != "PIN" and pin in outputs:
            drives[cell].append(net)

unit = {cell: named_unit(cell) for cell in master}


def cone_unit(cell):
    # Breadth-first through the fan-out until named cells are met
    seen = {cell}
    frontier = [cell]
    for _ in range(30):
        votes = collections.Counter()
        following = []
        for current in frontier:
            for net in drives.get(current, []):
                for other, pin in net_pins[net]:
                    if other == "PIN" or other in seen:
                        continue
                    seen.add(other)
                    if unit.get(other):
                        votes[unit[other]] += 1
                    else:
                        following.append(other)
        if votes:
            return votes.most_common(1)[0][0]
        if not following:
            return None
        frontier = following[:2000]
    return None


for cell in master:
    if unit[cell] is None:
        unit[cell] = cone_unit(cell) or "unknown"


def net_group(net):
    members = set()
    for cell, pin in net_pins.get(net, []):
        members.add("port" if cell == "PIN" else unit.get(cell, "unknown"))
    return " + ".join(sorted(members))


# -----------------------------------------------------------------------------
# Guides inside the box
# -----------------------------------------------------------------------------

demand = collections.defaultdict(float)
by_net = collections.defaultdict(float)
net = None
guides = 0
with open(guide_path) as guide:
    for line in guide:
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0].replace("\\", "")
            continue
        if len(fields) != 5 or fields[4] not in routing_layers:
            continue
        x0, y0, x1, y1 = (int(v) / units_per_um for v in fields[:4])
        direction = "v" if fields[4] in vertical_layers else "h"
        gcell = (x1 - x0) if direction == "v" else (y1 - y0)
        # Clip the wire, between the centres of its end gcells, to the box
        if direction == "v":
            centre = (x0 + x1) / 2
            low, high = y0 + gcell / 2, y1 - gcell / 2
            if not box[0] <= centre < box[2]:
                continue
            length = min(high, box[3]) - max(low, box[1])
        else:
            centre = (y0 + y1) / 2
            low, high = x0 + gcell / 2, x1 - gcell / 2
            if not box[1] <= centre < box[3]:
                continue
            length = min(high, box[2]) - max(low, box[0])
        if length <= 0:
            continue
        guides += 1
        demand[(direction, net_group(net))] += length
        by_net[(direction, net)] += length

if guides == 0:
    sys.exit("corridor_nets: no guide crosses the box")

unknown = sum(1 for cell in unit if unit[cell] == "unknown")
print("box x %.0f to %.0f um, y %.0f to %.0f um, %d guides; %d of %d cells without a unit" % (
    box[0], box[2], box[1], box[3], guides, unknown, len(unit)))
for direction, name in (("v", "vertical"), ("h", "horizontal")):
    total = sum(v for (d, _), v in demand.items() if d == direction)
    print("\n%s wire %.0f um" % (name, total))
    rows = sorted(((v, g) for (d, g), v in demand.items() if d == direction), reverse=True)
    for value, group in rows[:top]:
        print("  %7.0f um %5.1f%%  %s" % (value, 100 * value / total, group))
    print("  largest nets:")
    rows = sorted(((v, n) for (d, n), v in by_net.items() if d == direction), reverse=True)
    for value, name_ in rows[:top]:
        print("  %7.0f um  %-40s %s" % (value, name_, net_group(name_)))
