#!/usr/bin/env python3
# =============================================================================
# lef_antenna.py : port antenna figures into the abstract LEF
# =============================================================================

import argparse
import re
import sys

TOLERANCE_UM2 = 1e-4

PIN_BLOCK = re.compile(r"^(  PIN (\S+)\n)(.*?)(^  END \2\n)", re.S | re.M)
GATE_LINE = re.compile(r"^\s*ANTENNAGATEAREA\s+(\S+)(?:\s+LAYER\s+(\S+))?\s*;", re.M)
DIFF_LINE = re.compile(r"^\s*ANTENNADIFFAREA\s+(\S+)(?:\s+LAYER\s+(\S+))?\s*;", re.M)


def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().split()
        if header[:5] != ["port", "dir", "layer", "gate_um2", "diff_um2"]:
            sys.exit(f"lef_antenna: {path} is no port antenna table")
        for line in table:
            fields = line.split()
            if not fields:
                continue
            rows[fields[0]] = {
                "direction": fields[1],
                "layer": fields[2],
                "gate": float(fields[3]),
                "diffusion": float(fields[4]),
                "state": " ".join(fields[8:]),
            }
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("table")
    parser.add_argument("out")
    args = parser.parse_args()

    rows = read_table(args.table)
    text = open(args.lef).read()
    faults = []
    counts = {"inserted": 0, "kept": 0}
    seen = set()

    def rewrite(match):
        head, name, body, tail = match.groups()
        if re.search(r"^\s*USE (POWER|GROUND)\s*;", body, re.M):
            return match.group(0)
        seen.add(name)
        row = rows.get(name)
        if row is None:
            faults.append(f"{name}: in the LEF, not in the table")
            return match.group(0)

        # The layout tool writes some figures itself, per layer and cumulative,
        # so its largest one must equal the table's; a pin with none gets the
        # table's figure on its own layer
        gate_now = [float(value) for value, _ in GATE_LINE.findall(body)]
        diff_now = [float(value) for value, _ in DIFF_LINE.findall(body)]
        added = []
        if diff_now:
            if abs(max(diff_now) - row["diffusion"]) > TOLERANCE_UM2:
                faults.append(f"{name}: LEF diffusion {max(diff_now):.4f}, layout {row['diffusion']:.4f}")
            counts["kept"] += 1
        elif row["diffusion"] > 0:
            added.append(f"    ANTENNADIFFAREA {row['diffusion']:.4f} LAYER {row['layer']} ;\n")
            counts["inserted"] += 1
        elif row["direction"] == "output":
            faults.append(f"{name}: output without driver diffusion")

        wants_gate = row["direction"] == "input" or row["gate"] > 0
        if gate_now:
            if abs(max(gate_now) - row["gate"]) > TOLERANCE_UM2:
                faults.append(f"{name}: LEF gate {max(gate_now):.4f}, layout {row['gate']:.4f}")
            counts["kept"] += 1
        elif wants_gate:
            if row["gate"] == 0 and row["state"] != "unread":
                faults.append(f"{name}: input without gate area")
            if not re.search(r"^\s*ANTENNAMODEL\s", body, re.M):
                added.append("    ANTENNAMODEL OXIDE1 ;\n")
            added.append(f"    ANTENNAGATEAREA {row['gate']:.4f} LAYER {row['layer']} ;\n")
            counts["inserted"] += 1

        if not added:
            return match.group(0)
        use = re.search(r"^\s*USE \w+\s*;\n", body, re.M)
        if use is None:
            faults.append(f"{name}: no USE statement to follow")
            return match.group(0)
        body = body[: use.end()] + "".join(added) + body[use.end():]
        return head + body + tail

    text = PIN_BLOCK.sub(rewrite, text)
    for name in sorted(set(rows) - seen):
        faults.append(f"{name}: in the table, not in the LEF")

    with open(args.out, "w") as out:
        out.write(text)
    print(f"lef_antenna: {len(seen)} signal pins, {counts['inserted']} figures inserted, "
          f"{counts['kept']} kept from the layout tool")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"lef_antenna: {len(faults)} pins without a figure or with one that disagrees")


if __name__ == "__main__":
    main()
