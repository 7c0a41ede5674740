#!/usr/bin/env python3
# ============================================================================
# pnr.py : place and route on several seeds side by side
# ============================================================================
"""Place and route the synthesized design with nextpnr-ecp5, one process per
seed, and summarize utilization and the achieved frequency of every clock.

Seed 1 is the committed seed. Timing is closed when the committed seed and at
least one of three other seeds meet every clock, and all of them are
reported. Each seed's routed delays are analysed by scripts/sta.py, and a
seed counts as met only if no endpoint fails setup or hold there. A seed that
nextpnr ends with frequency errors alone has missed timing. Any other error,
missing report, crash, unparsed report or failed analysis fails the run.
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]
COMMITTED_SEED = 1

# A clock or a pair of related clocks that misses its target
FREQUENCY_FAILURE = re.compile(r"ERROR: Max frequency for (?:clock\s+'[^']+'|.+?->.+?): "
                               r"[0-9.]+ MHz \(FAIL at [0-9.]+ MHz\)")
MESSAGE_COUNT = re.compile(r"[0-9]+ warnings?, ([0-9]+) errors?")

# Options that turn a missed or unconstrained clock into a warning
FORBIDDEN_OPTIONS = ("--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-rel-clk")


def run_seed(seed, options):
    folder = os.path.join(options.build, f"seed_{seed}")
    os.makedirs(folder, exist_ok=True)
    command = ["nextpnr-ecp5", *DEVICE,
               "--json", options.json,
               "--lpf", options.lpf,
               "--placer", options.placer,
               "--router", options.router,
               "--seed", str(seed),
               "--report", os.path.join(folder, "report.json"),
               "--detailed-timing-report",
               "--textcfg", os.path.join(folder, "tw_top.config"),
               "--sdf", os.path.join(folder, "tw_top.sdf"),
               "--pre-route", os.path.join("flow", "placement_dump.py"),
               "--log", os.path.join(folder, "nextpnr.log"),
               *options.extra.split()]
    if options.floorplan != "none":
        command += ["--pre-place", os.path.join("flow", "floorplan.py")]
    if options.heatmap:
        command += ["--router2-heatmap", os.path.join(folder, "heat")]
    if seed == COMMITTED_SEED:
        command += ["--write", os.path.join(folder, "routed.json")]
    environment = dict(os.environ, PLACEMENT_DUMP=os.path.join(folder, "placement.txt"),
                       FLOORPLAN=options.floorplan)
    log = open(os.path.join(folder, "stdout.txt"), "w")
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment)


def unit_of(cell):
    parts = cell.split(".")
    if parts[0] in ("u_chain_a", "u_chain_b") and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0] if len(parts) > 1 else "top"


def worst_paths(report):
    """One line per critical path: clocks, delay, end points and their units."""
    rows = []
    for path in report.get("critical_paths", []):
        steps = path.get("path", [])
        if not steps:
            continue
        delay = sum(step["delay"] for step in steps)
        start, end = steps[0]["from"], steps[-1]["to"]
        logic = sum(step["delay"] for step in steps if step["type"] == "logic")
        rows.append((path["from"], path["to"], delay, logic, len(steps),
                     unit_of(start["cell"]), tuple(start["loc"]),
                     unit_of(end["cell"]), tuple(end["loc"]), start["cell"], end["cell"]))
    return rows


def analyse(seed, options):
    """Static timing analysis of one seed's routed delays (scripts/sta.py)."""
    folder = os.path.join(options.build, f"seed_{seed}")
    sdf = os.path.join(folder, "tw_top.sdf")
    summary = os.path.join(folder, "timing.json")
    if not os.path.exists(sdf):
        return None, f"seed {seed}: no routed delays ({sdf})"
    if os.path.exists(summary):
        os.remove(summary)
    code = subprocess.call([sys.executable, os.path.join("scripts", "sta.py"), sdf,
                            "--report", os.path.join(folder, "report.json"), "--lpf", options.lpf,
                            "--log", os.path.join(folder, "nextpnr.log"),
                            "--out", os.path.join(folder, "timing.txt"), "--json", summary],
                           stdout=subprocess.DEVNULL)
    if code != 0 or not os.path.exists(summary):
        return None, f"seed {seed}: timing analysis failed ({folder}/timing.txt)"
    with open(summary) as handle:
        return json.load(handle), None


def summarize(seed, options):
    folder = os.path.join(options.build, f"seed_{seed}")
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        return None, f"seed {seed}: no report (see {folder}/nextpnr.log)"
    with open(path) as handle:
        report = json.load(handle)
    if "fmax" not in report or "utilization" not in report:
        return None, f"seed {seed}: report lacks fmax or utilization"
    return report, None


