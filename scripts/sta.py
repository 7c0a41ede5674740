#!/usr/bin/env python3
# ============================================================================
# sta.py : static timing analysis of a routed nextpnr-ecp5 design
# ============================================================================
"""Setup and hold slack at every checked pin of a routed design, from the SDF
that nextpnr-ecp5 writes with --sdf.

usage: sta.py DESIGN.sdf --report REPORT.json [--lpf LPF] [--log NEXTPNR.log]
              [--out TIMING.txt] [--json TIMING.json] [--require-met]

Exit status 0 means the analysis ran to its end, whatever the slacks. It is 1
when the analysis could not be completed or disagrees with nextpnr, and 2
with --require-met when an endpoint fails.
"""

import argparse
import collections
import json
import os
import re
import shutil
import sys
import time

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pnr import unit_of  # noqa: E402


class AnalysisError(Exception):
    pass


# ============================================================================
# Cell knowledge
# ============================================================================

# Clock sources: a trace back from a clock pin ends at one of these pins
ROOTS = {
    ("EHXPLLL", "CLKOP"): "PLL output", ("EHXPLLL", "CLKOS"): "PLL output",
    ("EHXPLLL", "CLKOS2"): "PLL output", ("EHXPLLL", "CLKOS3"): "PLL output",
    ("CLKDIVF", "CDIVX"): "clock divider",
    ("TRELLIS_IO", "O"): "pin",
    ("OSCG", "OSC"): "oscillator",
}

# nextpnr writes no IOPATH for these clock buffers, so a trace crosses them
# with zero cell delay.
PASS_THROUGH = {
    ("ECLKSYNCB", "ECLKO"): "ECLKI",
    ("TRELLIS_ECLKBUF", "ECLKO"): "ECLKI",
}

# Clock pins of cells that may carry a clock-to-out arc without any check
CLOCK_PINS = {
    "TRELLIS_FF": {"CLK"}, "DP16KD": {"CLKA", "CLKB"},
    "MULT18X18D": {"CLK0", "CLK1", "CLK2", "CLK3"}, "ALU54B": {"CLK0", "CLK1", "CLK2", "CLK3"},
    "IOLOGIC": {"CLK"}, "SIOLOGIC": {"CLK"}, "TRELLIS_COMB": {"WCK"},
}

PICOSECOND = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0, "10ns": 10000.0,
              "100ns": 100000.0, "1fs": 0.001, "10fs": 0.01, "100fs": 0.1}

# Data delays of one path must agree with nextpnr's to this many ps: both
# tools add the same integer picosecond arcs, and report.json holds each in
# single precision.
AGREEMENT = 2.0


def clock_name(name):
    """Clock as the LPF names it, without the global-buffer decoration."""
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def pin_base(pin):
    return pin.rstrip("0123456789") or pin


PACKED = re.compile(r"(_TRELLIS_FF|_LUT4|_CCU2C|_PFUMX|_L6MUX|\$).*$")


def register_of(cell):
    """RTL name behind a packed cell: the text before the packer's suffixes and the RAM tile index."""
    name = PACKED.sub("", cell)
    name = re.sub(r"\.\d+\.\d+_([A-Z]+)\d*$", r"_\1", name)
    return re.sub(r"\.\d+\.\d+$", "", name) or cell


# ============================================================================
# SDF reader
# ============================================================================

NAME = r"((?:\\.|[^\s()\\])+)"
NUMBER = r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
TRIPLE = r"\(" + NUMBER + ":" + NUMBER + ":" + NUMBER + r"\)"
INTERCONNECT = re.compile(r"\(INTERCONNECT " + NAME + " " + NAME + " " + TRIPLE + " " + TRIPLE + r"\)$")
IOPATH = re.compile(r"\(IOPATH " + NAME + " " + NAME + " " + TRIPLE + " " + TRIPLE + r"\)$")
SETUPHOLD = re.compile(r"\(SETUPHOLD \((posedge|negedge) " + NAME + r"\) \((posedge|negedge) " + NAME + r"\) "
                       + TRIPLE + " " + TRIPLE + r"\)$")
WIDTH = re.compile(r"\((WIDTH|PERIOD) \((posedge|negedge) " + NAME + r"\) " + TRIPLE + r"\)$")
CELLTYPE = re.compile(r'\(CELLTYPE "([^"]*)"\)$')
INSTANCE = re.compile(r"\(INSTANCE ?" + NAME + r"?\)$")
HEADER = re.compile(r'\((SDFVERSION|DESIGN|VENDOR|PROGRAM|DATE|VERSION) "[^"]*"\)$')
TIMESCALE = re.compile(r"\(TIMESCALE (\S+)\)$")
DIVIDER = re.compile(r"\(DIVIDER (\S)\)$")
ESCAPE = re.compile(r"\\(.)")


def unescape(name):
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


def split_port(raw):
    """Instance and pin of an INTERCONNECT port, at the last unescaped divider."""
    index = len(raw)
    while True:
        index = raw.rfind("/", 0, index)
        if index <= 0:
            raise AnalysisError(f"port without a divider: {raw}")
        slashes = len(raw[:index]) - len(raw[:index].rstrip("\\"))
        if slashes % 2 == 0:
            return unescape(raw[:index]), unescape(raw[index + 1:])


class Design:
    """Pins, arcs and checks of one SDF."""

    def __init__(self):
        self.pin_index = {}
        self.pin_cell = []
        self.pin_name = []
        self.cell_type = {}
        self.nets = []          # driver, sink, min, max
        self.cell_arcs = []     # from pin, to pin, min, max
        self.checks = {}        # data pin -> [clock pin, edge, setup, hold]
        self.widths = 0
        self.lines = 0

    def pin(self, cell, name):
        key = cell + "\x00" + name
        index = self.pin_index.get(key)
        if index is None:
            index = len(self.pin_cell)
            self.pin_index[key] = index
            self.pin_cell.append(cell)
            self.pin_name.append(name)
        return index

    def label(self, pin):
        return f"{self.pin_cell[pin]}/{self.pin_name[pin]}"


def delay_pair(values, scale):
    """Min and max in ps over the rise and fall triples."""
    numbers = [float(value) for value in values]
    return min(numbers[0], numbers[3]) * scale, max(numbers[2], numbers[5]) * scale


