# ============================================================================
# faults.py : fault operators, draw pools and the fault table
# ============================================================================

import json
import pathlib
import re
import shutil
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
TABLE = ROOT / "tests" / "cases" / "faults" / "table.txt"
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

COLUMNS = ["id", "seed", "file", "line", "operator", "status", "check", "original", "mutated", "note"]
STATUSES = ("active", "equivalent", "gone", "no-build")

# ============================================================================
# Checks by file
# ============================================================================

# Files left out of the draw have no check that fits the CI time. A fault in
# tw_top.sv or tw_chain.sv is seen only by the top-level testbench, which
# takes most of CI alone.
# Tests that judge their own damaged copies are left out, because a planted
# fault cannot change their result.
OWN_FAULTS = "not fails and not broken and not catches and not planted and not rejects and not damaged"

DESIGN_CHECKS = [
    ("rtl/control/tw_doppler.sv",   "tests/test_control.py -k 'lint or centroid_estimator'"),
    ("rtl/control/",                "tests/test_control.py"),
    ("rtl/range/",                  "tests/test_range.py"),
    ("rtl/top/tw_echo_complete.sv", "tests/test_range.py"),
    ("rtl/focuser/",                "tests/test_focuser.py"),
    ("rtl/mosaic/",                 "tests/test_mosaic.py"),
    ("rtl/phasegen/",               "tests/test_phasegen.py"),
    ("rtl/link/tw_link_clock.sv",   "tests/test_link.py tests/test_clock_targets.py"),
    ("rtl/link/",                   "tests/test_link.py"),
    ("rtl/ethernet/",               "tests/test_ethernet.py"),
    ("rtl/flash/",                  "tests/test_flash.py"),
    ("rtl/sram/",                   "tests/test_sram.py"),
    ("rtl/common/",                 "tests/test_link.py tests/test_sram.py"),
    ("rtl/top/tw_burst_events.sv",  "tests/test_burst_events.py"),
    ("rtl/top/tw_clocks.sv",        "tests/test_clocks.py tests/test_clock_targets.py"),
    ("rtl/top/tw_reset_sync.sv",    "tests/test_clocks.py tests/test_register_copies.py"),
]
DESIGN_CHECKS = [(prefix, "pytest " + (tests if " -k " in tests else f"{tests} -k '{OWN_FAULTS}'"))
                 for prefix, tests in DESIGN_CHECKS]

FLOW_CHECKS = [
    ("constraints/tarwhine.lpf",    "pytest tests/test_pins.py tests/test_clock_targets.py"),
    ("flow/synth.sh",               "pytest tests/test_register_copies.py tests/test_release.py"),
    ("scripts/pnr.py",              "pytest tests/test_pnr.py tests/test_release.py"),
]


def check_of(path):
    for prefix, command in DESIGN_CHECKS + FLOW_CHECKS:
        if path == prefix or (prefix.endswith("/") and path.startswith(prefix)):
            return command
    return None


def design_files(root=ROOT):
    files = sorted(str(path.relative_to(root)) for path in (root / "rtl").rglob("*.sv"))
    return [path for path in files if check_of(path)]


def flow_files(root=ROOT):
    return [prefix for prefix, _ in FLOW_CHECKS if (root / prefix).exists()]


