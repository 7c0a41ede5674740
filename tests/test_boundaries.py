# ============================================================================
# test_boundaries.py : survey of unit ports and paths between units
# ============================================================================

import os
import shutil
import subprocess
import sys

import pytest

ROOT   = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "boundaries.py")
CASE   = os.path.join(ROOT, "tests", "cases", "boundaries", "boundary_pair.sv")


def netlist(tmp_path, keep_hierarchy=True):
    if shutil.which("yosys") is None:
        pytest.fail("yosys is not installed")
    output = tmp_path / "pair.json"
    option = " --keep-hierarchy" if keep_hierarchy else ""
    subprocess.run(["yosys", "-q", "-p",
                    f"read_slang {CASE} --top boundary_pair{option}; proc; opt; memory_dff; "
                    f"opt_clean; write_json {output}"], check=True, timeout=300)
    return output


def survey(path, *options):
    return subprocess.run([sys.executable, SCRIPT, str(path), "--top", "boundary_pair", *options],
                          capture_output=True, text=True, timeout=300)


def test_ram_read_through_logic_is_listed(tmp_path):
    result = survey(netlist(tmp_path), "--threshold", "1")
    assert result.returncode == 0, result.stderr
    outputs, paths = result.stdout.split("# Paths", 1)
    assert any(line.split()[:3] == ["boundary_pair.source", "read_zero", "1"] for line in outputs.splitlines())
    listed = [line.split()[1:3] for line in paths.splitlines() if line.startswith("boundary_pair ")]
    assert ["source.read_zero", "sink.zero"] in listed
    assert ["source.raw_read", "sink.word"] in listed
    assert ["source.held", "sink.plain"] not in listed


def test_flattened_netlist_is_refused(tmp_path):
    result = survey(netlist(tmp_path, keep_hierarchy=False))
    assert result.returncode != 0
    assert "hierarchy" in result.stderr


def test_missing_top_is_refused(tmp_path):
    result = subprocess.run([sys.executable, SCRIPT, str(netlist(tmp_path)), "--top", "absent"],
                            capture_output=True, text=True, timeout=300)
    assert result.returncode != 0
    assert "absent" in result.stderr
