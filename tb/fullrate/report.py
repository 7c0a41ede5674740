# ============================================================================
# report.py : full-rate run record from the harness logs
# ============================================================================

import bisect
import json
import math
import os
import re
import sys

import make_stimulus
from model import geometry as geo

LATENCY_LIMIT_MS = 50.0
FRAME_TIME_PS    = 7176 * 4 * 1.0e6 / 600.0
RING_ROWS        = 512
SRAM_HZ          = 150.0e6
SRAM_BUDGET      = 105.0e6
SRAM_NEEDED      = 97.0e6

# Class counts at the controller ports and CE# at the pins differ by the
# requests still queued at the ends of the window, a few hundred at most.
CLASS_TOLERANCE  = 0.002


# ---------------------------------------------------------------- log parsing
def parse_output(path):
    facts = {"counters": {}, "sram": {}, "failures": [], "passed": False, "frames_sent": None,
             "registers": {}, "refused": [], "polarizations": {}, "notes": [],
             "present": os.path.exists(path)}
    if not facts["present"]:
        return facts
    text = open(path, errors="replace").read()
    facts["passed"] = re.search(r"^PASS tw_top_tb", text, re.M) is not None
    facts["failures"] = [line.strip() for line in text.splitlines()
                         if re.search(r"\bFAIL\b|%Error|%Fatal", line)]
    facts["notes"] = [line.strip() for line in text.splitlines() if "NOTE  link" in line]
    for name, a, b in re.findall(r"^counter (\w+)\s+A (\d+) B (\d+)", text, re.M):
        facts["counters"][name] = (int(a), int(b))
    for name, value in re.findall(r"^register (\w+) ([0-9a-fA-F]{8})", text, re.M):
        facts["registers"].setdefault(name, []).append(int(value, 16))
    facts["refused"] = re.findall(r"^refused grid: (\w+) ([0-9a-fA-F]{8})", text, re.M)
    for fields in re.findall(r"^polarization (\d): lines received (\d+), matched (\d+), relaxed (\d+), "
                             r"skipped (\d+), extra (\d+), partial (\d+), outstanding (\d+)", text, re.M):
        values = [int(f) for f in fields]
        facts["polarizations"][values[0]] = dict(zip(
            ["received", "matched", "relaxed", "skipped", "extra", "partial", "outstanding"], values[1:]))
    match = re.search(r"^frames sent A (\d+) B (\d+)", text, re.M)
    facts["frames_sent"] = (int(match.group(1)), int(match.group(2))) if match else None
    return facts


# A line that does not parse is kept as a problem of the run, and the lines
# before it are still used.
def parse_log(path, problems):
    """Frame start times and SRAM count snapshots of the echo log."""
    frames = [{}, {}]
    snapshots = [[], []]
    if not os.path.exists(path):
        problems.append("%s missing" % path)
        return frames, snapshots
    for line in open(path, errors="replace"):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "frame" and len(fields) == 4:
            frames[int(fields[1])][int(fields[2])] = float(fields[3])
        elif fields[0] == "sram" and len(fields) == 10:
            snapshots[int(fields[1])].append([float(fields[2])] + [int(f) for f in fields[3:]])
        else:
            problems.append("%s: unparsed line %r" % (path, line.strip()))
    return frames, snapshots


def parse_lines(path, problems):
    rows = []
    if not os.path.exists(path):
        problems.append("%s missing" % path)
        return rows
    for line in open(path, errors="replace"):
        fields = line.split()
        if fields and fields[0] == "line" and len(fields) == 9:
            rows.append([int(f) for f in fields[1:8]] + [float(fields[8])])
        elif fields:
            problems.append("%s: unparsed line %r" % (path, line.strip()))
    return rows


# ---------------------------------------------------------------- echo times
def echo_number(facts, link, frame):
    loss = facts["loss"]
    skipped = 0
    if link == 0 and loss is not None and loss[1] is not None and frame >= loss[0]:
        skipped = loss[1]
    return facts["origin"] + frame + skipped


def echo_times(facts, frames):
    """End time of every echo on each link; an echo that a link missed takes
    its time from the other link, which carries the same echo numbers."""
    times = [{}, {}]
    for link in range(2):
        for frame, start in frames[link].items():
            times[link][echo_number(facts, link, frame)] = start + FRAME_TIME_PS
    return times


