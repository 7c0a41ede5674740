#!/usr/bin/env python3
# ============================================================================
# skew_sweep.py : lane skew that link training absorbs
# ============================================================================
"""Runs scenario 1 of the link testbench with lane 3 late on lane 1 by a swept
skew, at several common delays of all four lanes, and prints one row per run:
common delay and skew in bits, pass or fail, frames delivered. Lanes 0 to 2
keep the testbench's own skews (150, 520 and 90 ps), because lanes that are
all in phase fail the tap search together at every eye edge.

usage: skew_sweep.py BINARY FRAMES [--jobs N] [--skews FIRST LAST] [--offsets D ...]
"""

import argparse
import re
import subprocess
from concurrent.futures import ThreadPoolExecutor

BIT_PS = 1.0e6 / 600.0


def run(binary, frames, offset_bits, skew_bits):
    lanes = [delay + offset_bits * BIT_PS for delay in (150.0, 520.0, 90.0)]
    lanes.append(520.0 + (offset_bits + skew_bits) * BIT_PS)
    arguments = [binary, "+scenario=1", "+count=2", "+frames=%s" % frames]
    arguments += ["+skew%d=%.1f" % (lane, delay) for lane, delay in enumerate(lanes)]
    result = subprocess.run(arguments, capture_output=True, text=True, timeout=600)
    delivered = re.search(r"^RESULT .* delivered (\d+) of", result.stdout, re.M)
    if delivered is None:
        raise RuntimeError("no RESULT line for offset %.3f skew %.3f" % (offset_bits, skew_bits))
    passed = re.search(r"^PASS tw_link_rx_tb", result.stdout, re.M) is not None
    return offset_bits, skew_bits, passed, int(delivered.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("binary")
    parser.add_argument("frames")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--skews", type=float, nargs=2, default=[10.0, 14.0],
                        help="first and last skew in bits, in quarter bits")
    parser.add_argument("--offsets", type=float, nargs="+",
                        default=[step * 0.5 for step in range(8)],
                        help="common delays in bits")
    arguments = parser.parse_args()

    offsets = arguments.offsets
    first, last = arguments.skews
    skews = [first + step * 0.25 for step in range(int(round((last - first) / 0.25)) + 1)]
    with ThreadPoolExecutor(arguments.jobs) as pool:
        futures = [pool.submit(run, arguments.binary, arguments.frames, offset, skew)
                   for offset in offsets for skew in skews]
        for future in futures:
            offset, skew, passed, delivered = future.result()
            print("%5.2f %6.2f %-4s %d" % (offset, skew, "PASS" if passed else "FAIL", delivered),
                  flush=True)


if __name__ == "__main__":
    main()