def check_targets(seed, options):
    """Faults of the clock targets that nextpnr timed on one seed (scripts/check_clocks.py)."""
    report = os.path.join(options.build, f"seed_{seed}", "report.json")
    result = subprocess.run([sys.executable, os.path.join("scripts", "check_clocks.py"), "--report", report],
                            capture_output=True, text=True)
    faults = [line.split("error: ", 1)[1] for line in result.stdout.splitlines()
              if line.startswith("check_clocks: error: ")]
    if result.returncode and not faults:
        faults = [f"clock target check failed: {(result.stdout + result.stderr).strip()[-300:]}"]
    return faults


def read_log(seed, options):
    path = os.path.join(options.build, f"seed_{seed}", "nextpnr.log")
    if not os.path.exists(path):
        return None
    with open(path, errors="replace") as handle:
        return handle.read()


def judge_run(code, log):
    """Flow faults and timing failures of one nextpnr run.

    Without an allow-fail option nextpnr reports a missed clock as an error,
    finishes normally and exits with code 1. Such a run is a timing result.
    Any other error, a missing end of the log, an error count that disagrees
    with the ERROR lines, or an exit code that does not follow from them is a
    flow fault. The code is None when only the log is read.
    """
    if log is None:
        return ["no nextpnr log"], []
    lines = [line.strip() for line in log.splitlines()]
    errors = [line for line in lines if line.startswith("ERROR:")]
    timing = [line for line in errors if FREQUENCY_FAILURE.fullmatch(line)]
    flow = [f"nextpnr {line}" for line in errors if not FREQUENCY_FAILURE.fullmatch(line)]
    flow += [f"missed clock passed as a warning: {line}" for line in lines
             if line.startswith("Warning: Max frequency") and "(FAIL at" in line]

    # nextpnr prints no count when there was no warning and no error
    counts = [match for match in map(MESSAGE_COUNT.fullmatch, lines) if match]
    counted = int(counts[-1].group(1)) if counts else 0
    if counted != len(errors):
        flow.append(f"the log counts {counted} errors, {len(errors)} ERROR lines found")
    if "Info: Program finished normally." not in lines:
        flow.append("nextpnr did not finish normally")
    if code is not None and code != (1 if errors else 0):
        flow.append(f"nextpnr exit code {code}")
    return flow, timing


