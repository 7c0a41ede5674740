# ============================================================================
# test_burst_events.py : registered head and update-count flag of the event unit
# ============================================================================

import os
import shutil
import subprocess

import pytest

import sim_coverage

ROOT    = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SOURCES = ["rtl/common/tw_pkg.sv", "rtl/control/tw_control_pkg.sv"]
EVENTS  = "rtl/top/tw_burst_events.sv"

# From any state and any inputs, one clock later owed_reached must equal the
# compare of the update count with the head entry that it replaces, and the
# head register and its slot flags must equal the queue entry they copy.
PROOF = ("proc; chformal -lower; opt_clean; memory -nomap; memory_map; opt -fast; flatten; "
         "sat -seq 2 -prove-asserts -prove-skip 1 -verify -timeout 300")

# Wrong selects planted in the source, each of which the proof must reject
PLANTED = {
    "update step": ("owed_reached <= write_here ? step_here_sum : step_here_memory;",
                    "owed_reached <= write_here ? step_here_sum : match_here_memory;"),
    "write into empty queue": (
        "head_stale <= reset || order_pop || order_push && order_write[ORDER_BITS-1:0] "
        "== order_read[ORDER_BITS-1:0];",
        "head_stale <= reset || order_pop;"),
    "flag state": ("head_skip_flag    <= !head_opened && slot_skip_closed[head_tag_next];",
                   "head_skip_flag    <= !head_opened && slot_skip[head_tag_next];"),
}


def prove(events):
    if shutil.which("yosys") is None:
        pytest.fail("yosys is not installed")
    sources = " ".join(os.path.join(ROOT, name) for name in SOURCES)
    return subprocess.run(["yosys", "-q", "-p",
                           f"read_slang -D FORMAL {sources} {events} --top tw_burst_events; {PROOF}"],
                          capture_output=True, text=True, timeout=600)


def test_registers_match_their_sources():
    result = prove(os.path.join(ROOT, EVENTS))
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]


@pytest.mark.parametrize("plant", sorted(PLANTED))
def test_proof_fails_on_a_wrong_select(tmp_path, plant):
    good, bad = PLANTED[plant]
    text = open(os.path.join(ROOT, EVENTS)).read()
    assert text.count(good) == 1
    broken = tmp_path / "tw_burst_events.sv"
    broken.write_text(text.replace(good, bad))
    result = prove(str(broken))
    assert result.returncode != 0
    assert "proof did fail" in result.stdout + result.stderr


# ============================================================================
# Simulation checks under random inputs
# ============================================================================
BENCH = "tb/top/tw_burst_events_tb.sv"


def simulate(events, build):
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")
    sources = [os.path.join(ROOT, name) for name in SOURCES] + [events, os.path.join(ROOT, BENCH)]
    subprocess.run(sim_coverage.verilator(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint",
                    "-Wno-style", "--top-module", "tw_burst_events_tb", "-Mdir", str(build), "-o", "bench"] + sources),
                   check=True, capture_output=True, timeout=600)
    return subprocess.run([str(build / "bench")], capture_output=True, text=True, timeout=600)


def test_checks_hold_under_random_inputs(tmp_path):
    result = simulate(os.path.join(ROOT, EVENTS), tmp_path)
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    assert "%Fatal" not in result.stdout + result.stderr
    assert "events focused" in result.stdout


@pytest.mark.parametrize("plant", sorted(PLANTED))
def test_checks_fire_on_a_wrong_select(tmp_path, plant):
    good, bad = PLANTED[plant]
    text = open(os.path.join(ROOT, EVENTS)).read()
    broken = tmp_path / "tw_burst_events.sv"
    broken.write_text(text.replace(good, bad))
    result = simulate(str(broken), tmp_path / "build")
    assert "%Fatal" in result.stdout + result.stderr
    assert "tw_burst_events:" in result.stdout + result.stderr


def test_open_check_fires_on_a_stuck_ready(tmp_path):
    text = open(os.path.join(ROOT, EVENTS)).read()
    good = "assign open_ready      = slot_open_ready && order_room;"
    assert text.count(good) == 1
    broken = tmp_path / "tw_burst_events.sv"
    broken.write_text(text.replace(good, "assign open_ready      = '0;"))
    result = simulate(str(broken), tmp_path / "build")
    assert "%Fatal" in result.stdout + result.stderr
    assert "open taken" in result.stdout + result.stderr