def read_sdf(path):
    design = Design()
    scale = None
    depth = 0
    stack = []
    cell = None
    celltype = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            where = f"{path}:{number}"
            if text == ")":
                if not stack:
                    raise AnalysisError(f"{where}: unbalanced ')'")
                closed = stack.pop()
                if closed == "CELL":
                    cell = celltype = None
                continue
            if text.startswith("(INTERCONNECT "):
                match = INTERCONNECT.match(text)
                if not match or stack[-2:] != ["DELAY", "ABSOLUTE"] or cell != "":
                    raise AnalysisError(f"{where}: unparsed INTERCONNECT: {text}")
                source = design.pin(*split_port(match.group(1)))
                sink = design.pin(*split_port(match.group(2)))
                low, high = delay_pair(match.groups()[2:], scale)
                design.nets.append((source, sink, low, high))
                continue
            if text.startswith("(IOPATH "):
                match = IOPATH.match(text)
                if not match or stack[-2:] != ["DELAY", "ABSOLUTE"] or not cell:
                    raise AnalysisError(f"{where}: unparsed IOPATH: {text}")
                low, high = delay_pair(match.groups()[2:], scale)
                design.cell_arcs.append((design.pin(cell, unescape(match.group(1))),
                                         design.pin(cell, unescape(match.group(2))), low, high))
                continue
            if text.startswith("(SETUPHOLD "):
                match = SETUPHOLD.match(text)
                if not match or stack[-1:] != ["TIMINGCHECK"] or not cell:
                    raise AnalysisError(f"{where}: unparsed SETUPHOLD: {text}")
                values = [float(value) * scale for value in match.groups()[4:]]
                data = design.pin(cell, unescape(match.group(2)))
                clock = design.pin(cell, unescape(match.group(4)))
                setup, hold = values[2], values[5]
                entry = design.checks.get(data)
                if entry is None:
                    design.checks[data] = [clock, match.group(3), setup, hold]
                elif entry[0] != clock or entry[1] != match.group(3):
                    raise AnalysisError(f"{where}: {design.label(data)} is checked against two clocks")
                else:
                    entry[2] = max(entry[2], setup)
                    entry[3] = max(entry[3], hold)
                continue
            if text.startswith("(CELLTYPE "):
                match = CELLTYPE.match(text)
                if not match or stack[-1:] != ["CELL"] or celltype is not None:
                    raise AnalysisError(f"{where}: unparsed CELLTYPE: {text}")
                celltype = match.group(1)
                continue
            if text.startswith("(INSTANCE"):
                match = INSTANCE.match(text)
                if not match or stack[-1:] != ["CELL"] or celltype is None or cell is not None:
                    raise AnalysisError(f"{where}: unparsed INSTANCE: {text}")
                cell = unescape(match.group(1) or "")
                if cell:
                    if cell in design.cell_type:
                        raise AnalysisError(f"{where}: instance {cell} appears twice")
                    design.cell_type[cell] = celltype
                continue
            if text.startswith("(WIDTH ") or text.startswith("(PERIOD "):
                if not WIDTH.match(text) or stack[-1:] != ["TIMINGCHECK"]:
                    raise AnalysisError(f"{where}: unparsed check: {text}")
                design.widths += 1
                continue
            opened = {"(DELAYFILE": [], "(CELL": ["DELAYFILE"], "(DELAY": ["CELL"],
                      "(ABSOLUTE": ["DELAY"], "(TIMINGCHECK": ["CELL"]}
            if text in opened:
                keyword = text[1:]
                if stack[-1:] != opened[text] or (keyword == "DELAYFILE" and number > 1 and depth):
                    raise AnalysisError(f"{where}: {keyword} out of place")
                if keyword == "CELL" and scale is None:
                    raise AnalysisError(f"{where}: no TIMESCALE before the first CELL")
                stack.append(keyword)
                depth += 1
                continue
            if stack == ["DELAYFILE"] and HEADER.match(text):
                continue
            if stack == ["DELAYFILE"] and TIMESCALE.match(text):
                unit = TIMESCALE.match(text).group(1)
                if unit not in PICOSECOND:
                    raise AnalysisError(f"{where}: unknown TIMESCALE {unit}")
                scale = PICOSECOND[unit]
                continue
            if stack == ["DELAYFILE"] and DIVIDER.match(text):
                if DIVIDER.match(text).group(1) != "/":
                    raise AnalysisError(f"{where}: hierarchy divider other than '/' is not read")
                continue
            raise AnalysisError(f"{where}: unparsed SDF line: {text}")
    design.lines = number
    if stack:
        raise AnalysisError(f"{path}: file ends inside {' '.join(stack)}")
    if not design.cell_type:
        raise AnalysisError(f"{path}: no cells")
    return design


# ============================================================================
# Clock network
# ============================================================================

class Clocks:
    """Source and insertion delay of every clock pin."""

    def __init__(self, design):
        self.design = design
        self.driver = {}
        for index, (source, sink, low, high) in enumerate(design.nets):
            if sink in self.driver:
                raise AnalysisError(f"{design.label(sink)} has two drivers")
            self.driver[sink] = index
        self.into = collections.defaultdict(list)
        for source, target, low, high in design.cell_arcs:
            self.into[target].append((source, low, high))
        self.memo = {}
        self.buffers = collections.defaultdict(set)

    def cell_type(self, pin):
        return self.design.cell_type.get(self.design.pin_cell[pin], "")

    def constant(self, pin):
        cell = self.design.pin_cell[pin]
        return cell.startswith("$PACKER_") and not self.into.get(pin)

    def sources(self, pin, trail=()):
        """(root pin, insertion min, insertion max) reached from an input pin."""
        if pin in self.memo:
            return self.memo[pin]
        design = self.design
        if pin in trail:
            raise AnalysisError(f"clock trace loops at {design.label(pin)}")
        if pin not in self.driver:
            raise AnalysisError(f"clock pin {design.label(pin)} has no driver in the SDF")
        source, _, net_low, net_high = design.nets[self.driver[pin]]
        kind = (self.cell_type(source), design.pin_name[source])
        if kind in ROOTS:
            found = [(source, net_low, net_high)]
        elif self.constant(source):
            found = []
        else:
            if self.into.get(source):
                inputs = self.into[source]
            elif kind in PASS_THROUGH:
                inputs = [(design.pin(design.pin_cell[source], PASS_THROUGH[kind]), 0.0, 0.0)]
            else:
                raise AnalysisError(f"clock of {design.label(pin)} cannot be traced past "
                                    f"{design.label(source)} ({kind[0]})")
            found = []
            for upstream, cell_low, cell_high in inputs:
                for root, low, high in self.sources(upstream, trail + (pin,)):
                    found.append((root, low + cell_low + net_low, high + cell_high + net_high))
                    if kind[0] == "DCCA":
                        self.buffers[root].add(design.pin_cell[source])
        roots = {root for root, _, _ in found}
        if len(roots) > 1:
            names = ", ".join(sorted(design.label(root) for root in roots))
            raise AnalysisError(f"clock pin {design.label(pin)} is reached from several sources: {names}")
        if found:
            found = [(found[0][0], min(row[1] for row in found), max(row[2] for row in found))]
        self.memo[pin] = found
        return found

    def root(self, pin):
        found = self.sources(pin)
        if not found:
            raise AnalysisError(f"clock pin {self.design.label(pin)} is driven by a constant")
        return found[0]

    def chain(self, pin):
        """Input pins from a clock pin back to its source, or None where the trace branches."""
        design = self.design
        pins = [pin]
        while True:
            source = design.nets[self.driver[pin]][0]
            kind = (self.cell_type(source), design.pin_name[source])
            if kind in ROOTS:
                return pins
            if self.into.get(source):
                inputs = [upstream for upstream, low, high in self.into[source]]
            else:
                inputs = [design.pin(design.pin_cell[source], PASS_THROUGH[kind])]
            live = [upstream for upstream in inputs if upstream in self.driver and self.sources(upstream)]
            if len(live) != 1:
                return None
            pin = live[0]
            pins.append(pin)

    def credits(self, pins):
        """Min-max spread of the trace that every clock pin of a source shares.

        Launch and capture clock take that common part at the same delay, so
        its spread is given back to every slack inside the clock.
        """
        chains = collections.defaultdict(list)
        for pin in pins:
            chains[self.root(pin)[0]].append(self.chain(pin))
        result = {}
        for root, found in chains.items():
            if any(chain is None for chain in found):
                result[root] = (None, 0.0)
                continue
            common = set(found[0])
            for chain in found[1:]:
                common.intersection_update(chain)
            shared = next((pin for pin in found[0] if pin in common), None)
            if shared is None:
                result[root] = (None, 0.0)
                continue
            _, low, high = self.root(shared)
            result[root] = (shared, high - low)
        return result


