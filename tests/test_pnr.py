# ============================================================================
# test_pnr.py : seed outcome and verdict of the place-and-route run
# ============================================================================

import importlib.util
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "pnr"

specification = importlib.util.spec_from_file_location("pnr", ROOT / "scripts" / "pnr.py")
pnr = importlib.util.module_from_spec(specification)
specification.loader.exec_module(pnr)


def judge(code, case):
    return pnr.judge_run(code, (CASES / f"{case}.txt").read_text())


# ---------------------------------------------------------------- one seed
def test_met_seed_is_clean():
    assert judge(0, "met") == ([], [])
    assert judge(None, "met") == ([], [])


@pytest.mark.parametrize("code", [1, None])
def test_frequency_failure_is_a_timing_result(code):
    flow, timing = judge(code, "timing")
    assert flow == []
    assert len(timing) == 1 and "link_clock[1]" in timing[0]


def test_related_clock_failure_is_a_timing_result():
    flow, timing = judge(1, "related")
    assert flow == []
    assert len(timing) == 1 and "eth_tx_clock" in timing[0]


@pytest.mark.parametrize("code, case", [
    (1, "routing_failed"),
    (125, "routing_failed"),
    (None, "routing_failed"),
    (1, "other_error"),
    (-9, "cut"),
    (None, "cut"),
    (1, "uncounted"),
    (1, "met"),
    (0, "timing"),
    (-11, "met"),
    (0, "allow_fail"),
])
def test_flow_failure(code, case):
    flow, _ = judge(code, case)
    assert flow, f"exit code {code} with {case} was taken for a finished run"


def test_other_error_is_named():
    flow, timing = judge(1, "other_error")
    assert any("Failed to open SDF file" in fault for fault in flow)
    assert len(timing) == 1


def test_missing_log_is_a_flow_failure():
    flow, _ = pnr.judge_run(0, None)
    assert flow


# ---------------------------------------------------------------- verdict
SEEDS = [1, 2, 3, 4]


def test_committed_and_one_other_close_timing():
    verdict, lines = pnr.decide(SEEDS, {1: True, 2: False, 3: True, 4: False}, [])
    assert verdict and lines[-1] == "timing closed"


@pytest.mark.parametrize("met", [
    {1: False, 2: True, 3: True, 4: True},
    {1: True, 2: False, 3: False, 4: False},
])
def test_committed_or_every_other_missed(met):
    verdict, lines = pnr.decide(SEEDS, met, [])
    assert not verdict and lines[-1] == "timing NOT closed"


def test_flow_failure_on_any_seed_fails():
    verdict, _ = pnr.decide(SEEDS, {1: True, 2: True, 3: True, 4: False}, ["seed 4: no report"])
    assert not verdict


def test_fewer_than_four_seeds_give_no_verdict():
    verdict, _ = pnr.decide([1, 3], {1: True, 3: True}, [])
    assert not verdict


def test_timing_failures_of_two_seeds_leave_a_verdict():
    met = {}
    failures = []
    for seed, (code, case) in zip(SEEDS, [(0, "met"), (1, "timing"), (1, "related"), (0, "met")]):
        flow, timing = judge(code, case)
        failures += flow
        met[seed] = not flow and not timing
    verdict, _ = pnr.decide(SEEDS, met, failures)
    assert verdict


@pytest.mark.parametrize("extra", ["--timing-allow-fail", "--freq 90 --lpf-allow-unconstrained", "--ignore-rel-clk"])
def test_allow_fail_options_are_refused(tmp_path, extra):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "pnr.py"), f"--extra={extra}",
                             "--seeds", "1", "--json", str(tmp_path / "absent.json"), "--build", str(tmp_path)],
                            capture_output=True, text=True, cwd=ROOT, timeout=120)
    assert result.returncode == 2 and "would hide a missed clock" in result.stderr, result.stderr


# ---------------------------------------------------------------- device
def test_device_is_the_lfe5u_85f_8bg381():
    makefile = (ROOT / "Makefile").read_text()
    match = re.search(r"^DEVICE\s*:=\s*(.*)$", makefile, re.M)
    assert match, "Makefile has no DEVICE"
    assert pnr.DEVICE == match.group(1).split() == ["--85k", "--package", "CABGA381", "--speed", "8"]
