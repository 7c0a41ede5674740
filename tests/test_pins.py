# ============================================================================
# test_pins.py : pin check on the LPF and on faulty copies
# ============================================================================

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "check_pins.py"
LPF = ROOT / "constraints" / "tarwhine.lpf"
TOP = ROOT / "rtl" / "top" / "tw_top.sv"
PLAN = ROOT / "doc" / "pinout.rst"
CASES = sorted((ROOT / "tests" / "cases" / "pins").glob("*.case"))


def run_check(lpf=LPF, top=TOP, plan=PLAN, iodb=None):
    command = [sys.executable, str(CHECK), "--lpf", str(lpf), "--top", str(top),
               "--plan", str(plan)]
    if iodb is not None:
        command += ["--iodb", str(iodb)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def normal(line):
    return " ".join(line.split())


def apply_case(case):
    """The committed LPF with the edits of one case, and the expected messages."""
    lines = LPF.read_text().splitlines()
    expects = []
    pending = None
    for raw in case.read_text().splitlines():
        if not raw.strip() or raw.startswith("#"):
            continue
        operation, _, argument = raw.partition(" ")
        argument = argument.strip()
        if operation == "expect":
            expects.append(argument)
        elif operation == "append":
            lines.append(argument)
        elif operation in ("replace", "delete"):
            found = [index for index, line in enumerate(lines) if normal(line) == normal(argument)]
            if len(found) != 1:
                pytest.fail(f"{case.name}: '{argument}' found {len(found)} times in the LPF")
            if operation == "delete":
                del lines[found[0]]
            else:
                pending = found[0]
        elif operation == "with":
            if pending is None:
                pytest.fail(f"{case.name}: 'with' without 'replace'")
            lines[pending] = argument
            pending = None
        else:
            pytest.fail(f"{case.name}: unknown operation '{operation}'")
    if pending is not None:
        pytest.fail(f"{case.name}: 'replace' without 'with'")
    if not expects:
        pytest.fail(f"{case.name}: no expected message")
    return "\n".join(lines) + "\n", expects


# ---------------------------------------------------------------- committed files
def test_committed_lpf_passes():
    code, output = run_check()
    assert code == 0, output
    assert "matches" in output


def test_cases_present():
    assert len(CASES) >= 15, f"only {len(CASES)} cases in tests/cases/pins"


# ---------------------------------------------------------------- faulty LPF copies
@pytest.mark.parametrize("case", CASES, ids=[case.stem for case in CASES])
def test_faulty_lpf_fails(case, tmp_path):
    text, expects = apply_case(case)
    lpf = tmp_path / "faulty.lpf"
    lpf.write_text(text)
    code, output = run_check(lpf=lpf)
    assert code == 1, output
    for expect in expects:
        assert expect in output, f"'{expect}' not reported:\n{output}"


# ---------------------------------------------------------------- inputs that cannot be read
def test_missing_iodb_fails(tmp_path):
    code, output = run_check(iodb=tmp_path / "absent.json")
    assert code != 0
    assert "cannot read iodb" in output


def test_unparsed_port_fails(tmp_path):
    top = tmp_path / "tw_top.sv"
    text = TOP.read_text()
    assert "input  logic        reset_n," in text
    top.write_text(text.replace("input  logic        reset_n,",
                                "input  logic [WIDTH-1:0] reset_n,"))
    code, output = run_check(top=top)
    assert code != 0
    assert "cannot parse port declaration" in output


def test_plan_pin_count_fails(tmp_path):
    plan = tmp_path / "pinout.rst"
    text = PLAN.read_text()
    assert "     - D9 A8 A7 B8 C8\n" in text
    plan.write_text(text.replace("     - D9 A8 A7 B8 C8\n", "     - D9 A8 A7 B8\n"))
    code, output = run_check(plan=plan)
    assert code == 1
    assert "led[4:0] lists 4 pins for 5 bits" in output
