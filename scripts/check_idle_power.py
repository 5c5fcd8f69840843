#!/usr/bin/env python3
# =============================================================================
# check_idle_power.py : idle over full-load standard-cell power
# =============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim as sim

NAME = "check_idle_power"
HERE = os.path.dirname(os.path.abspath(__file__))
SCOPE_SIM = "activity_top.bench.dut"
SCOPE_SAIF = "activity_top/bench/dut"
ANNOTATED_SHARE = 0.9


# The command line may open with settings of its own, so the shell runs it
def layout_run(script, work, log, settings):
    command = "%s %s" % (sim.need_env("PNR_RUN"), shlex.quote(script))
    environment = dict(os.environ, FLOW_DIR=work, **settings)
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.call(command, shell=True, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if status != 0:
        raise sim.CheckError("%s exited with %d, see %s" % (script, status, log))
    return open(log).read().splitlines(), time.time() - start


def window(lines, name, override):
    if override:
        start, end = override
    else:
        values = {}
        for edge in ("start", "end"):
            found = [line.split()[2] for line in lines if line.startswith("FIGURE %s_%s_ns " % (name, edge))]
            if len(found) != 1:
                raise sim.CheckError("the bench printed %d %s_%s_ns figures" % (len(found), name, edge))
            values[edge] = int(found[0])
        start, end = values["start"], values["end"]
    print("%s: %s window %d to %d ns" % (NAME, name, start, end))
    if end <= start:
        raise sim.CheckError("the %s window has zero length" % name)
    return start, end


def saif_duration(path):
    head = open(path).read(4096)
    scale = re.search(r"\(TIMESCALE\s+1\s+ps\)", head)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    if not scale or not duration:
        raise sim.CheckError("%s has no 1 ps time scale or no duration" % path)
    return int(duration.group(1))


def main():
    parser = argparse.ArgumentParser(description="Idle and busy standard-cell power from the workload run.")
    parser.add_argument("--stage", required=True, help="layout stage, such as 6_detail")
    parser.add_argument("--flow-dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--spef", help="extracted parasitics; placement estimates without it")
    parser.add_argument("--design", default="design.json", help="design description that names the bench")
    parser.add_argument("--busy", type=int, nargs=2, metavar=("START_NS", "END_NS"))
    parser.add_argument("--idle", type=int, nargs=2, metavar=("START_NS", "END_NS"))
    parser.add_argument("--grade", required=True, help="speed grade in MHz, whose clk period the bench runs at")
    options = parser.parse_args()
    period = sim.grade_period(options.grade)
    os.environ["GRADE"] = options.grade

    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    database = sim.snapshot(os.path.join(options.flow_dir, options.stage + ".odb"), work)
    spef = sim.snapshot(options.spef, work) if options.spef else ""
    print("%s: stage %s, limit %g%%, clk at %s ns" % (NAME, options.stage, options.limit_pct, period))

    # Netlist of the copied database, so simulation and power see one layout
    netlist = os.path.join(work, options.stage + ".v")
    layout_run(os.path.join(HERE, "stage_netlist.tcl"), work, os.path.join(work, "stage_netlist.log"),
               {"STAGE": options.stage, "NETLIST": netlist})

    design = sim.read_design(options.design)
    sim.need_top(netlist, design)
    bench, instance = sim.netlist_bench(design)
    plusargs = design["bench"]["plusargs"] + ["+period_ns=%s" % period]
    files = sim.liberty_models(work, design) + [netlist] + bench

    # A wrapper puts the netlist one instance below the bench's dut
    scope_sim = ".".join([SCOPE_SIM] + ([instance] if instance else []))
    scope_saif = "/".join([SCOPE_SAIF] + ([instance] if instance else []))

    # -------------------------------------------------------------------------
    # Workload run for the windows, then one run per window with activity
    # -------------------------------------------------------------------------

    status, lines, seconds = sim.simulate(files, "scd_tb", os.path.join(work, "workload.log"), plusargs)
    print("%s: workload run took %.1f s" % (NAME, seconds))
    if status != 0 or "BENCH PASS" not in lines:
        raise sim.CheckError("the workload run did not pass (exit %d), see %s/workload.log" % (status, work))
    windows = {"busy": window(lines, "busy", options.busy), "idle": window(lines, "idle", options.idle)}

    saif = {}
    for name, (start, end) in windows.items():
        saif[name] = os.path.join(work, name + ".saif")
        if os.path.exists(saif[name]):
            os.remove(saif[name])
        status, lines, seconds = sim.simulate(
            files + [os.path.join(HERE, "activity_top.sv")], "activity_top",
            os.path.join(work, name + ".log"), plusargs + ["+stop_ns=%d" % end],
            activity=(saif[name], scope_sim, start))
        print("%s: %s activity run took %.1f s" % (NAME, name, seconds))
        if status != 0 or not sim.lines_with(lines, "ACTIVITY stop at"):
            raise sim.CheckError("the %s activity run did not reach its end (exit %d)" % (name, status))
        duration = saif_duration(sim.need_file(saif[name]))
        if duration != (end - start) * 1000:
            raise sim.CheckError("%s covers %d ps, not the window's %d" % (saif[name], duration, (end - start) * 1000))

    # -------------------------------------------------------------------------
    # Power at the typical corner
    # -------------------------------------------------------------------------

    lines, seconds = layout_run(os.path.join(HERE, "idle_power.tcl"), work, os.path.join(work, "idle_power.log"), {
        "STAGE": options.stage, "SAIF_SCOPE": scope_saif, "SAIF_BUSY": saif["busy"],
        "SAIF_IDLE": saif["idle"], "SPEF": spef, "REPORTS": work})
    print("%s: power took %.1f s" % (NAME, seconds))
    for line in sim.lines_with(lines, "POWER parasitics"):
        print(line)
    power = {}
    for line in sim.lines_with(lines, "POWER "):
        match = re.match(r"POWER (\w+) std_cell_mw (\S+) macro_mw (\S+) annotated (\d+) pins (\d+)$", line)
        if match:
            print(line)
            power[match.group(1)] = float(match.group(2))
            if int(match.group(4)) < ANNOTATED_SHARE * int(match.group(5)):
                raise sim.CheckError("activity of the %s window reached %s of %s pins"
                                     % (match.group(1), match.group(4), match.group(5)))
    if sorted(power) != ["busy", "idle"]:
        raise sim.CheckError("the power log lacks a window, see %s/idle_power.log" % work)
    if power["busy"] <= 0.0:
        raise sim.CheckError("busy power is %g mW" % power["busy"])

    ratio = 100.0 * power["idle"] / power["busy"]
    print("FIGURE idle_power_mw %.3f" % power["idle"])
    print("FIGURE busy_power_mw %.3f" % power["busy"])
    print("FIGURE idle_power_ratio_pct %.1f" % ratio)
    if ratio > options.limit_pct:
        sim.fail(NAME, "idle power is %.1f%% of full load, over %g%%" % (ratio, options.limit_pct))
    print("%s: PASS, idle power is %.1f%% of full load" % (NAME, ratio))


if __name__ == "__main__":
    try:
        main()
    except sim.CheckError as error:
        sim.fail(NAME, error)
