#!/usr/bin/env python3
# =============================================================================
# check_scan.py : shift simulation through every scan chain
# =============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim as sim

NAME = "check_scan"
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
CHAINS = {port: "clk" for port in range(8)}
CHAINS[8] = "pclk"


def read_chains(path):
    chains = {}
    for number, line in enumerate(open(sim.need_file(path)), 1):
        words = line.split()
        if not words:
            continue
        if len(words) < 5 or words[0] != "chain" or not words[1].isdigit() or not words[3].isdigit():
            raise sim.CheckError("%s line %d is not a chain" % (path, number))
        port, clock, length, flops = int(words[1]), words[2], int(words[3]), words[4:]
        if len(flops) != length:
            raise sim.CheckError("chain %d lists %d flops, not %d" % (port, len(flops), length))
        if port in chains:
            raise sim.CheckError("chain %d is listed twice" % port)
        chains[port] = (clock, flops)
    if {port: clock for port, (clock, flops) in chains.items()} != CHAINS:
        raise sim.CheckError("the chains are not 0 to 7 in clk and 8 in pclk")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="design.json", help="design description that names the top and macros")
    parser.add_argument("--cut-chain", type=int, help="tie low the scan input of this chain's middle flop")
    parser.add_argument("--skip-chain", type=int, help="feed this chain's middle flop from two flops back")
    options = parser.parse_args()

    design = sim.read_design(options.design)
    chains = read_chains(options.chains)
    netlist = sim.snapshot(options.netlist, options.work)
    sim.need_top(netlist, design)
    text = open(netlist).read()

    # Every scan flop of the netlist but the spares must sit in exactly one listed chain
    flops = len(re.findall(r"^\s*sg13g2_sdf\w+\s+(?!spare_)", text, re.M))
    listed = sum(len(names) for clock, names in chains.values())
    print("%s: %s, %d scan flops, %d in the chain list" % (NAME, options.netlist, flops, listed))
    if flops != listed:
        raise sim.CheckError("the netlist has %d scan flops and the chains list %d" % (flops, listed))

    if options.cut_chain is not None:
        names = chains[options.cut_chain][1]
        position = len(names) // 2
        victim = "\\" + names[position].replace("\\", "")
        text = sim.reconnect(text, victim, "SCD", "1'b0")
        open(netlist, "w").write(text)
        print("%s: scan input of %s, flop %d of chain %d, tied low" % (NAME, victim, position + 1, options.cut_chain))

    # The flop before the middle one drops out, so the chain is one flop short
    if options.skip_chain is not None:
        names = chains[options.skip_chain][1]
        position = len(names) // 2
        victim = "\\" + names[position].replace("\\", "")
        bypassed = "\\" + names[position - 1].replace("\\", "")
        start, end = sim.find_instance(text, bypassed)
        net = re.search(r"\.SCD\(([^()]*)\)", text[start:end]).group(1).strip()
        text = sim.reconnect(text, victim, "SCD", net + " ")
        open(netlist, "w").write(text)
        print("%s: scan input of %s, flop %d of chain %d, taken from %s" % (NAME, victim, position + 1,
                                                                          options.skip_chain, net))

    arguments = []
    for port in sorted(chains):
        clock, names = chains[port]
        arguments += ["+length%d=%d" % (port, len(names)), "+pclk%d=%d" % (port, clock == "pclk")]

    bench, instance = sim.netlist_bench(design, [BENCH])
    log = os.path.join(options.work, "scan_shift.log")
    status, lines, seconds = sim.simulate(sim.kit_models(design) + [netlist] + bench, "scan_shift_tb", log, arguments)
    chain_lines = sim.lines_with(lines, "SCAN chain ")
    verdict = sim.lines_with(lines, "SCAN PASS") + sim.lines_with(lines, "SCAN FAIL")
    for line in chain_lines + verdict:
        print(line)
    print("%s: simulation took %.1f s, log in %s" % (NAME, seconds, log))

    if status != 0:
        raise sim.CheckError("the simulator exited with %d" % status)
    if len(chain_lines) != len(chains) or len(verdict) != 1:
        raise sim.CheckError("the log has %d chain results and %d verdicts" % (len(chain_lines), len(verdict)))

    passed = [line for line in chain_lines
              if re.search(r"length (\d+) .* wrong 0 unknown 0 arrives \1$", line)]
    print("FIGURE scan_chains_passed %d" % len(passed))
    print("FIGURE scan_flops_shifted %d" % sum(int(line.split()[5]) for line in passed))
    if len(passed) != len(chains) or not verdict[0].startswith("SCAN PASS"):
        sim.fail(NAME, "%d of %d chains shift correctly" % (len(passed), len(chains)))
    print("%s: PASS" % NAME)


if __name__ == "__main__":
    try:
        main()
    except sim.CheckError as error:
        sim.fail(NAME, error)
