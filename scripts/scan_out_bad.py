#!/usr/bin/env python3
# =============================================================================
# scan_out_bad.py : netlist copy with one scan-out gate held open
# =============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a routed netlist with the scan_en input of one "
                                                 "scan-out gate tied high.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--gate", type=int, required=True, help="index of the scan output")
    parser.add_argument("--pin", default="B", help="the gate's scan_en input")
    options = parser.parse_args()

    text = open(options.netlist).read()
    name = "scan_out_gate_%d" % options.gate

    # The instance runs from its name to the closing semicolon
    instances = list(re.finditer(r"\b%s \((.*?)\);" % re.escape(name), text, re.S))
    if len(instances) != 1:
        print("scan_out_bad: FAIL, %d instances named %s in %s" % (len(instances), name, options.netlist))
        return 1
    instance = instances[0]
    body, count = re.subn(r"\.%s\(([^()]*)\)" % re.escape(options.pin), ".%s(1'b1)" % options.pin, instance.group(1))
    if count != 1:
        print("scan_out_bad: FAIL, %s has %d connections of pin %s" % (name, count, options.pin))
        return 1
    old_net = re.search(r"\.%s\(([^()]*)\)" % re.escape(options.pin), instance.group(1)).group(1).strip()

    text = text[:instance.start(1)] + body + text[instance.end(1):]
    open(options.copy, "w").write(text)
    print("scan_out_bad: %s pin %s tied high in place of %s" % (name, options.pin, old_net))
    return 0


if __name__ == "__main__":
    sys.exit(main())
