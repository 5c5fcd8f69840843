#!/usr/bin/env python3
# =============================================================================
# commit_trace.py : COMMIT answers against the pending set's release
# =============================================================================

import argparse
import sys

NAME = "commit_trace"
DUT = "commit_trace_top.bench.dut"

WANTED = {
    DUT: ["clk", "pclk", "rst_n", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata",
          "apb_pready", "apb_pslverr"],
    DUT + ".u_apb": ["copy_req", "copy_req_sync", "copy_start", "cfg_pending", "cfg_release", "cfg_apply",
                     "copy_reject", "copy_carry", "copy_command"],
    DUT + ".u_intake": ["advance", "stage_flagged"],
}


class TraceError(Exception):
    pass


def read_vcd(path):
    ids = {}
    scope = []
    handle = open(path)
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            where = ".".join(scope)
            if words[4] in WANTED.get(where, []):
                ids.setdefault(words[3], []).append("%s.%s" % (where, words[4]))
        elif words[0] == "$enddefinitions":
            break
    found = {name for names in ids.values() for name in names}
    missing = ["%s.%s" % (where, name) for where, names in WANTED.items() for name in names
               if "%s.%s" % (where, name) not in found]
    if missing:
        raise TraceError("the trace lacks %s" % ", ".join(missing))
    return ids, handle


def value_of(text):
    if "x" in text or "z" in text:
        return None
    return int(text, 2)


def parse_changes(handle, ids):
    time = 0
    changes = []
    for line in handle:
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        if line[0] == "#":
            if changes:
                yield time, changes
            time = int(line[1:])
            changes = []
        elif line[0] in "01xz":
            if line[1:] in ids:
                changes.append((line[1:], value_of(line[0])))
        elif line[0] == "b":
            bits, code = line[1:].split()
            if code in ids:
                changes.append((code, value_of(bits)))
        elif line[0] in "r":
            continue
        else:
            raise TraceError("unparsed line %r" % line)
    if changes:
        yield time, changes


def short(name):
    return name.rsplit(".", 1)[1]


# Registers are sampled just before each rising edge of their clock
def trace(path):
    ids, handle = read_vcd(path)
    state = {}
    clk_cycle = 0
    pclk_cycle = 0
    commits = []
    release_cycles = []
    open_commit = None
    model_pending = 0
    ends = []
    for time, changes in parse_changes(handle, ids):
        before = dict(state)
        for code, value in changes:
            for name in ids[code]:
                state[short(name)] = value
        if before.get("clk") == 0 and state.get("clk") == 1:
            clk_cycle += 1
            if before.get("cfg_release") == 1:
                flagged = before.get("stage_flagged")
                if before.get("advance") != 1 or flagged is None or not (flagged >> 13) & 1:
                    raise TraceError("release at clk cycle %d without the flagged header entering E16" % clk_cycle)
                release_cycles.append(clk_cycle)
            if before.get("copy_start") == 1 and open_commit is not None and "seen_cycle" not in open_commit:
                open_commit["seen_cycle"] = clk_cycle
                open_commit["pending"] = before.get("cfg_pending")
                open_commit["expected"] = model_pending
            if before.get("copy_carry") == 1 and (before.get("copy_command") or 0) & 1:
                model_pending = 1
            elif before.get("cfg_release") == 1 or before.get("cfg_apply") == 1:
                model_pending = 0
                ends.append(clk_cycle)
        if before.get("pclk") == 0 and state.get("pclk") == 1:
            pclk_cycle += 1
            setup = before.get("apb_psel") == 1 and before.get("apb_penable") == 0
            access = before.get("apb_psel") == 1 and before.get("apb_penable") == 1
            command = before.get("apb_pwrite") == 1 and before.get("apb_paddr") == 0
            if setup and command and open_commit is None and (before.get("apb_pwdata") or 0) & 1:
                open_commit = {"access_pclk": pclk_cycle, "access_time": time / 1000.0}
            if access and open_commit is not None and before.get("apb_pready") == 1:
                open_commit["end_pclk"] = pclk_cycle
                open_commit["error"] = before.get("apb_pslverr")
                commits.append(open_commit)
                open_commit = None
    return commits, release_cycles, ends


def main():
    parser = argparse.ArgumentParser(description="Table of COMMIT answers against the pending set's release.")
    parser.add_argument("vcd")
    parser.add_argument("--period", required=True, help="clk period of the run in ns")
    options = parser.parse_args()
    try:
        commits, releases, ends = trace(options.vcd)
    except (TraceError, OSError) as error:
        print("%s: FAIL, %s" % (NAME, error))
        return 1
    if not commits or not releases:
        print("%s: FAIL, %d COMMIT transfers and %d releases in the trace" % (NAME, len(commits), len(releases)))
        return 1

    print("%s: clk %s ns, %d COMMIT transfers, %d releases" % (NAME, options.period, len(commits), len(releases)))
    print("%-4s %10s %7s %9s %8s %8s %8s %6s %6s" % ("n", "setup_ns", "seen", "pending", "release",
                                                   "offset", "pclk", "answer", "rule"))
    wrong = 0
    undecided = 0
    for number, commit in enumerate(commits, 1):
        seen = commit.get("seen_cycle")
        if seen is None:
            undecided += 1
            print("%-4d %10.1f %7s %9s %8s %8s %8s %6s %6s" % (number, commit["access_time"], "-", "-", "-", "-",
                                                         "-", "error" if commit["error"] else "ok", "-"))
            continue
        # The pending set's release or apply edge, else the last one before
        if commit["pending"]:
            later = [cycle for cycle in ends if cycle >= seen]
            nearest = later[0] if later else None
        else:
            earlier = [cycle for cycle in ends if cycle < seen]
            nearest = earlier[-1] if earlier else None
        if nearest is None:
            print("%-4d %10.1f %7d %9d %8s %8s %8d %6s %6s" % (
                number, commit["access_time"], seen, commit["pending"], "-", "-",
                commit["end_pclk"] - commit["access_pclk"], "reject" if commit["error"] else "accept",
                "reject" if commit["expected"] else "accept"))
            wrong += commit["error"] != commit["expected"] or commit["pending"] != commit["expected"]
            continue
        expected = commit["expected"]
        answer = commit["error"]
        if answer != expected or commit["pending"] != expected:
            wrong += 1
        print("%-4d %10.1f %7d %9d %8d %+8d %8d %6s %6s" % (
            number, commit["access_time"], seen, commit["pending"], nearest, seen - nearest,
            commit["end_pclk"] - commit["access_pclk"], "reject" if answer else "accept",
            "reject" if expected else "accept"))
    print("%s: %d COMMITs never reached the clk side's check" % (NAME, undecided))
    print("%s: %d answers differ from the rule" % (NAME, wrong))
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
