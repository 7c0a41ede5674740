#!/usr/bin/env python3
# ============================================================================
# check_clocks.py : timed clock targets against the required clocks
# ============================================================================
"""Hold the clock frequencies against the required clocks, either as derived
from the LPF and the PLL and divider settings of the RTL before a run, or as
timed by nextpnr in routed reports (--report). Every fault is printed, and
the exit code is 1 if there was any, including an input that cannot be read.
"""

import argparse
import json
import os
import re
import sys
from fractions import Fraction

# ============================================================================
# Clock table
# ============================================================================

# Frequency in MHz by the net that nextpnr times. A required clock must be
# timed at exactly this frequency. The others drive only I/O registers or the
# lock qualifier, and nextpnr may leave them untimed.
CLOCKS = {
    # net                   MHz  required
    "dp_clock":            (90,  True),
    "sram_clock":          (150, True),
    "link_clock[0]":       (150, True),
    "link_clock[1]":       (150, True),
    "eth_tx_clock":        (125, True),
    "rgmii_rxc":           (125, True),
    "reference_clock":     (25,  False),
    "sram_capture_clock":  (150, False),
    "eth_txc_clock":       (125, False),
}

# Each link clock is the forwarded clock of its link through the CLKDIVF of
# tw_link_clock.
LINK_CLOCKS = {
    "link_clock[0]": "link_a_forwarded_clock",
    "link_clock[1]": "link_b_forwarded_clock",
}

# nextpnr holds a clock period in whole picoseconds, so 150 MHz is timed at
# 6,666 ps (150.015 MHz).
PERIOD_TOLERANCE_PS = 1.0

# PLL limits of the specification
VCO_MHZ        = (400, 800)
MIN_REFERENCE  = Fraction(3125, 1000)
PLL_OUTPUTS    = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")

UNITS = {"MHZ": 1, "KHZ": Fraction(1, 1000), "HZ": Fraction(1, 1000000)}


class Checker:
    def __init__(self):
        self.faults = []
        self.rows = []

    def fault(self, message):
        self.faults.append(message)


def read_text(path, what, checker):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        checker.fault(f"cannot read {what} {path}: {error.strerror}")
        return None


def strip_comments(text):
    return re.sub(r"//[^\n]*", " ", re.sub(r"/\*.*?\*/", " ", text, flags=re.S))


def megahertz(value):
    return f"{float(value):.3f}"


# ============================================================================
# Before a run: LPF and RTL
# ============================================================================

def lpf_frequencies(path, checker):
    """FREQUENCY statements of the LPF: (PORT or NET, name) -> MHz."""
    text = read_text(path, "LPF", checker)
    frequencies = {}
    if text is None:
        return frequencies
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not re.match(r"FREQUENCY\b", line, flags=re.I):
            continue
        match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"?([^"\s;]+)"?\s+([0-9]+(?:\.[0-9]+)?)\s*(MHZ|KHZ|HZ)\s*;',
                             line, flags=re.I)
        if not match:
            checker.fault(f"{path}:{number}: cannot parse: {raw.strip()}")
            continue
        key = (match.group(1).upper(), match.group(2))
        if key in frequencies:
            checker.fault(f"{path}:{number}: second FREQUENCY for {key[1]}")
        frequencies[key] = Fraction(match.group(3)) * UNITS[match.group(4).upper()]
    return frequencies


