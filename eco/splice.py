#!/usr/bin/env python3
# =============================================================================
# splice.py : changed nets' wiring spliced into the edited DEF
# =============================================================================

import argparse
import re
import sys


def net_entries(lines):
    """Each entry of the NETS section, by net name, as (first, last) line."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END NETS"):
            break
        match = re.match(r"^\s*- (\S+)", line)
        if start is None and match:
            start = number
            name = match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, number)
            start = None
    if not inside:
        sys.exit("splice: no NETS section")
    return entries


def connections(lines, span):
    """The ( component pin ) pairs of an entry, ahead of its first option."""
    text = " ".join(lines[span[0]:span[1] + 1])
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("changed")
    parser.add_argument("out")
    args = parser.parse_args()

    edited = open(args.edited).read().split("\n")
    routed = open(args.routed).read().split("\n")
    changed = open(args.changed).read().split()
    edited_entries = net_entries(edited)
    routed_entries = net_entries(routed)

    replacement = {}
    for name in changed:
        if name not in edited_entries or name not in routed_entries:
            sys.exit(f"splice: FAIL net {name} is missing from a DEF")
        if connections(edited, edited_entries[name]) != connections(routed, routed_entries[name]):
            sys.exit(f"splice: FAIL net {name} has other pins in the routed DEF")
        first, last = routed_entries[name]
        replacement[edited_entries[name][0]] = (edited_entries[name][1], routed[first:last + 1])

    # Every line outside the changed nets' entries is the edited DEF's own
    spliced = []
    number = 0
    while number < len(edited):
        if number in replacement:
            end, lines = replacement[number]
            spliced.extend(lines)
            number = end + 1
        else:
            spliced.append(edited[number])
            number += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(spliced))

    added = sum(len(lines) for _, lines in replacement.values())
    print(f"splice: {len(replacement)} nets, {added} lines of wiring into {args.out}")


if __name__ == "__main__":
    main()
