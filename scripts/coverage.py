#!/usr/bin/env python3
# ============================================================================
# coverage.py : line coverage of the RTL from merged Verilator data
# ============================================================================
"""Count covered and coverable lines of every RTL file and write the record.

Exits 2 when an input is missing or a line of it cannot be parsed, and 1 when
a test failed or the total is below the target, after the record is written.
"""

import argparse
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

ROOT = pathlib.Path(__file__).resolve().parent.parent
TARGET = 90.0
KEEP_MARK = "<!-- The sections below are written by hand and kept by scripts/coverage.py. -->"

# Defines of the synthesis flow (read_slang in flow/synth.sh)
FLOW_DEFINES = {"SYNTHESIS": True, "FORMAL": False, "VERILATOR": False}


class InputError(Exception):
    pass


# ---------------------------------------------------------------- lcov
def read_info(path):
    """Hit count of every line, keyed by file name as written, from one lcov file."""
    if not path.is_file():
        raise InputError("%s: missing" % path)
    lines = {}
    current = None
    records = 0
    for number, text in enumerate(path.read_text().splitlines(), 1):
        text = text.strip()
        if not text or text.startswith("TN:"):
            continue
        if text.startswith("SF:"):
            if current is not None:
                raise InputError("%s:%d: SF inside a record" % (path, number))
            current = text[3:]
            lines.setdefault(current, {})
            continue
        if current is None:
            raise InputError("%s:%d: outside a record: %s" % (path, number, text))
        if text == "end_of_record":
            current = None
            records += 1
            continue
        match = re.fullmatch(r"DA:(\d+),(\d+)(,\S+)?", text)
        if match:
            line, count = int(match.group(1)), int(match.group(2))
            lines[current][line] = max(count, lines[current].get(line, 0))
            continue
        # branch arms are counted per instance, so only their lines are used
        if re.fullmatch(r"BRDA:\d+,\d+,\d+,(\d+|-)", text) or re.fullmatch(r"(BRF|BRH|LF|LH):\d+", text):
            continue
        raise InputError("%s:%d: unparsed line: %s" % (path, number, text))
    if current is not None:
        raise InputError("%s: last record not closed" % path)
    if records == 0:
        raise InputError("%s: no record" % path)
    return lines


def design_path(name):
    """Checkout-relative path of a covered file, or None for a file outside the checkout."""
    path = pathlib.Path(name)
    path = (path if path.is_absolute() else ROOT / path).resolve()
    if not path.is_file():
        raise InputError("%s: covered file not found" % name)
    if ROOT not in path.parents:
        return None
    return path.relative_to(ROOT).as_posix()


# ---------------------------------------------------------------- source regions
def flow_lines(path):
    """Numbers of the lines that the synthesis flow compiles, after the conditionals."""
    stack = []
    kept = set()
    for number, text in enumerate((ROOT / path).read_text().splitlines(), 1):
        directive = re.match(r"\s*`(ifdef|ifndef|elsif|else|endif)\b\s*(\w*)", text)
        if directive:
            word, name = directive.groups()
            if word in ("ifdef", "ifndef", "elsif") and name not in FLOW_DEFINES:
                raise InputError("%s:%d: no flow value for macro %s" % (path, number, name))
            if word in ("ifdef", "ifndef"):
                active = FLOW_DEFINES[name] == (word == "ifdef")
                stack.append([active, active])
            elif word == "elsif":
                if not stack:
                    raise InputError("%s:%d: `elsif without `ifdef" % (path, number))
                active = not stack[-1][1] and FLOW_DEFINES[name]
                stack[-1] = [active, stack[-1][1] or active]
            elif word == "else":
                if not stack:
                    raise InputError("%s:%d: `else without `ifdef" % (path, number))
                stack[-1] = [not stack[-1][1], True]
            else:
                if not stack:
                    raise InputError("%s:%d: `endif without `ifdef" % (path, number))
                stack.pop()
            continue
        if all(level[0] for level in stack):
            kept.add(number)
    if stack:
        raise InputError("%s: conditional not closed" % path)
    return kept


def design_files(listing):
    if not listing.is_file():
        raise InputError("%s: missing" % listing)
    files = []
    for text in listing.read_text().splitlines():
        text = text.split("//", 1)[0].split()
        if not text:
            continue
        name = text[-1]
        if name.endswith((".sv", ".v")):
            if not (ROOT / name).is_file():
                raise InputError("%s: listed file %s not found" % (listing, name))
            files.append(name)
    if not files:
        raise InputError("%s: no source listed" % listing)
    return files


