#!/usr/bin/env python3
# ============================================================================
# boundaries.py : unregistered unit ports and logic between units
# ============================================================================

import argparse
import json
import sys
from collections import defaultdict

SEQUENTIAL = {"$dff", "$adff", "$aldff", "$sdff", "$dffe", "$adffe", "$aldffe", "$sdffe",
              "$sdffce", "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$ff", "$memwr_v2",
              "$meminit", "$meminit_v2", "$print", "$check", "$assert", "$assume", "$cover"}
FREE = {"$not", "$logic_not", "$pos", "$buf"}
ARITHMETIC = {"$add", "$sub", "$neg", "$lt", "$le", "$gt", "$ge", "$alu", "$macc"}
MULTIPLY = {"$mul"}
WIDE_SELECT = {"$bmux", "$shiftx", "$shl", "$shr", "$sshl", "$sshr", "$demux", "$shift"}


def weight(cell):
    kind = cell["type"]
    if kind in FREE and (kind != "$logic_not" or int(cell["parameters"].get("A_WIDTH", "1"), 2) == 1):
        return 0
    if kind in ARITHMETIC:
        width = max(int(cell["parameters"].get(p, "0"), 2) for p in ("A_WIDTH", "B_WIDTH", "Y_WIDTH")
                    if p in cell["parameters"])
        return 1 + width // 8
    if kind in MULTIPLY:
        return 6
    if kind in WIDE_SELECT:
        return 2
    return 1


class Unit:
    """Port summary of one module: levels from and to registers."""

    def __init__(self):
        self.output_depth = {}            # port -> (levels, kinds)
        self.input_depth = {}             # port -> levels to the first register
        self.through = defaultdict(dict)  # input port -> {output port: levels}


def is_submodule(cell, modules):
    return cell["type"] in modules and not modules[cell["type"]].get("attributes", {}).get("blackbox")