def decide(seeds, met, failures):
    """Verdict of the run and its summary lines.

    Timing is closed when the committed seed and at least one of three or
    more other seeds meet every clock, and every seed ran to a report.
    """
    others = sorted(set(seeds) - {COMMITTED_SEED})
    committed = met.get(COMMITTED_SEED, False)
    closing = [seed for seed in others if met.get(seed, False)]
    lines = [f"committed seed {COMMITTED_SEED} met: {'yes' if committed else 'no'}; "
             f"other seeds that met: {len(closing)} of {len(others)} "
             f"(seeds {' '.join(map(str, closing)) or 'none'})"]
    complete = COMMITTED_SEED in seeds and len(others) >= 3
    if not complete:
        lines.append(f"FAIL the committed seed and three others are needed, seeds {' '.join(map(str, seeds))} ran")
    verdict = committed and bool(closing) and complete and not failures
    lines.append("timing closed" if verdict else "timing NOT closed")
    return verdict, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3, 4])
    parser.add_argument("--json", default="build/synth/tw_top.json")
    parser.add_argument("--lpf", default="constraints/tarwhine.lpf")
    parser.add_argument("--build", default="build/pnr")
    parser.add_argument("--extra", default="",
                        help="further nextpnr options for an experiment, recorded in the summary")
    parser.add_argument("--placer", default="static", choices=["static", "heap"])
    parser.add_argument("--floorplan", default="rows",
                        choices=["none", "bands", "plain", "blocks", "rows", "inner"],
                        help="region mode of flow/floorplan.py")
    parser.add_argument("--router", default="router1", choices=["router1", "router2"])
    parser.add_argument("--heatmap", action="store_true",
                        help="write router2's congestion maps of every iteration into the seed folder")
    parser.add_argument("--summary-only", action="store_true",
                        help="summarize the reports of an earlier run")
    options = parser.parse_args()
    forbidden = [option for option in options.extra.split() if option.split("=")[0] in FORBIDDEN_OPTIONS]
    if forbidden:
        parser.error(f"{' '.join(forbidden)} would hide a missed clock")

    start = time.time()
    if options.summary_only:
        codes = {seed: None for seed in options.seeds}
    else:
        # A wrong reference frequency or divider would be timed, and could
        # close, at the wrong targets, so the run does not start.
        if subprocess.call([sys.executable, os.path.join("scripts", "check_clocks.py"),
                            "--lpf", options.lpf]):
            print("place and route not started: the clocks differ from the required clocks")
            return 1
        processes = {seed: run_seed(seed, options) for seed in options.seeds}
        codes = {seed: process.wait() for seed, process in processes.items()}
    minutes = (time.time() - start) / 60.0

    failures = []
    missed = []
    met = {}
    paths = {}
    lines = [f"place and route, {len(options.seeds)} seeds, {minutes:.1f} min wall"
             + (f", options {options.extra}" if options.extra else "")
             + f", floorplan {options.floorplan}, {options.router}"
             + (f", placer {options.placer}" if options.placer != "static" else ""), ""]
    utilization_done = False
    for seed in options.seeds:
        flow, timing_errors = judge_run(codes[seed], read_log(seed, options))
        failures += [f"seed {seed}: {fault}" for fault in flow]
        missed += [f"seed {seed}: {' '.join(error.split()[1:])}" for error in timing_errors]
        report, error = summarize(seed, options)
        if error:
            failures.append(error)
            continue
        failures += [f"seed {seed}: {fault}" for fault in check_targets(seed, options)]
        if not utilization_done:
            lines.append(f"{'resource':<16} {'used':>8} {'available':>10}")
            for cell, entry in sorted(report["utilization"].items()):
                if entry.get("used", 0):
                    lines.append(f"{cell:<16} {entry['used']:>8} {entry['available']:>10}")
            lines.append("")
            lines.append(f"{'seed':>4}  {'clock':<40} {'achieved':>9} {'target':>9}  met")
            utilization_done = True
        all_met = True
        for clock, entry in sorted(report["fmax"].items()):
            achieved = entry["achieved"]
            target = entry["constraint"]
            ok = achieved >= target
            all_met &= ok
            lines.append(f"{seed:>4}  {clock:<40} {achieved:>9.2f} {target:>9.2f}  {'yes' if ok else 'NO'}")
        met[seed] = all_met and not flow and not timing_errors
        paths[seed] = worst_paths(report)

    # The analyses take a few GB each, so two run at a time.
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        analyses = dict(zip(options.seeds, pool.map(lambda seed: analyse(seed, options), options.seeds)))
    lines.append("")
    lines.append(f"{'seed':>4}  {'clock':<24} {'worst setup':>11} {'failing':>8} {'worst hold':>10} "
                 f"{'failing':>8} {'MULT arc':>8}  (scripts/sta.py, ns)")
    for seed in options.seeds:
        timing, error = analyses[seed]
        if error:
            failures.append(error)
            met[seed] = False
            continue
        for clock, entry in sorted(timing["clocks"].items()):
            if "worst_setup" not in entry:
                continue
            multiplier = (f"{entry['multiplier_worst']:>8.3f}" if "multiplier_worst" in entry else f"{'':>8}")
            lines.append(f"{seed:>4}  {clock:<24} {entry['worst_setup']:>11.3f} {entry['failing_setup']:>8} "
                         f"{entry['worst_hold']:>10.3f} {entry['failing_hold']:>8} {multiplier}")
        if timing["failing"]:
            met[seed] = False

    for seed in sorted(paths):
        lines.append("")
        lines.append(f"seed {seed} worst paths (ns; logic share; start unit at loc -> end unit at loc)")
        for row in sorted(paths[seed], key=lambda row: (row[0] != row[1], row[0], row[1])):
            kind = "" if row[0] == row[1] else "  crossing"
            lines.append(f"  {row[0]} -> {row[1]}: {row[2]:.2f} ns, logic {row[3]:.2f} ns, "
                         f"{row[4]} steps, {row[5]} {row[6]} -> {row[7]} {row[8]}{kind}")
            lines.append(f"      {row[9]} -> {row[10]}")

    lines.append("")
    for line in missed:
        lines.append("missed " + line)
    for failure in failures:
        lines.append("FAIL " + failure)
    verdict, text = decide(options.seeds, met, failures)
    lines += text
    dump = os.path.join(options.build, f"seed_{COMMITTED_SEED}", "placement.txt")
    picture = os.path.join(options.build, "placement.png")
    if not os.path.exists(dump) or subprocess.call(
            [sys.executable, os.path.join("scripts", "placement_png.py"), dump, picture]):
        lines.append(f"FAIL no placement picture from {dump}")
        verdict = False
    for seed in options.seeds:
        report = os.path.join(options.build, f"seed_{seed}", "report.json")
        table = os.path.join(options.build, f"seed_{seed}", "crossings.txt")
        if subprocess.call([sys.executable, os.path.join("scripts", "crossings.py"), report,
                            "--out", table], stdout=subprocess.DEVNULL):
            lines.append(f"FAIL seed {seed}: a clock crossing exceeds its bound or is unreadable ({table})")
            verdict = False
    text = "\n".join(lines)
    print(text)
    with open(os.path.join(options.build, "summary.txt"), "w") as handle:
        handle.write(text + "\n")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
