#!/usr/bin/env python3
# ============================================================================
# io_budget.py : SRAM, RGMII and link I/O budgets from routed delays
# ============================================================================
"""Rebuild the I/O timing budgets of doc/spec/budgets.rst from a routed run.

nextpnr writes the routed fabric delays into its SDF, but only fixed
estimates for the I/O logic and nothing for the pad buffers or the clock
trees. The routes between the I/O cells and their registers are therefore
taken from the SDF, the I/O cell and buffer figures from the Trellis timing
database of speed grade 8, and everything else from the assumed figures
below. Several SDFs (one per seed) give the worst case over all of them.

usage: io_budget.py SDF [SDF ...] [--trellis DIR] [--capture-steps S]
                    [--address-delay-taps N] [--rgmii-taps N] [--minimum-eye N]

The taps of the RGMII receive DELAYFs and of the SRAM address and control
output delays are read from the tw_top.config that nextpnr writes beside
each SDF, unless --rgmii-taps and --address-delay-taps give them.

Exits 1 when an SDF cannot be read, an I/O cell is missing or has the wrong
clock or mode, or a database entry is missing, and 2 when a margin is
negative.
"""

import argparse
import json
import os
import re
import shutil
import sys

SPEED = "speed_8"
# Next to ecppack first, then the usual install folders (Debian names its
# package fpga-trellis).
ECPPACK = shutil.which("ecppack")
DATABASES = [os.environ.get("TRELLIS_DB", ""),
             os.path.join(os.path.dirname(os.path.dirname(ECPPACK)), "share", "trellis", "database")
             if ECPPACK else "",
             "/usr/local/share/trellis/database", "/usr/share/trellis/database",
             "/usr/share/fpga-trellis/database"]

# ============================================================================
# Clocks
# ============================================================================

SRAM_PERIOD = 20.0 / 3.0
ETH_PERIOD  = 8.0
LINK_PERIOD = 20.0 / 3.0
UNIT_INTERVAL = 5.0 / 3.0
CAPTURE_STEP = SRAM_PERIOD / 40.0
TRAINING = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                        "rtl", "link", "tw_link_train.sv")
CENTRED_TAPS = 39

# ============================================================================
# I/O cells of tw_top
# ============================================================================


def names(pattern, count):
    return [pattern.format(index) for index in range(count)]


def sram_groups(side):
    port = f"sram_{side}"
    return {
        "clock":   dict(cells=[f"{port}_clock$tr_io$IOL"], mode={"ODDRX1F"}, clock="sram_clock"),
        "address": dict(cells=names(port + "_address[{}]$tr_io$IOL", 21)
                        + [f"{port}_{pin}$tr_io$IOL" for pin in ("ce_n", "we_n", "adv_ld_n", "oe_n")],
                        mode={"ODDRX1F"}, clock="sram_clock"),
        "data":    dict(cells=names(f"u_chain_{side}.sram.g_dq[{{}}].dq_buffer$IOL", 36),
                        mode={"OREG", "TSREG", "IREG"}, clock="sram_capture_clock"),
    }


GROUPS = {
    "sram_a": sram_groups("a"),
    "sram_b": sram_groups("b"),
    "rgmii": {
        "receive":  dict(cells=names("rgmii_rxd[{}]$tr_io$IOL", 4) + ["rgmii_rx_ctl$tr_io$IOL"],
                         mode={"IDDRX1F"}, clock="rgmii_rxc"),
        "transmit": dict(cells=names("rgmii_txd[{}]$tr_io$IOL", 4) + ["rgmii_tx_ctl$tr_io$IOL"],
                         mode={"ODDRX1F"}, clock="eth_tx_clock"),
        "txc":      dict(cells=["rgmii_txc$tr_io$IOL"], mode={"ODDRX1F"}, clock="eth_txc_clock"),
    },
    "link_a": {"lanes": dict(cells=names("link_a_lane[{}]$tr_io$IOL", 4), mode={"IDDRX2F"},
                             clock="link_clock[0]")},
    "link_b": {"lanes": dict(cells=names("link_b_lane[{}]$tr_io$IOL", 4), mode={"IDDRX2F"},
                             clock="link_clock[1]")},
}

# ============================================================================
# Assumed figures (ns)
# ============================================================================

# Each entry is (value, where it comes from). None of them is taken from a
# chosen part, board or data sheet.
ASSUMED = {
    "sram_trace":        (0.50, "assumed, every SRAM trace about 75 mm"),
    "sram_trace_match":  (0.05, "assumed, SRAM traces matched within 7 mm"),
    "sram_tco":          (3.40, "assumed, 2M x 36 NoBL, 167 MHz grade"),
    "sram_tdoh":         (1.50, "assumed, same part"),
    "sram_ts":           (1.50, "assumed, same part"),
    "sram_th":           (0.50, "assumed, same part"),
    "sram_tclz":         (1.50, "assumed, same part"),
    "sram_tchz":         (3.40, "assumed, same part"),
    "pll_jitter":        (0.10, "assumed, PLL output jitter, peak"),
    "pll_phase":         (0.10, "assumed, phase error between outputs of one VCO"),
    "clock_skew":        (0.15, "assumed, global clock skew between I/O cells and nets"),
    "ddr_duty":          (0.20, "assumed, duty-cycle distortion of the DDR output"),
    "rgmii_trace_match": (0.05, "assumed, RGMII traces matched within 7 mm"),
    "rgmii_phy_rx":      (1.20, "assumed, RGMII v2.0 delayed-clock source, usual value"),
    "rgmii_phy_rx_skew": (0.50, "assumed, RGMII v2.0 source without delay, usual value"),
    "rgmii_phy_tx":      (1.00, "assumed, RGMII v2.0 receiver setup and hold, usual value"),
    "centred_mismatch":  (0.35, "assumed, RXC clock tree against 39 DELAYF taps"),
    "lvds_tx_jitter":    (0.15, "assumed, transmitter data jitter, peak to peak"),
    "lvds_clock_jitter": (0.10, "assumed, forwarded clock jitter, peak to peak"),
    "lvds_clock_duty":   (0.10, "assumed, forwarded clock and edge tree duty cycle"),
    "lvds_channel":      (0.05, "assumed, intersymbol interference and crosstalk"),
    "lvds_drift":        (0.10, "assumed, sampling point drift between trainings"),
    "delay_tap":         (0.025, "assumed, DELAYF and DELAYG tap step"),
}