# ============================================================================
# Timing graph
# ============================================================================

class Graph:
    """Data arcs in topological levels, and the launch and capture points."""

    def __init__(self, design):
        self.design = design
        count = len(design.pin_cell)
        clock_pins = set()
        for data, (clock, edge, setup, hold) in design.checks.items():
            clock_pins.add(clock)
        for source, target, low, high in design.cell_arcs:
            cell = design.pin_cell[source]
            if design.pin_name[source] in CLOCK_PINS.get(design.cell_type.get(cell, ""), ()):
                clock_pins.add(source)
        self.clock_pins = clock_pins

        # launch points: clock-to-out arcs, with the edge of the cell's checks
        edges = collections.defaultdict(set)
        for data, (clock, edge, setup, hold) in design.checks.items():
            edges[clock].add(edge)
        # An output that drives no net, or a checked pin on a net without a
        # driver (a block RAM port left unused), is not timed, and its clock
        # pin may be open.
        driven = {sink for source, sink, low, high in design.nets}
        fanout = {source for source, sink, low, high in design.nets}
        self.checks = {data: check for data, check in design.checks.items() if data in driven}
        self.launch = []
        self.idle = len(design.checks) - len(self.checks)
        sources, targets, lows, highs, kinds = [], [], [], [], []
        for source, target, low, high in design.cell_arcs:
            if source in clock_pins:
                if target not in fanout:
                    self.idle += 1
                    continue
                edge = edges.get(source, {"posedge"})
                if len(edge) > 1:
                    raise AnalysisError(f"{design.label(source)} launches on both edges")
                self.launch.append((target, source, next(iter(edge)), low, high))
            else:
                sources.append(source)
                targets.append(target)
                lows.append(low)
                highs.append(high)
                kinds.append(1 if design.pin_name[source].startswith("FCI") else 2)
        for source, target, low, high in design.nets:
            if target in clock_pins:
                continue
            sources.append(source)
            targets.append(target)
            lows.append(low)
            highs.append(high)
            kinds.append(0)
        self.source = numpy.array(sources, dtype=numpy.int64)
        self.target = numpy.array(targets, dtype=numpy.int64)
        self.low = numpy.array(lows, dtype=numpy.float64)
        self.high = numpy.array(highs, dtype=numpy.float64)
        self.kind = numpy.array(kinds, dtype=numpy.int8)    # 0 net, 1 carry, 2 logic
        self.count = count
        self.levels()

        order = numpy.argsort(self.target, kind="stable")
        self.in_edges = order
        self.in_start = numpy.searchsorted(self.target[order], numpy.arange(count + 1))

    def levels(self):
        """Kahn's algorithm; a pin left over lies on a combinational cycle."""
        count = self.count
        degree = numpy.bincount(self.target, minlength=count)
        order = numpy.argsort(self.source, kind="stable")
        start = numpy.searchsorted(self.source[order], numpy.arange(count + 1))
        level = numpy.zeros(count, dtype=numpy.int64)
        frontier = numpy.nonzero(degree == 0)[0]
        seen = len(frontier)
        depth = 0
        while len(frontier):
            depth += 1
            chunks = [order[start[node]:start[node + 1]] for node in frontier.tolist()]
            edges = numpy.concatenate(chunks) if chunks else numpy.zeros(0, dtype=numpy.int64)
            if not len(edges):
                break
            reached = self.target[edges]
            numpy.subtract.at(degree, reached, 1)
            level[reached] = depth
            candidates = numpy.unique(reached)
            frontier = candidates[degree[candidates] == 0]
            seen += len(frontier)
        if seen != count:
            stuck = numpy.nonzero(degree > 0)[0][:6]
            names = ", ".join(self.design.label(int(pin)) for pin in stuck)
            raise AnalysisError(f"combinational cycle through {names}")
        edge_level = level[self.source]
        order = numpy.argsort(edge_level, kind="stable")
        bounds = numpy.searchsorted(edge_level[order], numpy.arange(depth + 2))
        self.batches = [order[bounds[index]:bounds[index + 1]] for index in range(depth + 1)
                        if bounds[index + 1] > bounds[index]]
        self.depth = depth

    def propagate(self, starts, latest):
        """Arrival at every pin for each column of the start table.

        starts maps a pin to one value per column (NaN where the pin does
        not launch in that column). latest selects max arrival over max
        delays, otherwise min arrival over min delays.
        """
        columns = len(next(iter(starts.values()))) if starts else 0
        empty = -numpy.inf if latest else numpy.inf
        arrival = numpy.full((self.count, columns), empty)
        for pin, values in starts.items():
            row = numpy.where(numpy.isnan(values), empty, values)
            arrival[pin] = numpy.maximum(arrival[pin], row) if latest else numpy.minimum(arrival[pin], row)
        delays = self.high if latest else self.low
        combine = numpy.maximum if latest else numpy.minimum
        for batch in self.batches:
            candidate = arrival[self.source[batch]] + delays[batch][:, None]
            combine.at(arrival, self.target[batch], candidate)
        return arrival

    def trace(self, arrival, column, pin, latest, starts):
        """Arcs of the path that sets the arrival at pin, start first."""
        delays = self.high if latest else self.low
        steps = []
        while True:
            value = arrival[pin, column]
            start = starts.get(pin)
            if start is not None and start[column] == value:
                break
            chosen = None
            for edge in self.in_edges[self.in_start[pin]:self.in_start[pin + 1]].tolist():
                if arrival[self.source[edge], column] + delays[edge] == value:
                    chosen = edge
                    break
            if chosen is None:
                raise AnalysisError(f"no arc explains the arrival at {self.design.label(pin)}")
            steps.append(chosen)
            pin = int(self.source[chosen])
        steps.reverse()
        return pin, steps


# ============================================================================
# Multiplier blocks
# ============================================================================

def timing_database():
    """Speed grade 8 cell data of the installed Trellis database."""
    if os.environ.get("TRELLIS_DB"):
        candidates = [os.environ["TRELLIS_DB"]]
    else:
        candidates = []
        tool = shutil.which("ecppack")
        if tool:
            prefix = os.path.dirname(os.path.dirname(os.path.realpath(tool)))
            candidates.append(os.path.join(prefix, "share", "trellis", "database"))
        candidates += ["/usr/local/share/trellis/database", "/usr/share/trellis/database"]
    for folder in candidates:
        path = os.path.join(folder, "ECP5", "timing", "speed_8", "cells.json")
        if os.path.exists(path):
            with open(path) as handle:
                return path, json.load(handle)
    raise AnalysisError("Trellis timing database (ECP5/timing/speed_8/cells.json) not found")


def multiplier_figures(database):
    """Figures in ps of the register modes that bound the internal arc.

    The database has the five modes NONE, INPUT, OUTPUT, PIPELINE and ALL
    (input, pipeline and output), each timed at the pins only. With input
    and output registers and no pipeline register, the arc from the operand
    registers to the product register is bounded by the input mode's
    clock-to-P plus the output mode's setup at A, since both contain the
    whole array. Taking off the unregistered A-to-P delay estimates it.
    """
    def entry(mode, kind, **keys):
        for row in database.get("MULT18X18D:REGS=" + mode, []):
            if row["type"] == kind and all(row.get(key) == value for key, value in keys.items()):
                return row
        raise AnalysisError(f"Trellis database has no MULT18X18D REGS={mode} {kind} {keys}")
    clock_to_product = entry("INPUT", "IOPath", from_pin="CLK0", to_pin="P")["rising"][2]
    operand_setup = entry("OUTPUT", "SetupHold", pin="A")["setup"][2]
    through = entry("NONE", "IOPath", from_pin="A", to_pin="P")["rising"][2]
    pins = {"input_setup": entry("ALL", "SetupHold", pin="A")["setup"][2],
            "output_clock_to_product": entry("ALL", "IOPath", from_pin="CLK0", to_pin="P")["rising"][2],
            "input_only_clock_to_product": clock_to_product,
            "output_only_operand_setup": operand_setup,
            "unregistered": through}
    return clock_to_product + operand_setup, clock_to_product + operand_setup - through, pins


