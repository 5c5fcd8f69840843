#!/usr/bin/env python3
# =============================================================================
# handoff_bad.py : hand-off folders with one view broken on purpose
# =============================================================================

import argparse
import os
import re
import sys


# Views of a hand-off, by the block's top module and its SDC view names
def views(top, sdc_names):
    names = [".gds", ".lef", ".v", "_slow.lib", "_fast.lib", "_slow_shift.lib", "_fast_shift.lib",
             "_slow_capture.lib", "_fast_capture.lib", "_slow.spef", "_fast.spef"]
    names += [f"_{name}.sdc" for name in sdc_names]
    return [top + name for name in names]


# Obstruction on TopMetal2
def broken_lef(text):
    text, count = re.subn(r"^(  OBS\n)", r"\1    LAYER TopMetal2 ;\n     RECT  100 100 110 110 ;\n", text, flags=re.M)
    return text, count, "TopMetal2 obstruction 100 100 110 110 added"


# Full-height TopMetal1 straps of the VSS pin removed, the end stubs kept
def broken_grid(text):
    size = re.search(r"^  SIZE \S+ BY (\S+) ;$", text, re.M)
    pin = re.search(r"^  PIN VSS\n.*?^  END VSS\n", text, re.S | re.M)
    if size is None or pin is None:
        return text, 0, ""
    full = re.compile(r"^\s*RECT\s+\S+\s+0\s+\S+\s+" + re.escape(size.group(1)) + r" ;\n", re.M)
    body, count = full.subn("", pin.group(0))
    text = text[:pin.start()] + body + text[pin.end():]
    return text, count, f"{count} full-height TopMetal1 straps of VSS removed"


# Setup arc of vid_in_valid to clk 100 ps later
def broken_liberty(text):
    pin = re.search(r'^    pin\("vid_in_valid"\) \{$', text, re.M)
    arc = re.compile(r'related_pin : "clk";\s*timing_type : setup_rising;(.*?)\n      \}', re.S)
    match = arc.search(text, pin.end()) if pin else None
    if match is None:
        return text, 0, ""

    def later(values):
        numbers = [f"{float(number) + 0.1:.5f}" for number in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", values.group(1))]
        rows = values.group(1).count('"') // 2
        per_row = len(numbers) // rows
        lines = ['"' + ",".join(numbers[row * per_row:(row + 1) * per_row]) + '"' for row in range(rows)]
        return "values(" + ",\\\n ".join(lines) + ");"

    body, changed = re.subn(r"values\((.*?)\);", later, match.group(1), flags=re.S)
    text = text[:match.start(1)] + body + text[match.end(1):]
    return text, changed, f"vid_in_valid setup_rising to clk: {changed} tables 0.1 ns later"


# Input delay on a port that does not exist
def broken_sdc(text):
    text, count = re.subn(r"(set_input_delay [^\n]*\[get_ports \{)vid_in_valid(\}\])", r"\1vid_in_vaild\2", text, count=1)
    return text, count, "one set_input_delay on vid_in_vaild in place of vid_in_valid"


# First nand2 turned into a nor2
def broken_netlist(text):
    match = re.search(r"^(\s*)sg13g2_nand2_1(\s+(\S+)\s)", text, re.M)
    if match is None:
        return text, 0, ""
    text = text[:match.start()] + match.group(1) + "sg13g2_nor2_1" + match.group(2) + text[match.end():]
    return text, 1, f"instance {match.group(3)}: sg13g2_nand2_1 turned into sg13g2_nor2_1"


CASES = {
    "lef": (".lef", broken_lef),
    "grid": (".lef", broken_grid),
    "liberty": ("_slow.lib", broken_liberty),
    "sdc": ("_func.sdc", broken_sdc),
    "netlist": (".v", broken_netlist),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the block's top module")
    parser.add_argument("--sdc", required=True, help="SDC view names, such as 'func func_130'")
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("handoff_dir")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    # Every other view is linked, so each check reads a whole hand-off
    os.makedirs(args.out_dir, exist_ok=True)
    suffix, breaker = CASES[args.case]
    view = args.top + suffix
    for name in views(args.top, args.sdc.split()):
        source = os.path.realpath(os.path.join(args.handoff_dir, name))
        target = os.path.join(args.out_dir, name)
        if os.path.lexists(target):
            os.remove(target)
        if not os.path.isfile(source):
            sys.exit(f"handoff_bad: {source} is missing")
        if name != view:
            os.symlink(source, target)

    text, count, change = breaker(open(os.path.join(args.handoff_dir, view)).read())
    if count == 0:
        sys.exit(f"handoff_bad: nothing to break in {view}")
    with open(os.path.join(args.out_dir, view), "w") as out:
        out.write(text)
    print(f"handoff_bad {args.case}: {view}, {change}")


if __name__ == "__main__":
    main()
