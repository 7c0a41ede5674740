#!/usr/bin/env python3
# ============================================================================
# check_pins.py : pin plan and LPF check against the package
# ============================================================================
"""Check constraints/tarwhine.lpf against the device, tw_top and the pin plan.

Every fault is printed, and the exit code is 1 if there was any, including a
line of the LPF, tw_top.sv or the plan that cannot be parsed.
"""

import argparse
import fnmatch
import json
import re
import sys
from collections import Counter, defaultdict

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

# ---------------------------------------------------------------- I/O standards
# VCCIO in volts and whether the standard uses a pin pair
IO_TYPES = {
    "LVCMOS33": (3.3, False), "LVTTL33": (3.3, False), "LVCMOS25": (2.5, False),
    "LVCMOS18": (1.8, False), "LVCMOS15": (1.5, False), "LVCMOS12": (1.2, False),
    "SSTL18_I": (1.8, False), "SSTL18_II": (1.8, False), "SSTL15_I": (1.5, False),
    "SSTL15_II": (1.5, False), "SSTL135_I": (1.35, False), "SSTL135_II": (1.35, False),
    "HSUL12": (1.2, False),
    "LVDS": (2.5, True), "BLVDS25": (2.5, True), "MLVDS25": (2.5, True),
    "LVPECL33": (3.3, True), "LVCMOS33D": (3.3, True), "LVCMOS25D": (2.5, True),
    "SSTL18D_I": (1.8, True), "SSTL18D_II": (1.8, True), "SSTL15D_I": (1.5, True),
    "SSTL15D_II": (1.5, True), "SSTL135D_I": (1.35, True), "SSTL135D_II": (1.35, True),
    "HSUL12D": (1.2, True),
}

ATTRIBUTE_VALUES = {
    "IO_TYPE": set(IO_TYPES),
    "PULLMODE": {"UP", "DOWN", "NONE"},
    "SLEWRATE": {"FAST", "SLOW"},
    "DIFFRESISTOR": {"OFF", "100"},
    "OPENDRAIN": {"ON", "OFF"},
    "DRIVE": {"4", "8", "12", "16"},
    "HYSTERESIS": {"ON", "OFF"},
    "TERMINATION": {"OFF", "50", "75", "150"},
}

# Banks with on-chip differential termination and IDDRX2F gearing
SIDE_BANKS = {2, 3, 6, 7}

# ---------------------------------------------------------------- fixed placement rules
# Port, pattern on the iodb pin function, and what the pattern means
PIN_FUNCTIONS = {
    "reference_clock":        ("*GPLL*T_IN", "a GPLL input (true pin)"),
    "link_a_forwarded_clock": ("PCLKT6_0",   "PCLKT6_0"),
    "link_b_forwarded_clock": ("PCLKT3_0",   "PCLKT3_0"),
    "rgmii_rxc":              ("PCLKT*",     "a PCLK true pin"),
    "flash_cs_n":             ("*CSSPIN*",   "the configuration CSSPIN pin"),
    "flash_mosi":             ("D0/MOSI*",   "the configuration MOSI pin"),
    "flash_miso":             ("D1/MISO*",   "the configuration MISO pin"),
}

CLOCK_PORTS = ["reference_clock", "link_a_forwarded_clock", "link_b_forwarded_clock",
               "rgmii_rxc"]

COMPLEMENT = {"A": "B", "C": "D"}


class Checker:
    def __init__(self):
        self.faults = []

    def fault(self, message):
        self.faults.append(message)


# ============================================================================
# Inputs
# ============================================================================

def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"check_pins: error: cannot read {what} {path}: {error.strerror}")


