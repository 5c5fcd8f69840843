#!/usr/bin/env python3
# =============================================================================
# check_xreset.py : four-state reset simulation of a netlist
# =============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim as sim

NAME = "check_xreset"
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "xreset_tb.sv")


def main():
    parser = argparse.ArgumentParser(description="Reset a netlist from all X and look for unknown control outputs.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="design.json", help="design description that names the top and macros")
    parser.add_argument("--tie-reset", metavar="INSTANCE", help="tie this register's RESET_B inactive")
    options = parser.parse_args()

    design = sim.read_design(options.design)
    netlist = sim.snapshot(options.netlist, options.work)
    sim.need_top(netlist, design)
    print("%s: %s" % (NAME, options.netlist))

    if options.tie_reset:
        name = options.tie_reset if options.tie_reset.startswith("\\") else "\\" + options.tie_reset
        text = sim.reconnect(open(netlist).read(), name, "RESET_B", "1'b1")
        open(netlist, "w").write(text)
        print("%s: RESET_B of %s tied inactive" % (NAME, name))

    bench, instance = sim.netlist_bench(design, [BENCH])
    log = os.path.join(options.work, "xreset.log")
    status, lines, seconds = sim.simulate(sim.kit_models(design) + [netlist] + bench, "xreset_tb", log)
    results = sim.lines_with(lines, "XRESET ")
    for line in results:
        print(line)
    print("%s: simulation took %.1f s, log in %s" % (NAME, seconds, log))

    if status != 0:
        raise sim.CheckError("the simulator exited with %d" % status)
    summary = [re.match(r"XRESET samples (\d+) unknown (\d+) over (\d+) clk cycles", line) for line in results]
    summary = [match for match in summary if match]
    ready = [re.match(r"XRESET ready after (-?\d+) clk cycles", line) for line in results]
    ready = [match for match in ready if match]
    verdict = [line for line in results if line in ("XRESET PASS", "XRESET FAIL")]
    if len(summary) != 1 or len(ready) != 1 or len(verdict) != 1:
        raise sim.CheckError("the log lacks the sample count, the ready cycle or the verdict")

    samples, unknown, cycles = (int(value) for value in summary[0].groups())
    print("FIGURE xreset_unknown_samples %d" % unknown)
    print("FIGURE xreset_ready_cycles %s" % ready[0].group(1))
    if samples == 0:
        raise sim.CheckError("no output was sampled after reset")
    if verdict[0] != "XRESET PASS":
        sim.fail(NAME, "%d unknown control outputs in %d samples after reset" % (unknown, samples))
    print("%s: PASS, %d samples over %d clk cycles" % (NAME, samples, cycles))


if __name__ == "__main__":
    try:
        main()
    except sim.CheckError as error:
        sim.fail(NAME, error)