def assumed(name):
    return ASSUMED[name][0]


# ============================================================================
# SDF reader
# ============================================================================


class BudgetError(Exception):
    pass


VALUE = r"\(\s*(?:(-?[\d.]+)(?::(-?[\d.]*):(-?[\d.]+))?)?\s*\)"
PATTERNS = {
    "interconnect": re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+" + VALUE + r"\s*" + VALUE + r"\s*\)$"),
    "iopath":       re.compile(r"\(IOPATH\s+(\S+)\s+(\S+)\s+" + VALUE + r"\s*" + VALUE + r"\s*\)$"),
    "check":        re.compile(r"\((?:SETUPHOLD|SETUP|HOLD|RECREM|RECOVERY|REMOVAL)\s+"
                               r"\((?:posedge|negedge)\s+(\S+)\)\s+\((?:posedge|negedge)\s+(\S+)\)\s+"
                               + VALUE + r"\s*(?:" + VALUE + r")?\s*\)$"),
    "width":        re.compile(r"\((?:WIDTH|PERIOD)\s+.*\)$"),
    "celltype":     re.compile(r'\(CELLTYPE\s+"([^"]*)"\)$'),
    "instance":     re.compile(r"\(INSTANCE\s*(.*)\)$"),
    "timescale":    re.compile(r"\(TIMESCALE\s+(1|10|100)\s*(fs|ps|ns|us)\)$"),
    "header":       re.compile(r'\((?:SDFVERSION|DESIGN|DATE|VENDOR|PROGRAM|VERSION|PROCESS|'
                               r'VOLTAGE|TEMPERATURE)\s+.*\)$|\(DIVIDER\s+[/.]\)$'),
    "open":         re.compile(r"\((?:DELAYFILE|CELL|DELAY|ABSOLUTE|INCREMENT|TIMINGCHECK)$"),
    "close":        re.compile(r"\)+$"),
}
SCALES = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(reference):
    """Instance and pin of an SDF port reference, split at the last unescaped '/'."""
    position = -1
    index = 0
    while index < len(reference):
        if reference[index] == "\\":
            index += 2
            continue
        if reference[index] == "/":
            position = index
        index += 1
    if position < 0:
        raise BudgetError(f"port reference without an instance: {reference}")
    return unescape(reference[:position]), reference[position + 1:]


def triple(groups, scale):
    low, typical, high = groups
    if low is None:
        return None
    high = high if high is not None else low
    return (float(low) * scale, float(high) * scale)


def read_sdf(path):
    """Routes into and out of every I/O cell, the clock of every cell, fabric flop timing."""
    try:
        handle = open(path, errors="strict")
    except OSError as error:
        raise BudgetError(f"cannot open {path}: {error}")

    sdf = dict(path=path, clock={}, edge={}, into={}, out_of={}, hops={}, flops={},
               iologic=set(), iotype={})
    depth = 0
    scale = None
    started = False
    cell_type = instance = None
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            match = None
            for kind, pattern in PATTERNS.items():
                match = pattern.match(line)
                if match:
                    break
            if not match:
                raise BudgetError(f"{path}:{number}: unparsed line: {line[:120]}")
            if kind == "open":
                if line == "(DELAYFILE":
                    started = True
                elif not started:
                    raise BudgetError(f"{path}:{number}: no DELAYFILE header")
                depth += 1
                if line == "(CELL":
                    cell_type = instance = None
                continue
            if kind == "close":
                depth -= len(line)
                if depth < 0:
                    raise BudgetError(f"{path}:{number}: unbalanced parenthesis")
                continue
            if not started:
                raise BudgetError(f"{path}:{number}: no DELAYFILE header")
            if kind == "timescale":
                scale = int(match.group(1)) * SCALES[match.group(2)]
            elif kind == "celltype":
                cell_type = match.group(1)
            elif kind == "instance":
                instance = unescape(match.group(1).strip())
                if cell_type in ("IOLOGIC", "SIOLOGIC"):
                    sdf["iologic"].add(instance)
            elif kind in ("interconnect", "iopath", "check"):
                if scale is None:
                    raise BudgetError(f"{path}:{number}: delay before TIMESCALE")
                record(sdf, kind, match, scale, cell_type, instance)
    if not started:
        raise BudgetError(f"{path}: not an SDF file (no DELAYFILE)")
    if depth != 0:
        raise BudgetError(f"{path}: file ends inside {depth} open parentheses (truncated?)")
    return sdf