# ---------------------------------------------------------------- other inputs
def test_outcomes(paths):
    counts = {"passed": 0, "failed": 0, "skipped": 0, "xfailed": 0}
    failed = []
    for path in paths:
        if not path.is_file():
            raise InputError("%s: missing" % path)
        try:
            tree = ElementTree.parse(path)
        except ElementTree.ParseError as error:
            raise InputError("%s: %s" % (path, error))
        cases = list(tree.iter("testcase"))
        if not cases:
            raise InputError("%s: no test case" % path)
        for case in cases:
            name = "%s::%s" % (case.get("classname", ""), case.get("name", ""))
            skipped = case.find("skipped")
            if case.find("failure") is not None or case.find("error") is not None:
                counts["failed"] += 1
                failed.append(name)
            elif skipped is not None and skipped.get("type") == "pytest.xfail":
                counts["xfailed"] += 1
            elif skipped is not None:
                counts["skipped"] += 1
            else:
                counts["passed"] += 1
    return counts, failed


def run_files(folder):
    if not folder.is_dir():
        raise InputError("%s: missing" % folder)
    runs = sorted(folder.glob("*.dat"))
    if not runs:
        raise InputError("%s: no coverage file" % folder)
    for path in runs:
        with open(path, errors="replace") as stream:
            if not stream.readline().startswith("# SystemC::Coverage-3"):
                raise InputError("%s: not a Verilator coverage file" % path)
    builds = sorted(path.stem for path in (folder / "builds").glob("*.txt"))
    if not builds:
        raise InputError("%s: no instrumented build" % folder)
    skipped = 0
    for path in (folder / "skipped").glob("*.txt"):
        skipped += sum(1 for text in path.read_text().splitlines() if not text.startswith(" "))
    per_build = {}
    for path in runs:
        label = path.name.split("-", 1)[0]
        per_build[label] = per_build.get(label, 0) + 1
    return runs, builds, skipped, per_build


def commit():
    def git(*arguments):
        return subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True).stdout.strip()
    head = git("rev-parse", "--short=7", "HEAD")
    if not head:
        raise InputError("no git commit")
    changed = git("status", "--porcelain", "--", "rtl", "tb", "tests")
    return head + (" with uncommitted changes to rtl, tb or tests" if changed else "")


# ---------------------------------------------------------------- counting
def count(line_info, branch_info, listing):
    hits = {}
    for lines in (line_info, branch_info):
        for name, counts in lines.items():
            path = design_path(name)
            if path is None or not path.startswith("rtl/"):
                continue
            merged = hits.setdefault(path, {})
            for line, value in counts.items():
                merged[line] = max(value, merged.get(line, 0))

    table = {}
    for path in design_files(listing):
        kept = flow_lines(path)
        lines = hits.get(path, {})
        design = {line: value for line, value in lines.items() if line in kept}
        simulation = {line: value for line, value in lines.items() if line not in kept}
        table[path] = {
            "total": len(design),
            "covered": sum(1 for value in design.values() if value),
            "missed": sorted(line for line, value in design.items() if not value),
            "simulation_total": len(simulation),
            "simulation_covered": sum(1 for value in simulation.values() if value),
        }
    strays = sorted(set(hits) - set(table))
    if strays:
        raise InputError("covered RTL files outside the design list: %s" % " ".join(strays))
    return table