def multiplier_blocks(design, graph, pins):
    """Blocks with operand and product registers, and the count of all blocks.

    nextpnr gives such a block the REGS=ALL figures, the setup of an operand
    register at A and B and the clock-to-out of the product register at P.
    Any other mode is timed at its pins only.
    """
    operand = {}
    product = {}
    for data, (clock, edge, setup, hold) in graph.checks.items():
        cell = design.pin_cell[data]
        if design.cell_type.get(cell) == "MULT18X18D" and pin_base(design.pin_name[data]) in ("A", "B"):
            registered = abs(setup - pins["input_setup"]) <= 1.0
            if operand.setdefault(cell, (clock, edge, registered))[2] != registered:
                raise AnalysisError(f"{cell}: operand pins with and without a register")
    for target, clock, edge, low, high in graph.launch:
        cell = design.pin_cell[target]
        if design.cell_type.get(cell) == "MULT18X18D" and pin_base(design.pin_name[target]) == "P":
            registered = abs(high - pins["output_clock_to_product"]) <= 1.0
            product.setdefault(cell, (clock, registered))
    blocks = {cell: (operand[cell], product[cell]) for cell in operand
              if cell in product and operand[cell][2] and product[cell][1]}
    total = sum(1 for cell, kind in design.cell_type.items() if kind == "MULT18X18D")
    return blocks, total


# ============================================================================
# Analysis
# ============================================================================

def load_report(path):
    with open(path) as handle:
        report = json.load(handle)
    for section in ("fmax", "critical_paths"):
        if section not in report:
            raise AnalysisError(f"{path} lacks {section}")
    return report


FREQUENCY = re.compile(r'^\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*(MHZ|KHZ|HZ)\s*;', re.I)


def lpf_periods(path):
    """Periods in ps of the FREQUENCY statements of an LPF, by port or net name."""
    periods = {}
    if not path:
        return periods
    scale = {"MHZ": 1e6, "KHZ": 1e3, "HZ": 1.0}
    with open(path) as handle:
        for line in handle:
            match = FREQUENCY.match(line)
            if match:
                hertz = float(match.group(3)) * scale[match.group(4).upper()]
                periods[(match.group(1).upper(), match.group(2))] = 1e12 / hertz
    return periods


HOLD_COUNT = re.compile(r"Info: (\d+) Hold/min time violations")
HOLD_CLOCK = re.compile(r"(?:ERROR|Warning): Hold/min time violation for clock '(\S+) (.+)':$")
HOLD_END = re.compile(r"Info:\s+hold\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+Source (\S+)$")


def nextpnr_holds(path):
    """Hold violations that nextpnr printed after routing: count and (clock, endpoint, slack ns)."""
    count, found, clock = 0, [], None
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = HOLD_COUNT.match(line)
            if match:
                count, found = int(match.group(1)), []
                continue
            match = HOLD_CLOCK.match(line)
            if match:
                clock = match.group(2)
                continue
            match = HOLD_END.match(line)
            if match and clock is not None:
                cell, port = match.group(3).rsplit(".", 1)
                found.append((clock, cell, port, float(match.group(2))))
                clock = None
    return count, found


def data_steps(path):
    """Steps of a nextpnr critical path without its clock skew and clock-to-clock steps."""
    return [step for step in path.get("path") or [] if step["type"] not in ("clk-skew", "clk-to-clk")]


def event_clock(event):
    if not event or " " not in event:
        return None, None
    edge, name = event.split(" ", 1)
    return edge, name


