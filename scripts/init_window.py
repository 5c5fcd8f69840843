#!/usr/bin/env python3
# =============================================================================
# init_window.py : the initialization in a port trace against a drop window
# =============================================================================

import argparse
import re
import sys
import tomllib


def edges(path, names):
    """Times in ns at which each named 1-bit signal of the traced scope changes."""
    ids = {}
    changes = {name: [] for name in names}
    scale = None
    time = 0
    with open(path) as trace:
        in_header = True
        for line in trace:
            words = line.split()
            if not words:
                continue
            if in_header:
                if words[0] == "$timescale":
                    text = " ".join(words[1:])
                    while "$end" not in text:
                        text += " " + next(trace).strip()
                    match = re.match(r"\s*(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                    if not match:
                        sys.exit(f"init_window: timescale '{text}' not read")
                    unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
                    scale = int(match.group(1)) * unit
                elif words[0] == "$var" and words[4] in names and words[4] not in ids.values():
                    ids[words[3]] = words[4]
                elif words[0] == "$enddefinitions":
                    in_header = False
                    if scale is None:
                        sys.exit("init_window: no timescale in the trace")
                    missing = [name for name in names if name not in ids.values()]
                    if missing:
                        sys.exit(f"init_window: no {', '.join(missing)} in the trace")
                continue
            if words[0].startswith("#"):
                time = int(words[0][1:])
            elif words[0][0] in "01xz" and words[0][1:] in ids:
                changes[ids[words[0][1:]]].append((time * scale, words[0][0]))
    return changes


def first_rise(changes, after):
    for time, value in changes:
        if value == "1" and time > after:
            return time
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace")
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] from_ns and to_ns")
    parser.add_argument("--period", type=float, required=True)
    args = parser.parse_args()

    changes = edges(args.trace, ["rst_n", "vid_in_ready"])
    release = first_rise(changes["rst_n"], 0.0)
    if release is None:
        sys.exit("init_window: rst_n never rises")
    ready = first_rise(changes["vid_in_ready"], release)
    if ready is None:
        sys.exit("init_window: vid_in_ready never rises after reset")

    with open(args.config, "rb") as config:
        power = tomllib.load(config).get("power", {})
    if "from_ns" not in power or "to_ns" not in power:
        sys.exit(f"init_window: {args.config} gives no [power] from_ns and to_ns")
    start, end = power["from_ns"], power["to_ns"]

    cycles = (ready - release) / args.period
    print(f"init_window: clk {args.period:.3f} ns, rst_n rises at {release:.0f} ns, "
          f"vid_in_ready at {ready:.0f} ns, {cycles:.0f} cycles later")
    print(f"init_window: {args.config} window {start} to {end} ns")
    if not (release < start < end < ready):
        print(f"init_window: FAIL the window leaves the initialization from {release:.0f} to {ready:.0f} ns")
        return 1
    print(f"init_window: ok the window lies inside the initialization, "
          f"{start - release:.0f} ns after its start and {ready - end:.0f} ns before its end")
    return 0


if __name__ == "__main__":
    sys.exit(main())
