#!/usr/bin/env python3
# =============================================================================
# idle_groups.py : idle ratio by power group and cell class
# =============================================================================

import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_idle_power as check
import netlist_sim as sim

NAME = "idle_groups"
HERE = os.path.dirname(os.path.abspath(__file__))
WINDOWS = ("busy", "idle")
GROUPS = ("sequential", "combinational", "clock")
OUTSIDE = ("macro", "pad")
CLASSES = ("clock_tree_buffers", "read_gate_delays", "clock_gates", "registers", "reset_tree_buffers",
           "repair_buffers", "spare_cells", "other_logic")
CLASS_TITLES = {
    "clock_tree_buffers": "clock tree buffers",
    "read_gate_delays": "read-gate delay buffers",
    "clock_gates": "clock gates",
    "registers": "registers",
    "reset_tree_buffers": "reset tree buffers",
    "repair_buffers": "repair buffers",
    "spare_cells": "spare cells",
    "other_logic": "other logic",
}
STANDARD = "standard cells"
MACROS = "macros"
KINDS = ("internal", "switching", "leakage")

# The own check prints standard-cell power to 0.1 uW
CHECK_TOLERANCE_MW = 0.0005
SUM_TOLERANCE = 1e-6
POINTS_TOLERANCE = 0.005

TITLE = "Idle power by group and cell class"
COMPARE_TITLE = "Idle power compared by group and cell class"
HEADER_KEYS = ("Level", "Layout", "SHA-256", "DEF SHA-256", "Activity", "Windows", "Parasitics", "Annotated", "Own check",
               "Basis", "Depth", "Busy power", "Idle power", "Idle ratio")
SECTIONS = ("1. Power by group", "2. Power by cell class", "3. Idle power by kind", "4. Read clock gates",
            "5. Clock tree branches")
SECTION_KEYS = ("groups", "classes", "kinds", "gates", "branches")
BRANCH_TITLES = {"macros": "macro branch", "ungated": "ahead of gates", "gated": "behind gates"}