def record(sdf, kind, match, scale, cell_type, instance):
    if kind == "interconnect":
        source, source_pin = split_pin(match.group(1))
        target, target_pin = split_pin(match.group(2))
        delay = triple(match.groups()[2:5], scale)
        if target_pin == "CLK" and source.startswith("$gbuf$") and source_pin == "CLKO":
            sdf["clock"][target] = source[len("$gbuf$"):].replace("$TRELLIS_IO_IN", "")
        elif target_pin == "ECLK":
            sdf["edge"][target] = source
        elif target.endswith("$IOL") and source == target[:-len("$IOL")]:
            sdf["hops"].setdefault(target, {})[target_pin] = delay
        elif source.endswith("$IOL") and target == source[:-len("$IOL")]:
            sdf["hops"].setdefault(source, {})[source_pin] = delay
        elif source.endswith("$IOL") and target == source:
            sdf["hops"].setdefault(source, {})[target_pin] = delay
        elif target.endswith("$IOL"):
            sdf["into"].setdefault(target, {}).setdefault(target_pin, []).append((source, delay))
        elif source.endswith("$IOL"):
            sdf["out_of"].setdefault(source, {}).setdefault(source_pin, []).append((target, delay))
    elif cell_type == "TRELLIS_FF":
        flop = sdf["flops"].setdefault(instance, {})
        if kind == "iopath" and match.group(1) == "CLK":
            flop["clock_to_q"] = triple(match.groups()[2:5], scale)
        elif kind == "check" and match.group(2) == "CLK" and match.group(1) in ("M", "DI"):
            setup = triple(match.groups()[2:5], scale)
            hold = triple(match.groups()[5:8], scale) if match.group(6) is not None else (0.0, 0.0)
            # The database gives the slice flop a setup of 0 and a hold of about
            # 0.2 ns, which look exchanged, so the larger one is charged as setup.
            flop["setup"] = max(setup[1], hold[1], flop.get("setup", 0.0))


# ============================================================================
# Trellis cell timing
# ============================================================================


def find_database(option):
    for folder in ([option] if option else DATABASES):
        if folder and os.path.isfile(os.path.join(folder, "ECP5", "timing", SPEED, "cells.json")):
            return folder
    raise BudgetError("Trellis database not found (give --trellis or TRELLIS_DB)")


class Cells:
    def __init__(self, folder):
        self.path = os.path.join(folder, "ECP5", "timing", SPEED, "cells.json")
        try:
            with open(self.path) as handle:
                self.cells = json.load(handle)
        except (OSError, ValueError) as error:
            raise BudgetError(f"cannot read {self.path}: {error}")

    def entries(self, cell):
        if cell not in self.cells:
            raise BudgetError(f"{self.path} has no entry {cell}")
        return self.cells[cell]

    def path_delay(self, cell, source, target):
        for entry in self.entries(cell):
            if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == target:
                values = entry["rising"] + entry["falling"]
                return (min(values) / 1000.0, max(values) / 1000.0)
        raise BudgetError(f"{self.path}: {cell} has no path {source} to {target}")

    def check(self, cell, pin, clock="CLK"):
        for entry in self.entries(cell):
            if entry["type"] == "SetupHold" and entry["pin"] == pin and entry["clock"][1] == clock:
                return (max(entry["setup"]) / 1000.0, max(entry["hold"]) / 1000.0)
        raise BudgetError(f"{self.path}: {cell} has no setup and hold on {pin}")

    def width(self, cell, clock):
        for entry in self.entries(cell):
            if entry["type"] == "Width" and entry["clock"][1] == clock:
                return max(entry["width"]) / 1000.0
        raise BudgetError(f"{self.path}: {cell} has no pulse width on {clock}")


# ============================================================================
# Extraction
# ============================================================================


def mode_of(sdf, cell):
    pins = set(sdf["into"].get(cell, {})) | set(sdf["out_of"].get(cell, {}))
    modes = set()
    if "TXDATA1" in pins:
        modes.add("ODDRX1F")
    elif "TXDATA0" in pins:
        modes.add("OREG")
    if "TSDATA0" in pins:
        modes.add("TSREG")
    if "INFF" in pins:
        modes.add("IREG")
    if {"RXDATA2", "RXDATA3"} & pins or cell in sdf["edge"]:
        modes.add("IDDRX2F")
    elif {"RXDATA0", "RXDATA1"} & pins:
        modes.add("IDDRX1F")
    return modes


def extract(sdf, interface, group, spec):
    """Routes of one group of I/O cells, checked against its clock and mode."""
    missing = [cell for cell in spec["cells"] if cell not in sdf["iologic"]]
    if missing:
        raise BudgetError(f"{sdf['path']}: {interface} {group}: {len(missing)} of "
                          f"{len(spec['cells'])} I/O cells missing, first {missing[0]}")
    figures = dict(into=[], out_of=[], hops={})
    for cell in spec["cells"]:
        clock = sdf["clock"].get(cell)
        if clock != spec["clock"]:
            raise BudgetError(f"{sdf['path']}: {cell} is clocked by {clock}, not {spec['clock']}")
        modes = mode_of(sdf, cell)
        if modes != spec["mode"]:
            raise BudgetError(f"{sdf['path']}: {cell} is {'+'.join(sorted(modes)) or 'unregistered'}, "
                              f"not {'+'.join(sorted(spec['mode']))}")
        for pin, sources in sdf["into"].get(cell, {}).items():
            if pin not in ("TXDATA0", "TXDATA1", "TSDATA0"):
                continue
            for source, delay in sources:
                if source.startswith("$PACKER_"):
                    continue
                # A pin register fed through a LUT is a path of its own clock,
                # which nextpnr times. Only the DQ and RGMII transfers need a flop.
                flop = sdf["flops"].get(source)
                if flop is not None and "clock_to_q" not in flop:
                    raise BudgetError(f"{sdf['path']}: flop {source} has no clock to output")
                figures["into"].append(dict(cell=cell, pin=pin, source=source, route=delay,
                                            clock=sdf["clock"].get(source), flop=flop))
        for pin, targets in sdf["out_of"].get(cell, {}).items():
            if pin not in ("INFF", "RXDATA0", "RXDATA1", "RXDATA2", "RXDATA3"):
                continue
            for target, delay in targets:
                flop = sdf["flops"].get(target, {})
                figures["out_of"].append(dict(cell=cell, pin=pin, target=target, route=delay,
                                              clock=sdf["clock"].get(target),
                                              setup=flop.get("setup")))
        for pin in ("IOLDO", "IOLTO", "PADDI", "DI"):
            if pin in sdf["hops"].get(cell, {}):
                delay = sdf["hops"][cell][pin]
                low, high = figures["hops"].get(pin, (delay[0], delay[1]))
                figures["hops"][pin] = (min(low, delay[0]), max(high, delay[1]))
    return figures


