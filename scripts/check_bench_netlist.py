#!/usr/bin/env python3
# =============================================================================
# check_bench_netlist.py : the bench's run list on a gate-level netlist
# =============================================================================

import argparse
import concurrent.futures
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim as sim

NAME = "check_bench_netlist"
FAILURE_WORDS = ("BENCH FAIL", "MISMATCH", "ERROR", "Error", "Assertion")


def run_name(plusargs):
    return plusargs.replace("+", "").replace("=", "-").replace(" ", "_")


# A run passes on exit 0 with BENCH PASS as its last bench line and no
# failure anywhere in its log
def verdict(status, lines):
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    if status != 0:
        return "exit %d" % status
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        return "no BENCH PASS"
    failures = [line for line in lines if any(word in line for word in FAILURE_WORDS)]
    if failures:
        return failures[0].strip()
    return ""


def main():
    parser = argparse.ArgumentParser(description="The bench's runs on a netlist at a grade's clk period.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--grade", required=True, help="speed grade in MHz, whose clk period the runs take")
    parser.add_argument("--design", default="design.json", help="design description that names the bench")
    parser.add_argument("--bench", nargs="+", help="bench files in place of the description's")
    parser.add_argument("--runs", nargs="+", help="plusargs of the runs in place of the description's list")
    parser.add_argument("--jobs", type=int, default=3)
    options = parser.parse_args()

    try:
        period = sim.grade_period(options.grade)
        design = sim.read_design(options.design)
        runs = options.runs or design["bench"]["plusargs"]
        work = os.path.abspath(options.work)
        os.makedirs(work, exist_ok=True)
        netlist = sim.snapshot(options.netlist, work)
        sim.need_top(netlist, design)
        bench, instance = sim.netlist_bench(design, options.bench)
        files = sim.kit_models(design) + [netlist] + bench
    except (sim.CheckError, OSError, KeyError, ValueError) as error:
        sim.fail(NAME, str(error))
    print("%s: %d runs on %s at clk %s ns" % (NAME, len(runs), options.netlist, period))

    def one_run(plusargs):
        log = os.path.join(work, run_name(plusargs) + ".log")
        status, lines, seconds = sim.simulate(files, "scd_tb", log, plusargs.split() + ["+period_ns=%s" % period])
        return plusargs, verdict(status, lines), seconds, log

    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for plusargs, problem, seconds, log in pool.map(one_run, runs):
            if problem:
                failed += 1
                print("BENCH_NETLIST %-24s FAIL %6.1f s  %s, see %s" % (run_name(plusargs), seconds, problem, log))
            else:
                print("BENCH_NETLIST %-24s pass %6.1f s" % (run_name(plusargs), seconds))

    if failed:
        sim.fail(NAME, "%d of %d runs failed at clk %s ns" % (failed, len(runs), period))
    print("%s: PASS, %d of %d runs at clk %s ns" % (NAME, len(runs), len(runs), period))
    return 0


if __name__ == "__main__":
    sys.exit(main())
