#!/usr/bin/env python3
# ============================================================================
# netlist_sim.py : synthesized netlist prepared for simulation
# ============================================================================
"""Prepare build/synth/tw_top.json for a Verilog simulator.

usage: netlist_sim.py INPUT OUTPUT [--rename TYPE=NAME]... [--plant FAULT]...

The result is JSON again, for yosys read_json and write_verilog. Two changes
are always made, and neither changes the logic:
- a cell output tied to an undefined constant (the carry out of the last
  CCU2C of a chain, after flow/chain_ends.py) gets a net of its own, because
  a constant is not a legal output connection in Verilog;
- --rename gives every cell of a type another type with the same ports, for
  a cell whose library model is a black box or beyond the simulator.

--plant adds one fault, for showing that a check fails:
  lut_init:CELL     invert the INIT of the LUT4 named CELL
  swap:CELL:A:B     exchange the nets on inputs A and B of CELL
  unreset:PORT      tie LSR low on the flip-flop that drives output PORT
"""

import argparse
import json
import sys


def fail(message):
    sys.exit(f"netlist_sim: {message}")


def fresh_outputs(module):
    nets = [bit for net in module["netnames"].values() for bit in net["bits"]
            if isinstance(bit, int)]
    next_bit = max(nets) + 1
    count = 0
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                continue
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    bits[index] = next_bit
                    module["netnames"][f"{name}.{port}_open{index}"] = {
                        "hide_name": 1, "bits": [next_bit], "attributes": {}}
                    next_bit += 1
                    count += 1
    return count


def plant(module, fault):
    kind, _, rest = fault.partition(":")
    cells = module["cells"]
    if kind == "lut_init":
        cell = cells.get(rest)
        if cell is None or cell["type"] != "LUT4":
            fail(f"no LUT4 named {rest}")
        width = len(cell["parameters"]["INIT"])
        value = int(cell["parameters"]["INIT"], 2) ^ ((1 << width) - 1)
        cell["parameters"]["INIT"] = format(value, f"0{width}b")
        return f"INIT of {rest} inverted"
    if kind == "swap":
        name, first, second = rest.split(":")
        connections = cells.get(name, {}).get("connections", {})
        if first not in connections or second not in connections:
            fail(f"no inputs {first} and {second} on {name}")
        connections[first], connections[second] = connections[second], connections[first]
        return f"inputs {first} and {second} of {name} exchanged"
    if kind == "unreset":
        port = module["ports"].get(rest)
        if port is None:
            fail(f"no port {rest}")
        driven = set(bit for bit in port["bits"] if isinstance(bit, int))
        found = []
        for name, cell in cells.items():
            if cell["type"] == "TRELLIS_FF" and cell["connections"]["Q"][0] in driven:
                cell["connections"]["LSR"] = ["0"]
                found.append(name)
        if not found:
            fail(f"no flip-flop drives {rest}")
        return f"reset of {', '.join(found)} removed"
    fail(f"unknown fault {fault}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--rename", action="append", default=[])
    parser.add_argument("--plant", action="append", default=[])
    options = parser.parse_args()

    with open(options.input) as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"{len(tops)} top modules in {options.input}")
    module = tops[0]

    print(f"netlist_sim: {fresh_outputs(module)} undefined cell outputs given a net")
    for rename in options.rename:
        old, _, new = rename.partition("=")
        renamed = 0
        for cell in module["cells"].values():
            if cell["type"] == old:
                cell["type"] = new
                renamed += 1
        if renamed == 0:
            fail(f"no {old} cell to rename")
        print(f"netlist_sim: {renamed} {old} cells simulated as {new}")
    for fault in options.plant:
        print(f"netlist_sim: planted fault, {plant(module, fault)}")

    with open(options.output, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    main()