def load_package(path):
    try:
        with open(path) as handle:
            database = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"check_pins: error: cannot read iodb {path}: {error}")
    if PACKAGE not in database.get("packages", {}):
        sys.exit(f"check_pins: error: {PACKAGE} not in {path}")
    metadata = {(item["row"], item["col"], item["pio"]): item
                for item in database["pio_metadata"]}
    max_row = max(item["row"] for item in database["pio_metadata"])
    max_col = max(item["col"] for item in database["pio_metadata"])
    pins = {}
    for pin, site in database["packages"][PACKAGE].items():
        key = (site["row"], site["col"], site["pio"])
        if key not in metadata:
            sys.exit(f"check_pins: error: pin {pin} has no metadata in {path}")
        item = metadata[key]
        if site["col"] == 0:
            side = "left"
        elif site["col"] == max_col:
            side = "right"
        elif site["row"] == 0:
            side = "top"
        elif site["row"] == max_row:
            side = "bottom"
        else:
            sys.exit(f"check_pins: error: pin {pin} is on no edge")
        pins[pin] = {"site": key[:2], "pio": key[2], "bank": item["bank"],
                     "function": item.get("function", ""), "side": side}
    return pins


def parse_top(path):
    """Ports of the ANSI header of tw_top: name -> (direction, msb, lsb)."""
    text = read_text(path, "top level")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    header = re.search(r"\bmodule\s+tw_top\b\s*(#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\)\s*;",
                       text, flags=re.S)
    if not header:
        sys.exit(f"check_pins: error: cannot find the header of module tw_top in {path}")
    ports = {}
    direction = None
    msb = lsb = None
    for item in header.group(2).split(","):
        item = " ".join(item.split())
        match = re.fullmatch(r"(?:(input|output|inout)\s+)?(?:(?:wire|logic|reg|tri)\s+)?"
                             r"(?:signed\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)",
                             item)
        if not match:
            sys.exit(f"check_pins: error: cannot parse port declaration '{item}' in {path}")
        if match.group(1):
            direction = match.group(1)
            msb = lsb = None
            if match.group(2) is not None:
                msb, lsb = int(match.group(2)), int(match.group(3))
        elif direction is None:
            sys.exit(f"check_pins: error: port '{item}' has no direction in {path}")
        ports[match.group(4)] = (direction, msb, lsb)
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            bits[name] = (name, direction)
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{index}]"] = (name, direction)
    return bits


def parse_lpf(path, checker):
    """LOCATE, IOBUF and FREQUENCY statements with their line numbers."""
    text = read_text(path, "LPF")
    locates, iobufs, frequencies = [], [], []
    word = r'"?([^"\s;]+)"?'
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if not line.endswith(";"):
            checker.fault(f"{path}:{number}: cannot parse line (no closing ';'): {raw.strip()}")
            continue
        for statement in [part.strip() for part in line[:-1].split(";")]:
            match = re.fullmatch(r"LOCATE\s+COMP\s+" + word + r"\s+SITE\s+" + word, statement)
            if match:
                locates.append((match.group(1), match.group(2), number))
                continue
            match = re.fullmatch(r"IOBUF\s+PORT\s+" + word + r"((?:\s+\w+=\S+)+)", statement)
            if match:
                settings = dict(pair.split("=", 1) for pair in match.group(2).split())
                iobufs.append((match.group(1), settings, number))
                continue
            match = re.fullmatch(r"FREQUENCY\s+(PORT|NET)\s+" + word +
                                 r"\s+([0-9]+(?:\.[0-9]+)?)\s+(MHZ|KHZ|HZ)", statement,
                                 flags=re.I)
            if match:
                frequencies.append((match.group(1).upper(), match.group(2),
                                    float(match.group(3)), number))
                continue
            if re.fullmatch(r"BLOCK\s+(RESETPATHS|ASYNCPATHS)", statement):
                continue
            checker.fault(f"{path}:{number}: cannot parse statement: {statement}")
    return locates, iobufs, frequencies


def parse_list_tables(path):
    """Every list-table of an rst file: title -> rows of cells."""
    tables = {}
    lines = read_text(path, "pin plan").splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"\.\. list-table::\s*(.*)", lines[index])
        index += 1
        if not match:
            continue
        rows, cell = [], None
        while index < len(lines):
            line = lines[index]
            if line.strip() and not line.startswith("   "):
                break
            index += 1
            row_match = re.match(r"   \* - ?(.*)", line)
            cell_match = re.match(r"     - ?(.*)", line)
            if row_match:
                rows.append([row_match.group(1).strip()])
            elif cell_match and rows:
                rows[-1].append(cell_match.group(1).strip())
            elif line.startswith("       ") and rows:
                rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
            elif line.strip() and not re.match(r"   :\w", line):
                sys.exit(f"check_pins: error: {path}: cannot parse table line: {line.strip()}")
        tables[match.group(1).strip()] = rows
    return tables


