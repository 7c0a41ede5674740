# ============================================================================
# test_focuser.py : azimuth focuser RTL against the model
# ============================================================================

import os
import re
import shutil
import subprocess
import sys

import pytest

import sim_coverage

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SOURCES = os.path.join(ROOT, "tb", "focuser", "files.f")
RTL = os.path.join(ROOT, "rtl", "focuser", "files.f")
CLOCK = 90e6
PRF = 14000.0


# ---------------------------------------------------------------- helpers
@pytest.fixture(scope="module")
def testbench(tmp_path_factory):
    folder = tmp_path_factory.mktemp("focuser")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-O2", "--assert", "--top-module",
               "tw_focuser_tb", "-Mdir", str(folder / "obj"), "-o", "tw_focuser_tb", "-f", SOURCES]
    subprocess.run(sim_coverage.verilator(command), cwd=ROOT, check=True, capture_output=True)
    return folder


def vectors(folder, *arguments):
    environment = dict(os.environ, PYTHONPATH=ROOT)
    subprocess.run([sys.executable, "tb/focuser/make_vectors.py", str(folder)] + list(arguments),
                   cwd=ROOT, env=environment, check=True)
    return folder


def simulate(testbench, folder, *arguments):
    result = subprocess.run([str(testbench / "obj" / "tw_focuser_tb"), "+vectors=%s" % folder] + list(arguments),
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result.stdout


def passed(output):
    return "PASS" in output and "FAIL" not in output


# ---------------------------------------------------------------- lint
def test_lint_is_clean():
    result = subprocess.run(["verilator", "--lint-only", "-Wall", "--top-module", "tw_azimuth_focuser", "-f", RTL],
                            cwd=ROOT, capture_output=True, text=True)
    own = [line for line in result.stderr.splitlines()
           if line.startswith("%") and "rtl/common/tw_pkg.sv" not in line and not line.startswith("%Error: Exiting")]
    assert not own, "\n".join(own)


# ---------------------------------------------------------------- bit-exact runs
@pytest.mark.parametrize("seed, arguments", [
    (1, ()),
    (2, ("+gaps=50", "+stalls=70")),
    (3, ("+gaps=5", "+stalls=90")),
])
def test_rtl_matches_model(testbench, seed, arguments):
    folder = vectors(testbench / ("case_%d" % seed), "--seed", str(seed), "--columns", "40")
    output = simulate(testbench, folder, *arguments)
    assert passed(output), output


def test_other_burst_lengths(testbench):
    # N = 66 has an odd pad with an even N, so its last transfer uses only the held odd echo
    folder = vectors(testbench / "lengths", "--seed", "11", "--columns", "24", "--sizes", "66,67,130,200,255")
    output = simulate(testbench, folder)
    assert passed(output), output


def test_detection_shift_zero(testbench):
    folder = vectors(testbench / "unshifted", "--seed", "6", "--columns", "24", "--shift", "0")
    output = simulate(testbench, folder)
    assert passed(output), output


def test_held_chain_does_not_stall_the_other(testbench):
    folder = vectors(testbench / "held", "--seed", "7", "--columns", "40")
    output = simulate(testbench, folder, "+hold=150000")
    assert passed(output) and "while chain b was held" in output, output


def test_reset_in_mid_traffic(testbench):
    folder = vectors(testbench / "reset", "--seed", "8", "--columns", "40")
    output = simulate(testbench, folder, "+reset_at=15000")
    assert passed(output) and "chain a reset at cycle 15000" in output, output


# ---------------------------------------------------------------- column rate
def test_column_rate_meets_the_burst_budget(testbench):
    folder = vectors(testbench / "rate", "--seed", "9", "--columns", "60", "--widest")
    output = simulate(testbench, folder, "+gaps=0", "+stalls=0")
    assert passed(output), output
    rates = re.findall(r"burst \d+: N (\d+), \d+ columns, ([\d.]+) cycles per column", output)
    assert len(rates) == 10, output
    for echoes, cycles in rates:
        budget = CLOCK * int(echoes) / (PRF * 3072)
        assert float(cycles) < budget, "N %s: %s cycles per column against %.1f" % (echoes, cycles, budget)


# ---------------------------------------------------------------- the checks fail when they must
def test_testbench_fails_on_a_wrong_vector(testbench):
    folder = vectors(testbench / "broken", "--seed", "10", "--columns", "8")
    path = folder / "expected_a.hex"
    lines = path.read_text().splitlines()
    lines[5] = ("0" if lines[5][0] != "0" else "1") + lines[5][1:]
    path.write_text("\n".join(lines) + "\n")
    output = simulate(testbench, folder)
    assert "FAIL chain a update 5" in output and "PASS" not in output, output


def test_testbench_fails_without_vectors(testbench, tmp_path):
    output = simulate(testbench, tmp_path / "missing")
    assert "FAIL no vectors" in output and "PASS" not in output, output


# ---------------------------------------------------------------- multiplier blocks
# The synthesis branch puts every operand and product register into
# MULT18X18D and rounds in CCU2C chains. This build takes that branch
# against the models in tb/range.
def test_synthesis_branch_matches_model(tmp_path):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-O2", "-DSYNTHESIS", "--top-module",
               "tw_focuser_tb", "-Mdir", str(tmp_path / "obj"), "-o", "tw_focuser_tb",
               "tb/range/MULT18X18D.v", "tb/range/CCU2C.v", "-f", SOURCES]
    subprocess.run(sim_coverage.verilator(command), cwd=ROOT, check=True, capture_output=True)
    folder = vectors(tmp_path / "case", "--seed", "12", "--columns", "24")
    output = simulate(tmp_path, folder, "+gaps=20", "+stalls=40")
    assert passed(output), output


