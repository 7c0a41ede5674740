# ============================================================================
# report.py : full-rate run record from the harness logs
# ============================================================================

import json
import os
import re
import sys

import make_stimulus
from model import geometry as geo

LATENCY_LIMIT_MS = 50.0
FRAME_TIME_PS    = 7176 * 4 * 1.0e6 / 600.0
RING_ROWS        = 512
SRAM_HZ          = 150.0e6
SRAM_NEEDED      = 97.0e6


# ---------------------------------------------------------------- log parsing
def parse_output(path):
    facts = {"counters": {}, "sram": {}, "failures": [], "passed": False, "frames_sent": None,
             "registers": {}, "present": os.path.exists(path)}
    if not facts["present"]:
        return facts
    text = open(path).read()
    facts["passed"] = re.search(r"^PASS tw_top_tb", text, re.M) is not None
    facts["failures"] = [line.strip() for line in text.splitlines()
                         if re.search(r"\bFAIL\b|%Error|%Fatal", line)][:12]
    for name, a, b in re.findall(r"^counter (\w+)\s+A (\d+) B (\d+)", text, re.M):
        facts["counters"][name] = (int(a), int(b))
    for side, accesses, cycles, errors, seconds in re.findall(
            r"^sram (\w): (\d+) accesses in (\d+) cycles, (\d+) model errors, ([\d.e+-]+) s", text, re.M):
        facts["sram"][side] = (int(accesses), int(cycles), int(errors), float(seconds))
    for name, value in re.findall(r"^(?:register|refused grid:) (\w+) ([0-9a-fA-F]{8})", text, re.M):
        facts["registers"].setdefault(name, []).append(int(value, 16))
    match = re.search(r"^frames sent A (\d+) B (\d+)", text, re.M)
    facts["frames_sent"] = (int(match.group(1)), int(match.group(2))) if match else None
    return facts


def parse_times(path, kind):
    rows = []
    if os.path.exists(path):
        for line in open(path):
            fields = line.split()
            if fields and fields[0] == kind:
                rows.append([float(f) for f in fields[1:]])
    return rows


# ---------------------------------------------------------------- line latency
def latencies(run, folder, facts):
    geometry, grid = make_stimulus.setup(run)
    starts = [{}, {}]
    for link, frame, time in parse_times(os.path.join(folder, "echo.log"), "frame"):
        starts[int(link)][int(frame)] = time
    rows = []
    for polarization, subswath, line, _, looks, missing, replaced, time in \
            parse_times(os.path.join(folder, "line.log"), "line"):
        polarization, subswath, line = int(polarization), int(subswath), int(line)
        cycle = geo.last_cycle_of_line(geometry, grid, subswath, line)
        last = geo.burst_first_echo(geometry, subswath, cycle) + geometry.subswaths[subswath].echoes - 1
        frame = last - make_stimulus.ORIGIN
        if frame in starts[polarization]:
            latency = (time - starts[polarization][frame] - FRAME_TIME_PS) * 1.0e-9
            verdict = "met" if latency <= LATENCY_LIMIT_MS else "missed"
        else:
            latency, verdict = None, "last echo not sent"
        rows.append((polarization, subswath, line, int(looks), int(missing), last, latency, verdict))

    # Lines whose every burst was sent must all have left within the limit
    due = make_stimulus.due_lines(geometry, grid, facts["cycles"])
    return rows, due