def table(tables, title, columns, path):
    if title not in tables:
        sys.exit(f"check_pins: error: {path} has no table '{title}'")
    rows = tables[title]
    if not rows or rows[0] != columns:
        sys.exit(f"check_pins: error: table '{title}' in {path} must have the columns "
                 f"{', '.join(columns)}")
    for row in rows[1:]:
        if len(row) != len(columns):
            sys.exit(f"check_pins: error: table '{title}' in {path}: row '{row[0]}' has "
                     f"{len(row)} cells, expected {len(columns)}")
    return rows[1:]


def slice_bits(text):
    """Port bits of 'name', 'name[i]' or 'name[msb:lsb]', highest bit first."""
    match = re.fullmatch(r"([A-Za-z_]\w*)(?:\[(\d+)(?::(\d+))?\])?", text)
    if not match:
        return None
    name, high, low = match.group(1), match.group(2), match.group(3)
    if high is None:
        return [name]
    low = high if low is None else low
    step = -1 if int(high) >= int(low) else 1
    return [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]


# ============================================================================
# Checks
# ============================================================================

def check(options):
    checker = Checker()
    pins = load_package(options.iodb)
    ports = parse_top(options.top)
    bits = port_bits(ports)
    locates, iobufs, frequencies = parse_lpf(options.lpf, checker)

    # ---------------------------------------------------------------- locations
    located = defaultdict(list)
    for name, pin, number in locates:
        if name not in bits:
            checker.fault(f"line {number}: {name} is not a port of tw_top")
        if pin not in pins:
            checker.fault(f"line {number}: {name}: {pin} is not a {PACKAGE} pin")
        located[name].append((pin, number))
    for name in bits:
        if name not in located:
            checker.fault(f"{name} is not located")
        elif len(located[name]) > 1:
            lines = ", ".join(str(number) for _, number in located[name])
            checker.fault(f"{name} is located {len(located[name])} times (lines {lines})")
    place = {name: entries[0][0] for name, entries in located.items()
             if name in bits and entries[0][0] in pins}

    # ---------------------------------------------------------------- I/O settings
    settings = {}
    for name, values, number in iobufs:
        if name not in bits:
            checker.fault(f"line {number}: IOBUF for {name}, which is not a port of tw_top")
            continue
        if name in settings:
            checker.fault(f"line {number}: second IOBUF for {name}")
            continue
        for key, value in values.items():
            if key not in ATTRIBUTE_VALUES:
                checker.fault(f"line {number}: {name}: unknown attribute {key}")
            elif value not in ATTRIBUTE_VALUES[key]:
                checker.fault(f"line {number}: {name}: {key}={value} is not one of "
                              f"{', '.join(sorted(ATTRIBUTE_VALUES[key]))}")
        settings[name] = values
    for name in bits:
        if name not in settings:
            checker.fault(f"{name} has no IOBUF line")
        elif "IO_TYPE" not in settings[name]:
            checker.fault(f"{name} has no IO_TYPE")

    # ---------------------------------------------------------------- pins used once
    users = defaultdict(list)
    for name, pin in place.items():
        users[pin].append(name)
    for name, pin in place.items():
        io_type = settings.get(name, {}).get("IO_TYPE")
        if io_type in IO_TYPES and IO_TYPES[io_type][1]:
            site, pio = pins[pin]["site"], pins[pin]["pio"]
            if pio not in COMPLEMENT:
                checker.fault(f"{name}: differential {io_type} on {pin}, which is not the true "
                              f"pin (PIO A or C) of its pair")
                continue
            partner = [other for other, item in pins.items()
                       if item["site"] == site and item["pio"] == COMPLEMENT[pio]]
            if not partner:
                checker.fault(f"{name}: the complement of {pin} is not a {PACKAGE} pin")
                continue
            users[partner[0]].append(f"{name} (complement)")
    for pin, names in sorted(users.items()):
        if len(names) > 1:
            checker.fault(f"pin {pin} is used by {' and '.join(names)}")

    # ---------------------------------------------------------------- standards and banks
    vccio = defaultdict(dict)
    for name, pin in place.items():
        values = settings.get(name, {})
        io_type = values.get("IO_TYPE")
        if io_type not in IO_TYPES:
            continue
        voltage, differential = IO_TYPES[io_type]
        bank = pins[pin]["bank"]
        vccio[bank].setdefault(voltage, name)
        if values.get("DIFFRESISTOR", "OFF") != "OFF":
            if not differential:
                checker.fault(f"{name}: DIFFRESISTOR on single-ended {io_type}")
            if bank not in SIDE_BANKS:
                checker.fault(f"{name}: DIFFRESISTOR in bank {bank}, only banks "
                              f"{', '.join(map(str, sorted(SIDE_BANKS)))} have it")
        if differential and values.get("OPENDRAIN") == "ON":
            checker.fault(f"{name}: OPENDRAIN on differential {io_type}")
        if "DRIVE" in values and voltage != 3.3:
            checker.fault(f"{name}: DRIVE can only be set on 3.3 V pins")
    for bank, voltages in sorted(vccio.items()):
        if len(voltages) > 1:
            found = ", ".join(f"{voltage} V ({name})" for voltage, name in sorted(voltages.items()))
            checker.fault(f"bank {bank} has more than one VCCIO: {found}")

    # ---------------------------------------------------------------- fixed placement rules
    for name, (pattern, meaning) in PIN_FUNCTIONS.items():
        if name not in bits:
            checker.fault(f"placement rule for {name}, which is not a port of tw_top")
        elif name in place:
            function = pins[place[name]]["function"]
            if not fnmatch.fnmatchcase(function, pattern):
                checker.fault(f"{name} must be on {meaning}, but {place[name]} is "
                              f"'{function or 'a plain I/O'}'")

    # ---------------------------------------------------------------- clocks
    constrained = Counter()
    for kind, name, _, number in frequencies:
        if kind == "PORT":
            if name not in bits:
                checker.fault(f"line {number}: FREQUENCY for {name}, which is not a port of tw_top")
            elif bits[name][1] != "input":
                checker.fault(f"line {number}: FREQUENCY for {name}, which is not an input")
            constrained[name] += 1
    for name in CLOCK_PORTS:
        if constrained[name] != 1:
            checker.fault(f"clock {name} has {constrained[name]} FREQUENCY lines, expected 1")

    check_plan(options, checker, pins, bits, place, settings, users, vccio)
    return checker