def test_rounding_equals_round_limit(tmp_path):
    result = subprocess.run(["bash", "tb/focuser/round_check.sh", str(tmp_path)], cwd=ROOT,
                            capture_output=True, text=True, timeout=900)
    proved = re.findall(r"unit (\d) shift (\d+): rounding equals round_limit", result.stdout)
    assert result.returncode == 0 and len(proved) == 6, result.stdout + result.stderr


# ---------------------------------------------------------------- ordering assertions fire
# Each damage breaks the order that one assertion states, in a copy of the
# tree, and the copy must stop on that assertion.
DAMAGES = [
    # a third column is taken while two hold slots
    ("rtl/focuser/tw_azimuth_focuser.sv",
     "(filling || (!slot_busy[input_slot] && request_state == REQUEST_IDLE))",
     "(filling || request_state == REQUEST_IDLE)", "a context entered a full tail"),
    # a finished transform frees both column slots
    ("rtl/focuser/tw_azimuth_focuser.sv", "slot_busy[transform_slot]  <= 1'b0;", "slot_busy <= '0;",
     "the head context has no column slot"),
    # the shift-register stages start their emission a clock early
    ("rtl/focuser/tw_focuser_stage.sv", "if (SHIFTED ? finishing : in_valid && &count) begin",
     "if (SHIFTED ? in_valid && &count : in_valid && &count) begin",
     "difference entered during an emission"),
    # the memory stages emit from the first input of the second half
    ("rtl/focuser/tw_focuser_stage.sv", "if (SHIFTED ? finishing : in_valid && &count) begin",
     "if (SHIFTED ? finishing : in_valid && count[COUNT_BITS-1]) begin",
     "emission during a second half"),
]


@pytest.mark.parametrize("path, good, bad, message", DAMAGES)
def test_assertion_fires_on_damaged_copy(tmp_path, path, good, bad, message):
    for folder in ("rtl", "tb"):
        shutil.copytree(os.path.join(ROOT, folder), tmp_path / folder)
    text = (tmp_path / path).read_text()
    assert text.count(good) == 1
    (tmp_path / path).write_text(text.replace(good, bad))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-O2", "--assert", "--top-module",
               "tw_focuser_tb", "-Mdir", str(tmp_path / "obj"), "-o", "tw_focuser_tb",
               "-MAKEFLAGS", "OPT_FAST=-O0", "-f", "tb/focuser/files.f"]
    subprocess.run(sim_coverage.verilator(command), cwd=tmp_path, check=True, capture_output=True)
    folder = vectors(tmp_path / "case", "--seed", "1", "--columns", "40")
    result = subprocess.run([str(tmp_path / "obj" / "tw_focuser_tb"), "+vectors=%s" % folder],
                            cwd=tmp_path, capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    assert result.returncode != 0 and message in output and "PASS" not in output, output[-3000:]
