#!/usr/bin/env python3
# ============================================================================
# stage.py : run a flow stage unless its inputs are unchanged
# ============================================================================
"""Run a command only when the content of its inputs or the command changed.

usage: stage.py NAME -i INPUT... [-o OUTPUT...] -- COMMAND...

The stage's key is a SHA-256 over the command line and the content of every
input file (folders are walked). The key of the last successful run is kept
in build/stamps/NAME. Dates are never looked at, so a fresh clone reuses the
results of an earlier run of the same content.
"""

import argparse
import hashlib
import os
import subprocess
import sys

STAMPS = os.path.join("build", "stamps")


def input_files(paths):
    for path in paths:
        if os.path.isdir(path):
            for root, dirs, files in os.walk(path):
                dirs.sort()
                for name in sorted(files):
                    if "__pycache__" not in root and not name.endswith(".pyc"):
                        yield os.path.join(root, name)
        elif os.path.exists(path):
            yield path
        else:
            sys.exit(f"stage: input {path} does not exist")


def stage_key(command, inputs):
    digest = hashlib.sha256()
    digest.update("\0".join(command).encode())
    for path in input_files(inputs):
        digest.update(b"\0" + path.encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(handle.read())
    return digest.hexdigest()


def main():
    argv = sys.argv[1:]
    if "--" not in argv:
        sys.exit("stage: missing -- before the command")
    split = argv.index("--")
    command = argv[split + 1:]
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("-i", "--inputs", nargs="+", default=[])
    parser.add_argument("-o", "--outputs", nargs="*", default=[])
    options = parser.parse_args(argv[:split])
    if not command:
        sys.exit("stage: empty command")

    key = stage_key(command, options.inputs)
    stamp = os.path.join(STAMPS, options.name)
    outputs_present = all(os.path.exists(path) for path in options.outputs)
    if outputs_present and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == key:
                print(f"stage {options.name}: inputs unchanged, kept")
                return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"stage {options.name}: failed with exit code {result.returncode}")
        return result.returncode
    missing = [path for path in options.outputs if not os.path.exists(path)]
    if missing:
        print(f"stage {options.name}: outputs missing: {' '.join(missing)}")
        return 1
    os.makedirs(STAMPS, exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
