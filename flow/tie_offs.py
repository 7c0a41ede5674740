#!/usr/bin/env python3
# ============================================================================
# tie_offs.py : constant inputs folded or tied off locally
# ============================================================================
"""Rewrite a yosys netlist so that nextpnr-ecp5 routes no constant net
across the die.

nextpnr drives every constant input that it cannot fold from one LUT for
logic 0 and one for logic 1, and routes both nets to all their sinks. Three
kinds of input are rewritten here:

- CCU2C inputs at a constant: folded into INIT0 or INIT1 and opened. A and B
  are always folded. C and D are folded only when the other one of the pair
  is high, the rule nextpnr itself applies, because the carry generate of a
  half-slice is taken from the C = D = 0 quarter of its table.
- Clock, clock enable and reset pins of MULT18X18D that no register of the
  block selects: opened.
- Any other constant input of MULT18X18D (SIGNEDA, SOURCEA and the like)
  and of TRELLIS_DPR16X4 (address bits, write enable): driven from a LUT4
  with a constant table and no inputs, which the placer puts next to its
  readers. A multiplier has its own; the slices of one distributed memory
  share one per four slices and value.

usage: tie_offs.py IN.json OUT.json [--fresh]

With --fresh an opened port gets a net of its own instead of "x", so that
yosys can read the result back for an equivalence proof, in which the open
input is a free variable.
"""

import collections
import json
import sys

LOCAL_TYPES = ("MULT18X18D", "TRELLIS_DPR16X4")
DSP_CONTROLS = ("CLK", "CE", "RST")
PARTNERS = {"C": "D", "D": "C"}


def table(cell, parameter):
    text = cell["parameters"].get(parameter, "0")
    return int(text, 2) if isinstance(text, str) else int(text)


def fold(init, index, value):
    """Table that reads input `index` as `value` whatever the pin carries."""
    folded = 0
    for entry in range(16):
        source = (entry & ~(1 << index)) | (value << index)
        if (init >> source) & 1:
            folded |= 1 << entry
    return folded


def high(connections, port):
    bits = connections.get(port)
    return bits is None or bits in (["1"], ["x"])


def fold_carry(cell, opened):
    connections = cell["connections"]
    count = 0
    for half in (0, 1):
        for letter in "ABCD":
            port = f"{letter}{half}"
            bits = connections.get(port)
            if bits not in (["0"], ["1"]):
                continue
            if letter in PARTNERS and not high(connections, f"{PARTNERS[letter]}{half}"):
                continue
            if letter in PARTNERS and bits == ["1"]:
                continue
            parameter = f"INIT{half}"
            cell["parameters"][parameter] = format(fold(table(cell, parameter), "ABCD".index(letter),
                                                        int(bits[0])), "016b")
            connections[port] = opened()
            count += 1
    return count


def live_controls(cell):
    """Clock, enable and reset pins that a clocked register of the block selects."""
    live = set()
    parameters = cell["parameters"]
    for name, value in parameters.items():
        if not (name.startswith("REG_") and name.endswith("_CLK")) or value == "NONE":
            continue
        stem = name[:-len("_CLK")]
        live.add(value)
        for suffix in ("_CE", "_RST"):
            if stem + suffix in parameters:
                live.add(parameters[stem + suffix])
    return live


def tie_group(name, cell):
    if cell["type"] == "TRELLIS_DPR16X4":
        prefix, _, last = name.rpartition(".")
        if prefix and last.isdigit():
            return f"{prefix}.{int(last) // 4 * 4}"
    return name


def tie_off(design, fresh=False):
    counts = collections.Counter()
    for module in design["modules"].values():
        used = [bit for cell in module.get("cells", {}).values()
                for bits in cell["connections"].values() for bit in bits if isinstance(bit, int)]
        used += [bit for port in module.get("ports", {}).values() for bit in port["bits"]
                 if isinstance(bit, int)]
        spare = iter(range(max(used, default=1) + 1, 1 << 62))

        def opened():
            return [next(spare)] if fresh else ["x"]

        drivers = {}
        for name, cell in list(module.get("cells", {}).items()):
            if cell["type"] == "CCU2C":
                counts["carry inputs folded"] += fold_carry(cell, opened)
                continue
            if cell["type"] not in LOCAL_TYPES:
                continue
            live = live_controls(cell) if cell["type"] == "MULT18X18D" else set()
            group = tie_group(name, cell)
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) != "input":
                    continue
                if cell["type"] == "MULT18X18D" and port.rstrip("0123456789") in DSP_CONTROLS \
                        and any(bit in ("0", "1") for bit in bits) and port not in live:
                    cell["connections"][port] = [opened()[0] for _ in bits]
                    counts["DSP controls opened"] += len(bits)
                    continue
                if cell["type"] == "MULT18X18D" and port.rstrip("0123456789") in ("A", "B", "C"):
                    continue
                rewired = []
                for bit in bits:
                    if bit in ("0", "1"):
                        if (group, bit) not in drivers:
                            drivers[(group, bit)] = next(spare)
                        rewired.append(drivers[(group, bit)])
                        counts["inputs tied locally"] += 1
                    else:
                        rewired.append(bit)
                cell["connections"][port] = rewired
        for (name, value), bit in drivers.items():
            driver = f"{name}$tie{value}"
            module["cells"][driver] = {
                "hide_name": 0,
                "type": "LUT4",
                "parameters": {"INIT": ("1" if value == "1" else "0") * 16},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input",
                                    "Z": "output"},
                "connections": {"A": ["1"], "B": ["1"], "C": ["1"], "D": ["1"], "Z": [bit]},
            }
            module.setdefault("netnames", {})[driver + "$Z"] = {"hide_name": 0, "bits": [bit],
                                                         "attributes": {}}
            counts["tie cells"] += 1
    return counts


def main(arguments):
    fresh = "--fresh" in arguments
    files = [argument for argument in arguments if argument != "--fresh"]
    if len(files) != 2:
        print(__doc__)
        return 1
    source, target = files
    try:
        with open(source) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"tie_offs: cannot read {source}: {error}")
        return 1
    if "modules" not in design:
        print(f"tie_offs: {source} is not a yosys netlist")
        return 1
    counts = tie_off(design, fresh)
    with open(target, "w") as handle:
        json.dump(design, handle)
    print("tie_offs: " + ", ".join(f"{counts[key]} {key}" for key in
                                   ("carry inputs folded", "DSP controls opened",
                                    "inputs tied locally", "tie cells")))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
