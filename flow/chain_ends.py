#!/usr/bin/env python3
# ============================================================================
# chain_ends.py : open carry-chain ends that need no fabric connection
# ============================================================================
"""Rewrite a yosys netlist so that nextpnr-ecp5 adds no feed-in or feed-out
cells to carry chains that do not need them.

nextpnr adds a whole CCU2C before a chain whose first CIN has a net, even a
constant one, and after a chain whose last COUT has a net, even one that
nothing reads. Two kinds of port are opened here:

- CIN of a CCU2C whose first half-slice ignores it and whose S0 nothing
  reads: stock INIT, A0 and B0 on the same signal and C0 low, so propagate
  is zero and the carry out of the half-slice is A0 (flow/ccu2c_map.v builds
  every chain head this way).
- COUT that nothing reads.

usage: chain_ends.py IN.json OUT.json [--fresh]

With --fresh an opened port gets a net of its own instead of "x", so that
yosys can read the result back for an equivalence proof, in which the open
carry input is a free variable.
"""

import collections
import json
import sys

STOCK_INIT = 0x96AA


def ignores_carry_in(cell, readers):
    connections = cell["connections"]
    sum_bit = connections.get("S0", ["x"])[0]
    return ((not isinstance(sum_bit, int) or readers[sum_bit] == 0)
            and int(cell["parameters"].get("INIT0", "0"), 2) == STOCK_INIT
            and cell["parameters"].get("INJECT1_0", "NO") == "NO"
            and connections.get("A0") is not None
            and connections.get("A0") == connections.get("B0")
            and connections.get("C0") == ["0"] and connections.get("D0") == ["1"])


def open_chain_ends(design, fresh=False):
    opened_in = opened_out = 0
    for module in design["modules"].values():
        readers = collections.Counter()
        used = []
        for cell in module.get("cells", {}).values():
            for port, bits in cell["connections"].items():
                used += [bit for bit in bits if isinstance(bit, int)]
                if cell["port_directions"].get(port) != "output":
                    readers.update(bit for bit in bits if isinstance(bit, int))
        for port in module.get("ports", {}).values():
            used += [bit for bit in port["bits"] if isinstance(bit, int)]
            if port["direction"] != "input":
                readers.update(bit for bit in port["bits"] if isinstance(bit, int))
        spare = iter(range(max(used, default=1) + 1, 1 << 62))

        def opened():
            return [next(spare)] if fresh else ["x"]

        for cell in module.get("cells", {}).values():
            if cell["type"] != "CCU2C":
                continue
            connections = cell["connections"]
            carry_in = connections.get("CIN", [])
            if len(carry_in) == 1 and not isinstance(carry_in[0], int) and ignores_carry_in(cell, readers):
                connections["CIN"] = opened()
                opened_in += 1
            carry_out = connections.get("COUT", [])
            if len(carry_out) == 1 and isinstance(carry_out[0], int) and readers[carry_out[0]] == 0:
                connections["COUT"] = opened()
                opened_out += 1
    return opened_in, opened_out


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
        print(f"chain_ends: cannot read {source}: {error}")
        return 1
    if "modules" not in design:
        print(f"chain_ends: {source} is not a yosys netlist")
        return 1
    opened_in, opened_out = open_chain_ends(design, fresh)
    with open(target, "w") as handle:
        json.dump(design, handle)
    print(f"chain_ends: {opened_in} carry inputs and {opened_out} unread carry outputs opened")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