def markdown(header, rows):
    """Markdown table with padded columns, text left and figures right."""
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    def line(row):
        cells = [str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        return "| " + " | ".join(cells) + " |"
    rule = "|" + "|".join("-" * (width + 2) for width in widths) + "|"
    return [line(header), rule] + [line(row) for row in rows]


def percent(covered, total):
    return 100.0 * covered / total if total else 0.0


def ranges(numbers):
    spans = []
    for number in numbers:
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(str(a) if a == b else "%d-%d" % (a, b) for a, b in spans)


# ---------------------------------------------------------------- record
def record(files, arguments, outcomes, run_data, revision):
    counts, failed = outcomes
    runs, builds, skipped, per_build = run_data
    units = {}
    for path, entry in files.items():
        unit = units.setdefault(path.split("/")[1], [0, 0])
        unit[0] += entry["covered"]
        unit[1] += entry["total"]
    covered = sum(entry["covered"] for entry in files.values())
    total = sum(entry["total"] for entry in files.values())
    simulation_covered = sum(entry["simulation_covered"] for entry in files.values())
    simulation_total = sum(entry["simulation_total"] for entry in files.values())
    verdict = "meets" if percent(covered, total) >= TARGET else "misses"

    text = ["# Line coverage of the RTL", ""]
    text += ["Written by `scripts/coverage.py` from the run of `make coverage` at %s. "
             "The tests gave %d passed, %d failed, %d expected failures and %d skipped. "
             "Instrumented builds: %d, coverage files written by their runs: %d, builds of planted "
             "copies left uninstrumented: %d." % (revision, counts["passed"], counts["failed"],
                                                  counts["xfailed"], counts["skipped"], len(builds),
                                                  len(runs), skipped), ""]
    if failed:
        text += ["Failed tests:", ""] + ["- `%s`" % name for name in failed] + [""]

    text += ["## 1 Result", ""]
    text += ["The testbenches cover %d of %d coverable lines of the RTL (%.1f %%), which %s the "
             "target of %.0f %%." % (covered, total, percent(covered, total), verdict, TARGET), ""]
    text += ["The figures per unit are given below.", ""]
    rows = [[unit, units[unit][0], units[unit][1], "%.1f" % percent(units[unit][0], units[unit][1])]
            for unit in sorted(units)]
    rows.append(["total", covered, total, "%.1f" % percent(covered, total)])
    text += markdown(["Unit", "Lines covered", "Lines", "%"], rows) + [""]

    text += ["## 2 Counting rule", ""]
    text += ["A line counts when Verilator placed a line or branch point on it and the synthesis flow "
             "compiles it (SYNTHESIS defined, FORMAL and VERILATOR not). Declarations, `end` lines and "
             "other lines without a point are not counted. The lines that only simulation compiles "
             "(`ifndef SYNTHESIS` checks, the behavioural `else` arms of the multiplier blocks, the "
             "`ifdef VERILATOR` table load) are kept apart: %d of %d of them are covered. A line whose "
             "points were reached in any instance by any run of any build counts as covered." % (
                 simulation_covered, simulation_total), ""]

    text += ["## 3 Results per file", ""]
    text += ["Every file of `rtl/files.f` is given below, least covered first.", ""]
    order = sorted(files, key=lambda path: (percent(files[path]["covered"],
                                                             files[path]["total"])
                                                     if files[path]["total"] else 101.0, path))
    rows = []
    for path in order:
        entry = files[path]
        shown = "%.1f" % percent(entry["covered"], entry["total"]) if entry["total"] else "no point"
        rows.append(["`%s`" % path, entry["covered"], entry["total"], shown,
                     "%d of %d" % (entry["simulation_covered"], entry["simulation_total"])])
    text += markdown(["File", "Covered", "Lines", "%", "Simulation only"], rows) + [""]
    text += ["The runs per instrumented build are given below.", ""]
    text += markdown(["Build", "Runs"], [[label, per_build.get(label, 0)] for label in builds]) + [""]
    return "\n".join(text), percent(covered, total), failed


def missed_lines(table, limit):
    output = []
    for path in sorted(table, key=lambda path: percent(table[path]["covered"], table[path]["total"])):
        entry = table[path]
        if entry["missed"]:
            output.append("%s: %d of %d, not reached: %s" % (path, entry["covered"], entry["total"],
                                                             ranges(entry["missed"])))
    return output[:limit]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--line", type=pathlib.Path, required=True)
    parser.add_argument("--branch", type=pathlib.Path, required=True)
    parser.add_argument("--data", type=pathlib.Path, required=True)
    parser.add_argument("--tests", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--files", type=pathlib.Path, required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--missed", type=pathlib.Path, help="list of lines not reached, per file")
    arguments = parser.parse_args()

    try:
        table = count(read_info(arguments.line), read_info(arguments.branch), arguments.files)
        outcomes = test_outcomes(arguments.tests)
        run_data = run_files(arguments.data)
        revision = commit()
    except InputError as error:
        print("coverage: %s" % error, file=sys.stderr)
        return 2

    text, total, failed = record(table, arguments, outcomes, run_data, revision)
    kept = ""
    if arguments.output.is_file():
        previous = arguments.output.read_text()
        if KEEP_MARK in previous:
            kept = previous[previous.index(KEEP_MARK):]
    arguments.output.write_text(text + "\n" + (kept or KEEP_MARK + "\n"))
    if arguments.missed:
        arguments.missed.write_text("\n".join(missed_lines(table, len(table))) + "\n")

    print("coverage: %.1f %% of RTL lines against %.0f %%" % (total, TARGET))
    if failed:
        print("coverage: %d tests failed" % len(failed), file=sys.stderr)
        return 1
    return 0 if total >= TARGET else 1


if __name__ == "__main__":
    sys.exit(main())
