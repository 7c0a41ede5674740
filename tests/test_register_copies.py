# ============================================================================
# test_register_copies.py : register copies survive whole-design synthesis
# ============================================================================

import os
import re
import shutil
import subprocess

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
SYNTH = os.path.join(ROOT, "flow", "synth.sh")
SOURCE = os.path.join(ROOT, "rtl", "top", "tw_reset_sync.sv")


def keep_step():
    """The selection that flow/synth.sh uses to keep deliberate copies."""
    with open(SYNTH) as handle:
        match = re.search(r"^\s*(setattr -set keep 1 .*)$", handle.read(), re.M)
    assert match, "flow/synth.sh has no keep step"
    return match.group(1)


def flip_flops(tmp_path, copies, keep):
    assert shutil.which("yosys"), "yosys is not installed"
    script = (f"read_slang {SOURCE} --top tw_reset_sync -G COPIES={copies}; proc; "
              + (keep_step() + "; " if keep else "")
              + "synth_ecp5 -top tw_reset_sync; stat")
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True, cwd=tmp_path)
    assert result.returncode == 0, result.stderr[-2000:]
    counts = re.findall(r"^\s+(\d+)\s+TRELLIS_FF\s*$", result.stdout, re.M)
    assert counts, "no TRELLIS_FF count in the yosys report"
    return int(counts[-1])


@pytest.mark.parametrize("copies", [1, 4])
def test_copies_are_kept(tmp_path, copies):
    assert flip_flops(tmp_path, copies, keep=True) == 2 + copies


def test_copies_merge_without_the_keep_step(tmp_path):
    assert flip_flops(tmp_path, 4, keep=False) == 3