# ============================================================================
# Budgets
# ============================================================================


class Table:
    def __init__(self, title, columns):
        self.title = title
        self.columns = columns
        self.rows = []
        self.margins = []

    def add(self, item, values, source):
        self.rows.append((item, values, source))

    def margin(self, item, values):
        self.rows.append((item, values, "margin"))
        self.margins.extend(value for value in values if value is not None)

    def show(self):
        print(f"\n{self.title}")
        head = "".join(f"{name:>10}" for name in self.columns)
        print(f"  {'item':58}{head}  source")
        for item, values, source in self.rows:
            cells = "".join(f"{'':>10}" if value is None else f"{value:10.3f}" for value in values)
            flag = "  NEGATIVE" if source == "margin" and any(v is not None and v < 0 for v in values) else ""
            print(f"  {item:58}{cells}  {source}{flag}")


def sram_budget(figures, cells, capture, address_taps):
    period = SRAM_PERIOD
    oddr = cells.path_delay("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")
    oreg = cells.path_delay("IOLOGIC:MODE=OREG", "CLK", "IOLDO")
    tsreg = cells.path_delay("IOLOGIC:MODE=TSREG", "CLK", "IOLTO")
    ireg_in = cells.path_delay("IOLOGIC:MODE=IREG", "CLK", "INFF")
    ireg_setup, ireg_hold = cells.check("IOLOGIC:MODE=IREG", "DI")
    oreg_setup, _ = cells.check("IOLOGIC:MODE=OREG", "TXDATA0")
    tsreg_setup, _ = cells.check("IOLOGIC:MODE=TSREG", "TSDATA0")
    pad_out = cells.path_delay("PIO:IOTYPE=LVCMOS25", "PADDO", "PAD")
    pad_enable = cells.path_delay("PIO:IOTYPE=LVCMOS25", "PADDT", "PAD")
    pad_in = cells.path_delay("PIO:IOTYPE=LVCMOS25", "PAD", "PADDI")

    hops = {}
    for side in figures:
        for group in side.values():
            for pin, (low, high) in group["hops"].items():
                old = hops.get(pin, (low, high))
                hops[pin] = (min(old[0], low), max(old[1], high))
    trace = (assumed("sram_trace") - assumed("sram_trace_match"), assumed("sram_trace") + assumed("sram_trace_match"))
    clock_out = (oddr[0] + hops["IOLDO"][0] + pad_out[0], oddr[1] + hops["IOLDO"][1] + pad_out[1])
    address_delay = address_taps * assumed("delay_tap")
    address_out = (oddr[0] + hops["IOLDO"][0] + pad_out[0] + address_delay,
                   oddr[1] + hops["IOLDO"][1] + pad_out[1] + address_delay)
    data_out = (min(oreg[0] + hops["IOLDO"][0] + pad_out[0], tsreg[0] + hops["IOLTO"][0] + pad_enable[0]),
                max(oreg[1] + hops["IOLDO"][1] + pad_out[1], tsreg[1] + hops["IOLTO"][1] + pad_enable[1]))
    enable_out = (tsreg[0] + hops["IOLTO"][0] + pad_enable[0], tsreg[1] + hops["IOLTO"][1] + pad_enable[1])
    data_in = (pad_in[0] + hops["PADDI"][0], pad_in[1] + hops["PADDI"][1])
    same_net = assumed("clock_skew")
    two_nets = assumed("clock_skew") + assumed("pll_phase") + assumed("pll_jitter")
    tables = []

    # ---------------------------------------------------------------- FPGA outputs
    table = Table("SRAM FPGA outputs from the sram clock at the I/O cells", ["min", "max"])
    table.add("forwarded clock, ODDRX1F", oddr, "Trellis IOLOGIC ODDRX1F")
    table.add("address and control, ODDRX1F", oddr, "Trellis IOLOGIC ODDRX1F")
    table.add("write data, OREG on the capture clock", oreg, "Trellis IOLOGIC OREG")
    table.add("output enable, TSREG on the capture clock", tsreg, "Trellis IOLOGIC TSREG")
    table.add("I/O cell to pad buffer", hops["IOLDO"], "SDF")
    table.add(f"address and control output delay, {address_taps} taps", (address_delay, address_delay),
              "configuration, " + ASSUMED["delay_tap"][1])
    table.add("LVCMOS25 output buffer", pad_out, "Trellis PIO LVCMOS25")
    table.add("LVCMOS25 output enable", pad_enable, "Trellis PIO LVCMOS25")
    table.add("LVCMOS25 input buffer", pad_in, "Trellis PIO LVCMOS25")
    table.add("pad buffer to I/O cell", hops["PADDI"], "SDF")
    table.add("forwarded clock at its pin", clock_out, "sum")
    table.add("address and control at their pins", address_out, "sum")
    table.add("write data valid at its pins", data_out, "sum")
    tables.append(table)

    # ---------------------------------------------------------------- address and control
    table = Table("SRAM address and control at the SRAM", ["setup", "hold"])
    table.add("clock period", (period, None), "150 MHz")
    table.add("clock path to the SRAM, less address path",
              (clock_out[0] + trace[0] - address_out[1] - trace[1],
               address_out[0] + trace[0] - clock_out[1] - trace[1]), "above, traces assumed")
    table.add("SRAM tS, tH", (-assumed("sram_ts"), -assumed("sram_th")), ASSUMED["sram_ts"][1])
    table.add("clock skew between I/O cells", (-same_net, -same_net), ASSUMED["clock_skew"][1])
    table.add("PLL jitter", (-assumed("pll_jitter"), None), ASSUMED["pll_jitter"][1])
    table.margin("margin", (sum(row[1][0] for row in table.rows if row[1][0] is not None),
                            sum(row[1][1] for row in table.rows if row[1][1] is not None)))
    tables.append(table)

    # ---------------------------------------------------------------- read capture
    table = Table(f"SRAM read capture at the FPGA, capture delay {capture:.3f} ns", ["setup", "hold"])
    table.add("clock period plus capture delay, less capture delay", (period + capture, -capture), "PLL 1")
    table.add("forwarded clock to its pin", (-clock_out[1], clock_out[0]), "above")
    table.add("clock trace", (-trace[1], trace[0]), ASSUMED["sram_trace"][1])
    table.add("SRAM tCO, tDOH", (-assumed("sram_tco"), assumed("sram_tdoh")), ASSUMED["sram_tco"][1])
    table.add("data trace", (-trace[1], trace[0]), ASSUMED["sram_trace"][1])
    table.add("input buffer to the I/O cell", (-data_in[1], data_in[0]), "Trellis PIO, SDF")
    table.add("IREG setup, hold", (-ireg_setup, -ireg_hold), "Trellis IOLOGIC IREG")
    table.add("sram and capture clocks", (-two_nets, -two_nets), "assumed, skew, PLL phase and jitter")
    table.margin("margin", (sum(row[1][0] for row in table.rows), sum(row[1][1] for row in table.rows)))
    tables.append(table)

    # ---------------------------------------------------------------- write data
    table = Table(f"SRAM write data at the SRAM, capture delay {capture:.3f} ns", ["setup", "hold"])
    table.add("clock period less capture delay, capture delay",
              (period - capture, capture), "PLL 1")
    table.add("forwarded clock to the SRAM", (clock_out[0] + trace[0], -clock_out[1] - trace[1]),
              "above, trace assumed")
    table.add("write data and enable to the SRAM", (-data_out[1] - trace[1], data_out[0] + trace[0]),
              "above, trace assumed")
    table.add("SRAM tS, tH", (-assumed("sram_ts"), -assumed("sram_th")), ASSUMED["sram_ts"][1])
    table.add("sram and capture clocks", (-two_nets, -two_nets), "assumed, skew, PLL phase and jitter")
    table.margin("margin", (sum(row[1][0] for row in table.rows), sum(row[1][1] for row in table.rows)))
    tables.append(table)

    # ---------------------------------------------------------------- bus turnaround
    table = Table("SRAM bus turnaround at the SRAM pins", ["margin"])
    drive_off = 3 * period + capture + enable_out[1] + trace[1]
    drive_on = 3 * period + capture + enable_out[0] + trace[0]
    sram_edge_early = clock_out[0] + trace[0]
    sram_edge_late = clock_out[1] + trace[1]
    adjacent = 3 * period + sram_edge_early + assumed("sram_tclz") - drive_off - two_nets
    spaced = 4 * period + sram_edge_early + assumed("sram_tclz") - drive_off - two_nets
    read_write = drive_on - (3 * period + sram_edge_late + assumed("sram_tchz")) - two_nets
    table.add("write, then read in the next cycle", (adjacent,), "overlap when negative")
    table.margin("write, deselect cycle, read", (spaced,))
    table.margin("read, then write in the next cycle", (read_write,))
    tables.append(table)

    # ---------------------------------------------------------------- transfers inside the FPGA
    table = Table("SRAM transfers between the sram and capture clocks", ["worst", "bound"])
    for side in figures:
        for entry in side["data"]["into"]:
            if entry["flop"] is None:
                raise BudgetError(f"{entry['cell']}/{entry['pin']} is driven by {entry['source']}, not a flop")
    launch = [entry["flop"]["clock_to_q"][1] + entry["route"][1]
              + (oreg_setup if entry["pin"] == "TXDATA0" else tsreg_setup)
              for side in figures for entry in side["data"]["into"]]
    if not launch:
        raise BudgetError("no route from an sram flop into a DQ cell")
    sources = {entry["clock"] for side in figures for entry in side["data"]["into"]}
    if sources != {"sram_clock"}:
        raise BudgetError(f"DQ cells are fed from {sorted(sources)}, not sram_clock")
    back = []
    for side in figures:
        for entry in side["data"]["out_of"]:
            if entry["setup"] is None:
                raise BudgetError(f"{entry['cell']} feeds {entry['target']}, not a flop")
            back.append(ireg_in[1] + entry["route"][1] + entry["setup"])
    if not back:
        raise BudgetError("no route from a DQ cell into an sram flop")
    table.add("sram flop to DQ cell: flop, route, OREG or TSREG setup", (max(launch), capture - two_nets),
              "SDF, Trellis")
    table.margin("margin", (None, capture - two_nets - max(launch)))
    table.add("DQ cell to sram flop: IREG, route, flop setup", (max(back), period - capture - two_nets),
              "SDF, Trellis")
    table.margin("margin", (None, period - capture - two_nets - max(back)))
    tables.append(table)

    # ---------------------------------------------------------------- capture window
    read_low = capture - tables[2].margins[0]
    read_high = capture + tables[2].margins[1]
    write_low = capture - tables[3].margins[1]
    write_high = capture + tables[3].margins[0]
    turn_low = capture - read_write
    inside_low = max(launch) + two_nets
    inside_high = period - max(back) - two_nets
    low = max(read_low, write_low, turn_low, inside_low)
    high = min(read_high, write_high, inside_high)
    table = Table("SRAM capture delay window", ["from", "to"])
    table.add("read capture", (read_low, read_high), "")
    table.add("write data", (write_low, write_high), "")
    table.add("read, then write", (turn_low, None), "")
    table.add("transfers inside the FPGA", (inside_low, inside_high), "")
    table.add("all", (low, high), f"centre {(low + high) / 2:.3f} ns, step {CAPTURE_STEP:.3f} ns")
    tables.append(table)
    return tables


