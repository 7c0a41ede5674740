#!/usr/bin/env python3
# ============================================================================
# plant_faults.py : plant the table's faults in copies and run their checks
# ============================================================================
"""Plant every active fault of tests/cases/faults/table.txt in its own copy of
the repository and require that the row's check fails there.

Each distinct check first runs on a clean copy and must pass, so that a
failure in a planted copy is the fault's doing. The exit code is 1 when a
fault is not caught, a line is gone, a fault does not build, a clean check
fails, a check cannot run or times out, or the table has fewer than three
active rows or none in constraints or flow.
"""

import argparse
import concurrent.futures
import os
import pathlib
import shlex
import shutil
import subprocess
import sys
import tempfile
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import faults     # noqa: E402
import draw_faults  # noqa: E402

MINIMUM_ROWS = 3


# ---------------------------------------------------------------- checks
def command_of(check):
    words = shlex.split(check)
    if words and words[0] == "pytest":
        return [sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", "-x"] + words[1:]
    return words


def run_check(check, copy, timeout):
    """Exit code of the check in the copy (None on a time-out), its time and output tail."""
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "PYTEST_XDIST_WORKER")}
    environment["PYTHONPATH"] = str(copy)
    start = time.monotonic()
    try:
        result = subprocess.run(command_of(check), cwd=copy, capture_output=True, text=True,
                                timeout=timeout, env=environment)
        code, output = result.returncode, result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        code, output = None, "timed out"
    except OSError as error:
        code, output = None, f"cannot run: {error}"
    lines = [line for line in output.splitlines() if line.strip()]
    failed = [line[:110] for line in lines if line.startswith(("FAILED ", "ERROR "))]
    return code, time.monotonic() - start, failed[:1] + lines[-6:]


def judge(check, code):
    """Verdict of a check on a planted copy from its exit code."""
    if code is None:
        return "could not run"
    if code == 0:
        return "missed"
    # pytest codes above 1 are an interrupted run, an internal or usage error, or no test
    if check.startswith("pytest") and code != 1:
        return "could not run"
    if code < 0:
        return "could not run"
    return "caught"


# ---------------------------------------------------------------- rows
def plant(row, root, files, folder, timeout):
    copy = faults.make_copy(root, files, folder / f"row_{row['id']}")
    number = faults.apply(row, copy)
    if number is None:
        return row, "line gone", 0.0, []
    if row["file"].endswith((".sv", ".sh", ".py")):
        good, reason = draw_faults.builds(row, root)
        if not good:
            return row, "does not build", 0.0, [reason]
    code, seconds, tail = run_check(row["check"], copy, timeout)
    return row, judge(row["check"], code), seconds, tail


def clean(index, check, root, files, folder, timeout):
    copy = faults.make_copy(root, files, folder / f"clean_{index}")
    code, seconds, tail = run_check(check, copy, timeout)
    return check, code, seconds, tail


def main():
    parser = argparse.ArgumentParser(description="Plant the table's faults and run their checks.")
    parser.add_argument("--table", type=pathlib.Path, default=faults.TABLE)
    parser.add_argument("--root", type=pathlib.Path, default=faults.ROOT)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds for one check")
    parser.add_argument("--minimum", type=int, default=MINIMUM_ROWS)
    parser.add_argument("--keep", action="store_true", help="keep the copies")
    options = parser.parse_args()
    root = options.root.resolve()

    try:
        rows = faults.read_table(options.table)
    except (OSError, ValueError) as error:
        print(f"plant_faults: cannot read the table: {error}")
        return 1
    failures = []
    active = [row for row in rows if row["status"] == "active"]
    flow_files = {prefix for prefix, _ in faults.FLOW_CHECKS}
    if len(active) < options.minimum:
        failures.append(f"{len(active)} active rows, {options.minimum} needed: draw more")
    if not any(row["file"] in flow_files for row in active):
        failures.append("no active row in constraints or flow: draw one")
    for row in rows:
        if row["status"] == "equivalent":
            print(f"row {row['id']:>3}  equivalent, not planted: {row['note']}")

    # Checks of the clean tree and of every planted copy side by side
    files = faults.tracked_files(root)
    folder = pathlib.Path(tempfile.mkdtemp(prefix="tw_faults_"))
    checks = sorted({row["check"] for row in active})
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        clean_runs = [pool.submit(clean, index, check, root, files, folder, options.timeout)
                      for index, check in enumerate(checks)]
        planted = [pool.submit(plant, row, root, files, folder, options.timeout) for row in active]
        clean_results = [future.result() for future in clean_runs]
        results = [future.result() for future in planted]

    # ---------------------------------------------------------------- report
    print(f"{'row':>3}  {'file':<36} {'line':>5}  {'operator':<18} {'verdict':<14} {'time':>6}")
    for row, verdict, seconds, tail in results:
        print(f"{row['id']:>3}  {row['file']:<36} {row['line']:>5}  {row['operator']:<18} "
              f"{verdict:<14} {seconds:>5.0f}s")
        if verdict == "caught":
            print(f"       | {tail[0] if tail else ''}")
        else:
            failures.append(f"row {row['id']} ({row['file']}:{row['line']}, {row['operator']}): {verdict}")
            for line in tail:
                print(f"       | {line}")
    for check, code, seconds, tail in clean_results:
        state = "passes" if code == 0 else ("timed out or cannot run" if code is None else f"fails ({code})")
        print(f"clean  {check}: {state} in {seconds:.0f}s")
        if code != 0:
            failures.append(f"clean copy: {check} {state}")
            for line in tail:
                print(f"       | {line}")
    print(f"plant_faults: {len(results)} faults planted in {time.monotonic() - start:.0f}s")

    if not options.keep:
        shutil.rmtree(folder, ignore_errors=True)
    for failure in failures:
        print(f"plant_faults: FAIL {failure}")
    if any("line gone" in failure or "does not build" in failure for failure in failures):
        print("plant_faults: run scripts/draw_faults.py --retire and draw new rows")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a crash of the harness is a failure, never a pass
        print(f"plant_faults: harness error: {error!r}")
        sys.exit(1)
