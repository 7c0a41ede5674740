#!/usr/bin/env python3
# ============================================================================
# check_io_cells.py : I/O cells of the synthesized and packed design
# ============================================================================
"""Check the I/O cells that synthesis and packing made against tw_top's ports.

usage: check_io_cells.py --synth-log LOG --packed JSON [--top tw_top.sv]

A simulator keeps a high-impedance constant on a port, but synthesis does
not, so this check reads what synthesis and nextpnr's packer produced:

- the synthesis log holds no line in which an inout port is demoted, to an
  output or to an input;
- every pin of tw_top has one TRELLIS_IO cell in the packed netlist, whose
  DIR agrees with the port's direction: INPUT for an input, OUTPUT for an
  output, and INPUT or BIDIR for an inout;
- the data input of every cell that can drive (OUTPUT or BIDIR) and the
  output enable of every BIDIR cell, each either direct (I, T) or from the
  I/O logic (IOLDO, IOLTO), are on a net with a driver.

Every fault is printed, and the exit code is 1 if there was any, or if a
file is missing, unreadable or lacks what the check reads.
"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_pins  # noqa: E402

DEMOTION = re.compile(r"^Demoting inout port (\S+) to (input|output)\.", re.M)
# the last line yosys writes into a log given by -l after a whole script
LOG_END = re.compile(r"^End of script\.", re.M)
# synth_ecp5 runs as synth_lattice in the yosys of this flow
SYNTHESIS = re.compile(r"^[0-9.]+ Executing SYNTH_(?:ECP5|LATTICE) pass\.", re.M)

ALLOWED = {"input": {"INPUT"}, "output": {"OUTPUT"}, "inout": {"INPUT", "BIDIR"}}


def fail(message):
    print(f"check_io_cells: error: {message}")
    sys.exit(1)


def read_log(path):
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read synthesis log {path}: {error.strerror}")
    if not LOG_END.search(text):
        fail(f"synthesis log {path} does not end a whole script")
    if not SYNTHESIS.search(text):
        fail(f"synthesis log {path} holds no synth_ecp5 run")
    return text


def read_packed(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read packed netlist {path}: {error}")
    # nextpnr names the one module of the netlist it writes 'top'
    if not isinstance(design, dict) or not isinstance(design.get("modules"), dict):
        fail(f"packed netlist {path} has no modules")
    modules = design["modules"]
    if len(modules) != 1:
        fail(f"packed netlist {path} has {len(modules)} modules, expected 1")
    module = next(iter(modules.values()))
    if "cells" not in module or "ports" not in module:
        fail(f"the module of {path} has no cells or no ports")
    return module


def drivers(module):
    """Net bits with a driver: a cell output or a top-level input. A pad net
    counts as driven only through the I/O cell's O output."""
    driven = set()
    for cell in module["cells"].values():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            if directions.get(port) == "output":
                driven.update(bit for bit in bits if isinstance(bit, int))
    for port in module["ports"].values():
        if port.get("direction") == "input":
            driven.update(bit for bit in port["bits"] if isinstance(bit, int))
    return driven


def pad_names(module):
    """Net bit of each top-level port bit -> the bit's name, e.g. 'sram_a[3]'."""
    names = {}
    for name, port in module["ports"].items():
        bits = port["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, int):
                names[bit] = name if len(bits) == 1 else f"{name}[{index}]"
    return names


def check(options):
    faults = []

    # ---------------------------------------------------------------- synthesis
    text = read_log(options.synth_log)
    for port, direction in DEMOTION.findall(text):
        faults.append(f"synthesis demoted inout port {port} to an {direction}")

    # ---------------------------------------------------------------- packed cells
    ports = check_pins.parse_top(options.top)
    bits = check_pins.port_bits(ports)
    module = read_packed(options.packed)
    driven = drivers(module)
    names = pad_names(module)

    cells = {}
    for cell_name, cell in module["cells"].items():
        if cell.get("type") != "TRELLIS_IO":
            continue
        pad = cell.get("connections", {}).get("B", [])
        if len(pad) != 1 or pad[0] not in names:
            faults.append(f"I/O cell {cell_name} is connected to no top-level port")
            continue
        cells.setdefault(names[pad[0]], []).append((cell_name, cell))

    for bit, (port, direction) in sorted(bits.items()):
        found = cells.get(bit, [])
        if len(found) != 1:
            faults.append(f"{bit}: {len(found)} I/O cells, expected 1")
            continue
        cell_name, cell = found[0]
        parameters = cell.get("parameters", {})
        cell_direction = parameters.get("DIR")
        if cell_direction is None:
            faults.append(f"{bit}: I/O cell {cell_name} has no DIR")
            continue
        if cell_direction not in ALLOWED[direction]:
            faults.append(f"{bit}: {direction} port has I/O cell {cell_name} with DIR "
                          f"{cell_direction}")
        connections = cell.get("connections", {})
        # data and output enable reach the pad either directly (I, T) or
        # from the I/O logic tile (IOLDO, IOLTO)
        needed = {"OUTPUT": [("I", "IOLDO")], "BIDIR": [("I", "IOLDO"), ("T", "IOLTO")]}
        for pins in needed.get(cell_direction, []):
            nets = [connections.get(pin, []) for pin in pins]
            used = [(pin, net) for pin, net in zip(pins, nets) if len(net) == 1]
            if len(used) > 1:
                faults.append(f"{bit}: both {' and '.join(pins)} of I/O cell {cell_name} "
                              f"({cell_direction}) are connected")
            elif not used:
                faults.append(f"{bit}: {' or '.join(pins)} of I/O cell {cell_name} "
                              f"({cell_direction}) is unconnected")
            elif used[0][1][0] not in driven and used[0][1][0] not in ("0", "1"):
                faults.append(f"{bit}: input {used[0][0]} of I/O cell {cell_name} "
                              f"({cell_direction}) is on a net without a driver")

    extra = sorted(set(cells) - set(bits))
    for bit in extra:
        faults.append(f"{bit}: I/O cell on a port that tw_top does not declare")

    for fault in faults:
        print(f"check_io_cells: {fault}")
    count = len(bits)
    if faults:
        print(f"check_io_cells: {len(faults)} faults in the I/O cells of {count} pins")
        return 1
    print(f"check_io_cells: {count} pins, one I/O cell each with the port's direction, "
          f"no inout port demoted")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--synth-log", required=True)
    parser.add_argument("--packed", required=True)
    parser.add_argument("--top", default="rtl/top/tw_top.sv")
    return check(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
