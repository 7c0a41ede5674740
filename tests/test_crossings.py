# ============================================================================
# test_crossings.py : routed crossing bounds from a nextpnr report
# ============================================================================

import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "crossings.py")


def report(nets, paths=(), clocks=(("$glbnet$dp_clock", 90.0), ("$glbnet$sram_clock", 150.0))):
    return {
        "fmax": {name: {"achieved": frequency, "constraint": frequency} for name, frequency in clocks},
        "critical_paths": list(paths),
        "detailed_net_timings": [
            {"driver": driver, "event": f"posedge $glbnet${source}", "net": driver, "port": "Q",
             "endpoints": [{"cell": cell, "port": port, "delay": [delay, delay],
                            "event": f"posedge $glbnet${target}"}]}
            for driver, source, cell, port, target, delay in nets],
    }


def run(tmp_path, content):
    path = tmp_path / "report.json"
    path.write_text(json.dumps(content))
    return subprocess.run([sys.executable, SCRIPT, str(path)], capture_output=True, text=True)


def test_crossing_within_its_bound_passes(tmp_path):
    result = run(tmp_path, report([("a.q", "dp_clock", "b.sync.stage", "DI", "sram_clock", 2.0)]))
    assert result.returncode == 0 and "within" in result.stdout, result.stdout


def test_crossing_over_its_bound_fails(tmp_path):
    result = run(tmp_path, report([("a.q", "dp_clock", "b.sync.stage", "DI", "sram_clock", 7.0)]))
    assert result.returncode == 1 and "EXCEEDED" in result.stdout, result.stdout


def test_reset_assertion_is_listed_not_bounded(tmp_path):
    result = run(tmp_path, report([("r.request", "dp_clock", "u_clocks.u_sram_a_reset.g_copy[0].last_stage",
                                    "LSR", "sram_clock", 9.0)]))
    assert result.returncode == 0 and "asynchronous assertion" in result.stdout, result.stdout


def test_reset_pin_of_other_logic_is_bounded(tmp_path):
    result = run(tmp_path, report([("r.request", "dp_clock", "u_chain_a.sram.queue", "LSR", "sram_clock", 9.0)]))
    assert result.returncode == 1 and "EXCEEDED" in result.stdout, result.stdout


def test_clock_without_constraint_fails(tmp_path):
    result = run(tmp_path, report([("a.q", "dp_clock", "b.stage", "DI", "link_clock[0]", 1.0)]))
    assert result.returncode == 1 and "no constraint" in result.stdout, result.stdout


def test_report_without_net_timings_fails(tmp_path):
    content = report([])
    del content["detailed_net_timings"]
    result = run(tmp_path, content)
    assert result.returncode == 1 and "lacks detailed_net_timings" in result.stdout, result.stdout


def test_pair_of_one_vco_is_held_against_its_phase(tmp_path):
    clocks = (("$glbnet$sram_clock", 150.0), ("$glbnet$sram_capture_clock", 150.0))
    early = report([("a.q", "sram_clock", "dq$IOL", "DI", "sram_capture_clock", 3.5)], clocks=clocks)
    late = report([("a.q", "sram_clock", "dq$IOL", "DI", "sram_capture_clock", 4.5)], clocks=clocks)
    back = report([("dq$IOL", "sram_capture_clock", "b.q", "DI", "sram_clock", 3.0)], clocks=clocks)
    assert run(tmp_path, early).returncode == 0
    result = run(tmp_path, late)
    assert result.returncode == 1 and "EXCEEDED phase" in result.stdout, result.stdout
    result = run(tmp_path, back)
    assert result.returncode == 1 and "EXCEEDED phase" in result.stdout, result.stdout