def analyse(name, modules, summaries):
    module = modules[name]
    cells = module.get("cells", {})
    ports = module.get("ports", {})

    # ---------------------------------------------------------------- net drivers and loads
    driver = {}
    loads = defaultdict(list)
    port_of_bit = {}
    for port, info in ports.items():
        for bit in info["bits"]:
            if isinstance(bit, int):
                port_of_bit.setdefault(bit, []).append(port)
                if info["direction"] == "input":
                    driver[bit] = ("input", port)
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(pin) == "output":
                    driver[bit] = ("cell", cell_name, pin)
                else:
                    loads[bit].append((cell_name, pin))

    # ---------------------------------------------------------------- arrival: levels from a source
    arrival = {}

    # Memories deeper than 64 words, or marked for block RAM, are taken to
    # be block RAM, whose clock-to-output time is about 4 ns on this device.
    def block_ram(cell):
        memory = module.get("memories", {}).get(cell["parameters"].get("MEMID", "").lstrip("\\"), None)
        if memory is None:
            memory = module.get("memories", {}).get(cell["parameters"].get("MEMID", ""), {})
        style = memory.get("attributes", {}).get("ram_style", "")
        return style == "block" or int(memory.get("size", 0)) > 64

    def is_source(cell):
        kind = cell["type"]
        if kind == "$memrd_v2":
            return int(cell["parameters"].get("CLK_ENABLE", "0"), 2) == 1
        return kind in SEQUENTIAL or (kind in modules and not is_submodule(cell, modules))

    sys.setrecursionlimit(1000000)

    def arrive(bit):
        if bit in arrival:
            return arrival[bit]
        arrival[bit] = (0, frozenset(["loop"]))
        source = driver.get(bit)
        if source is None:
            result = (0, frozenset(["constant"]))
        elif source[0] == "input":
            result = (0, frozenset(["input " + source[1]]))
        else:
            _, cell_name, pin = source
            cell = cells[cell_name]
            kind = cell["type"]
            if is_source(cell):
                if kind == "$memrd_v2":
                    label = "ram read" if block_ram(cell) else "register"
                else:
                    label = "register" if kind in SEQUENTIAL else kind
                result = (0, frozenset([label]))
            elif is_submodule(cell, modules):
                summary = summaries[kind]
                levels, kinds = summary.output_depth.get(pin, (0, frozenset(["register"])))
                for port, outputs in summary.through.items():
                    if pin not in outputs:
                        continue
                    for upstream in cell["connections"].get(port, []):
                        if isinstance(upstream, int):
                            up_levels, up_kinds = arrive(upstream)
                            levels = max(levels, up_levels + outputs[pin])
                            kinds = kinds | up_kinds
                result = (levels, kinds)
            else:
                levels, kinds = 0, frozenset()
                directions = cell.get("port_directions", {})
                for other_pin, bits in cell["connections"].items():
                    if directions.get(other_pin) == "output":
                        continue
                    for upstream in bits:
                        if isinstance(upstream, int):
                            up_levels, up_kinds = arrive(upstream)
                            levels = max(levels, up_levels)
                            kinds = kinds | up_kinds
                result = (levels + weight(cell), kinds or frozenset(["constant"]))
        arrival[bit] = result
        return result

    # ---------------------------------------------------------------- required: levels to a sink
    required = {}

    def require(bit):
        if bit in required:
            return required[bit]
        required[bit] = 0
        levels = 0
        for cell_name, pin in loads.get(bit, []):
            cell = cells[cell_name]
            kind = cell["type"]
            if kind in SEQUENTIAL or (kind == "$memrd_v2" and int(cell["parameters"].get("CLK_ENABLE", "0"), 2)):
                continue
            if is_submodule(cell, modules):
                summary = summaries[kind]
                levels = max(levels, summary.input_depth.get(pin, 0))
                for out_pin, step in summary.through.get(pin, {}).items():
                    for downstream in cell["connections"].get(out_pin, []):
                        if isinstance(downstream, int):
                            levels = max(levels, step + require(downstream))
                continue
            if kind in modules:
                continue
            cell_weight = weight(cell)
            directions = cell.get("port_directions", {})
            for out_pin, bits in cell["connections"].items():
                if directions.get(out_pin) != "output":
                    continue
                for downstream in bits:
                    if isinstance(downstream, int):
                        levels = max(levels, cell_weight + require(downstream))
        required[bit] = levels
        return levels

    # ---------------------------------------------------------------- port summary
    summary = Unit()
    for port, info in ports.items():
        bits = [bit for bit in info["bits"] if isinstance(bit, int)]
        if info["direction"] == "output":
            levels, kinds = 0, frozenset()
            for bit in bits:
                bit_levels, bit_kinds = arrive(bit)
                levels = max(levels, bit_levels)
                kinds = kinds | bit_kinds
                for source in bit_kinds:
                    if source.startswith("input "):
                        feeding = source[6:]
                        summary.through[feeding][port] = max(summary.through[feeding].get(port, 0), bit_levels)
            summary.output_depth[port] = (levels, frozenset(k for k in kinds if not k.startswith("input ")))
        elif info["direction"] == "input":
            summary.input_depth[port] = max((require(bit) for bit in bits), default=0)

    # ---------------------------------------------------------------- block RAM reads into logic
    ram_reads = {}
    for cell_name, cell in cells.items():
        if cell["type"] == "$memrd_v2" and is_source(cell) and block_ram(cell):
            levels = max((require(bit) for bit in cell["connections"]["DATA"] if isinstance(bit, int)),
                         default=0)
            memory = cell["parameters"].get("MEMID", "").lstrip("\\")
            ram_reads[memory] = max(ram_reads.get(memory, 0), levels)
    summary.ram_reads = ram_reads

    # ---------------------------------------------------------------- paths between child units
    crossings = []
    for cell_name, cell in cells.items():
        if not is_submodule(cell, modules):
            continue
        child = summaries[cell["type"]]
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) != "output":
                continue
            out_levels, out_kinds = child.output_depth.get(pin, (0, frozenset()))
            reached = {}
            stack = [(bit, 0) for bit in bits if isinstance(bit, int)]
            seen = set()
            while stack:
                bit, glue = stack.pop()
                if (bit, glue) in seen or glue > 40:
                    continue
                seen.add((bit, glue))
                for load_name, load_pin in loads.get(bit, []):
                    load = cells[load_name]
                    if is_submodule(load, modules):
                        if load_name != cell_name or glue > 0:
                            key = (load_name, load_pin)
                            total = glue + summaries[load["type"]].input_depth.get(load_pin, 0)
                            reached[key] = max(reached.get(key, (0, 0)), (total, glue))
                        continue
                    if load["type"] in SEQUENTIAL or load["type"] in modules or load["type"] == "$memrd_v2":
                        continue
                    load_weight = weight(load)
                    for out_pin, out_bits in load["connections"].items():
                        if load.get("port_directions", {}).get(out_pin) == "output":
                            for downstream in out_bits:
                                if isinstance(downstream, int):
                                    stack.append((downstream, glue + load_weight))
            for (load_name, load_pin), (total, glue) in reached.items():
                crossings.append({
                    "from": f"{cell_name}.{pin}", "to": f"{load_name}.{load_pin}",
                    "out": out_levels, "glue": glue,
                    "in": total - glue, "total": out_levels + total,
                    "sources": sorted(out_kinds)})
    return summary, crossings


