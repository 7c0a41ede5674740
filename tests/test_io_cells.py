# ============================================================================
# test_io_cells.py : I/O cell check on a small case and faulty copies
# ============================================================================

import json
import pathlib
import re
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "check_io_cells.py"
CASE = ROOT / "tests" / "cases" / "io_cells"
PINS = ["reference_clock", "status_led", "sram_dq[0]", "sram_dq[1]", "phy_mdio"]
DEMINOUT = "Executing DEMINOUT pass (demote inout ports to input or output).\n"


@pytest.fixture
def case(tmp_path):
    for name in ("tw_top.sv", "synthesis.log", "packed.json"):
        shutil.copy(CASE / name, tmp_path / name)
    return tmp_path


def run_check(folder, log=None, packed=None, top=None):
    command = [sys.executable, str(CHECK),
               "--synth-log", str(log or folder / "synthesis.log"),
               "--packed", str(packed or folder / "packed.json"),
               "--top", str(top or folder / "tw_top.sv")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def edit_log(folder, old, new):
    path = folder / "synthesis.log"
    text = path.read_text()
    assert text.count(old) == 1, f"'{old.strip()}' is not in the log exactly once"
    path.write_text(text.replace(old, new))


def edit_netlist(folder, change):
    path = folder / "packed.json"
    design = json.loads(path.read_text())
    change(design["modules"]["top"])
    path.write_text(json.dumps(design, indent=1))


def io_cell(module, pin):
    return module["cells"][f"{pin}$tr_io"]


def named(output, pin):
    """Lines of the output that name the pin as a whole word."""
    pattern = re.compile(rf"(?<![\w\[.]){re.escape(pin)}(?![\w\[])")
    return [line for line in output.splitlines() if pattern.search(line)]


def assert_fault(code, output, pin, *words):
    assert code == 1, output
    lines = [line for line in named(output, pin) if all(word in line for word in words)]
    assert lines, f"no fault of {pin} with {words}:\n{output}"
    for other in PINS:
        if other != pin:
            assert not named(output, other), f"{other} reported as well:\n{output}"


# ---------------------------------------------------------------- good case
def test_good_case_passes(case):
    code, output = run_check(case)
    assert code == 0, output
    assert "5 pins" in output


def test_older_synthesis_pass_name_passes(case):
    edit_log(case, "Executing SYNTH_LATTICE pass.", "Executing SYNTH_ECP5 pass.")
    code, output = run_check(case)
    assert code == 0, output


def test_inout_packed_as_input_passes(case):
    def change(module):
        cell = io_cell(module, "sram_dq[1]")
        cell["parameters"]["DIR"] = "INPUT"
        cell["connections"]["I"] = []
        cell["connections"]["T"] = []

    edit_netlist(case, change)
    code, output = run_check(case)
    assert code == 0, output


# ---------------------------------------------------------------- synthesis log
def test_demoted_inout_fails(case):
    edit_log(case, DEMINOUT, DEMINOUT + "Demoting inout port tw_top.phy_mdio to output.\n")
    code, output = run_check(case)
    assert_fault(code, output, "tw_top.phy_mdio")


def test_inout_demoted_to_input_fails(case):
    edit_log(case, DEMINOUT, DEMINOUT + "Demoting inout port tw_top.sram_dq to input.\n")
    code, output = run_check(case)
    assert_fault(code, output, "tw_top.sram_dq")


def test_log_of_a_broken_run_fails(case):
    path = case / "synthesis.log"
    text = path.read_text()
    assert text.count("\nEnd of script.") == 1
    path.write_text(text.split("\nEnd of script.")[0] + "\nERROR: Out of memory.\n")
    code, output = run_check(case)
    assert code == 1, output
    assert str(path) in output


def test_log_without_synthesis_fails(case):
    edit_log(case, "2. Executing SYNTH_LATTICE pass.\n", "2. Executing PROC pass.\n")
    code, output = run_check(case)
    assert code == 1, output
    assert str(case / "synthesis.log") in output


def test_missing_log_fails(case):
    code, output = run_check(case, log=case / "absent.log")
    assert code == 1, output
    assert "absent.log" in output


# ---------------------------------------------------------------- cell direction
@pytest.mark.parametrize("pin, direction", [
    ("phy_mdio", "OUTPUT"),
    ("sram_dq[0]", "OUTPUT"),
    ("reference_clock", "BIDIR"),
    ("status_led", "INPUT"),
    ("status_led", "BIDIR"),
])
def test_wrong_cell_direction_fails(case, pin, direction):
    def change(module):
        io_cell(module, pin)["parameters"]["DIR"] = direction

    edit_netlist(case, change)
    code, output = run_check(case)
    assert_fault(code, output, pin, direction)


def test_cell_without_direction_fails(case):
    edit_netlist(case, lambda module: io_cell(module, "sram_dq[1]")["parameters"].pop("DIR"))
    code, output = run_check(case)
    assert_fault(code, output, "sram_dq[1]", "DIR")


# ---------------------------------------------------------------- data and enable
def set_pins(pin, **connections):
    def change(module):
        io_cell(module, pin)["connections"].update(connections)
    return change


def drop_logic_output(pin, output):
    def change(module):
        module["cells"][f"{pin}$tr_io$IOL"]["connections"][output] = []
    return change


UNDRIVEN = {
    "output_direct": ("status_led", "I", set_pins("status_led", IOLDO=[], I=[99])),
    "output_from_iologic": ("status_led", "IOLDO", drop_logic_output("status_led", "IOLDO")),
    "bidir_data_direct": ("sram_dq[1]", "I", set_pins("sram_dq[1]", I=[99])),
    "bidir_enable_direct": ("sram_dq[1]", "T", set_pins("sram_dq[1]", T=[99])),
    "bidir_enable_from_iologic": ("sram_dq[0]", "IOLTO", drop_logic_output("sram_dq[0]", "IOLTO")),
}


@pytest.mark.parametrize("name", UNDRIVEN)
def test_undriven_data_or_enable_fails(case, name):
    pin, input_pin, change = UNDRIVEN[name]
    edit_netlist(case, change)
    code, output = run_check(case)
    assert_fault(code, output, pin, input_pin, "driver")


UNCONNECTED = {
    "output_data": ("status_led", set_pins("status_led", IOLDO=[])),
    "bidir_data": ("sram_dq[0]", set_pins("sram_dq[0]", IOLDO=[])),
    "bidir_enable_direct": ("sram_dq[1]", set_pins("sram_dq[1]", T=[])),
    "bidir_enable_from_iologic": ("sram_dq[0]", set_pins("sram_dq[0]", IOLTO=[])),
    "mdio_enable": ("phy_mdio", set_pins("phy_mdio", T=[])),
}


@pytest.mark.parametrize("name", UNCONNECTED)
def test_unconnected_data_or_enable_fails(case, name):
    pin, change = UNCONNECTED[name]
    edit_netlist(case, change)
    code, output = run_check(case)
    assert_fault(code, output, pin)


def test_demoted_mdio_fails_three_times(case):
    edit_log(case, DEMINOUT, DEMINOUT + "Demoting inout port tw_top.phy_mdio to output.\n")

    # the pin as packed after the demotion, data on a net nothing drives
    def change(module):
        cell = io_cell(module, "phy_mdio")
        cell["parameters"]["DIR"] = "OUTPUT"
        cell["connections"].update(I=[98], T=[], O=[])
        module["ports"]["phy_mdio"]["direction"] = "output"
        module["netnames"]["phy_mdio$const"] = {"hide_name": 0, "bits": [98], "attributes": {}}

    edit_netlist(case, change)
    code, output = run_check(case)
    assert code == 1, output
    faults = [line for line in output.splitlines() if "phy_mdio" in line]
    assert len(faults) == 3, output
    assert any("DIR OUTPUT" in line for line in faults), output
    assert any("driver" in line for line in faults), output
    assert "3 faults" in output


# ---------------------------------------------------------------- cells per pin
@pytest.mark.parametrize("pin", ["phy_mdio", "sram_dq[1]", "reference_clock"])
def test_pin_without_cell_fails(case, pin):
    edit_netlist(case, lambda module: module["cells"].pop(f"{pin}$tr_io"))
    code, output = run_check(case)
    assert_fault(code, output, pin, "0 I/O cells")


def test_two_cells_on_one_pin_fails(case):
    def change(module):
        copy = json.loads(json.dumps(io_cell(module, "status_led")))
        module["cells"]["status_led$tr_io_1"] = copy

    edit_netlist(case, change)
    code, output = run_check(case)
    assert_fault(code, output, "status_led", "2 I/O cells")


# ---------------------------------------------------------------- netlist file
def test_missing_netlist_fails(case):
    code, output = run_check(case, packed=case / "absent.json")
    assert code == 1, output
    assert "absent.json" in output


def test_truncated_netlist_fails(case):
    path = case / "packed.json"
    text = path.read_text()
    path.write_text(text[:len(text) // 2])
    code, output = run_check(case)
    assert code == 1, output
    assert str(path) in output


def test_netlist_path_of_a_folder_fails(case):
    folder = case / "packed"
    folder.mkdir()
    code, output = run_check(case, packed=folder)
    assert code == 1, output
    assert str(folder) in output


@pytest.mark.parametrize("count", [0, 2])
def test_netlist_without_exactly_one_module_fails(case, count):
    path = case / "packed.json"
    design = json.loads(path.read_text())
    module = design["modules"]["top"]
    design["modules"] = {f"top_{index}": module for index in range(count)}
    path.write_text(json.dumps(design))
    code, output = run_check(case)
    assert code == 1, output
    assert f"{count} modules" in output


def test_module_without_cells_fails(case):
    edit_netlist(case, lambda module: module.pop("cells"))
    code, output = run_check(case)
    assert code == 1, output
    assert str(case / "packed.json") in output


def test_missing_top_level_fails(case):
    code, output = run_check(case, top=case / "absent.sv")
    assert code == 1, output
    assert "absent.sv" in output
