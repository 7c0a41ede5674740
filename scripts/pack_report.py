#!/usr/bin/env python3
# ============================================================================
# pack_report.py : device utilization from the nextpnr packing log
# ============================================================================
"""Print the packed cell counts of a nextpnr-ecp5 log and whether they fit.

usage: pack_report.py LOG [--require-fit]

Exits non-zero when the utilization table is missing or unparsed, and, with
--require-fit, when any resource is above the device's count.
"""

import re
import sys

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
             "TRELLIS_IO", "EHXPLLL"]


def main(arguments):
    if not arguments:
        print("pack_report: no log given")
        return 1
    path = arguments[0]
    require_fit = "--require-fit" in arguments[1:]
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"pack_report: cannot read {path}: {error.strerror}")
        return 1
    found = {}
    for name in RESOURCES:
        match = re.search(r"^Info:\s+%s:\s+(\d+)/\s*(\d+)\s+(\d+)%%" % name, text, re.M)
        if match:
            found[name] = (int(match.group(1)), int(match.group(2)))
    if "TRELLIS_COMB" not in found or "TRELLIS_FF" not in found:
        print(f"pack_report: no utilization table in {path}")
        return 1

    over = []
    print(f"{'resource':<14} {'used':>8} {'device':>8} {'share':>7}")
    for name in RESOURCES:
        if name not in found:
            continue
        used, available = found[name]
        print(f"{name:<14} {used:>8} {available:>8} {100.0 * used / available:>6.1f}%")
        if used > available:
            over.append(name)
    if over:
        print("pack_report: the design does not fit the device (%s)" % ", ".join(over))
        return 1 if require_fit else 0
    print("pack_report: the design fits the device")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
