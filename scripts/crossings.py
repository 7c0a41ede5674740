#!/usr/bin/env python3
# ============================================================================
# crossings.py : routed delays of every clock crossing
# ============================================================================
"""Bound the clock crossings of a routed design from its nextpnr report.

nextpnr does not time paths between clocks, but its detailed report gives the
routed delay of every net from a flop of one clock to a flop of another, and
its critical-path list gives the worst path, logic included, of every pair of
clocks. Each pair is held against the smaller of its two clock periods, the
tightest bound of doc/spec/crossings.rst, and a pair of clocks from one VCO
against the time between their edges.

usage: crossings.py REPORT.json [--out TABLE.txt]

Exits non-zero when the report lacks a section, a clock has no constraint, or
a pair exceeds its bound.
"""

import argparse
import collections
import json
import sys

# Clocks from one VCO: the later clock's delay after the earlier one in ns
# (doc/spec/clocks.rst). A path from the earlier clock has that delay to
# arrive, and a path back has the rest of the period.
PHASES = {("sram_clock", "sram_capture_clock"): 4.167, ("eth_tx_clock", "eth_txc_clock"): 2.0}
PERIODS = {"sram_clock": 6.667, "eth_tx_clock": 8.0}


def clock_name(name):
    """Clock as the LPF names it, without the global-buffer decoration."""
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def clock_of(event):
    """Clock of a report event; pins outside any clock give '<async>'."""
    if not event:
        return None
    if " " not in event:
        return event if event == "<async>" else None
    return clock_name(event.split(" ", 1)[1])


def asynchronous(pin):
    """Set or reset input of a reset synchronizer or a reset bridge.

    Their assertion is asynchronous and their release leaves through the
    flops of the destination clock, so they need settling only.
    """
    cell = pin.get("cell", "")
    return pin.get("port") == "LSR" and ("_reset." in cell or "_sync." in cell)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--out")
    options = parser.parse_args()

    with open(options.report) as handle:
        report = json.load(handle)
    for section in ("fmax", "critical_paths", "detailed_net_timings"):
        if section not in report:
            print(f"crossings: {options.report} lacks {section} (run nextpnr with --detailed-timing-report)")
            return 1
    period = {clock_name(clock): 1000.0 / entry["constraint"] for clock, entry in report["fmax"].items()}

    nets = collections.defaultdict(list)
    releases = collections.defaultdict(list)
    for net in report["detailed_net_timings"]:
        source = clock_of(net.get("event"))
        if source is None:
            continue
        for endpoint in net["endpoints"]:
            target = clock_of(endpoint.get("event"))
            if target is None or target == source:
                continue
            entry = (max(endpoint["delay"]), net["driver"], endpoint["cell"])
            if asynchronous(endpoint):
                releases[(source, target)].append(entry)
            else:
                nets[(source, target)].append(entry)

    paths = {}
    for path in report["critical_paths"]:
        source, target = clock_of(path["from"]), clock_of(path["to"])
        if source != target and path.get("path") and not asynchronous(path["path"][-1]["to"]):
            paths[(source, target)] = (sum(step["delay"] for step in path["path"]),
                                       path["path"][0]["from"]["cell"], path["path"][-1]["to"]["cell"])

    lines = [f"{'from':<28} {'to':<28} {'nets':>5} {'worst net':>9} {'worst path':>10} {'bound':>7}  result"]
    failed = False
    for pair in sorted(set(nets) | set(paths)):
        source, target = pair
        if "<async>" in pair:
            # A pin with no clock: the reset input into its synchronizers or a
            # status output. Listed with its delay, bounded by no clock.
            worst = max([row[0] for row in nets.get(pair, [])] + [paths.get(pair, (0.0,))[0]])
            lines.append(f"{source:<28} {target:<28} {len(nets.get(pair, [])):>5} {'':>9} "
                         f"{worst:>10.2f} {'none':>7}  pin, not a clock crossing")
            continue
        worst_net = max((row[0] for row in nets.get(pair, [])), default=0.0)
        worst_path = paths.get(pair, (0.0, "", ""))[0]
        worst = max(worst_net, worst_path)
        if (source, target) in PHASES or (target, source) in PHASES:
            if (source, target) in PHASES:
                bound = PHASES[(source, target)]
            else:
                bound = PERIODS[target] - PHASES[(target, source)]
            bound_text = f"{bound:.2f}"
            result = "within phase" if worst < bound else "EXCEEDED phase"
            failed |= worst >= bound
        elif source not in period or target not in period:
            lines.append(f"{source:<28} {target:<28} no constraint for one of the clocks")
            failed = True
            continue
        else:
            bound = min(period[source], period[target])
            bound_text = f"{bound:.2f}"
            result = "within" if worst < bound else "EXCEEDED"
            failed |= worst >= bound
        lines.append(f"{source:<28} {target:<28} {len(nets.get(pair, [])):>5} {worst_net:>9.2f} "
                     f"{worst_path:>10.2f} {bound_text:>7}  {result}")
        if pair in paths:
            lines.append(f"    worst path {paths[pair][1]} -> {paths[pair][2]}")
        if nets.get(pair):
            delay, driver, sink = max(nets[pair])
            lines.append(f"    worst net {driver} -> {sink}")
    if releases:
        lines.append("")
        lines.append("asynchronous assertion into reset synchronizers and bridges, settling only, not bounded:")
        for pair in sorted(releases):
            delay, driver, sink = max(releases[pair])
            lines.append(f"{pair[0]:<28} {pair[1]:<28} {len(releases[pair]):>5} {delay:>9.2f}  "
                         f"{driver} -> {sink}")
    text = "\n".join(lines)
    print(text)
    if options.out:
        with open(options.out, "w") as handle:
            handle.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