def connections(block):
    """Named connections of an instance or parameter list: name -> text."""
    return {name: value.strip() for name, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", block)}


def instances(text, module):
    """Parameters and connections of every instance of a module."""
    pattern = (r"\b" + module + r"\s*(?:#\s*\(((?:[^()]|\([^()]*\))*)\))?\s*(\w+)\s*"
               r"\(((?:[^()]|\([^()]*\))*)\)\s*;")
    return [(name, connections(parameters or ""), connections(ports))
            for parameters, name, ports in re.findall(pattern, text)]


def integer(parameters, name, where, checker):
    value = parameters.get(name)
    if value is None or not re.fullmatch(r"[0-9]+", value):
        checker.fault(f"{where}: {name} is {value or 'missing'}, an integer literal is needed")
        return None
    return int(value)


def pll_frequencies(path, inputs, checker):
    """Output net of tw_clocks -> (MHz, source) for every enabled PLL output."""
    text = read_text(path, "clock module", checker)
    derived = {}
    if text is None:
        return derived
    plls = instances(strip_comments(text), "EHXPLLL")
    if not plls:
        checker.fault(f"{path}: no EHXPLLL found")
    for name, parameters, ports in plls:
        where = f"{path}: {name}"
        reference = ports.get("CLKI", "")
        if reference not in inputs:
            checker.fault(f"{where}: CLKI is '{reference}', which has no frequency")
            continue
        input_divider = integer(parameters, "CLKI_DIV", where, checker)
        feedback_divider = integer(parameters, "CLKFB_DIV", where, checker)
        feedback = parameters.get("FEEDBK_PATH", "").strip('"')
        if feedback not in PLL_OUTPUTS:
            checker.fault(f"{where}: FEEDBK_PATH {feedback or 'missing'} is not one of {', '.join(PLL_OUTPUTS)}")
            continue
        feedback_output = integer(parameters, f"{feedback}_DIV", where, checker)
        if None in (input_divider, feedback_divider, feedback_output):
            continue

        # the feedback output runs at CLKFB_DIV times the divided reference
        divided = inputs[reference] / input_divider
        vco = divided * feedback_divider * feedback_output
        if divided < MIN_REFERENCE:
            checker.fault(f"{where}: divided reference {megahertz(divided)} MHz is below "
                          f"{megahertz(MIN_REFERENCE)} MHz")
        if not VCO_MHZ[0] <= vco <= VCO_MHZ[1]:
            checker.fault(f"{where}: VCO {megahertz(vco)} MHz is outside {VCO_MHZ[0]} to {VCO_MHZ[1]} MHz")
        for output in PLL_OUTPUTS:
            net = ports.get(output, "")
            enabled = parameters.get(f"{output}_ENABLE", '"ENABLED"' if output == "CLKOP" else '"DISABLED"')
            if not net or enabled.strip('"') != "ENABLED":
                continue
            divider = integer(parameters, f"{output}_DIV", where, checker)
            if divider:
                derived[net] = (vco / divider, f"{name} {output}, VCO {megahertz(vco)} MHz / {divider}")
    return derived


def link_divider(path, checker):
    text = read_text(path, "link clock module", checker)
    if text is None:
        return None
    found = instances(strip_comments(text), "CLKDIVF")
    values = [parameters.get("DIV", "").strip('"') for _, parameters, _ in found]
    if len(values) != 1 or not re.fullmatch(r"[0-9]+(?:\.[0-9]+)?", values[0]):
        checker.fault(f"{path}: expected one CLKDIVF with a numeric DIV, found {values or 'none'}")
        return None
    return Fraction(values[0])


def check_sources(options):
    checker = Checker()
    lpf = lpf_frequencies(options.lpf, checker)
    ports = {name: value for (kind, name), value in lpf.items() if kind == "PORT"}
    top_path = os.path.join(options.rtl, "top", "tw_top.sv")
    top = read_text(top_path, "top level", checker)
    derived = {}

    # ---------------------------------------------------------------- PLL outputs through tw_clocks
    if top is not None:
        found = instances(strip_comments(top), "tw_clocks")
        if len(found) != 1:
            checker.fault(f"{top_path}: expected one tw_clocks, found {len(found)}")
        else:
            bound = found[0][2]
            inputs = {port: ports[net] for port, net in bound.items() if net in ports}
            plls = pll_frequencies(os.path.join(options.rtl, "top", "tw_clocks.sv"), inputs, checker)
            for port, (frequency, source) in plls.items():
                if port in bound:
                    derived[bound[port]] = (frequency, source)

    # ---------------------------------------------------------------- link clocks and pin clocks
    divider = link_divider(os.path.join(options.rtl, "link", "tw_link_clock.sv"), checker)
    for net, port in LINK_CLOCKS.items():
        if divider and port in ports:
            derived[net] = (ports[port] / divider, f"{port} / {divider} (CLKDIVF)")
    for net in CLOCKS:
        if net in ports:
            derived[net] = (ports[net], "LPF port")
        if ("NET", net) in lpf:
            derived[net] = (lpf[("NET", net)], "LPF net")

    for net, (required, _) in CLOCKS.items():
        if net not in derived:
            checker.fault(f"{net}: no frequency can be derived from {options.lpf} and {options.rtl}")
            continue
        frequency, source = derived[net]
        ok = frequency == required
        checker.rows.append((net, required, frequency, "yes" if ok else "NO", source))
        if not ok:
            checker.fault(f"{net} runs at {megahertz(frequency)} MHz, {required} MHz is required")
    return checker


# ============================================================================
# After a run: routed reports
# ============================================================================

def clock_name(name):
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def check_report(path, checker):
    text = read_text(path, "report", checker)
    if text is None:
        return
    try:
        timed = json.loads(text)["fmax"]
        targets = {clock_name(name): float(entry["constraint"]) for name, entry in timed.items()}
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        checker.fault(f"{path}: cannot read the clock constraints ({error})")
        return
    for net, target in sorted(targets.items()):
        if net not in CLOCKS:
            checker.fault(f"{path}: {net} is timed at {target:.3f} MHz and is not in the clock table")
    for net, (required, needed) in CLOCKS.items():
        if net not in targets:
            if needed:
                checker.fault(f"{path}: {net} is not timed")
            continue
        # compare periods, because nextpnr rounds them to the picosecond
        ok = abs(1e6 / targets[net] - 1e6 / required) < PERIOD_TOLERANCE_PS
        checker.rows.append((net, required, targets[net], "yes" if ok else "NO", path))
        if not ok:
            checker.fault(f"{path}: {net} is timed at {targets[net]:.3f} MHz, {required} MHz is required")


def main():
    parser = argparse.ArgumentParser(description="Check clock targets against the required clocks.")
    parser.add_argument("--lpf", default="constraints/tarwhine.lpf")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--report", nargs="+", help="nextpnr reports to check instead of the LPF and RTL")
    options = parser.parse_args()

    if options.report:
        checker = Checker()
        for path in options.report:
            check_report(path, checker)
    else:
        checker = check_sources(options)

    print(f"{'clock':<20} {'required':>8} {'found':>9}  ok   source")
    for net, required, found, ok, source in checker.rows:
        print(f"{net:<20} {required:>8} {megahertz(found):>9}  {ok:<4} {source}")
    for message in checker.faults:
        print(f"check_clocks: error: {message}")
    if checker.faults:
        return 1
    print("check_clocks: every clock is at its required frequency")
    return 0


if __name__ == "__main__":
    sys.exit(main())