# ============================================================================
# SystemVerilog tokens
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<number>\d[\d_]*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-F_xXzZ?]+ | '[sS]?[bBoOdDhH]\s*[0-9a-fA-F_xXzZ?]+
               | '[01xXzZ](?![\w']) | \d[\d_]*(?:\.\d+)?)
  | (?P<name>[A-Za-z_$][\w$]*(?:::[A-Za-z_][\w$]*)?)
  | (?P<operator><<<=|>>>=|<<<|>>>|===|!==|==\?|!=\?|<<=|>>=|<->|->|\+\+|--|\+:|-:|==|!=|<=|>=
                 |&&|\|\||<<|>>|\*\*|\+=|-=|\|=|&=|\^=|~&|~\||~\^|\^~|'\{|.)
""", re.X)

DECLARATION = {"input", "output", "inout", "logic", "wire", "reg", "bit", "int", "integer",
               "typedef", "genvar", "localparam", "parameter", "signed", "unsigned", "byte"}
OPERAND_END = {"number", "name"}


def code_of(line, in_comment):
    """The code part of one line and whether a block comment stays open."""
    code = []
    index = 0
    while index < len(line):
        if in_comment:
            end = line.find("*/", index)
            if end < 0:
                return "".join(code), True
            code.append(" " * (end + 2 - index))
            index = end + 2
            in_comment = False
            continue
        if line.startswith("//", index):
            break
        if line.startswith("/*", index):
            in_comment = True
            continue
        if line[index] == '"':
            match = re.compile(r'"(?:\\.|[^"\\])*"').match(line, index)
            if match:
                code.append(match.group())
                index = match.end()
                continue
        code.append(line[index])
        index += 1
    return "".join(code), in_comment


def tokens(code):
    result = []
    for match in TOKEN.finditer(code):
        kind = match.lastgroup
        if kind != "space":
            result.append((kind, match.group(), match.start(), match.end()))
    return result


def operand_before(items, index):
    if index == 0:
        return False
    kind, text = items[index - 1][:2]
    return kind in OPERAND_END or text in (")", "]", "}")


def depths(items):
    """Paren and bracket depth before each token."""
    paren, bracket, result = 0, 0, []
    for _, text, _, _ in items:
        result.append((paren, bracket))
        if text == "(":
            paren += 1
        elif text == ")":
            paren -= 1
        elif text == "[":
            bracket += 1
        elif text == "]":
            bracket -= 1
    return result


def matching(items, index, opening, closing):
    level = 0
    for position in range(index, len(items)):
        if items[position][1] == opening:
            level += 1
        elif items[position][1] == closing:
            level -= 1
            if level == 0:
                return position
    return None


def literal_value(text):
    """Width, base letter, value of a number token, or None for x/z and fills."""
    compact = text.replace("_", "").replace(" ", "")
    match = re.fullmatch(r"(\d*)'([sS]?)([bBoOdDhH])([0-9a-fA-F]+)", compact)
    if match:
        width = int(match.group(1)) if match.group(1) else None
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(3).lower()]
        return width, match.group(2) + match.group(3), int(match.group(4), base)
    if re.fullmatch(r"\d+", compact):
        return None, "", int(compact)
    return None


def literal_text(width, base, value):
    if not base:
        return str(value)
    body = format(value, {"b": "b", "o": "o", "d": "d", "h": "X"}[base[-1].lower()])
    return f"{width if width is not None else ''}'{base}{body}"


# ============================================================================
# Operators
# ============================================================================
# Each operator returns every mutated code text that it makes of one line.

def replace(code, start, end, text):
    return code[:start] + text + code[end:]


def invert_condition(code, items, is_declaration):
    for index, (_, text, _, _) in enumerate(items):
        if text == "if" and index + 1 < len(items) and items[index + 1][1] == "(":
            close = matching(items, index + 1, "(", ")")
            if close is not None:
                start, end = items[index + 1][3], items[close][2]
                yield replace(code, start, end, "!(" + code[start:end] + ")")


RELATIONAL = {"<": "<=", "<=": "<", ">": ">=", ">=": ">", "==": "!=", "!=": "=="}


def swap_relational(code, items, is_declaration):
    levels = depths(items)
    for index, (_, text, start, end) in enumerate(items):
        if text not in RELATIONAL:
            continue
        # a <= outside parentheses is the nonblocking assignment
        if text == "<=" and levels[index][0] == 0:
            continue
        yield replace(code, start, end, RELATIONAL[text])


def bit_select_positions(items):
    """Single constant indices name[N] and part-selects name[A:B] in expressions."""
    for index in range(1, len(items) - 2):
        if items[index][1] != "[" or not operand_before(items, index):
            continue
        close = matching(items, index, "[", "]")
        if close == index + 2 and items[index + 1][0] == "number":
            yield [index + 1]
        elif (close == index + 4 and items[index + 1][0] == "number"
              and items[index + 2][1] == ":" and items[index + 3][0] == "number"):
            yield [index + 1, index + 3]


def constant_step(step):
    def operator(code, items, is_declaration):
        levels = depths(items)
        selects = {position for group in bit_select_positions(items) for position in group}
        for index, (kind, text, start, end) in enumerate(items):
            if kind != "number" or index in selects:
                continue
            if is_declaration and levels[index][1] > 0:
                continue
            if index > 0 and items[index - 1][1] in ("#", "`"):
                continue
            parsed = literal_value(text)
            if parsed is None:
                continue
            width, base, value = parsed
            value += step
            if value < 0 or (width is not None and value >= 1 << width):
                continue
            yield replace(code, start, end, literal_text(width, base, value))
    return operator


def replace_bit_select(code, items, is_declaration):
    if is_declaration:
        return
    for group in bit_select_positions(items):
        values = [literal_value(items[position][1]) for position in group]
        if any(value is None or value[1] for value in values):
            continue
        step = -1 if min(value[2] for value in values) > 0 else 1
        text = code
        for position, value in sorted(zip(group, values), reverse=True):
            _, _, start, end = items[position]
            text = replace(text, start, end, str(value[2] + step))
        yield text


def swap_plus_minus(code, items, is_declaration):
    levels = depths(items)
    for index, (_, text, start, end) in enumerate(items):
        if text in ("+", "-") and operand_before(items, index):
            if is_declaration and levels[index][1] > 0:
                continue
            yield replace(code, start, end, "-" if text == "+" else "+")


def swap_and_or(code, items, is_declaration):
    swaps = {"&&": "||", "||": "&&", "&": "|", "|": "&"}
    for index, (_, text, start, end) in enumerate(items):
        if text in swaps and (len(text) == 2 or operand_before(items, index)):
            yield replace(code, start, end, swaps[text])


def swap_ternary_arms(code, items, is_declaration):
    levels = depths(items)
    for index, (_, text, _, _) in enumerate(items):
        if text != "?":
            continue
        level, nested, colon = levels[index], 0, None
        for position in range(index + 1, len(items)):
            mark = items[position][1]
            if levels[position] == level and mark == "?":
                nested += 1
            elif levels[position] == level and mark == ":":
                if nested == 0:
                    colon = position
                    break
                nested -= 1
        if colon is None:
            continue
        finish = None
        for position in range(colon + 1, len(items)):
            mark = items[position][1]
            below = levels[position][0] < level[0] or levels[position][1] < level[1]
            if below or (levels[position] == level and mark in (";", ",", "?")):
                finish = position
                break
        if finish is None or items[finish][1] == "?" or colon == index + 1 or finish == colon + 1:
            continue
        true_arm = code[items[index][3]:items[colon][2]].strip()
        false_arm = code[items[colon][3]:items[finish][2]].strip()
        start, end = items[index][3], items[finish][2]
        yield replace(code, start, end, f" {false_arm} : {true_arm}")


def stuck_at_zero(code, items, is_declaration):
    if is_declaration or not items or items[-1][1] != ";":
        return
    first = 1 if items[0][1] == "assign" else 0
    if first >= len(items) or items[first][0] != "name":
        return
    levels = depths(items)
    for index in range(first + 1, len(items) - 1):
        kind, text = items[index][:2]
        if levels[index] != (0, 0) or kind != "operator" or text in (".", "[", "]", "{", "}"):
            continue
        if text in ("=", "<="):
            start, end = items[index + 1][2], items[-1][2]
            if code[start:end].strip() not in ("'0", "0", "1'b0"):
                yield replace(code, start, end, "'0")
        # any other operator ahead of the assignment (a call, a label, an event) is no assignment
        return


DESIGN_OPERATORS = {
    "invert_condition":   invert_condition,
    "swap_relational":    swap_relational,
    "constant_plus_one":  constant_step(1),
    "constant_minus_one": constant_step(-1),
    "replace_bit_select": replace_bit_select,
    "swap_plus_minus":    swap_plus_minus,
    "swap_and_or":        swap_and_or,
    "swap_ternary_arms":  swap_ternary_arms,
    "stuck_at_zero":      stuck_at_zero,
}


def design_mutants(line, in_comment):
    """Mutants of one SystemVerilog line as (operator, mutated line), and the comment state."""
    code, in_comment_after = code_of(line, in_comment)
    if not code.strip() or code.lstrip().startswith("`"):
        return [], in_comment_after
    items = tokens(code)
    is_declaration = bool(items) and (items[0][1] in DECLARATION or items[0][1].endswith("_t"))
    result = []
    for name, operator in DESIGN_OPERATORS.items():
        for mutated in operator(code, items, is_declaration):
            result.append((name, (mutated + line[len(code):]).rstrip()))
    return result, in_comment_after


# ============================================================================
# Constraint and flow operators
# ============================================================================

IO_TYPE_SWAP = {"LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25", "LVCMOS18": "LVCMOS25",
                "LVDS": "LVCMOS25D", "LVCMOS25D": "LVDS"}
ATTRIBUTE_SWAP = {"PULLMODE": {"UP": "NONE", "NONE": "UP", "DOWN": "NONE"},
                  "SLEWRATE": {"FAST": "SLOW", "SLOW": "FAST"},
                  "DIFFRESISTOR": {"100": "OFF", "OFF": "100"},
                  "OPENDRAIN": {"ON": "OFF", "OFF": "ON"},
                  "DRIVE": {"4": "8", "8": "4", "12": "8", "16": "12"}}

# Options of the flow's commands that take a value
VALUED_OPTIONS = {"-top", "-run", "-map", "-l", "-o", "-f", "-v", "--top", "-set",
                  "--seed", "--router", "--placer", "--speed", "--package", "--json", "--lpf"}


def free_sites(lpf_text, site):
    """Package pins of the bank of one site that no LOCATE of the LPF uses."""
    try:
        database = json.loads(pathlib.Path(IODB).read_text())
    except (OSError, ValueError):
        return []
    metadata = {(item["row"], item["col"], item["pio"]): item["bank"]
                for item in database["pio_metadata"]}
    package = database["packages"]["CABGA381"]
    bank = {pin: metadata.get((place["row"], place["col"], place["pio"]))
            for pin, place in package.items()}
    used = set(re.findall(r'SITE\s+"([A-Z0-9]+)"', lpf_text))
    return sorted(pin for pin in package if bank[pin] == bank.get(site) and pin not in used)


def lpf_mutants(line, lpf_text):
    code = line.split("#", 1)[0].rstrip()
    if not code.strip():
        return []
    result = []
    frequency = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([0-9.]+)(\s*MHZ)", code)
    if frequency:
        value = float(frequency.group(2)) * 0.9
        text = f"{value:.3f}".rstrip("0").rstrip(".")
        result.append(("frequency_change", code[:frequency.start(2)] + text + code[frequency.end(2):]))
    site = re.search(r'SITE\s+"([A-Z0-9]+)"', code)
    if site:
        for other in free_sites(lpf_text, site.group(1))[:1]:
            result.append(("location_change", code[:site.start(1)] + other + code[site.end(1):]))
    io_type = re.search(r"IO_TYPE=([A-Z0-9_]+)", code)
    if io_type and io_type.group(1) in IO_TYPE_SWAP:
        result.append(("io_type_change",
                       code[:io_type.start(1)] + IO_TYPE_SWAP[io_type.group(1)] + code[io_type.end(1):]))
    for match in re.finditer(r"\b([A-Z]+)=([A-Z0-9]+)", code):
        swaps = ATTRIBUTE_SWAP.get(match.group(1), {})
        if match.group(2) in swaps:
            result.append(("attribute_change",
                           code[:match.start(2)] + swaps[match.group(2)] + code[match.end(2):]))
    result.append(("drop_statement", "# " + code.strip()))
    return result


def option_drops(code, pattern, value):
    """The code with each option, and its value where it takes one, removed."""
    for match in re.finditer(pattern, code):
        end = match.end()
        if match.group("option") in VALUED_OPTIONS:
            following = re.compile(value).match(code, end)
            if following:
                end = following.end()
        yield code[:match.start()] + code[end:]


def flow_mutants(path, line):
    if path.endswith(".py"):
        code = line.split("#", 1)[0].rstrip()
        if not re.match(r"[A-Z_]+ = (?!re\.)", code):
            return []
        result = [("drop_option", text.replace("[, ", "[").replace("(, ", "("))
                  for text in option_drops(code, r'(?:,\s*)?"(?P<option>--?[a-z0-9-]+)"', r',\s*"[^"]*"')]
        for match in re.finditer(r'(?<![\w.])(\d+)(?![\w.])', code):
            for step, name in ((1, "constant_plus_one"), (-1, "constant_minus_one")):
                value = int(match.group(1)) + step
                if value >= 0:
                    result.append((name, code[:match.start(1)] + str(value) + code[match.end(1):]))
        return result
    stripped = line.strip()
    if not stripped or stripped.startswith("#") or stripped in ('"', ")"):
        return []
    code = line.rstrip()
    result = [("drop_option", text.rstrip())
              for text in option_drops(code, r"\s(?P<option>--?[a-z][a-z0-9-]*)(?=\s|$)", r"\s+[^\s-]\S*")]
    for match in re.finditer(r"(?<=\s)(\d+)(?=\s|$)", code):
        for step, name in ((1, "constant_plus_one"), (-1, "constant_minus_one")):
            value = int(match.group(1)) + step
            if value >= 0:
                result.append((name, code[:match.start(1)] + str(value) + code[match.end(1):]))
    return result


FLOW_OPERATORS = ["frequency_change", "location_change", "io_type_change", "attribute_change",
                  "drop_statement", "drop_option", "constant_plus_one", "constant_minus_one"]


def mutants_of_file(path, root=ROOT):
    """Every (line number, original, operator, mutated) that the operators make of one file."""
    text = (root / path).read_text()
    lines = text.splitlines()
    result = []
    if path.endswith(".sv"):
        in_comment = False
        for number, line in enumerate(lines, 1):
            mutants, in_comment = design_mutants(line, in_comment)
            result += [(number, line, name, mutated) for name, mutated in mutants]
    elif path.endswith(".lpf"):
        for number, line in enumerate(lines, 1):
            result += [(number, line, name, mutated) for name, mutated in lpf_mutants(line, text)]
    else:
        for number, line in enumerate(lines, 1):
            result += [(number, line, name, mutated) for name, mutated in flow_mutants(path, line)]
    return [(number, line, name, mutated) for number, line, name, mutated in result
            if mutated.strip() != line.strip()]


# ============================================================================
# Copies of the tree
# ============================================================================

def tracked_files(root):
    result = subprocess.run(["git", "-C", str(root), "ls-files", "-z"], capture_output=True)
    if result.returncode == 0 and result.stdout:
        return [name for name in result.stdout.decode().split("\0") if name]
    return [str(path.relative_to(root)) for path in root.rglob("*")
            if path.is_file() and not {".git", "build", "__pycache__"} & set(path.relative_to(root).parts)]


def make_copy(root, files, target):
    for name in files:
        source = root / name
        if source.is_file():
            (target / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target / name)
    (target / "build").mkdir(exist_ok=True)
    return target


# ============================================================================
# Table
# ============================================================================

def read_table(path=TABLE):
    rows = []
    if not path.exists():
        return rows
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ValueError(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
        row = dict(zip(COLUMNS, fields))
        if row["status"] not in STATUSES:
            raise ValueError(f"{path}:{number}: unknown status '{row['status']}'")
        row["line"] = int(row["line"])
        rows.append(row)
    return rows


def row_text(row):
    return "\t".join(str(row[column]) for column in COLUMNS)


def locate(row, root):
    """Index of the row's line in its file, or None when the line is gone."""
    path = root / row["file"]
    if not path.exists():
        return None, None
    lines = path.read_text().splitlines()
    if 0 < row["line"] <= len(lines) and lines[row["line"] - 1].strip() == row["original"]:
        return row["line"] - 1, lines
    found = [index for index, line in enumerate(lines) if line.strip() == row["original"]]
    return (found[0], lines) if len(found) == 1 else (None, lines)


def apply(row, root):
    """Write the row's fault into the tree at root, keeping the line's indentation."""
    index, lines = locate(row, root)
    if index is None:
        return None
    line = lines[index]
    indent = line[:len(line) - len(line.lstrip())]
    lines[index] = indent + row["mutated"]
    (root / row["file"]).write_text("\n".join(lines) + "\n")
    return index + 1
