#!/usr/bin/env python3
# ============================================================================
# utilization.py : device utilization from the synthesis statistics
# ============================================================================
"""Print LUT, FF, EBR, multiplier and I/O counts from yosys 'stat' output.

Exits non-zero when the top-level cell table cannot be found or when a count
exceeds the LFE5U-85F's resources.
"""

import re
import sys

DEVICE = {
    "LUT4": 83640,
    "CCU2C": 41820,
    "TRELLIS_DPR16X4": 10455,
    "TRELLIS_FF": 83640,
    "DP16KD": 208,
    "MULT18X18D": 156,
    "EHXPLLL": 4,
}


def top_cell_counts(text):
    # the last design hierarchy block holds the flattened top-level totals
    blocks = re.split(r"\n=== ", text)
    if len(blocks) < 2:
        return None
    block = blocks[-1]
    counts = {}
    for match in re.finditer(r"^\s+(\d+)\s+(?:[\d.]+\s+)?\$?([A-Za-z_][\w$]*)\s*$", block, re.M):
        counts[match.group(2)] = int(match.group(1))
    for match in re.finditer(r"^\s+([A-Za-z_][\w$]*)\s+(\d+)\s*$", block, re.M):
        counts.setdefault(match.group(1), int(match.group(2)))
    return counts


def main(path):
    with open(path) as handle:
        text = handle.read()
    counts = top_cell_counts(text)
    if not counts or "LUT4" not in counts:
        print(f"utilization: no cell table with LUT4 in {path}")
        return 1
    failed = False
    print(f"{'resource':<12} {'used':>8} {'device':>8} {'share':>7}")
    for cell, available in DEVICE.items():
        used = counts.get(cell, 0)
        share = 100.0 * used / available
        print(f"{cell:<12} {used:>8} {available:>8} {share:>6.1f}%")
        if used > available:
            failed = True
    if failed:
        print("utilization: design exceeds the device")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