def sha256(path):
    digest = hashlib.sha256()
    with open(sim.need_file(path), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise sim.CheckError("%s is not a number: %r" % (what, text))


# =============================================================================
# Activity of the own check
# =============================================================================

def check_figures(activity, grade):
    lines = open(sim.need_file(os.path.join(activity, "workload.log"))).read().splitlines()
    periods = [line.split()[5] for line in lines if re.match(r"test workload seed \S+ period \S+ ns$", line)]
    period = sim.grade_period(grade)
    if len(periods) != 1:
        raise sim.CheckError("%s/workload.log names the clk period %d times" % (activity, len(periods)))
    if float(periods[0]) != float(period):
        raise sim.CheckError("the activity in %s ran clk at %s ns, not the %s MHz grade's %s ns"
                             % (activity, periods[0], grade, period))
    windows = {}
    for name in WINDOWS:
        edges = []
        for edge in ("start", "end"):
            found = [line.split()[2] for line in lines if line.startswith("FIGURE %s_%s_ns " % (name, edge))]
            if len(found) != 1:
                raise sim.CheckError("%s/workload.log gives %d %s_%s_ns figures" % (activity, len(found), name, edge))
            edges.append(int(found[0]))
        windows[name] = tuple(edges)
        duration = check.saif_duration(os.path.join(activity, name + ".saif"))
        if duration != (edges[1] - edges[0]) * 1000:
            raise sim.CheckError("%s/%s.saif covers %d ps, not its window" % (activity, name, duration))

    power = {}
    parasitics = []
    for line in open(sim.need_file(os.path.join(activity, "idle_power.log"))).read().splitlines():
        if line.startswith("POWER parasitics "):
            parasitics.append(line[len("POWER parasitics "):])
            continue
        match = re.match(r"POWER (busy|idle) std_cell_mw (\S+) macro_mw (\S+) annotated", line)
        if match:
            power[match.group(1)] = number(match.group(2), "the own check's %s power" % match.group(1))
    if len(parasitics) != 1 or sorted(power) != sorted(WINDOWS):
        raise sim.CheckError("%s/idle_power.log lacks the parasitics or a window's power" % activity)
    return period, windows, parasitics[0], power


# =============================================================================
# Layout session
# =============================================================================

def run_session(options, activity, parasitics):
    spef = ""
    if "estimated" not in parasitics:
        spef = sim.need_file(os.path.join(activity, options.stage + ".spef"))
    design = sim.read_design(options.design)
    instance = sim.netlist_bench(design)[1]
    scope = options.scope or "/".join([check.SCOPE_SAIF] + ([instance] if instance else []))
    rows = os.path.join(activity, "idle_groups.rows")
    if os.path.exists(rows):
        os.remove(rows)
    log = os.path.join(activity, "idle_groups.log")
    settings = {"STAGE": options.stage, "SAIF_SCOPE": scope, "SPEF": spef, "ROWS": rows,
                "SAIF_BUSY": os.path.join(activity, "busy.saif"), "SAIF_IDLE": os.path.join(activity, "idle.saif"),
                "GRADE": options.grade, "DROP_CLASS": options.drop_class or ""}
    try:
        check.layout_run(os.path.join(HERE, "idle_groups.tcl"), activity, log, settings)
    except sim.CheckError:
        for line in open(log).read().splitlines():
            if "idle_groups:" in line or line.startswith("Error"):
                print(line)
        raise
    return open(rows).read().splitlines()


def read_rows(lines):
    facts = {"cells": {}, "chain": {}, "annotated": {}, "group": {}, "class": {}, "chain_power": {},
             "branch": {}, "branch_power": {}}
    patterns = {
        "cells": r"cells (\w+) (\d+)$",
        "chain": r"chain (\S+) (\d+)$",
        "annotated": r"annotated (busy|idle) (\d+) (\d+)$",
        "group": r"group (busy|idle) (\w+) (\S+) (\S+) (\S+) (\S+)$",
        "class": r"class (busy|idle) (\w+) (\S+) (\S+) (\S+) (\S+)$",
        "chain_power": r"chain_power (busy|idle) (\S+) (\S+)$",
        "branch": r"branch (\w+)_(macros|ungated|gated) (\d+) (\d+)$",
        "branch_power": r"branch_power (busy|idle) (\w+_(?:macros|ungated|gated)) (\S+)$",
    }
    for line in lines:
        kind = line.split(" ", 1)[0]
        match = re.match(patterns[kind], line) if kind in patterns else None
        if not match:
            raise sim.CheckError("unparsed row from the layout session: %r" % line)
        fields = match.groups()
        if kind == "cells":
            facts[kind][fields[0]] = int(fields[1])
        elif kind == "chain":
            facts[kind][fields[0]] = int(fields[1])
        elif kind == "annotated":
            facts[kind][fields[0]] = (int(fields[1]), int(fields[2]))
        elif kind == "branch":
            facts[kind]["%s_%s" % fields[:2]] = (int(fields[2]), int(fields[3]))
        elif kind in ("group", "class"):
            # watts from the timer, milliwatts from here on
            facts[kind].setdefault(fields[0], {})[fields[1]] = [1e3 * number(value, line) for value in fields[2:]]
        else:
            facts[kind].setdefault(fields[0], {})[fields[1]] = 1e3 * number(fields[2], line)

    for name in WINDOWS:
        if name not in facts["annotated"]:
            raise sim.CheckError("the session wrote no annotation count of the %s window" % name)
        missing = [group for group in ("design",) + GROUPS + OUTSIDE if group not in facts["group"].get(name, {})]
        missing += [c for c in CLASSES + (MACROS,) if c not in facts["class"].get(name, {})]
        if missing:
            raise sim.CheckError("the session wrote no %s power of %s" % (name, ", ".join(missing)))
    extra = set(facts["cells"]) - set(CLASSES + (MACROS,))
    if extra or len(facts["cells"]) != len(CLASSES) + 1:
        raise sim.CheckError("the session counted classes %s" % ", ".join(sorted(facts["cells"])))
    if set(facts["chain"]) != set(facts["chain_power"].get("idle", {})):
        raise sim.CheckError("the session gave delay chains without power, or power without a chain")
    for name in WINDOWS:
        if set(facts["branch"]) != set(facts["branch_power"].get(name, {})):
            raise sim.CheckError("the session gave tree branches without %s power, or power without a branch" % name)
        tree = facts["class"][name]["clock_tree_buffers"][3]
        if abs(sum(facts["branch_power"][name].values()) - tree) > SUM_TOLERANCE * facts["group"][name]["design"][3]:
            raise sim.CheckError("the tree branches' %s power is not the clock tree buffers'" % name)
    if sum(count for count, depth in facts["branch"].values()) != facts["cells"]["clock_tree_buffers"]:
        raise sim.CheckError("the tree branches do not hold every clock tree buffer")
    return facts


def branch_title(name):
    port, part = name.rsplit("_", 1)
    return "%s, %s" % (port, BRANCH_TITLES[part])


def branch_order(name):
    port, part = name.rsplit("_", 1)
    return (port != "clk", port, list(BRANCH_TITLES).index(part))


# =============================================================================
# Report
# =============================================================================

def percent(part, whole):
    return "%.1f%%" % (100.0 * part / whole) if whole else "-"


def write_report(options, period, windows, parasitics, check_power, facts, layout_sha, def_sha):
    groups = facts["group"]
    classes = facts["class"]
    standard = {}
    for name in WINDOWS:
        standard[name] = groups[name]["design"][3] - groups[name]["macro"][3] - groups[name]["pad"][3]
        share = facts["annotated"][name]
        if share[0] < check.ANNOTATED_SHARE * share[1]:
            raise sim.CheckError("activity of the %s window reached %d of %d pins" % (name, share[0], share[1]))
        if abs(standard[name] - check_power[name]) > CHECK_TOLERANCE_MW:
            raise sim.CheckError("%s standard-cell power %.4f mW differs from the own check's %.4f mW"
                                 % (name, standard[name], check_power[name]))
        total = sum(classes[name][c][3] for c in CLASSES + (MACROS,))
        if abs(total - groups[name]["design"][3]) > SUM_TOLERANCE * groups[name]["design"][3]:
            raise sim.CheckError("the classes' %s power %.6f mW is not the design's %.6f mW"
                                 % (name, total, groups[name]["design"][3]))
        if abs(classes[name][MACROS][3] - groups[name]["macro"][3]) > SUM_TOLERANCE * groups[name]["design"][3]:
            raise sim.CheckError("the macros' %s power is not the macro group's" % name)
    busy = standard["busy"]
    ratio = 100.0 * standard["idle"] / busy

    out = []
    out.append(TITLE)
    out.append("=" * len(TITLE))
    out.append("")
    header = [
        ("Level", "%s at %s MHz, clk at %s ns" % (options.level, options.grade, period)),
        ("Layout", os.path.join(options.flow_dir, options.stage + ".odb")),
        ("SHA-256", layout_sha),
        ("DEF SHA-256", def_sha),
        ("Activity", options.activity),
        ("Windows", "busy %d to %d ns, idle %d to %d ns" % (windows["busy"] + windows["idle"])),
        ("Parasitics", parasitics),
        ("Annotated", "busy %d of %d pins, idle %d of %d pins"
         % (facts["annotated"]["busy"] + facts["annotated"]["idle"])),
        ("Own check", "busy %.4f mW, idle %.4f mW" % (check_power["busy"], check_power["idle"])),
        ("Basis", "typical corner, shares and ratio points of standard-cell power"),
        ("Depth", "most buffers from the clock port down to a cell of the branch"),
        ("Busy power", "%.4f mW" % busy),
        ("Idle power", "%.4f mW" % standard["idle"]),
        ("Idle ratio", "%.2f%%" % ratio),
    ]
    for key, value in header:
        out.append("%-12s%s" % (key, value))

    row = "%-26s  %6s  %9s  %6s  %9s  %6s  %9s"
    out += ["", SECTIONS[0], "-" * len(SECTIONS[0]), ""]
    out.append(row % ("Group", "", "Busy mW", "Share", "Idle mW", "Share", "Ratio pts"))
    for group in GROUPS:
        values = [groups[name][group][3] for name in WINDOWS]
        out.append(row % (group, "", "%.4f" % values[0], percent(values[0], busy),
                          "%.4f" % values[1], percent(values[1], standard["idle"]), "%.2f" % (100.0 * values[1] / busy)))
    out.append(row % (STANDARD, "", "%.4f" % busy, "100.0%", "%.4f" % standard["idle"], "100.0%", "%.2f" % ratio))
    for group in OUTSIDE:
        out.append(row % (group, "", "%.4f" % groups["busy"][group][3], "-", "%.4f" % groups["idle"][group][3], "-", "-"))

    out += ["", SECTIONS[1], "-" * len(SECTIONS[1]), ""]
    out.append(row % ("Class", "Cells", "Busy mW", "Share", "Idle mW", "Share", "Ratio pts"))
    for name in CLASSES:
        values = [classes[window][name][3] for window in WINDOWS]
        out.append(row % (CLASS_TITLES[name], facts["cells"][name], "%.4f" % values[0], percent(values[0], busy),
                          "%.4f" % values[1], percent(values[1], standard["idle"]), "%.2f" % (100.0 * values[1] / busy)))
    out.append(row % (STANDARD, sum(facts["cells"][name] for name in CLASSES), "%.4f" % busy, "100.0%",
                      "%.4f" % standard["idle"], "100.0%", "%.2f" % ratio))
    out.append(row % (MACROS, facts["cells"][MACROS], "%.4f" % classes["busy"][MACROS][3], "-",
                      "%.4f" % classes["idle"][MACROS][3], "-", "-"))

    kind_row = "%-26s  %9s  %9s  %9s  %9s"
    out += ["", SECTIONS[2], "-" * len(SECTIONS[2]), ""]
    out.append(kind_row % ("Class", "Internal", "Switching", "Leakage", "Total"))
    for name in CLASSES + (MACROS,):
        values = classes["idle"][name]
        out.append(kind_row % (CLASS_TITLES.get(name, name), *("%.4f" % value for value in values)))

    gate_row = "%-40s  %7s  %9s  %9s"
    out += ["", SECTIONS[3], "-" * len(SECTIONS[3]), ""]
    out.append(gate_row % ("Gate", "Buffers", "Busy mW", "Idle mW"))
    for gate in sorted(facts["chain"]):
        out.append(gate_row % (gate, facts["chain"][gate], "%.4f" % facts["chain_power"]["busy"][gate],
                               "%.4f" % facts["chain_power"]["idle"][gate]))
    out.append(gate_row % ("all gates", sum(facts["chain"].values()),
                           "%.4f" % classes["busy"]["read_gate_delays"][3], "%.4f" % classes["idle"]["read_gate_delays"][3]))

    branch_row = "%-26s  %6s  %6s  %9s  %9s  %9s"
    out += ["", SECTIONS[4], "-" * len(SECTIONS[4]), ""]
    out.append(branch_row % ("Branch", "Cells", "Depth", "Busy mW", "Idle mW", "Ratio pts"))
    for name in sorted(facts["branch"], key=branch_order):
        count, depth = facts["branch"][name]
        values = [facts["branch_power"][window][name] for window in WINDOWS]
        out.append(branch_row % (branch_title(name), count, depth, "%.4f" % values[0], "%.4f" % values[1],
                                 "%.2f" % (100.0 * values[1] / busy)))

    text = "\n".join(out) + "\n"
    read_report_text(text, options.out)
    with open(options.out + ".new", "w") as handle:
        handle.write(text)
    os.replace(options.out + ".new", options.out)
    return ratio


def report(options):
    options.activity = os.path.normpath(options.activity)
    options.flow_dir = os.path.normpath(options.flow_dir)
    layout_sha = sha256(os.path.join(options.flow_dir, options.stage + ".odb"))
    activity_sha = sha256(os.path.join(options.activity, options.stage + ".odb"))
    if layout_sha != activity_sha:
        raise sim.CheckError("the activity in %s was run on another layout (SHA-256 %s..., the layout's %s...)"
                             % (options.activity, activity_sha[:8], layout_sha[:8]))
    period, windows, parasitics, check_power = check_figures(options.activity, options.grade)
    facts = read_rows(run_session(options, options.activity, parasitics))
    layout_def = os.path.join(options.flow_dir, options.stage + ".def")
    def_sha = sha256(layout_def) if os.path.isfile(layout_def) else "no DEF beside the database"
    ratio = write_report(options, period, windows, parasitics, check_power, facts, layout_sha, def_sha)
    print(open(options.out).read(), end="")
    print("%s: idle ratio %.2f%% at %s MHz, report in %s" % (NAME, ratio, options.grade, options.out))


# =============================================================================
# Reading a report
# =============================================================================

def table_row(line, columns, where):
    match = re.match(r"^(\S.*?\S)\s{2,}(\S.*)$", line)
    if not match:
        raise sim.CheckError("unparsed line in %s: %r" % (where, line))
    values = match.group(2).split()
    if len(values) != columns:
        raise sim.CheckError("unparsed line in %s, %d values where %d belong: %r" % (where, len(values), columns, line))
    parsed = []
    for value in values:
        if value == "-":
            parsed.append(None)
        elif re.match(r"^-?\d+(\.\d+)?%?$", value):
            parsed.append(float(value.rstrip("%")))
        else:
            raise sim.CheckError("unparsed value %r in %s: %r" % (value, where, line))
    return match.group(1), parsed


def read_report_text(text, where):
    lines = text.splitlines()
    if len(lines) < 2 or lines[0] != TITLE or lines[1] != "=" * len(TITLE):
        raise sim.CheckError("%s is no idle groups report" % where)
    report = {"header": {}, "groups": {}, "classes": {}, "kinds": {}, "gates": {}, "branches": {}}
    columns = {"groups": 5, "classes": 6, "kinds": 4, "gates": 3, "branches": 5}
    section = None
    found = []
    for line_number, line in enumerate(lines[2:], 3):
        place = "%s line %d" % (where, line_number)
        if line.strip() == "" or (section and line == "-" * len(section_title)):
            continue
        if line in SECTIONS:
            section_title = line
            section = SECTION_KEYS[SECTIONS.index(line)]
            found.append(line)
            continue
        if section is None:
            key = line[:12].strip()
            if key not in HEADER_KEYS or line[11:12] != " " or not line[12:].strip():
                raise sim.CheckError("unparsed line in %s: %r" % (place, line))
            report["header"][key] = line[12:].strip()
            continue
        if re.match(r"^(Group|Class|Gate|Branch) ", line):
            continue
        name, values = table_row(line, columns[section], place)
        report[section][name] = values
    if tuple(found) != SECTIONS:
        missing = [title for title in SECTIONS if title not in found]
        raise sim.CheckError("%s lacks section %s" % (where, ", ".join(missing) or "order"))
    for key in HEADER_KEYS:
        if key not in report["header"]:
            raise sim.CheckError("%s has no %s line" % (where, key))
    for name in [CLASS_TITLES[c] for c in CLASSES] + [STANDARD, MACROS]:
        if name not in report["classes"]:
            raise sim.CheckError("%s has no class row %s" % (where, name))
    for name in GROUPS + (STANDARD,) + OUTSIDE:
        if name not in report["groups"]:
            raise sim.CheckError("%s has no group row %s" % (where, name))
    return report


def read_report(path):
    return read_report_text(open(sim.need_file(path)).read(), path)


# =============================================================================
# Comparison
# =============================================================================

def compare(options):
    before = read_report(options.before)
    after = read_report(options.after)
    grades = [re.search(r" at (\d+) MHz", report["header"]["Level"]) for report in (before, after)]
    if not all(grades) or grades[0].group(1) != grades[1].group(1):
        raise sim.CheckError("the reports are of different grades: %s and %s"
                             % (before["header"]["Level"], after["header"]["Level"]))

    def figure(report, key):
        return number(report["header"][key].split()[0].rstrip("%"), key)

    busy = [figure(report, "Busy power") for report in (before, after)]
    idle = [figure(report, "Idle power") for report in (before, after)]
    ratio = [100.0 * idle[0] / busy[0], 100.0 * idle[1] / busy[1]]
    busy_points = 100.0 * idle[0] * (1.0 / busy[1] - 1.0 / busy[0])

    out = [COMPARE_TITLE, "=" * len(COMPARE_TITLE), ""]
    out.append("%-12s%s" % ("Before", "%s, %s" % (options.before, before["header"]["Level"])))
    out.append("%-12s%s" % ("", "DEF SHA-256 %s" % before["header"]["DEF SHA-256"]))
    out.append("%-12s%s" % ("After", "%s, %s" % (options.after, after["header"]["Level"])))
    out.append("%-12s%s" % ("", "DEF SHA-256 %s" % after["header"]["DEF SHA-256"]))
    out.append("%-12s%s" % ("Idle ratio", "%.2f%% before, %.2f%% after, %+.2f points" % (ratio[0], ratio[1], ratio[1] - ratio[0])))
    out.append("%-12s%s" % ("Busy power", "%.4f mW before, %.4f mW after" % tuple(busy)))
    out.append("%-12s%s" % ("Idle power", "%.4f mW before, %.4f mW after" % tuple(idle)))
    out.append("%-12s%s" % ("Points", "a row's idle change over the busy power after, and for the busy row"))
    out.append("%-12s%s" % ("", "the idle power before over the busy power after less over before"))

    # Rows as (cells, depth, busy mW, idle mW), None where a table has no such column
    def rows_of(report, section):
        rows = {}
        for name, values in report[section].items():
            if section == "groups":
                rows[name] = (None, None, values[0], values[2])
            elif section == "classes":
                rows[name] = (values[0], None, values[1], values[3])
            else:
                rows[name] = tuple(values[:4])
        return rows

    head = "%-26s %6s %6s %6s  %5s %5s  %9s %9s %8s  %9s %9s %8s  %6s"

    def table(title, names, section, missing=None):
        pair = (rows_of(before, section), rows_of(after, section))
        out.extend(["", title, "-" * len(title), ""])
        out.append(head % ("", "Cells", "", "", "Depth", "", "Idle mW", "", "", "Busy mW", "", "", "Ratio"))
        out.append(head % ("", "before", "after", "change", "before", "after", "before", "after", "change",
                           "before", "after", "change", "pts"))
        total = 0.0
        for name in names:
            rows = [side.get(name, missing) for side in pair]
            if None in rows:
                raise sim.CheckError("row %s is in one report only" % name)
            cells, depth, busy_mw, idle_mw = zip(*rows)
            points = 100.0 * (idle_mw[1] - idle_mw[0]) / busy[1]
            total += points
            counts = ("%d" % cells[0], "%d" % cells[1], "%+d" % (cells[1] - cells[0])) if cells[0] is not None else ("", "", "")
            depths = ("%d" % depth[0], "%d" % depth[1]) if depth[0] is not None else ("", "")
            out.append(head % (name, *counts, *depths,
                               "%.4f" % idle_mw[0], "%.4f" % idle_mw[1], "%+.4f" % (idle_mw[1] - idle_mw[0]),
                               "%.4f" % busy_mw[0], "%.4f" % busy_mw[1], "%+.4f" % (busy_mw[1] - busy_mw[0]),
                               "%+.2f" % points))
        return total

    def closing(title, total):
        out.append(head % ("busy power", "", "", "", "", "", "", "", "", "%.4f" % busy[0], "%.4f" % busy[1],
                           "%+.4f" % (busy[1] - busy[0]), "%+.2f" % busy_points))
        total += busy_points
        if abs(total - (ratio[1] - ratio[0])) > POINTS_TOLERANCE:
            raise sim.CheckError("the rows of %s add to %+.3f points, the ratio moved %+.3f"
                                 % (title, total, ratio[1] - ratio[0]))
        out.append(head % ("idle ratio", "", "", "", "", "", "", "", "", "", "", "", "%+.2f" % total))

    closing("the groups", table("1. Groups", GROUPS, "groups"))
    classes = [CLASS_TITLES[name] for name in CLASSES]
    closing("the classes", table("2. Cell classes", classes, "classes"))

    # A branch that one layout lacks counts as empty there
    branches = list(after["branches"]) + [name for name in before["branches"] if name not in after["branches"]]
    tree = table("3. Clock tree branches", branches, "branches", (0, 0, 0.0, 0.0))
    tree_rows = [rows_of(report, "classes")[CLASS_TITLES["clock_tree_buffers"]] for report in (before, after)]
    tree_points = 100.0 * (tree_rows[1][3] - tree_rows[0][3]) / busy[1]
    if abs(tree - tree_points) > POINTS_TOLERANCE:
        raise sim.CheckError("the tree branches add to %+.3f points, the clock tree buffers to %+.3f" % (tree, tree_points))
    out.append(head % ("clock tree buffers", "", "", "", "", "", "", "", "", "", "", "", "%+.2f" % tree))

    text = "\n".join(out) + "\n"
    with open(options.out + ".new", "w") as handle:
        handle.write(text)
    os.replace(options.out + ".new", options.out)
    print(text, end="")
    print("%s: idle ratio %+.2f points from %s to %s, report in %s"
          % (NAME, ratio[1] - ratio[0], options.before, options.after, options.out))


def main():
    parser = argparse.ArgumentParser(description="Busy and idle power of a layout by group and cell class.")
    commands = parser.add_subparsers(dest="command", required=True)
    split = commands.add_parser("report", help="one layout's power at one grade")
    split.add_argument("--level", required=True)
    split.add_argument("--flow-dir", required=True)
    split.add_argument("--stage", default="final")
    split.add_argument("--activity", required=True, help="the own check's power folder of the grade")
    split.add_argument("--design", required=True)
    split.add_argument("--grade", required=True)
    split.add_argument("--out", required=True)
    split.add_argument("--scope", help="SAIF scope in place of the bench's")
    split.add_argument("--drop-class", help="a class rule left out")
    pair = commands.add_parser("compare", help="two reports of one grade")
    pair.add_argument("--before", required=True)
    pair.add_argument("--after", required=True)
    pair.add_argument("--out", required=True)
    options = parser.parse_args()
    if options.command == "report":
        report(options)
    else:
        compare(options)


if __name__ == "__main__":
    try:
        main()
    except sim.CheckError as error:
        sim.fail(NAME, error)