class Analysis:

    def __init__(self, design, report, lpf=None):
        self.design = design
        self.report = report
        self.lpf = lpf_periods(lpf)
        self.clocks = Clocks(design)
        self.graph = Graph(design)
        self.name_roots(report)

    def name_roots(self, report):
        """Clock names and periods: nextpnr names each clock net, we name its source."""
        design = self.design
        names = collections.defaultdict(set)
        for clock, edge, setup, hold in self.graph.checks.values():
            self.clocks.root(clock)
        for target, clock, edge, low, high in self.graph.launch:
            self.clocks.root(clock)

        def note(cell, port, event):
            edge, name = event_clock(event)
            if name is None or name == "<async>":
                return
            key = cell + "\x00" + port
            pin = design.pin_index.get(key)
            if pin is None:
                return
            clock = self.check_clock(pin)
            if clock is not None:
                names[self.clocks.root(clock)[0]].add(name)

        for path in report["critical_paths"]:
            steps = data_steps(path)
            if steps:
                first, last = steps[0]["from"], steps[-1]["to"]
                note(first["cell"], first["port"], path.get("from"))
                note(last["cell"], last["port"], path.get("to"))
        for net in report.get("detailed_net_timings", []):
            note(net["driver"], net["port"], net.get("event"))
            for endpoint in net["endpoints"]:
                note(endpoint["cell"], endpoint["port"], endpoint.get("event"))
        # nextpnr names a global buffer $gbuf$X and the clock net it drives $glbnet$X
        for root, buffers in self.clocks.buffers.items():
            for buffer in buffers:
                if buffer.startswith("$gbuf$"):
                    names[root].add("$glbnet$" + buffer[len("$gbuf$"):])
        self.aliases = names
        self.period = {}
        for root, found in names.items():
            periods = [1e6 / report["fmax"][name]["constraint"] for name in found if name in report["fmax"]]
            # a pin clock that nextpnr timed nowhere keeps the constraint of its port
            cell = design.pin_cell[root]
            if not periods and cell.endswith("$tr_io") and ("PORT", cell[:-len("$tr_io")]) in self.lpf:
                periods.append(self.lpf[("PORT", cell[:-len("$tr_io")])])
            periods += [self.lpf[("NET", name)] for name in found if ("NET", name) in self.lpf]
            if periods:
                self.period[root] = min(periods)

    def check_clock(self, pin):
        """Clock pin of a register pin: its check clock, or the clock of its clock-to-out."""
        check = self.graph.checks.get(pin)
        if check:
            return check[0]
        for target, clock, edge, low, high in self.launch_by_pin().get(pin, []):
            return clock
        return None

    def launch_by_pin(self):
        if not hasattr(self, "_launch_by_pin"):
            table = collections.defaultdict(list)
            for row in self.graph.launch:
                table[row[0]].append(row)
            self._launch_by_pin = table
        return self._launch_by_pin

    def root_name(self, root):
        found = sorted(self.aliases.get(root, ()),
                       key=lambda name: (name not in self.report["fmax"], not name.startswith("$glbnet$"), name))
        if found:
            return clock_name(found[0])
        return self.design.label(root)

    def run(self):
        design, graph, clocks = self.design, self.graph, self.clocks

        # launch and capture points by clock source and edge
        launches = []
        for target, clock, edge, low, high in graph.launch:
            root, insertion_low, insertion_high = clocks.root(clock)
            launches.append((target, clock, root, edge, low, high, insertion_low, insertion_high))
        captures = []
        for data, (clock, edge, setup, hold) in graph.checks.items():
            root, insertion_low, insertion_high = clocks.root(clock)
            captures.append((data, clock, root, edge, setup, hold, insertion_low, insertion_high))
        self.credit = clocks.credits([row[1] for row in launches] + [row[1] for row in captures])
        domains = sorted({(row[2], row[3]) for row in launches} | {(row[2], row[3]) for row in captures})
        self.domains = domains
        column = {domain: index for index, domain in enumerate(domains)}

        offset = self.offset

        def table(kind):
            rows = {}
            for target, clock, root, edge, low, high, insertion_low, insertion_high in launches:
                values = rows.setdefault(target, numpy.full(len(domains), numpy.nan))
                base = offset(root, edge)
                value = {"late": base + insertion_high + high, "early": base + insertion_low + low,
                         "data": high}[kind]
                index = column[(root, edge)]
                if not numpy.isnan(values[index]):
                    value = max(value, values[index]) if kind != "early" else min(value, values[index])
                values[index] = value
            return rows

        self.start_late, self.start_early, self.start_data = table("late"), table("early"), table("data")
        self.late = graph.propagate(self.start_late, True)
        self.early = graph.propagate(self.start_early, False)
        self.data = graph.propagate(self.start_data, True)

        # every capture point against every launch column of its own source
        self.setup_rows, self.hold_rows, self.untimed = [], [], 0
        self.nextpnr_delay = {}
        self.crossings, self.crossing_count = {}, collections.Counter()
        for data, clock, root, edge, setup, hold, insertion_low, insertion_high in captures:
            reached = False
            for index, (launch_root, launch_edge) in enumerate(domains):
                late = self.late[data, index]
                if late == -numpy.inf:
                    continue
                reached = True
                if launch_root != root:
                    pair = (launch_root, root)
                    delay = self.data[data, index] + setup
                    worst = self.crossings.get(pair)
                    if worst is None or delay > worst[0]:
                        self.crossings[pair] = (delay, data)
                    self.crossing_count[pair] += 1
                    continue
                period = self.period_of(root)
                launch_time = offset(root, launch_edge)
                capture_time = launch_time + (period if launch_edge == edge else period / 2)
                hold_time = capture_time - period
                credit = self.credit[root][1]
                setup_slack = capture_time + insertion_low - setup - late + credit
                hold_slack = self.early[data, index] - (hold_time + insertion_high + hold) + credit
                self.setup_rows.append((setup_slack, data, index, root, capture_time + insertion_low - setup + credit))
                self.hold_rows.append((hold_slack, data, index, root, hold_time + insertion_high + hold - credit))
                # the path delay as nextpnr counts it: both clock routes at their max
                self.nextpnr_delay[(data, index)] = late - offset(root, launch_edge) - insertion_high + setup
            if not reached:
                self.untimed += 1

    def offset(self, root, edge):
        """Launch time of an edge within the period."""
        return 0.0 if edge == "posedge" else self.period_of(root, required=False) / 2

    def period_of(self, root, required=True):
        if root not in self.period:
            if required:
                names = ", ".join(sorted(self.aliases.get(root, ()))) or self.design.label(root)
                raise AnalysisError(f"clock {names} has paths inside it but no constraint in the nextpnr report")
            return 0.0
        return self.period[root]

    # ---------------------------------------------------------------- paths
    def path(self, data, column, latest):
        arrival = self.late if latest else self.early
        starts = self.start_late if latest else self.start_early
        start, steps = self.graph.trace(arrival, column, data, latest, starts)
        return start, steps

    def describe(self, start, steps, latest):
        """Kind, logic depth, carry length and routing share of one path."""
        graph, design = self.graph, self.design
        delays = graph.high if latest else graph.low
        launch = [row for row in self.launch_by_pin()[start]]
        clock_to_out = max(row[4] for row in launch) if latest else min(row[3] for row in launch)
        routing = sum(delays[edge] for edge in steps if graph.kind[edge] == 0)
        carry = sum(1 for edge in steps if graph.kind[edge] == 1)
        logic = sum(1 for edge in steps if graph.kind[edge] == 2)
        total = clock_to_out + sum(delays[edge] for edge in steps)
        return {"clock_to_out": clock_to_out, "routing": routing, "carry": carry, "logic": logic,
                "total": total, "share": routing / total if total > 0 else 0.0}

    def kind_of(self, start, end):
        design = self.design
        start_type = design.cell_type.get(design.pin_cell[start], "?")
        end_type = design.cell_type.get(design.pin_cell[end], "?")
        return (f"{start_type} {pin_base(design.pin_name[start])} -> "
                f"{end_type} {pin_base(design.pin_name[end])}")

    def listing(self, start, steps, column, latest, required, slack, indent="      "):
        graph, design = self.graph, self.design
        delays = graph.high if latest else graph.low
        root, edge = self.domains[column]
        launch = self.launch_by_pin()[start][0]
        clock_pin = launch[1]
        insertion = self.clocks.root(clock_pin)[2 if latest else 1]
        arrival = self.late if latest else self.early
        lines = [f"{indent}{'delay':>7} {'arrival':>8}  step"]
        lines.append(f"{indent}{insertion / 1000:7.3f} {insertion / 1000:8.3f}  clock {self.root_name(root)} "
                     f"at {design.label(clock_pin)}")
        value = arrival[start, column]
        lines.append(f"{indent}{(value - insertion) / 1000:7.3f} {value / 1000:8.3f}  clock-to-out "
                     f"{design.label(start)} ({design.cell_type.get(design.pin_cell[start], '?')})")
        for edge in steps:
            value += delays[edge]
            target = int(graph.target[edge])
            if graph.kind[edge] == 0:
                text = f"net   -> {design.label(target)}"
            else:
                text = (f"cell  {design.pin_name[int(graph.source[edge])]} -> {design.pin_name[target]} "
                        f"({design.cell_type.get(design.pin_cell[target], '?')})")
            lines.append(f"{indent}{delays[edge] / 1000:7.3f} {value / 1000:8.3f}  {text}")
        end = int(graph.target[steps[-1]]) if steps else start
        check = design.checks.get(end)
        if check is not None:
            capture = self.clocks.root(check[0])[1 if latest else 2]
            word = "setup" if latest else "hold"
            lines.append(f"{indent}{word} {(check[2] if latest else check[3]) / 1000:.3f} at "
                         f"{design.label(end)}, capture clock insertion {capture / 1000:.3f}")
            shared, credit = self.credit[root]
            if credit:
                lines.append(f"{indent}common clock trace to {design.label(shared)}: {credit / 1000:.3f} "
                             f"of min-max spread given back")
        word = "required" if latest else "hold requirement"
        lines.append(f"{indent}{word} {required / 1000:.3f} ns, slack {slack / 1000:.3f} ns")
        return lines


# ============================================================================
# Report
# ============================================================================