def delay_taps(path, rgmii_option, address_option):
    """Taps of the RGMII receive DELAYFs and of the SRAM address and control delays.

    Each comes from its option or from the configuration beside the SDF. An
    I/O cell with DELAY.OUTDEL enabled delays its output, every other one its
    input. The nonzero input delays must be the five RGMII inputs with one
    value, or none at all, and the output delays the address and control
    pins of both SRAMs with one value.
    """
    if rgmii_option is not None and address_option is not None:
        return rgmii_option, address_option
    config = os.path.join(os.path.dirname(os.path.abspath(path)), "tw_top.config")
    try:
        with open(config) as handle:
            text = handle.read()
    except OSError:
        raise BudgetError(f"no {config} beside {path} (give --rgmii-taps and --address-delay-taps)")
    inputs, outputs = [], []
    for tile in re.split(r"^\.tile ", text, flags=re.M)[1:]:
        for cell, word in re.findall(r"^word: (S?IOLOGIC[A-D])\.DELAY\.DEL_VALUE ([01]{7})$", tile, re.M):
            enabled = re.search(rf"^enum: {cell}\.DELAY\.OUTDEL ENABLED$", tile, re.M)
            (outputs if enabled else inputs).append(int(word, 2))
    if not inputs and not outputs:
        raise BudgetError(f"{config} has no DEL_VALUE word")

    rgmii = rgmii_option
    if rgmii is None:
        values = [value for value in inputs if value]
        if not values:
            rgmii = 0
        elif len(values) == 5 and len(set(values)) == 1:
            rgmii = values[0]
        else:
            raise BudgetError(f"{config}: cannot tell the RGMII receive taps from {sorted(values)}")

    address = address_option
    if address is None:
        expected = 2 * len(GROUPS["sram_a"]["address"]["cells"])
        if not outputs:
            address = 0
        elif len(outputs) == expected and len(set(outputs)) == 1:
            address = outputs[0]
        else:
            raise BudgetError(f"{config}: {len(outputs)} output delays of {sorted(set(outputs))} taps, "
                              f"not {expected} of one value")
    return rgmii, address