# ---------------------------------------------------------------- line latency
def latencies(run, facts, frames, lines):
    geometry, grid = make_stimulus.setup(run)
    times = echo_times(facts, frames)
    rows = []
    for polarization, subswath, line, _, looks, missing, replaced, time in lines:
        cycle = geo.last_cycle_of_line(geometry, grid, subswath, line)
        last = geo.burst_first_echo(geometry, subswath, cycle) + geometry.subswaths[subswath].echoes - 1
        if last in times[polarization]:
            reference, kind = times[polarization][last], "received"
        elif last in times[1 - polarization]:
            reference, kind = times[1 - polarization][last], "scheduled"
        else:
            reference, kind = None, "not sent"
        latency = (time - reference) * 1.0e-9 if reference is not None else None
        rows.append(dict(polarization=polarization, subswath=subswath, line=line, looks=looks,
                         missing=missing, replaced=replaced, last=last, kind=kind,
                         latency=latency))
    return rows


# ---------------------------------------------------------------- SRAM figures
def window(facts, frames):
    """From the first echo of the second burst to the end of the last frame,
    on link B, so the column reads and mosaic traffic have started."""
    start = frames[1].get(facts["offsets"][1])
    last = max(frames[1]) if frames[1] else None
    if start is None or last is None:
        return None
    return start, frames[1][last] + FRAME_TIME_PS


def sram_figures(snapshots, span, burst_ps):
    """Rates over the window and the busiest burst period, from the snapshots."""
    if span is None or len(snapshots) < 2:
        return None
    times = [row[0] for row in snapshots]
    first = bisect.bisect_left(times, span[0])
    last = bisect.bisect_right(times, span[1]) - 1
    if last - first < 2:
        return None
    begin, end = snapshots[first], snapshots[last]
    seconds = (end[0] - begin[0]) * 1.0e-12
    delta = [b - a for a, b in zip(begin[1:], end[1:])]
    rows, columns, reads, writes, pins, cycles, idle = delta
    peak = 0.0
    for index in range(first, last + 1):
        later = bisect.bisect_left(times, snapshots[index][0] + burst_ps)
        if later > last:
            break
        period = (snapshots[later][0] - snapshots[index][0]) * 1.0e-12
        peak = max(peak, (snapshots[later][5] - snapshots[index][5]) / period)
    ports = rows + columns + reads + writes
    return dict(seconds=seconds, rows=rows / seconds, columns=columns / seconds,
                reads=reads / seconds, writes=writes / seconds, ports=ports / seconds,
                pins=pins / seconds, load=pins / cycles if cycles else None,
                busy=pins / (pins + idle) if pins + idle else None, peak=peak,
                agree=abs(ports - pins) <= CLASS_TOLERANCE * max(pins, 1))