def order(modules, top):
    done, result = set(), []

    def visit(name):
        if name in done:
            return
        done.add(name)
        for cell in modules[name].get("cells", {}).values():
            if is_submodule(cell, modules):
                visit(cell["type"])
        result.append(name)

    visit(top)
    return result


def short(name):
    return name.split("$", 1)[1] if "$" in name else name


def main():
    parser = argparse.ArgumentParser(description="List unit outputs that leave through logic and "
                                     "logic between units, from a hierarchical yosys JSON netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="tw_top")
    parser.add_argument("--threshold", type=int, default=3,
                        help="least levels of logic on a path between units to list")
    parser.add_argument("--output", help="write the listing here as well")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        modules = json.load(handle)["modules"]
    if arguments.top not in modules:
        sys.exit(f"boundaries: top module {arguments.top} not in {arguments.netlist}")

    summaries, lines, between = {}, [], []
    for name in order(modules, arguments.top):
        summary, crossings = analyse(name, modules, summaries)
        summaries[name] = summary
        for crossing in crossings:
            crossing["parent"] = short(name)
            between.append(crossing)

    units = [name for name in summaries if name != arguments.top and summaries[name].output_depth]
    if not units:
        sys.exit("boundaries: no module below the top, was the hierarchy kept?")

    lines.append("# Block RAM reads that feed logic inside their unit")
    lines.append(f"{'instance':60s} {'memory':28s} {'levels':>6s}")
    count = 0
    for name in summaries:
        for memory, levels in sorted(getattr(summaries[name], "ram_reads", {}).items()):
            if levels > 0:
                lines.append(f"{short(name):60s} {memory:28s} {levels:6d}")
                count += 1
    lines.append(f"# {count} reads")
    lines.append("")
    lines.append("# Outputs of a unit that leave through logic or straight from a RAM read")
    lines.append(f"{'instance':60s} {'port':28s} {'levels':>6s}  sources")
    count = 0
    for name in units:
        for port, (levels, kinds) in sorted(summaries[name].output_depth.items()):
            if (levels > 0 and kinds - {"constant"}) or "ram read" in kinds:
                lines.append(f"{short(name):60s} {port:28s} {levels:6d}  {','.join(sorted(kinds))}")
                count += 1
    lines.append(f"# {count} outputs")
    lines.append("")
    lines.append(f"# Paths between units with {arguments.threshold} or more levels, or from a RAM read into logic")
    lines.append(f"{'parent':34s} {'from':52s} {'to':52s} {'out':>4s} {'glue':>4s} {'in':>4s} {'total':>5s}  sources")
    listed = 0
    for crossing in sorted(between, key=lambda c: (-c["total"], c["from"], c["to"])):
        ram_into_logic = "ram read" in crossing["sources"] and crossing["glue"] + crossing["in"] > 0
        if crossing["total"] >= arguments.threshold or ram_into_logic:
            lines.append(f"{crossing['parent']:34s} {crossing['from']:52s} {crossing['to']:52s} "
                         f"{crossing['out']:4d} {crossing['glue']:4d} {crossing['in']:4d} "
                         f"{crossing['total']:5d}  {','.join(crossing['sources'])}")
            listed += 1
    lines.append(f"# {listed} paths of {len(between)} connections between units")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