def rgmii_budget(figures, cells, taps):
    oddr = cells.path_delay("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")
    pad_out = cells.path_delay("PIO:IOTYPE=LVCMOS25", "PADDO", "PAD")
    pad_in = cells.path_delay("PIO:IOTYPE=LVCMOS25", "PAD", "PADDI")
    iddr_setup, iddr_hold = cells.check("IOLOGIC:MODE=IDDRX1F", "DI")
    iddr_out = cells.path_delay("IOLOGIC:MODE=IDDRX1F", "CLK", "RXDATA0")
    oddr_setup, _ = cells.check("IOLOGIC:MODE=OREG", "TXDATA0")
    tables = []

    hops = figures["transmit"]["hops"]["IOLDO"]
    clock_hops = figures["txc"]["hops"]["IOLDO"]
    data_path = (oddr[0] + hops[0] + pad_out[0], oddr[1] + hops[1] + pad_out[1])
    clock_path = (oddr[0] + clock_hops[0] + pad_out[0], oddr[1] + clock_hops[1] + pad_out[1])
    table = Table("RGMII transmit at the PHY, each half cycle", ["setup", "hold"])
    table.add("TXC edge offset from the data change", (2.0, 2.0), "90 degrees of 8 ns in PLL 1")
    table.add("TXC path less data path (ODDRX1F, buffer)",
              (clock_path[0] - data_path[1], data_path[0] - clock_path[1]), "Trellis, SDF")
    table.add("PLL phase error between CLKOS2 and CLKOS3", (-assumed("pll_phase"),) * 2, ASSUMED["pll_phase"][1])
    table.add("PLL output jitter", (-assumed("pll_jitter"),) * 2, ASSUMED["pll_jitter"][1])
    table.add("skew between the eth_tx and TXC clock nets", (-assumed("clock_skew"),) * 2, ASSUMED["clock_skew"][1])
    table.add("duty-cycle distortion of the DDR output", (-assumed("ddr_duty"),) * 2, ASSUMED["ddr_duty"][1])
    table.add("board trace mismatch", (-assumed("rgmii_trace_match"),) * 2, ASSUMED["rgmii_trace_match"][1])
    table.add("PHY setup and hold", (-assumed("rgmii_phy_tx"),) * 2, ASSUMED["rgmii_phy_tx"][1])
    table.margin("margin", (sum(row[1][0] for row in table.rows), sum(row[1][1] for row in table.rows)))
    tables.append(table)

    spread = pad_in[1] - pad_in[0]
    offset = (CENTRED_TAPS - taps) * assumed("delay_tap")
    for title, available in (("PHY receive delay on", assumed("rgmii_phy_rx")),
                             ("PHY receive delay off", -assumed("rgmii_phy_rx_skew"))):
        table = Table(f"RGMII receive at the FPGA, {title}", ["setup", "hold"])
        source = ASSUMED["rgmii_phy_rx" if available > 0 else "rgmii_phy_rx_skew"][1]
        table.add("data valid around RXC at the PHY", (available, available), source)
        table.add("board trace mismatch", (-assumed("rgmii_trace_match"),) * 2, ASSUMED["rgmii_trace_match"][1])
        table.add("input buffers, RXC against data", (-spread, -spread), "Trellis PIO LVCMOS25")
        table.add(f"RXC tree insertion less DELAYF delay of {taps} taps", (offset, -offset),
                  f"tree taken as {CENTRED_TAPS} taps")
        table.add("mismatch of the two", (-assumed("centred_mismatch"),) * 2, ASSUMED["centred_mismatch"][1])
        table.add("IDDRX1F setup, hold", (-iddr_setup, -iddr_hold), "Trellis IOLOGIC IDDRX1F")
        total = (sum(row[1][0] for row in table.rows), sum(row[1][1] for row in table.rows))
        if available > 0:
            table.margin("margin", total)
        else:
            table.add("margin, not a supported mode", total, "PHY delay required")
        tables.append(table)

    table = Table("RGMII transfers inside the FPGA", ["worst", "bound"])
    for entry in figures["transmit"]["into"]:
        if entry["flop"] is None:
            raise BudgetError(f"{entry['cell']}/{entry['pin']} is driven by {entry['source']}, not a flop")
    launch = [entry["flop"]["clock_to_q"][1] + entry["route"][1] + oddr_setup
              for entry in figures["transmit"]["into"]]
    # Paths through logic stay in their own clock and are timed by nextpnr.
    receive = [entry for entry in figures["receive"]["out_of"] if entry["setup"] is not None]
    back = [iddr_out[1] + entry["route"][1] + entry["setup"] for entry in receive]
    if not launch or not back:
        raise BudgetError("RGMII cells have no route to or from a flop")
    for entry in figures["transmit"]["into"]:
        if entry["clock"] != "eth_tx_clock":
            raise BudgetError(f"{entry['cell']} is fed from {entry['clock']}")
    for entry in receive:
        if entry["clock"] != "rgmii_rxc":
            raise BudgetError(f"{entry['cell']} feeds {entry['target']} on {entry['clock']}")
    table.add("eth_tx flop to ODDRX1F", (max(launch), ETH_PERIOD), "SDF, Trellis")
    table.margin("margin", (None, ETH_PERIOD - max(launch)))
    table.add("IDDRX1F to eth_rx flop", (max(back), ETH_PERIOD), "SDF, Trellis")
    table.margin("margin", (None, ETH_PERIOD - max(back)))
    tables.append(table)
    return tables


