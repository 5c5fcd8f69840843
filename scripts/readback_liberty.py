#!/usr/bin/env python3
# =============================================================================
# readback_liberty.py : model port slacks against the flat block
# =============================================================================

import argparse
import re
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as table:
        if table.readline().split() != ["port", "dir", "setup", "hold"]:
            sys.exit(f"readback_liberty: {path} is no slack table")
        for line in table:
            fields = line.split()
            if len(fields) != 4:
                continue
            port, direction, setup, hold = fields
            slacks[port] = {
                "direction": direction,
                "setup": None if setup == "untimed" else float(setup),
                "hold": None if hold == "untimed" else float(hold),
            }
    return slacks


# Ports whose only bound is a maximum delay without clock latency, which a
# clock-relative Liberty arc cannot hold
def latency_free_ports(sdc_path):
    text = re.sub(r"\\\n", " ", open(sdc_path).read())
    ports = set()
    for command in re.findall(r"^set_max_delay\s.*$", text, re.M):
        if "-ignore_clock_latency" not in command:
            continue
        source = re.search(r"-from\s+(\[list .*?\]\]|\[get_ports \{[^}]*\}\])", command)
        if source:
            for group in re.findall(r"get_ports \{([^}]*)\}", source.group(1)):
                ports.update(group.split())
    return ports


def text(value):
    return "untimed" if value is None else f"{value:.4f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the block's top module")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--lib", required=True, help="the model's file name")
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=20.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flat = read_slacks(args.flat)
    model = read_slacks(args.model)
    exempt = latency_free_ports(args.sdc)
    tolerance = args.tolerance_ps / 1000.0

    rows = []
    faults = []
    untimed = []
    worst = {"setup": (0.0, None), "hold": (0.0, None)}
    for port in sorted(set(flat) | set(model)):
        if port not in flat or port not in model:
            faults.append(f"{port}: only in the {'flat block' if port in flat else 'model'}")
            continue
        flat_row, model_row = flat[port], model[port]
        if flat_row["direction"] != model_row["direction"]:
            faults.append(f"{port}: {flat_row['direction']} in the block, {model_row['direction']} in the model")
        cells = [port, flat_row["direction"]]
        note = ""
        for check in ("setup", "hold"):
            flat_slack, model_slack = flat_row[check], model_row[check]
            cells += [text(flat_slack), text(model_slack)]
            if flat_slack is None and model_slack is None:
                cells.append("")
                continue
            if (flat_slack is None) != (model_slack is None):
                cells.append("one-side")
                faults.append(f"{port}: {check} timed in the {'model' if flat_slack is None else 'flat block'} only")
                continue
            difference = model_slack - flat_slack
            cells.append(f"{difference * 1000:+.1f}")
            if port in exempt:
                note = "max delay without clock latency, not compared"
                continue
            if abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, port)
            if abs(difference) > tolerance:
                faults.append(f"{port}: {check} slack differs by {difference * 1000:+.1f} ps")
        if all(slack is None for slack in (flat_row["setup"], flat_row["hold"], model_row["setup"], model_row["hold"])):
            untimed.append(port)
        cells.append(note)
        rows.append(cells)

    timed = len(rows) - len(untimed)
    with open(args.out, "w") as out:
        out.write(f"Liberty read-back, corner {args.corner}, mode {args.mode}: port slacks of {args.lib} in a\n")
        out.write(f"wrapper against the routed block on {args.top}_{args.corner}.spef, both under the {args.mode} SDC with port\n")
        out.write("delays counted from the clock ports; differences are model minus flat, in ps.\n\n")
        out.write(f"{'port':<22} {'dir':<6} {'setup_flat':>10} {'setup_lib':>10} {'diff':>8} "
                  f"{'hold_flat':>10} {'hold_lib':>10} {'diff':>8}  note\n")
        for cells in rows:
            out.write(f"{cells[0]:<22} {cells[1]:<6} {cells[2]:>10} {cells[3]:>10} {cells[4]:>8} "
                      f"{cells[5]:>10} {cells[6]:>10} {cells[7]:>8}  {cells[8]}\n".rstrip() + "\n")
        out.write("\n")
        out.write(f"ports compared     {timed - len(exempt & set(flat))} timed, {len(untimed)} untimed in both views\n")
        out.write(f"untimed in both    {' '.join(untimed) or 'none'}\n")
        out.write(f"not compared       {' '.join(sorted(exempt & set(flat))) or 'none'}\n")
        for check in ("setup", "hold"):
            difference, port = worst[check]
            out.write(f"largest {check:<10} {difference * 1000:+.1f} ps at {port}\n")
        for fault in faults:
            out.write(f"FAIL {fault}\n")
        if timed - len(exempt) <= 0:
            faults.append("no port was compared")
            out.write("FAIL no port was compared\n")
        largest = max(worst.values(), key=lambda item: abs(item[0]))
        verdict = "FAIL" if faults else "PASS"
        out.write(f"readback_liberty {args.corner} {args.mode}: {verdict}, {len(faults)} faults, largest difference "
                  f"{abs(largest[0]) * 1000:.1f} ps at {largest[1]}, tolerance {args.tolerance_ps:.0f} ps\n")

    print(open(args.out).read().splitlines()[-1])
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