def group_failures(analysis, rows, latest):
    """Failing endpoints by unit and by kind, each group with its worst path."""
    design = analysis.design
    failing = sorted(row for row in rows if row[0] < 0)
    by_root = collections.defaultdict(list)
    for row in failing:
        by_root[row[3]].append(row)
    result = {}
    for root, found in by_root.items():
        units = collections.OrderedDict()
        kinds = collections.OrderedDict()
        registers = collections.OrderedDict()
        groups = collections.OrderedDict()
        seen = set()
        for slack, data, column, _, required in found:
            if (data, column) in seen:
                continue
            seen.add((data, column))
            start, steps = analysis.path(data, column, latest)
            facts = analysis.describe(start, steps, latest)
            end_unit = unit_of(design.pin_cell[data])
            start_unit = unit_of(design.pin_cell[start])
            unit = units.setdefault(end_unit, {"count": 0, "worst": slack})
            unit["count"] += 1
            register = registers.setdefault(register_of(design.pin_cell[data]),
                                            {"count": 0, "worst": slack, "start": register_of(design.pin_cell[start]),
                                             "pin": pin_base(design.pin_name[data])})
            register["count"] += 1
            kind_name = analysis.kind_of(start, data)
            kind = kinds.setdefault(kind_name, {"count": 0, "worst": slack, "depth": 0, "carry": 0})
            kind["count"] += 1
            kind["depth"] = max(kind["depth"], facts["logic"])
            kind["carry"] = max(kind["carry"], facts["carry"])
            key = (end_unit, start_unit, kind_name)
            group = groups.get(key)
            if group is None:
                group = groups[key] = {"count": 0, "worst": slack, "example": (start, steps, column, required, slack),
                                       "facts": facts, "depth": 0, "carry": 0}
            group["count"] += 1
            group["depth"] = max(group["depth"], facts["logic"])
            group["carry"] = max(group["carry"], facts["carry"])
        result[root] = (len(seen), units, kinds, registers, groups)
    return result