def minimum_eye(option):
    """MINIMUM_EYE of tw_link_train, from the option or the RTL."""
    if option is not None:
        return option
    try:
        with open(TRAINING) as handle:
            match = re.search(r"parameter\s+int\s+MINIMUM_EYE\s*=\s*(\d+)", handle.read())
    except OSError as error:
        raise BudgetError(f"cannot read {TRAINING}: {error}")
    if not match:
        raise BudgetError(f"{TRAINING} has no MINIMUM_EYE")
    return int(match.group(1))


def link_budget(figures, cells, shortest_run):
    setup, hold = cells.check("IOLOGIC:MODE=IDDRX2F", "DI", "ECLK")
    edge_width = cells.width("IOLOGIC:MODE=IDDRX2F", "ECLK")
    pad_width = cells.width("PIO:IOTYPE=LVDS", "PAD")
    gearing_out = cells.path_delay("IOLOGIC:MODE=IDDRX2F", "CLK", "RXDATA0")
    tables = []

    table = Table("Link eye at each IDDRX2F, 600 Mb/s", ["width"])
    table.add("unit interval", (UNIT_INTERVAL,), "600 Mb/s")
    table.add("IDDRX2F setup and hold on ECLK", (-(setup + hold),), "Trellis IOLOGIC IDDRX2F")
    table.add("transmitter data jitter", (-assumed("lvds_tx_jitter"),), ASSUMED["lvds_tx_jitter"][1])
    table.add("forwarded clock jitter", (-assumed("lvds_clock_jitter"),), ASSUMED["lvds_clock_jitter"][1])
    table.add("forwarded clock duty cycle, both edges sample", (-assumed("lvds_clock_duty"),),
              ASSUMED["lvds_clock_duty"][1])
    table.add("channel", (-assumed("lvds_channel"),), ASSUMED["lvds_channel"][1])
    table.add("centring error, one tap", (-assumed("delay_tap"),), ASSUMED["delay_tap"][1])
    table.add("drift after training", (-assumed("lvds_drift"),), ASSUMED["lvds_drift"][1])
    eye = sum(row[1][0] for row in table.rows)
    table.margin("margin, split evenly around the sampling point", (eye,))
    tables.append(table)

    table = Table("Link training and clocking", ["value", "bound"])
    span = 127 * assumed("delay_tap")
    ideal = UNIT_INTERVAL - setup - hold
    table.add("tap range against one bit time plus an ideal eye", (span, UNIT_INTERVAL + ideal),
              "127 taps, tap assumed")
    table.margin("margin", (None, span - UNIT_INTERVAL - ideal))
    table.add("smallest tap for which the range holds a whole eye", ((UNIT_INTERVAL + ideal) / 127, None), "")
    seen = eye + assumed("delay_tap") + assumed("lvds_drift")
    needed = 2 * (assumed("delay_tap") + assumed("lvds_drift"))
    table.add("passing run at training, in taps", (seen / assumed("delay_tap"), None), "eye before drift")
    needed_taps = round(needed / assumed("delay_tap"), 6)
    table.add("run that covers drift and centring, against MINIMUM_EYE", (needed_taps, shortest_run),
              "tw_link_train")
    table.margin("margin, in taps", (None, shortest_run - needed_taps))
    table.add("edge clock half period against the ECLK pulse width",
              (UNIT_INTERVAL - assumed("lvds_clock_duty") / 2, edge_width), "Trellis IOLOGIC IDDRX2F")
    table.margin("margin", (None, UNIT_INTERVAL - assumed("lvds_clock_duty") / 2 - edge_width))
    table.add("shortest data pulse against the LVDS buffer pulse width",
              (UNIT_INTERVAL - assumed("lvds_tx_jitter") - assumed("lvds_channel"), pad_width),
              "Trellis PIO LVDS")
    table.margin("margin", (None, UNIT_INTERVAL - assumed("lvds_tx_jitter") - assumed("lvds_channel")
                            - pad_width))
    routes = []
    for side, expected in (("link_a", "link_clock[0]"), ("link_b", "link_clock[1]")):
        for entry in figures[side]["lanes"]["out_of"]:
            if entry["setup"] is None:
                continue
            if entry["clock"] != expected:
                raise BudgetError(f"{entry['cell']} feeds {entry['target']} on {entry['clock']}")
            routes.append(gearing_out[1] + entry["route"][1] + entry["setup"])
    if not routes:
        raise BudgetError("IDDRX2F cells have no route to a flop")
    table.add("IDDRX2F to link flop", (max(routes), LINK_PERIOD), "SDF, Trellis")
    table.margin("margin", (None, LINK_PERIOD - max(routes)))
    tables.append(table)
    return tables


