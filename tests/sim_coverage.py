# ============================================================================
# sim_coverage.py : coverage hook for the Verilator builds
# ============================================================================

import hashlib
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SOURCE_SUFFIXES = (".sv", ".v", ".svh", ".vh", ".vlt")
WRAPPER_MARK = "# sim_coverage wrapper"


def verilator(command):
    """The build command itself, or, with TW_COVERAGE set, the command run through this hook."""
    folder = os.environ.get("TW_COVERAGE")
    if not folder:
        return command
    return [sys.executable, str(pathlib.Path(__file__).resolve()), os.path.abspath(folder), "--"] + list(command)


def timeout(seconds):
    """Instrumented builds compile several times slower, so their limits are tripled."""
    return seconds * 3 if os.environ.get("TW_COVERAGE") else seconds


# ---------------------------------------------------------------- source scan
def list_tokens(path):
    tokens = []
    for line in pathlib.Path(path).read_text().splitlines():
        tokens += line.split("//", 1)[0].split()
    return tokens


def sources(arguments, directory):
    found = []
    index = 0
    while index < len(arguments):
        argument = arguments[index]
        if argument in ("-f", "-F", "-v") and index + 1 < len(arguments):
            name = arguments[index + 1]
            found.append(name)
            if argument != "-v":
                found += sources(list_tokens(pathlib.Path(directory, name)), directory)
            index += 2
            continue
        if not argument.startswith("-") and argument.endswith(SOURCE_SUFFIXES):
            found.append(argument)
        index += 1
    return found


def foreign(arguments, directory):
    """Sources outside the checkout, or named relative to another folder than its root."""
    here = pathlib.Path(directory).resolve()
    outside = []
    for name in sources(arguments, directory):
        path = pathlib.Path(directory, name).resolve()
        if ROOT not in path.parents or (not os.path.isabs(name) and here != ROOT):
            outside.append(name)
    return outside


# ---------------------------------------------------------------- binary
def option(arguments, name):
    for index, argument in enumerate(arguments[:-1]):
        if argument == name:
            return arguments[index + 1]
    return None


def binary_of(arguments, directory):
    objects = pathlib.Path(directory, option(arguments, "-Mdir") or "obj_dir")
    top = option(arguments, "--top-module") or option(arguments, "--top")
    name = option(arguments, "-o") or ("V" + top if top else None)
    if name is None:
        return None, None
    return objects / name, top


def label_of(binary, top):
    digest = hashlib.sha1(str(binary.resolve()).encode()).hexdigest()[:8]
    return re.sub(r"[^A-Za-z0-9_]+", "_", "%s_%s" % (top or binary.name, digest))


def write_wrapper(binary, folder, label):
    real = binary.with_name(binary.name + ".instrumented")
    os.replace(binary, real)
    binary.write_text("#!/bin/sh\n%s\nexec \"%s\" \"$@\" \"+verilator+coverage+file+%s/%s-$(date +%%s%%N)-$$.dat\"\n"
                      % (WRAPPER_MARK, real, folder, label))
    binary.chmod(0o755)


def is_wrapper(binary):
    try:
        with open(binary, "rb") as stream:
            return WRAPPER_MARK.encode() in stream.read(200)
    except OSError:
        return False


# ---------------------------------------------------------------- hook
def main(arguments):
    folder, separator, command = arguments[0], arguments[1], arguments[2:]
    if separator != "--" or not command or os.path.basename(command[0]) != "verilator":
        print("sim_coverage: expected FOLDER -- verilator ...", file=sys.stderr)
        return 2
    directory = os.getcwd()
    binary, top = binary_of(command, directory)
    outside = foreign(command[1:], directory)
    binary_only = "--binary" in command

    # Builds of planted copies and lint runs go through untouched, so that only
    # the checkout's own sources collect coverage.
    if outside or not binary_only or binary is None:
        os.makedirs(os.path.join(folder, "skipped"), exist_ok=True)
        reason = "outside: " + " ".join(outside) if outside else "not a --binary build"
        note = pathlib.Path(folder, "skipped", "%s.txt" % (top or "unnamed"))
        with open(note, "a") as stream:
            stream.write("%s\n  %s\n" % (reason, " ".join(command)))
        return subprocess.run(command).returncode

    if is_wrapper(binary):
        binary.unlink()
    extra = ["--coverage-line"]
    if os.environ.get("TW_COVERAGE_TOGGLE") == "1":
        extra.append("--coverage-toggle")
    result = subprocess.run([command[0]] + extra + command[1:])
    if result.returncode != 0:
        return result.returncode

    label = label_of(binary, top)
    write_wrapper(binary, folder, label)
    os.makedirs(os.path.join(folder, "builds"), exist_ok=True)
    pathlib.Path(folder, "builds", label + ".txt").write_text(
        "directory %s\ncommand %s\n" % (directory, " ".join([command[0]] + extra + command[1:])))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
