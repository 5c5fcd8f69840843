# =============================================================================
# netlist_sim.py : shared steps of the gate-level checks
# =============================================================================

import json
import os
import re
import shutil
import subprocess
import sys
import time


class CheckError(Exception):
    pass


def fail(name, message):
    print("%s: FAIL, %s" % (name, message))
    sys.exit(1)


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def need_file(path):
    if not os.path.isfile(path):
        raise CheckError("missing file %s" % path)
    return path


def need_env(name):
    value = os.environ.get(name, "")
    if not value:
        raise CheckError("%s is not set" % name)
    return value


def kit_path(path):
    return need_file(os.path.join(need_env("PDK_ROOT"), "ihp-sg13g2", "libs.ref", path))


# clk's functional period of a speed grade, as its constraints file sets it
def grade_period(grade):
    path = need_file(os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                                  "constraints", "scd_grade_%s.sdc" % grade))
    found = re.findall(r"^set clk_func_period ([0-9.]+)$", open(path).read(), re.M)
    if len(found) != 1:
        raise CheckError("%s sets clk_func_period %d times" % (path, len(found)))
    return found[0]


def macro_models(design):
    return [kit_path("sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")] + \
        [kit_path("sg13g2_sram/verilog/%s.v" % name) for name in design["macros"]]


# The kit's own cell models, with UDP flops and latches that hold X until a
# reset or a known load. The simulator shifts them exactly behind clock gates
# and the clock tree, where Icarus loses bits unless Q has a delay.
def kit_models(design):
    return [kit_path("sg13g2_stdcell/verilog/sg13g2_udp.v"),
            kit_path("sg13g2_stdcell/verilog/sg13g2_stdcell.v")] + macro_models(design)


# Cell models built from the Liberty functions. The simulator writes the
# activity of their pins, which the power analysis needs, and none for the
# pins of the kit's models. Liberty describes the clock gate by a state table
# that Yosys skips, so the bench's own model of sg13g2_slgcp_1 stands in.
def liberty_models(work, design):
    liberty = kit_path("sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    models = os.path.join(work, "sg13g2_liberty_cells.v")
    status = subprocess.call(["yosys", "-q", "-l", models + ".log", "-p",
                              "read_liberty -ignore_miss_func %s; write_verilog -noattr %s.body" % (liberty, models)],
                             stdout=subprocess.DEVNULL)
    if status != 0:
        raise CheckError("Yosys could not build cell models from %s, see %s.log" % (liberty, models))
    with open(models, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + open(models + ".body").read())
    return [models, need_file("tb/models/sg13g2_slgcp_1.v")] + macro_models(design)


# The flow may rewrite a stage while a check runs, so every check works on
# its own copy
def snapshot(path, work):
    need_file(path)
    os.makedirs(work, exist_ok=True)
    copy = os.path.join(work, os.path.basename(path))
    shutil.copyfile(path, copy)
    return copy


def find_instance(text, name):
    match = re.search(r"^\s*\w+\s+%s\s*\(" % re.escape(name), text, re.M)
    if not match:
        raise CheckError("no instance %s in the netlist" % name)
    end = text.index(";", match.end())
    return match.start(), end


def reconnect(text, instance, pin, net):
    start, end = find_instance(text, instance)
    body, count = re.subn(r"\.%s\([^()]*\)" % pin, ".%s(%s)" % (pin, net), text[start:end])
    if count != 1:
        raise CheckError("instance %s has %d %s connections" % (instance, count, pin))
    return text[:start] + body + text[end:]


# -----------------------------------------------------------------------------
# Design description
# -----------------------------------------------------------------------------

BENCH_TOP = "scd_top"


def read_design(path):
    try:
        design = json.load(open(need_file(path)))
    except ValueError as error:
        raise CheckError("%s is not JSON: %s" % (path, error))
    missing = [key for key in ("top", "macros", "bench") if key not in design]
    if missing:
        raise CheckError("%s has no %s" % (path, " or ".join(missing)))
    return design


def need_top(netlist, design):
    if not re.search(r"^\s*module\s+%s\b" % re.escape(design["top"]), open(netlist).read(), re.M):
        raise CheckError("%s has no module %s" % (netlist, design["top"]))


# The benches instantiate scd_top. A level with another top lists a wrapper
# of that name among its bench files, outside tb/.
def wrapper_sources(design):
    if design["top"] == BENCH_TOP:
        return []
    sources = [name for name in design["bench"]["files"] if os.path.normpath(name).split(os.sep)[0] != "tb"]
    if not sources:
        raise CheckError("top %s has no wrapper named %s among the bench files" % (design["top"], BENCH_TOP))
    return sources


# The bench files of a netlist run: FILES or the description's, with the
# wrappers added where FILES lack them, and the top's instance name in the
# wrappers, which the activity scope needs
def netlist_bench(design, files=None):
    sources = wrapper_sources(design)
    instances = []
    for name in sources:
        instances += re.findall(r"^\s*%s\s+(\w+)\s*\(" % re.escape(design["top"]), open(need_file(name)).read(), re.M)
    if sources and len(instances) != 1:
        raise CheckError("the wrappers instantiate %s %d times" % (design["top"], len(instances)))
    kept = [need_file(name) for name in (files or design["bench"]["files"]) if name not in sources]
    return kept + [need_file(name) for name in sources], "".join(instances)


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def write_list(path, files):
    with open(path, "w") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in files) + "\n")
    return path


def simulate(files, top, log, arguments=(), activity=None):
    hook = need_env("SIM_HOOK")
    file_list = write_list(os.path.splitext(log)[0] + ".f", files)
    command = [hook, file_list, top]
    if activity:
        command += ["--activity"] + [str(value) for value in activity]
    command += list(arguments)
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    with open(log) as handle:
        lines = handle.read().splitlines()
    return status, lines, seconds


def lines_with(lines, prefix):
    return [line for line in lines if line.startswith(prefix)]
