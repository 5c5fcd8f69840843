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
    pins = list(re.finditer(r"\.%s\(([^()]*)\)" % re.escape(options.pin), instance.group(1)))
    if len(pins) != 1:
        print("scan_out_bad: FAIL, %s has %d connections of pin %s" % (name, len(pins), options.pin))
        return 1
    old_net = pins[0].group(1).strip()

    start = instance.start(1) + pins[0].start()
    end = instance.start(1) + pins[0].end()
    text = text[:start] + ".%s(1'b1)" % options.pin + text[end:]
    open(options.copy, "w").write(text)
    print("scan_out_bad: %s pin %s tied high in place of %s" % (name, options.pin, old_net))
    return 0


if __name__ == "__main__":
    sys.exit(main())