# ---------------------------------------------------------------- document
def table(header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    def row_text(row):
        return "| " + " | ".join(str(x).ljust(w) for x, w in zip(row, widths)) + " |"
    rule = "|" + "|".join("-" * (w + 2) for w in widths) + "|"
    return "\n".join([row_text(header), rule] + [row_text(row) for row in rows])


def run_section(run, folder):
    facts = json.load(open(os.path.join(folder, "run.json")))
    output = parse_output(os.path.join(folder, "output.log"))
    rows, due = latencies(run, folder, facts)
    text = ["## Run %s" % run, ""]
    text.append("The run sends %d echoes per link at %.0f Hz with %d-echo bursts, a cycle of %d "
                "echoes, a grid pitch of %.0f echoes and an envelope mosaic rate of %.1f M/s. "
                "%d lines of each polarization have every burst sent and must leave."
                % (facts["frames"][0], facts["prf"], facts["echoes"], facts["cycle"],
                   facts["pitch"] / geo.TIME_ONE, max(facts["mosaic_rate"]) / 1e6, due))
    if facts["refused_reasons"]:
        text.append("Before the traffic, a grid with a pitch of 8 echoes is committed and must be "
                    "refused (%s), leaving the accepted grid active."
                    % facts["refused_reasons"][0])
    text.append("")
    if not output["present"]:
        text += ["The harness did not run, so nothing below was measured.", ""]
    verdict = "passed" if output["passed"] else "failed"
    text.append("The harness %s. Its first failure lines are given below." % verdict
                if output["failures"] else "The harness %s without a failure line." % verdict)
    if output["failures"]:
        text += ["", "```"] + output["failures"] + ["```"]
    text.append("")

    # figures
    counters = output["counters"]
    sent = output["frames_sent"] or (0, 0)
    figures = []
    for index, side in enumerate("AB"):
        echoes = counters.get("ECHOES", (None, None))[index]
        crc = counters.get("CRC_FAILS", (None, None))[index]
        dropped = sent[index] - echoes - crc if echoes is not None and crc is not None else "not read"
        peak = counters.get("RING_PEAK", (None, None))[index]
        accesses, cycles, errors, seconds = output["sram"].get(side, (0, 0, 0, 0.0))
        count = counters.get("SRAM_ACCESSES", (None, None))[index]
        mosaic = counters.get("MOSAIC_ACCESSES", (None, None))[index]
        received = sum(1 for row in rows if row[0] == index)
        late = sum(1 for row in rows if row[0] == index and row[7] == "missed")
        figures.append([
            side, sent[index], dropped,
            "%d of %d" % (peak, RING_ROWS) if peak is not None else "not read",
            "%.1f %%" % (100.0 * accesses / cycles) if cycles else "no clock",
            "%.1f M/s" % (accesses / seconds / 1e6) if seconds and accesses else "none",
            "%.1f M/s" % (count / seconds / 1e6) if seconds and count is not None else "not read",
            "%.1f M/s" % (mosaic / seconds / 1e6) if seconds and mosaic is not None else "not read",
            errors, "%d of %d" % (received, due), late])
    text.append("The figures of each polarization are given below. Dropped echoes are frames "
                "sent less ECHOES and CRC_FAILS. Efficiency is the share of SRAM clocks with CE# "
                "low at the pins, against the %.0f M/s that the chain needs and the %.0f M/s "
                "that %.0f MHz gives at 70 %%." % (SRAM_NEEDED / 1e6, 0.7 * SRAM_HZ / 1e6,
                                                    SRAM_HZ / 1e6))
    text.append("")
    text.append(table(["Chain", "Echoes sent", "Dropped", "Ring peak", "SRAM efficiency",
                       "Pin accesses", "SRAM_ACCESSES", "MOSAIC_ACCESSES", "SRAM model errors",
                       "Lines left", "Over 50 ms"], figures))
    text.append("")
    if rows:
        text.append("Every line that left is listed below with the echo number of its last echo "
                    "and its latency from the end of that echo on the link to the end of its "
                    "last fragment on RGMII.")
        text.append("")
        text.append(table(["Pol.", "Subswath", "Line", "Looks", "Missing", "Last echo",
                           "Latency (ms)", "Limit"],
                          [[r[0], r[1], r[2], r[3], r[4], r[5],
                            "%.3f" % r[6] if r[6] is not None else "-", r[7]] for r in rows]))
    else:
        text.append("No image line left the design, so no latency was measured.")
    text.append("")
    good = output["passed"] and all(r[7] == "met" for r in rows) and \
        all(sum(1 for r in rows if r[0] == p) >= due for p in (0, 1))
    measured = [r[6] for r in rows if r[6] is not None]
    summary = ["%d and %d of %d" % (sum(1 for r in rows if r[0] == 0), sum(1 for r in rows if r[0] == 1), due),
               "%.2f" % max(measured) if measured else "-"]
    return "\n".join(text), good, summary


def revision(build):
    path = os.path.join(build, "obj", "revision.txt")
    return open(path).read().strip() if os.path.exists(path) else "not recorded"


def main(build, target):
    sections = []
    results = []
    for run in make_stimulus.RUNS:
        folder = os.path.join(build, run)
        if not os.path.exists(os.path.join(folder, "run.json")):
            sections.append("## Run %s\n\nThe stimulus of this run was not generated.\n" % run)
            results.append([run, "not run", "-", "-"])
            continue
        section, good, summary = run_section(run, folder)
        sections.append(section)
        results.append([run, "passed" if good else "failed"] + summary)

    head = ["<!-- fullrate.md : full-rate run record, written by tb/fullrate/report.py -->", "",
            "# Full-rate runs", "",
            "Each run drives the whole top level in Verilator from tb/top/tw_top_tb.sv with "
            "+full_rate. Both links send frames every 10,714 link clocks (14 kHz), the host "
            "configures the design over UDP and collects the image lines, and the harness then "
            "waits until every due line has left, or 60 ms at most. The runs are built and "
            "started by `make -C tb/fullrate run`, and this record is rewritten by its report "
            "step. The harness was built from revision %s (a -dirty suffix marks uncommitted "
            "changes)." % revision(build), "",
            "The outcome of each run is given below, with the lines that left and the worst "
            "line latency against the limit of 50 ms.", "",
            table(["Run", "Outcome", "Lines left (A and B of due)", "Worst latency (ms)"], results), ""]
    # first failure of each run
    first = []
    for run in make_stimulus.RUNS:
        output = parse_output(os.path.join(build, run, "output.log"))
        lines = [line for line in output["failures"] if "FAIL  " in line]
        first.append([run, lines[0].split("FAIL  ", 1)[1] if lines else
                      ("no log" if not output["present"] else "none")])
    findings = ["## Findings", "",
                "The first failure of each run is given below. A failure that stops a run "
                "leaves the figures after it empty.", "",
                table(["Run", "First failure"], first), ""]
    if any("CRC_FAILS" in row[1] for row in first):
        findings += ["Every frame of the stimulus is encoded by model.link with a good CRC, so a "
                     "CRC failure at the receiver is an echo lost on the link model or in the "
                     "receiver. The counters do not tell which frame failed, and the run does "
                     "not stop there, so its other figures are still measured.", ""]

    unchecked = ["## Not measured", "",
                 "Frames that the link receiver drops for lack of FIFO space are counted only "
                 "in its status_drops output, which has no register, so they appear here as "
                 "frames sent less ECHOES. The SRAM efficiency counts clock edges with CE# low "
                 "at the pins and does not split reads from writes. The latency is taken from "
                 "the end of the last echo of the line's last burst on the link, and lines of "
                 "bursts past the end of the stimulus are not expected. MOSAIC_ACCESSES also "
                 "counts the clearing of the 524,288 accumulator words at start, which a run of "
                 "under 0.1 s spreads into several M/s, so it overstates the steady mosaic "
                 "rate.", ""]
    with open(target, "w") as stream:
        stream.write("\n".join(head + findings + sections + unchecked))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