def write_report(analysis, options, started, database_path, multiplier):
    design, graph = analysis.design, analysis.graph
    lines = []
    out = lines.append
    summary = {"clocks": {}, "errors": []}

    out(f"static timing analysis of {options.sdf}")
    out(f"report {options.report}; {design.lines:,} SDF lines, {len(design.cell_type):,} cells, "
        f"{len(design.nets):,} net arcs, {len(design.cell_arcs):,} cell arcs, "
        f"{len(graph.checks):,} checked pins, {len(graph.launch):,} clock-to-out arcs, "
        f"{graph.depth} levels")
    out("")

    # ---------------------------------------------------------------- clocks
    out("clocks (insertion is the routed delay from the source to the register clock pins, ns)")
    out(f"  {'clock':<24} {'source':<56} {'period':>7} {'launches':>9} {'insertion':>15}  names in report")
    registers = collections.Counter()
    insertions = collections.defaultdict(list)
    for data, (clock, edge, setup, hold) in graph.checks.items():
        root, low, high = analysis.clocks.root(clock)
        insertions[root].append((low, high))
    for target, clock, edge, low, high in graph.launch:
        root, low, high = analysis.clocks.root(clock)
        registers[root] += 1
        insertions[root].append((low, high))
    roots = sorted({root for root, edge in analysis.domains}, key=analysis.root_name)
    spans = {}
    for root in roots:
        kind = ROOTS[(analysis.clocks.cell_type(root), design.pin_name[root])]
        low = min(row[0] for row in insertions[root])
        high = max(row[1] for row in insertions[root])
        spans[root] = high - low
        period = analysis.period.get(root)
        period_text = f"{period / 1000:7.3f}" if period else f"{'none':>7}"
        source = f"{design.label(root)} ({kind})"
        out(f"  {analysis.root_name(root):<24} {source:<56} {period_text} {registers[root]:>9} "
            f"{low / 1000:7.3f}..{high / 1000:<6.3f}  {', '.join(sorted(analysis.aliases[root]))}")
    out("")

    # ---------------------------------------------------------------- summary
    setup_by = collections.defaultdict(list)
    hold_by = collections.defaultdict(list)
    for row in analysis.setup_rows:
        setup_by[row[3]].append(row[0])
    for row in analysis.hold_rows:
        hold_by[row[3]].append(row[0])
    out("paths inside one clock (slack in ns; failing = endpoint and launch clock edge pairs below zero)")
    out(f"  {'clock':<24} {'endpoints':>9} {'worst setup':>12} {'failing':>8} {'worst hold':>11} {'failing':>8}")
    total_failing = 0
    for root in roots:
        setup, hold = setup_by.get(root, []), hold_by.get(root, [])
        name = analysis.root_name(root)
        if not setup:
            out(f"  {name:<24} {0:>9} {'no paths':>12}")
            summary["clocks"][name] = {"endpoints": 0}
            continue
        setup_fail = sum(1 for value in setup if value < 0)
        hold_fail = sum(1 for value in hold if value < 0)
        total_failing += setup_fail + hold_fail
        out(f"  {name:<24} {len(setup):>9} {min(setup) / 1000:12.3f} {setup_fail:>8} "
            f"{min(hold) / 1000:11.3f} {hold_fail:>8}")
        summary["clocks"][name] = {"endpoints": len(setup), "worst_setup": min(setup) / 1000,
                                   "failing_setup": setup_fail, "worst_hold": min(hold) / 1000,
                                   "failing_hold": hold_fail,
                                   "period": analysis.period[root] / 1000}
    out(f"  endpoints reached only from pins or constants, not timed here: {analysis.untimed:,}")
    out(f"  checked pins without a driver and clock-to-out arcs without a load, not timed: {graph.idle:,}")
    out(f"  width and period checks in the SDF, not timed here: {design.widths:,}")
    out("")

    # ---------------------------------------------------------------- multipliers
    bound, estimate, pins = multiplier
    blocks, total_blocks = multiplier_blocks(design, graph, pins)
    out("MULT18X18D operand register to product register, inside the block")
    out(f"  The Trellis data ({database_path}) holds no such arc.")
    out(f"  Bound: REGS=INPUT clock-to-P {pins['input_only_clock_to_product'] / 1000:.3f} + REGS=OUTPUT setup at A "
        f"{pins['output_only_operand_setup'] / 1000:.3f} = {bound / 1000:.3f} ns; less the unregistered A-to-P "
        f"{pins['unregistered'] / 1000:.3f}: {estimate / 1000:.3f} ns (estimate).")
    by_clock = collections.defaultdict(list)
    out(f"  {len(blocks)} of {total_blocks} MULT18X18D have both; the others are timed at their pins")
    for cell, ((operand_clock, operand_edge, _), (product_clock, _)) in blocks.items():
        operand_root, operand_low, operand_high = analysis.clocks.root(operand_clock)
        product_root, product_low, product_high_insertion = analysis.clocks.root(product_clock)
        if operand_root != product_root:
            out(f"  {cell}: operand and product registers on different clocks, not timed")
            summary["errors"].append(f"{cell}: multiplier registers on two clocks")
            continue
        slack = analysis.period_of(operand_root) + product_low - operand_high - bound
        by_clock[operand_root].append((slack, cell))
    if not blocks:
        out("  no block with both operand and product registers")
    for root, found in sorted(by_clock.items(), key=lambda item: analysis.root_name(item[0])):
        worst = min(found)
        failing = sum(1 for slack, cell in found if slack < 0)
        total_failing += failing
        name = analysis.root_name(root)
        out(f"  {name:<24} {len(found):>4} blocks, worst slack {worst[0] / 1000:.3f} ns against the bound "
            f"({worst[1]}), failing {failing}")
        summary["clocks"].setdefault(name, {})["multiplier_blocks"] = len(found)
        summary["clocks"][name]["multiplier_worst"] = worst[0] / 1000
        summary["clocks"][name]["multiplier_failing"] = failing
    out("")

    # ---------------------------------------------------------------- cross-check
    out("cross-check against nextpnr's critical path of each clock (ns)")
    out("  nextpnr takes both clock routes at their max delay; here the capture clock is taken at its min.")
    out(f"  The path delay in nextpnr's terms must agree within {AGREEMENT / 1000:.3f} ns at nextpnr's endpoint "
        f"and over the")
    out("  clock, and the slack here may be lower by at most the capture clocks' min-max spread.")
    out(f"  {'clock':<24} {'nextpnr':>8} {'here':>8} {'here max':>8} {'slack np':>8} {'slack':>8} "
        f"{'spread':>6}  result")
    disagreements = 0
    spread = collections.defaultdict(float)
    for data, (clock, edge, setup, hold) in graph.checks.items():
        root, low, high = analysis.clocks.root(clock)
        spread[root] = max(spread[root], high - low)
    timed = {row[3] for row in analysis.setup_rows}
    for root in roots:
        if root not in timed:
            continue
        name = analysis.root_name(root)
        paths = [path for path in analysis.report["critical_paths"]
                 if data_steps(path) and event_clock(path.get("from"))[1] in analysis.aliases[root]
                 and event_clock(path.get("from"))[1] == event_clock(path.get("to"))[1]]
        if not paths:
            if len(analysis.aliases[root]) > 1:
                out(f"  {name:<24} no nextpnr path inside one of its nets; nextpnr times the paths between "
                    f"its nets {', '.join(sorted(analysis.aliases[root]))} as crossings")
            else:
                out(f"  {name:<24} has paths here but no critical path in the nextpnr report  DISAGREES")
                disagreements += 1
            continue
        for path in paths:
            steps = data_steps(path)
            launch_edge, capture_edge = event_clock(path["from"])[0], event_clock(path["to"])[0]
            column = analysis.domains.index((root, launch_edge))
            reported = sum(step["delay"] for step in path["path"]) * 1000

            def captured(data):
                check = graph.checks[data]
                return check[1] == capture_edge and analysis.clocks.root(check[0])[0] == root
            end = steps[-1]["to"]
            end_pin = design.pin_index.get(end["cell"] + "\x00" + end["port"])
            if end_pin is None or (end_pin, column) not in analysis.nextpnr_delay:
                out(f"  {name:<24} endpoint {end['cell']}/{end['port']} is not timed here  DISAGREES")
                disagreements += 1
                continue
            here = analysis.nextpnr_delay[(end_pin, column)]
            worst_here = max(delay for (data, index), delay in analysis.nextpnr_delay.items()
                             if index == column and captured(data))
            window = analysis.period[root] if launch_edge == capture_edge else analysis.period[root] / 2
            reported_slack = window - reported
            slack = min(row[0] for row in analysis.setup_rows if row[2] == column and captured(row[1]))
            same = abs(here - reported) <= AGREEMENT and abs(worst_here - reported) <= AGREEMENT
            close = -spread[root] - AGREEMENT <= slack - reported_slack <= AGREEMENT
            ok = same and close
            disagreements += not ok
            out(f"  {name:<24} {reported / 1000:8.3f} {here / 1000:8.3f} {worst_here / 1000:8.3f} "
                f"{reported_slack / 1000:8.3f} {slack / 1000:8.3f} {spread[root] / 1000:6.3f}  "
                f"{'agrees' if ok else 'DISAGREES'}")
            out(f"      {launch_edge} {steps[0]['from']['cell']}/{steps[0]['from']['port']} -> "
                f"{capture_edge} {end['cell']}/{end['port']}")
            summary["clocks"].setdefault(name, {})["crosscheck"] = {
                "nextpnr": reported / 1000, "here": here / 1000, "here_worst": worst_here / 1000,
                "slack_nextpnr": reported_slack / 1000, "slack": slack / 1000, "agrees": bool(ok)}
    if disagreements:
        summary["errors"].append(f"{disagreements} clocks disagree with nextpnr")
    out("")

    # ---------------------------------------------------------------- arrival at every endpoint
    # nextpnr's arrival starts at the net into the register clock pin, this
    # one at the clock source; the part in between is the same for every
    # register of a clock through one global buffer.
    common = collections.defaultdict(set)
    for target, clock, edge, low, high in graph.launch:
        root, insertion_low, insertion_high = analysis.clocks.root(clock)
        common[root].add(insertion_high - design.nets[analysis.clocks.driver[clock]][3])
    # The report gives each endpoint once per launch clock but names only
    # the capture clock, so the arrivals of one endpoint are compared as a set.
    reported = collections.defaultdict(list)
    for net in analysis.report.get("detailed_net_timings", []):
        for endpoint in net["endpoints"]:
            pin = design.pin_index.get(endpoint["cell"] + "\x00" + endpoint["port"])
            if pin in graph.checks:
                reported[pin].append(max(endpoint["delay"]) * 1000)
    comparable = {root for root in roots if len(analysis.aliases[root]) == 1 and len(common[root]) == 1}
    compared, differing, largest, skipped = 0, 0, -1.0, 0
    example = None
    for pin, values in reported.items():
        columns = [index for index, (root, edge) in enumerate(analysis.domains)
                   if analysis.late[pin, index] > -numpy.inf]
        if any(analysis.domains[index][0] not in comparable for index in columns):
            skipped += 1
            continue
        remaining = list(values)
        for index in columns:
            root, edge = analysis.domains[index]
            here = analysis.late[pin, index] - next(iter(common[root])) - analysis.offset(root, edge)
            match = min(remaining, key=lambda value: abs(value - here), default=None)
            compared += 1
            if match is None or abs(match - here) > AGREEMENT:
                differing += 1
                difference = abs(match - here) if match is not None else numpy.inf
                if difference > largest:
                    largest = difference
                    example = (f"{design.label(pin)}: here {here / 1000:.3f}, nextpnr "
                               f"{', '.join(f'{value / 1000:.3f}' for value in values)}")
            else:
                remaining.remove(match)
    out(f"arrival at every endpoint against nextpnr's detailed net timings: {compared:,} compared, "
        f"{differing:,} differ by more than {AGREEMENT / 1000:.3f} ns; {skipped:,} endpoints on a clock that "
        f"nextpnr splits not compared")
    if differing:
        out(f"  largest difference at {example}")
        summary["errors"].append(f"{differing} endpoint arrivals differ from nextpnr's")
    if not compared and not skipped:
        summary["errors"].append("no endpoint arrival could be compared with nextpnr's (no detailed net timings)")
    summary["arrivals_compared"] = compared
    out("")

    if options.log:
        # nextpnr prints its hold check only when it fails, with 0.01 ns figures
        count, found = nextpnr_holds(options.log)
        worst_hold = {}
        for slack, data, column, root, required in analysis.hold_rows:
            worst_hold[data] = min(slack, worst_hold.get(data, numpy.inf))
        failing_here = sum(1 for value in worst_hold.values() if value < 0)
        out(f"hold violations printed by nextpnr ({options.log}): {count}, listed {len(found)}; "
            f"failing hold endpoints here: {failing_here}")
        missed = 0
        for clock, cell, port, slack in found:
            pin = design.pin_index.get(cell + "\x00" + port)
            here = worst_hold.get(pin)
            ok = here is not None and here <= slack * 1000 + 6.0
            missed += not ok
            here_text = f"{here / 1000:8.3f}" if here is not None else f"{'none':>8}"
            out(f"  {clock_name(clock):<24} {slack:8.3f} {here_text}  {cell}/{port}  "
                f"{'found' if ok else 'NOT FOUND'}")
        if len(found) < min(count, 10):
            summary["errors"].append(f"nextpnr counts {count} hold violations, {len(found)} were read from its log")
        if missed or failing_here < count:
            summary["errors"].append(f"{missed} of nextpnr's hold violations not found here")
        summary["nextpnr_holds"] = count
        out("")

    # ---------------------------------------------------------------- crossings
    out("paths between clocks, not timed here (scripts/crossings.py bounds them); worst path in ns from")
    out("clock-to-out to setup without insertion, and nextpnr's worst path of the pair without its clock steps")
    out(f"  {'from':<24} {'to':<24} {'endpoints':>9} {'worst':>7} {'nextpnr':>8}  endpoint")
    reported_pairs = {}
    for path in analysis.report["critical_paths"]:
        launch, capture = event_clock(path.get("from"))[1], event_clock(path.get("to"))[1]
        steps = data_steps(path)
        if launch != capture and steps and "<async>" not in (launch, capture):
            reported_pairs[(launch, capture)] = sum(step["delay"] for step in steps) * 1000
    for key in sorted(analysis.crossings,
                      key=lambda pair: (analysis.root_name(pair[0]), analysis.root_name(pair[1]))):
        delay, data = analysis.crossings[key]
        count = analysis.crossing_count[key]
        matches = [value for (launch, capture), value in reported_pairs.items()
                   if launch in analysis.aliases[key[0]] and capture in analysis.aliases[key[1]]]
        reported = max(matches) if matches else None
        flag = ""
        if reported is not None and abs(reported - delay) > AGREEMENT:
            flag = "  DISAGREES"
            summary["errors"].append(f"crossing {analysis.root_name(key[0])} to {analysis.root_name(key[1])} "
                                     f"disagrees with nextpnr")
        reported_text = f"{reported / 1000:8.3f}" if reported is not None else f"{'-':>8}"
        out(f"  {analysis.root_name(key[0]):<24} {analysis.root_name(key[1]):<24} {count:>9} "
            f"{delay / 1000:7.3f} {reported_text}  {design.label(data)}{flag}")
    out("")

    # ---------------------------------------------------------------- outputs of one PLL
    plls = collections.defaultdict(list)
    for root in roots:
        if analysis.clocks.cell_type(root) == "EHXPLLL":
            low = min(row[0] for row in insertions[root])
            high = max(row[1] for row in insertions[root])
            plls[design.pin_cell[root]].append((design.pin_name[root], analysis.root_name(root), low, high))
    if plls:
        out("outputs of one PLL: insertion from each output to its registers (ns); the SDF gives no delay")
        out("from the PLL input to its outputs, and the Trellis data holds no EHXPLLL timing")
        for cell, outputs in sorted(plls.items()):
            text = ", ".join(f"{pin} {name} {low / 1000:.3f}..{high / 1000:.3f}" for pin, name, low, high in outputs)
            out(f"  {cell}: {text}")
        out("")

    # ---------------------------------------------------------------- failing groups
    for title, rows, latest in (("setup", analysis.setup_rows, True), ("hold", analysis.hold_rows, False)):
        grouped = group_failures(analysis, rows, latest)
        for root in roots:
            if root not in grouped:
                continue
            count, units, kinds, registers, groups = grouped[root]
            name = analysis.root_name(root)
            out(f"failing {title} endpoints of {name}: {count}")
            out(f"  by unit of the endpoint")
            for unit, entry in sorted(units.items(), key=lambda item: item[1]["worst"]):
                out(f"    {unit:<36} {entry['count']:>6}  worst {entry['worst'] / 1000:8.3f}")
            out(f"  by kind of path (depth = LUT levels, carry = carry cells, largest in the kind)")
            for kind, entry in sorted(kinds.items(), key=lambda item: item[1]["worst"]):
                out(f"    {kind:<44} {entry['count']:>6}  worst {entry['worst'] / 1000:8.3f}  "
                    f"depth {entry['depth']:>2}  carry {entry['carry']:>2}")
            out(f"  by register of the endpoint (name before the packer's suffixes), with the start of its worst path")
            for register, entry in sorted(registers.items(), key=lambda item: item[1]["worst"]):
                out(f"    {entry['count']:>6}  worst {entry['worst'] / 1000:8.3f}  {register} {entry['pin']} <- "
                    f"{entry['start']}")
            summary["clocks"].setdefault(name, {})[f"{title}_registers"] = [
                {"register": register, "pin": entry["pin"], "count": entry["count"], "worst": entry["worst"] / 1000,
                 "start": entry["start"]}
                for register, entry in sorted(registers.items(), key=lambda item: item[1]["worst"])]
            out(f"  by end unit, start unit and kind, each with its worst path (depth, carry and routing share "
                f"of that path)")
            ordered = sorted(groups.items(), key=lambda item: item[1]["worst"])
            summary["clocks"].setdefault(name, {})[f"{title}_groups"] = [
                {"end_unit": key[0], "start_unit": key[1], "kind": key[2], "count": group["count"],
                 "worst": group["worst"] / 1000, "depth": group["facts"]["logic"], "depth_max": group["depth"],
                 "carry": group["facts"]["carry"], "carry_max": group["carry"],
                 "routing_share": group["facts"]["share"]} for key, group in ordered]
            for index, (key, group) in enumerate(ordered):
                facts = group["facts"]
                out(f"    {group['count']:>6}  worst {group['worst'] / 1000:8.3f}  {key[0]} <- {key[1]}: {key[2]}, "
                    f"depth {facts['logic']} (max {group['depth']}), carry {facts['carry']} (max {group['carry']}), "
                    f"routing {100 * facts['share']:.0f} %")
                if options.groups is None or index < options.groups:
                    start, steps, column, required, slack = group["example"]
                    lines.extend(analysis.listing(start, steps, column, latest, required, slack))
            out("")

    out(f"analysis time {time.time() - started:.1f} s")
    summary["failing"] = total_failing
    return lines, summary


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("--report", required=True, help="nextpnr report.json of the same run")
    parser.add_argument("--lpf", help="constraints, for pin clocks that nextpnr did not time")
    parser.add_argument("--log", help="nextpnr log of the same run, for its hold violations")
    parser.add_argument("--out", help="text report")
    parser.add_argument("--json", help="summary for scripts/pnr.py")
    parser.add_argument("--groups", type=int, help="groups per clock listed with a full path (default all)")
    parser.add_argument("--require-met", action="store_true", help="exit 2 when any endpoint fails")
    options = parser.parse_args()

    started = time.time()
    try:
        database_path, database = timing_database()
        multiplier = multiplier_figures(database)
        report = load_report(options.report)
        design = read_sdf(options.sdf)
        analysis = Analysis(design, report, options.lpf)
        analysis.run()
        lines, summary = write_report(analysis, options, started, database_path, multiplier)
    except (AnalysisError, OSError, ValueError, KeyError) as error:
        message = f"sta: FAIL {error}"
        print(message)
        if options.out:
            with open(options.out, "w") as handle:
                handle.write(message + "\n")
        if options.json:
            with open(options.json, "w") as handle:
                json.dump({"errors": [str(error)]}, handle)
        return 1
    for error in summary["errors"]:
        lines.append(f"FAIL {error}")
    text = "\n".join(lines)
    print(text)
    if options.out:
        with open(options.out, "w") as handle:
            handle.write(text + "\n")
    if options.json:
        with open(options.json, "w") as handle:
            json.dump(summary, handle, indent=1)
    if summary["errors"]:
        return 1
    if options.require_met and summary["failing"]:
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