# ============================================================================
# Main
# ============================================================================


def merge(runs):
    """Worst case over several runs: every route of every run is kept."""
    merged = {}
    for figures in runs:
        for interface, groups in figures.items():
            for group, data in groups.items():
                target = merged.setdefault(interface, {}).setdefault(group, dict(into=[], out_of=[], hops={}))
                target["into"] += data["into"]
                target["out_of"] += data["out_of"]
                for pin, (low, high) in data["hops"].items():
                    old = target["hops"].get(pin, (low, high))
                    target["hops"][pin] = (min(old[0], low), max(old[1], high))
    return merged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf", nargs="+")
    parser.add_argument("--trellis")
    parser.add_argument("--capture-steps", type=int, default=25)
    parser.add_argument("--address-delay-taps", type=int)
    parser.add_argument("--rgmii-taps", type=int)
    parser.add_argument("--minimum-eye", type=int)
    options = parser.parse_args()

    try:
        cells = Cells(find_database(options.trellis))
        runs = []
        taps = set()
        address_taps = set()
        for path in options.sdf:
            sdf = read_sdf(path)
            rgmii, address = delay_taps(path, options.rgmii_taps, options.address_delay_taps)
            taps.add(rgmii)
            address_taps.add(address)
            figures = {interface: {group: extract(sdf, interface, group, spec)
                                   for group, spec in groups.items()}
                       for interface, groups in GROUPS.items()}
            runs.append(figures)
            count = sum(len(spec["cells"]) for groups in GROUPS.values() for spec in groups.values())
            print(f"io_budget: {path}: {count} I/O cells")
            for interface, groups in figures.items():
                for group, data in groups.items():
                    for direction in ("into", "out_of"):
                        if data[direction]:
                            routes = [entry["route"][1] for entry in data[direction]]
                            print(f"  {interface:8} {group:9} {direction.replace('_', ' '):7} "
                                  f"{len(routes):4} routes {min(routes):6.3f} to {max(routes):6.3f} ns")
        figures = merge(runs)
        capture = options.capture_steps * CAPTURE_STEP
        if len(address_taps) > 1:
            raise BudgetError(f"the runs differ in their address output delays: {sorted(address_taps)} taps")
        tables = (sram_budget([figures["sram_a"], figures["sram_b"]], cells, capture, address_taps.pop())
                  + rgmii_budget(figures["rgmii"], cells, max(taps, key=lambda value: abs(CENTRED_TAPS - value)))
                  + link_budget({side: figures[side] for side in ("link_a", "link_b")}, cells,
                                minimum_eye(options.minimum_eye)))
    except BudgetError as error:
        print(f"io_budget: ERROR {error}")
        return 1

    for table in tables:
        table.show()
    print()
    for name, (value, source) in ASSUMED.items():
        print(f"assumed {name:20} {value:6.3f} ns  {source}")
    negative = [table.title for table in tables if any(value < 0 for value in table.margins)]
    for title in negative:
        print(f"io_budget: NEGATIVE margin in {title}")
    print(f"io_budget: {len(tables)} tables, {len(negative)} with a negative margin")
    return 2 if negative else 0


if __name__ == "__main__":
    sys.exit(main())