# ---------------------------------------------------------------- document
def table(header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    def row_text(row):
        return "| " + " | ".join(str(x).ljust(w) for x, w in zip(row, widths)) + " |"
    rule = "|" + "|".join("-" * (w + 2) for w in widths) + "|"
    return "\n".join([row_text(header), rule] + [row_text(row) for row in rows])


def rate(value):
    return "%.2f" % (value / 1e6)


def describe(run, facts):
    echoes = facts["echoes"]
    lengths = ("N = %d" % echoes[0]) if len(set(echoes)) == 1 else \
        "N = %s in subswaths 0 to 3" % ", ".join(str(n) for n in echoes)
    limits = facts["limits"]
    text = ["The run sends %d echoes on link A and %d on link B at %.0f Hz with %s, a cycle of %d "
            "echoes. The grid pitch is %.3f echoes, the smallest at which every subswath accepts "
            "a line window of one cycle, and each window is then the widest that the mosaic rate "
            "accepts at that pitch. A pitch one step (2^-16 echoes) smaller is refused."
            % (facts["frames"][0], facts["frames"][1], facts["prf"], lengths, facts["cycle"],
               facts["pitch"] / geo.TIME_ONE)]
    loss = facts["loss"]
    if loss is not None and loss[1] is not None:
        text.append("Link A stops before frame %d (echo %d) and misses %d echoes, %.1f ms, before "
                    "it is trained again. Link B runs at full rate throughout."
                    % (loss[0], facts["origin"] + loss[0], loss[1],
                       loss[1] / facts["prf"] * 1000.0))
    elif loss is not None:
        text.append("Link A stops before frame %d (echo %d) and stays down to the end of the run. "
                    "Link B runs at full rate throughout." % (loss[0], facts["origin"] + loss[0]))
    if facts["refused"]:
        geometry, grid = make_stimulus.setup(run)
        refused = []
        for pitch, problems in facts["refused"]:
            dense = geo.Grid(origin=grid.origin, pitch=pitch)
            refused.append("a pitch of %.5f echoes (%.7f M/s, %d reasons)"
                           % (pitch / geo.TIME_ONE,
                              max(geo.mosaic_rate(geometry, dense, s) for s in range(geo.SUBSWATHS)) / 1e6,
                              len(problems)))
        text.append("Before the traffic, two grids are committed and must be refused, leaving the "
                    "densest grid active: %s." % " and ".join(refused))
    paragraph = [" ".join(text), ""]
    paragraph.append("The envelope of each subswath is given below. The mosaic rate share is the "
                     "left side of the rate check over its right side, and the slot share is "
                     "W + C 2^16 over 42 P.")
    paragraph.append("")
    paragraph.append(table(["Subswath", "N", "Window W (echoes)", "Mosaic rate (M/s)",
                            "Share of 11 M/s", "Open lines", "Share of 42 slots"],
                           [[r["subswath"], r["echoes"], "%.2f" % r["window"], "%.4f" % (r["rate"] / 1e6),
                             "%.6f %%" % (math.floor(1.0e8 * r["rate_share"]) / 1.0e6), r["open_lines"],
                             "%.1f %%" % (100.0 * r["slot_share"])] for r in limits]))
    paragraph.append("")
    return paragraph


def run_section(run, folder):
    facts = json.load(open(os.path.join(folder, "run.json")))
    output = parse_output(os.path.join(folder, "output.log"))
    problems = []
    frames, snapshots = parse_log(os.path.join(folder, "echo.log"), problems)
    lines = parse_lines(os.path.join(folder, "line.log"), problems)
    rows = latencies(run, facts, frames, lines)
    text = ["## Run %s" % run, ""] + describe(run, facts)

    if not output["present"]:
        text += ["The harness did not run, so nothing below was measured.", ""]
    verdict = "passed" if output["passed"] else "failed"
    if output["failures"] or problems:
        text.append("The harness %s. Its first failure lines are given below." % verdict)
        text += ["", "```"] + (problems + output["failures"])[:12] + ["```"]
    else:
        text.append("The harness %s without a failure line." % verdict)
    text.append("")
    if output["registers"].get("ERROR"):
        text.append("ERROR read %08x at the end." % output["registers"]["ERROR"][0])
        text.append("")
    if output["refused"]:
        text.append("The refused commits left these registers: %s."
                    % ", ".join("%s %s" % pair for pair in output["refused"]))
        text.append("")

    # chains
    counters = output["counters"]
    sent = output["frames_sent"] or (0, 0)
    chain_rows = []
    dropped_any = False
    late_any = False
    for index, side in enumerate("AB"):
        echoes = counters.get("ECHOES", (None, None))[index]
        crc = counters.get("CRC_FAILS", (None, None))[index]
        if echoes is not None:
            dropped = sent[index] - echoes - facts["waiting"][index]
            dropped_any |= dropped != 0
        else:
            dropped = "not read"
            dropped_any = True
        peak = counters.get("RING_PEAK", (None, None))[index]
        mine = [r for r in rows if r["polarization"] == index]
        measured = [r["latency"] for r in mine if r["latency"] is not None]
        late = sum(1 for r in measured if r > LATENCY_LIMIT_MS)
        late_any |= late != 0
        counts = output["polarizations"].get(index, {})
        chain_rows.append([
            side, sent[index], facts["waiting"][index], dropped,
            crc if crc is not None else "not read",
            "%d of %d" % (peak, RING_ROWS) if peak is not None else "not read",
            counters.get("BURSTS", (None, None))[index], counters.get("MISSING", (None, None))[index],
            sum(facts["expected"][index]), counts.get("matched", "not read"),
            counts.get("extra", "not read"),
            "%.3f" % max(measured) if measured else "-", late])
    text.append("The figures of each chain are given below. Dropped echoes are the frames sent "
                "less ECHOES and the echoes that a rejoining chain must skip until the first "
                "echo of a burst. Every frame is sent with a good CRC, so a CRC failure is a "
                "dropped echo as well. Lines matched are the model's lines received with "
                "the same header and codes. Extra lines left after the model's last line of "
                "their subswath and are not compared.")
    text.append("")
    text.append(table(["Chain", "Echoes sent", "Skipped at rejoin", "Dropped", "CRC failures",
                       "Ring peak", "BURSTS", "MISSING", "Lines expected", "Matched", "Extra",
                       "Worst latency (ms)", "Over 50 ms"], chain_rows))
    text.append("")

    # SRAM
    span = window(facts, frames)
    burst_ps = max(facts["echoes"]) / facts["prf"] * 1.0e12
    sram_rows = []
    figures = []
    for index, side in enumerate("AB"):
        result = sram_figures(snapshots[index], span, burst_ps)
        figures.append(result)
        if result is None:
            sram_rows.append([side] + ["not measured"] * 10)
            continue
        sram_rows.append([
            side, rate(result["rows"]), rate(result["columns"]), rate(result["reads"]),
            rate(result["writes"]), rate(result["ports"]), rate(result["pins"]),
            "%.1f %%" % (100.0 * result["pins"] / SRAM_HZ),
            "%.2f (%.1f %%)" % ((SRAM_BUDGET - result["pins"]) / 1e6,
                                100.0 * (SRAM_BUDGET - result["pins"]) / SRAM_BUDGET),
            rate(result["peak"]),
            "%.1f %%" % (100.0 * result["busy"]) if result["busy"] is not None else "-"])
    if span is not None and figures[1] is not None:
        text.append("The SRAM accesses of each chain are given below in M/s, averaged over "
                    "%.1f ms from the first echo of the second burst to the end of the last "
                    "frame on link B. The classes are requests taken at the controller's ports, "
                    "and the pins count clocks with CE# low. The efficiency is the pin rate over "
                    "the %.0f M/s of the clock, and the margin is taken against the %.0f M/s "
                    "that the specification allows at 70 %% (the budget needs %.0f M/s). The "
                    "peak is the busiest %.1f ms (one burst of %d echoes) at the pins, and busy "
                    "efficiency is the share of accesses among the clocks in which work waited."
                    % (figures[1]["seconds"] * 1e3, SRAM_HZ / 1e6, SRAM_BUDGET / 1e6,
                       SRAM_NEEDED / 1e6, burst_ps * 1e-9, max(facts["echoes"])))
    else:
        text.append("The SRAM accesses were not measured, because the log holds no snapshots "
                    "over the window.")
    text.append("")
    text.append(table(["Chain", "Row writes", "Column reads", "Mosaic reads", "Mosaic writes",
                       "Sum at ports", "At pins", "Efficiency", "Margin to 105 M/s",
                       "Peak burst", "Busy efficiency"], sram_rows))
    text.append("")
    disagree = [side for side, result in zip("AB", figures) if result is not None and not result["agree"]]
    if disagree:
        text.append("The class counts of chain %s differ from the pin count by more than %.1f %%, "
                    "so a class is missed or counted twice." % (" and ".join(disagree),
                                                                 100.0 * CLASS_TOLERANCE))
        text.append("")

    # lines by subswath
    summary = []
    for polarization in range(2):
        for subswath in range(geo.SUBSWATHS):
            mine = [r for r in rows if r["polarization"] == polarization and r["subswath"] == subswath]
            if not mine:
                summary.append(["AB"[polarization], subswath, 0, "-", "-", "-", "-", "-", "-"])
                continue
            measured = [r["latency"] for r in mine if r["latency"] is not None]
            scheduled = [r["latency"] for r in mine if r["kind"] == "scheduled"]
            looks = [r["looks"] for r in mine]
            summary.append(["AB"[polarization], subswath, len(mine),
                            "%d to %d" % (mine[0]["line"], mine[-1]["line"]),
                            "%d to %d" % (min(looks), max(looks)),
                            sum(1 for r in mine if r["looks"] == 0),
                            sum(1 for r in mine if r["missing"] != 0),
                            "%.3f" % max(measured) if measured else "-",
                            "%.3f" % max(scheduled) if scheduled else "-"])
    if rows:
        text.append("The lines that left are summarized below by subswath. The latency runs "
                    "from the end of the last echo of the line's last burst on the link to the "
                    "end of the line's last fragment on RGMII. Where that burst was missed, its "
                    "last echo is taken at the time it arrived on the other link (last column).")
        text.append("")
        text.append(table(["Pol.", "Subswath", "Lines", "Line numbers", "Looks", "No look",
                           "With missing bursts", "Worst latency (ms)", "Worst from a missed burst (ms)"],
                          summary))
    else:
        text.append("No image line left the design, so no latency was measured.")
    text.append("")

    # reasons found here rather than by the harness
    for p in range(2):
        if output["polarizations"].get(p, {}).get("matched") != sum(facts["expected"][p]):
            problems.append("chain %s: %s of %d expected lines matched"
                            % ("AB"[p], output["polarizations"].get(p, {}).get("matched", "no count"),
                               sum(facts["expected"][p])))
    if dropped_any:
        problems.append("dropped echoes")
    if late_any:
        problems.append("lines over 50 ms")
    if disagree or None in figures:
        problems.append("SRAM classes not measured or not adding up")
    good = output["passed"] and not problems
    measured = [r["latency"] for r in rows if r["latency"] is not None]
    pins = [f["pins"] for f in figures if f is not None]
    summary_row = ["%s and %s of %d and %d" % (output["polarizations"].get(0, {}).get("matched", "-"),
                                               output["polarizations"].get(1, {}).get("matched", "-"),
                                               sum(facts["expected"][0]), sum(facts["expected"][1])),
                   "%.2f" % max(measured) if measured else "-",
                   " and ".join(rate(p) for p in pins) if pins else "-"]
    return "\n".join(text), good, summary_row, output, problems


def revision(build):
    path = os.path.join(build, "obj", "revision.txt")
    return open(path).read().strip() if os.path.exists(path) else "not recorded"


def main(build, target):
    sections = []
    results = []
    first = []
    for run in make_stimulus.RUNS:
        folder = os.path.join(build, run)
        if not os.path.exists(os.path.join(folder, "run.json")):
            sections.append("## Run %s\n\nThe stimulus of this run was not generated.\n" % run)
            results.append([run, "not run", "-", "-", "-"])
            first.append([run, "not run"])
            continue
        section, good, summary, output, problems = run_section(run, folder)
        sections.append(section)
        results.append([run, "passed" if good else "failed"] + summary)
        lines = [line.split("FAIL  ", 1)[1] for line in output["failures"] if "FAIL  " in line]
        lines += output["failures"] + problems
        if not output["present"]:
            lines.insert(0, "no log")
        elif not output["passed"] and not lines:
            lines.append("no PASS line")
        first.append([run, lines[0] if lines else "none"])

    head = ["<!-- fullrate.md : full-rate run record, written by tb/fullrate/report.py -->", "",
            "# Full-rate runs", "",
            "Each run drives the whole top level in Verilator from tb/top/tw_top_tb.sv with "
            "+full_rate. Both links send frames every 10,714 link clocks (14 kHz) across four "
            "subswaths, the host configures the design over UDP, and every image line of both "
            "polarizations is compared bit for bit with the lines of model.chain. The harness "
            "waits until every expected line has left, or 60 ms after the last frame at most. "
            "The runs are built and started by `make fullrate` (tb/fullrate), and this record is "
            "rewritten by its report step. The harness was built from revision %s (a -dirty "
            "suffix marks uncommitted changes)." % revision(build), "",
            "The outcome of each run is given below, with the lines matched, the worst line "
            "latency against the limit of 50 ms and the SRAM accesses at the pins of chains A "
            "and B.", "",
            table(["Run", "Outcome", "Lines matched (A and B of expected)", "Worst latency (ms)",
                   "SRAM at pins (M/s)"], results), ""]
    findings = ["## Findings", "",
                "The first failure of each run is given below.", "",
                table(["Run", "First failure"], first), ""]
    unchecked = ["## Not measured", "",
                 "Dropped echoes are not told apart by cause beyond CRC_FAILS and ERROR bits 6 "
                 "and 7 (a frame dropped at a full echo FIFO). The line latency of a line whose last burst was missed is taken "
                 "from the time that burst's last echo arrived on the other link, because no "
                 "echo of it was received. Lines after the model's last line of a subswath, "
                 "which the design closes after the last frame, are listed as extra and not "
                 "compared. The class counts are taken where the controller accepts a request, "
                 "and the pins show the same accesses later, so the two differ by the queued "
                 "requests at the ends of the window.", ""]
    with open(target, "w") as stream:
        stream.write("\n".join(head + findings + sections + unchecked))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