def check_plan(options, checker, pins, bits, place, settings, users, vccio):
    """The plan in the document must match the LPF and the package."""
    tables = parse_list_tables(options.plan)

    # ---------------------------------------------------------------- ports
    columns = ["Port", "Direction", "Bank", "Pins", "Standard", "Termination", "Slew", "Pull"]
    planned = set()
    for row in table(tables, "Pin plan", columns, options.plan):
        port, direction, bank, pin_text, standard, termination, slew, pull = row
        names = slice_bits(port)
        if names is None:
            sys.exit(f"check_pins: error: {options.plan}: cannot parse port '{port}'")
        entries = pin_text.split()
        if len(entries) != len(names):
            checker.fault(f"plan: {port} lists {len(entries)} pins for {len(names)} bits")
            continue
        for name, entry in zip(names, entries):
            planned.add(name)
            if name not in bits:
                checker.fault(f"plan: {name} is not a port of tw_top")
                continue
            if direction.split(",")[0] != bits[name][1].replace("put", ""):
                checker.fault(f"plan: {name} is '{direction}', tw_top has {bits[name][1]}")
            pin, _, complement = entry.partition("/")
            if name in place and place[name] != pin:
                checker.fault(f"plan: {name} on {pin}, the LPF has {place[name]}")
            if pin in pins and str(pins[pin]["bank"]) != bank:
                checker.fault(f"plan: {name} on {pin} in bank {pins[pin]['bank']}, "
                              f"planned in bank {bank}")
            if name in place and str(pins[place[name]]["bank"]) != bank:
                checker.fault(f"{name} on {place[name]} is in bank {pins[place[name]]['bank']}, "
                              f"planned in bank {bank}")
            values = settings.get(name, {})
            expected = {
                "IO_TYPE": standard,
                "DIFFRESISTOR": "100" if termination == "100 ohm" else "OFF",
                "SLEWRATE": slew.upper() if slew != "-" else None,
                "PULLMODE": pull.upper() if pull != "-" else None,
                "OPENDRAIN": "ON" if "open drain" in direction else "OFF",
            }
            defaults = {"DIFFRESISTOR": "OFF", "OPENDRAIN": "OFF"}
            for key, value in expected.items():
                actual = values.get(key, defaults.get(key))
                if value is not None and actual != value:
                    found = f"{key}={actual}" if actual is not None else f"no {key}"
                    checker.fault(f"plan: {name} has {key}={value}, the LPF has {found}")
            if complement:
                partner = [other for other, item in pins.items()
                           if pin in pins and item["site"] == pins[pin]["site"]
                           and item["pio"] == COMPLEMENT.get(pins[pin]["pio"])]
                if partner != [complement]:
                    checker.fault(f"plan: {complement} is not the complement of {pin}")
    for name in bits:
        if name not in planned:
            checker.fault(f"plan: {name} is missing from the pin plan")

    # ---------------------------------------------------------------- banks
    used = Counter(pins[pin]["bank"] for pin in users)
    available = Counter(item["bank"] for item in pins.values())
    columns = ["Bank", "Side", "VCCIO", "Available", "Used"]
    listed = set()
    for bank, side, voltage, total, count in table(tables, "Banks", columns, options.plan):
        if not bank.isdigit() or int(bank) not in available:
            checker.fault(f"plan: bank {bank} is not a bank of {PACKAGE}")
            continue
        bank = int(bank)
        listed.add(bank)
        sides = {item["side"] for item in pins.values() if item["bank"] == bank}
        if sides != {side}:
            checker.fault(f"plan: bank {bank} is on the {', '.join(sorted(sides))} side, "
                          f"listed as {side}")
        if total != str(available[bank]):
            checker.fault(f"plan: bank {bank} has {available[bank]} pins, listed as {total}")
        if count != str(used[bank]):
            checker.fault(f"plan: bank {bank} uses {used[bank]} pins, listed as {count}")
        match = re.fullmatch(r"(\d+(?:\.\d+)?) V", voltage)
        if not match:
            checker.fault(f"plan: bank {bank}: cannot parse VCCIO '{voltage}'")
        elif vccio[bank] and float(match.group(1)) not in vccio[bank]:
            found = ", ".join(f"{value} V" for value in sorted(vccio[bank]))
            checker.fault(f"bank {bank} is planned at {voltage}, its I/O types need {found}")
    for bank in available:
        if bank not in listed:
            checker.fault(f"plan: bank {bank} is missing from the bank table")

    # ---------------------------------------------------------------- sides
    columns = ["Side", "Banks", "Available", "Used"]
    for side, banks, total, count in table(tables, "Sides", columns, options.plan):
        members = {item["bank"] for item in pins.values() if item["side"] == side}
        if not members:
            checker.fault(f"plan: side {side} has no pins")
            continue
        if banks != ", ".join(str(bank) for bank in sorted(members)):
            checker.fault(f"plan: side {side} holds banks {sorted(members)}, listed as {banks}")
        side_total = sum(available[bank] for bank in members)
        side_used = sum(used[bank] for bank in members)
        if total != str(side_total):
            checker.fault(f"plan: side {side} has {side_total} pins, listed as {total}")
        if count != str(side_used):
            checker.fault(f"plan: side {side} uses {side_used} pins, listed as {count}")


def main():
    parser = argparse.ArgumentParser(description="Check the LPF against the pin plan.")
    parser.add_argument("--lpf", default="constraints/tarwhine.lpf")
    parser.add_argument("--top", default="rtl/top/tw_top.sv")
    parser.add_argument("--plan", default="doc/pinout.rst")
    parser.add_argument("--iodb", default=IODB)
    options = parser.parse_args()

    checker = check(options)
    for message in checker.faults:
        print(f"check_pins: error: {message}")
    if checker.faults:
        count = len(checker.faults)
        print(f"check_pins: {count} {'fault' if count == 1 else 'faults'} in {options.lpf}")
        return 1
    print(f"check_pins: {options.lpf} matches {options.plan} and {PACKAGE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
