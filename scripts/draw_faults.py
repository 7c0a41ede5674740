#!/usr/bin/env python3
# ============================================================================
# draw_faults.py : draw lines and faults into the fault table
# ============================================================================
"""Append faults drawn at random to tests/cases/faults/table.txt.

usage: draw_faults.py --seed N [--design K] [--flow M]
       draw_faults.py --retire
       draw_faults.py --equivalent ROW --reason TEXT

Existing rows are never removed. --retire marks the active rows whose line is
gone, --equivalent marks one row with its argument, and both then leave the
row in the table.
"""

import argparse
import pathlib
import random
import subprocess
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import faults  # noqa: E402

LINT = ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
        "--top-module", "tw_top", "-f", "rtl/files.f", "-f", "tb/primitives/files.f"]


# ---------------------------------------------------------------- build of one fault
def builds(row, root):
    """Whether the tree with the row's fault still builds, and the reason if not."""
    with tempfile.TemporaryDirectory(prefix="tw_draw_") as folder:
        copy = faults.make_copy(root, faults.tracked_files(root), pathlib.Path(folder))
        if faults.apply(row, copy) is None:
            return False, "line not found"
        if row["file"].endswith(".sv"):
            command = LINT
        elif row["file"].endswith(".sh"):
            command = ["bash", "-n", row["file"]]
        elif row["file"].endswith(".py"):
            command = [sys.executable, "-m", "py_compile", row["file"]]
        else:
            return True, ""
        result = subprocess.run(command, cwd=copy, capture_output=True, text=True, timeout=600)
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "Error" in line]
        return result.returncode == 0, (errors or [""])[0][:200]


# ---------------------------------------------------------------- draws
def candidates(paths, root):
    """Mutants of the pool by file and line."""
    result = {}
    for path in paths:
        for number, line, operator, mutated in faults.mutants_of_file(path, root):
            result.setdefault(path, {}).setdefault((number, line), []).append((operator, mutated))
    return result


def draw_one(generator, pool, by_file, taken):
    """One (file, line number, original, operator, mutated); by_file picks the file first."""
    for _ in range(1000):
        if by_file:
            path = generator.choice(sorted(pool))
            line_key = generator.choice(sorted(pool[path]))
        else:
            keys = [(path, key) for path in sorted(pool) for key in sorted(pool[path])]
            path, line_key = generator.choice(keys)
        if (path, line_key[1].strip()) in taken:
            continue
        mutants = pool[path][line_key]
        operator = generator.choice(sorted({name for name, _ in mutants}))
        mutated = generator.choice([text for name, text in mutants if name == operator])
        return path, line_key[0], line_key[1].strip(), operator, mutated.strip()
    raise SystemExit("draw_faults: no line left to draw")


def draw(options, rows, root):
    generator = random.Random(options.seed)
    taken = {(row["file"], row["original"]) for row in rows}
    added = []
    for count, paths, by_file in ((options.design, faults.design_files(root), False),
                                  (options.flow, faults.flow_files(root), True)):
        pool = candidates(paths, root)
        built, failed = 0, 0
        while built < count:
            if failed == 20:
                raise SystemExit("draw_faults: 20 faults in a row do not build, the build step is suspect")
            path, number, original, operator, mutated = draw_one(generator, pool, by_file, taken)
            taken.add((path, original))
            row = {"id": len(rows) + len(added) + 1, "seed": options.seed, "file": path,
                   "line": number, "operator": operator, "status": "active",
                   "check": faults.check_of(path), "original": original, "mutated": mutated,
                   "note": ""}
            good, reason = builds(row, root)
            if not good:
                row["status"], row["note"] = "no-build", reason or "does not build"
                failed += 1
            else:
                built, failed = built + 1, 0
            added.append(row)
            print(f"row {row['id']}: {path}:{number} {operator} {row['status']}")
    return added


# ---------------------------------------------------------------- table
def write(rows, path):
    header = "# " + "\t".join(faults.COLUMNS)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(header + "\n" + "".join(faults.row_text(row) + "\n" for row in rows))


def main():
    parser = argparse.ArgumentParser(description="Draw faults into the fault table.")
    parser.add_argument("--seed", type=int)
    parser.add_argument("--design", type=int, default=0, help="rows drawn from rtl/")
    parser.add_argument("--flow", type=int, default=0, help="rows drawn from constraints and flow")
    parser.add_argument("--retire", action="store_true", help="mark active rows whose line is gone")
    parser.add_argument("--equivalent", type=int, metavar="ROW")
    parser.add_argument("--reason", default="")
    parser.add_argument("--table", type=pathlib.Path, default=faults.TABLE)
    parser.add_argument("--root", type=pathlib.Path, default=faults.ROOT)
    options = parser.parse_args()

    rows = faults.read_table(options.table)
    if options.retire:
        for row in rows:
            if row["status"] == "active" and faults.locate(row, options.root)[0] is None:
                row["status"], row["note"] = "gone", "line no longer in the file"
                print(f"row {row['id']}: line gone")
    if options.equivalent is not None:
        if not options.reason:
            parser.error("--equivalent needs --reason with the argument")
        matches = [row for row in rows if int(row["id"]) == options.equivalent]
        if not matches:
            parser.error(f"no row {options.equivalent}")
        matches[0]["status"], matches[0]["note"] = "equivalent", " ".join(options.reason.split())
    if options.design or options.flow:
        if options.seed is None:
            parser.error("a draw needs --seed")
        rows += draw(options, rows, options.root)
    write(rows, options.table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
