# ============================================================================
# test_clocks.py : clock and reset generation, primitive models
# ============================================================================

import os
import shutil
import subprocess
import tempfile

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCK_SOURCES = ["tb/clocks/tw_clocks_tb.sv", "rtl/top/tw_clocks.sv", "rtl/top/tw_reset_sync.sv",
                 "tb/primitives/EHXPLLL.v", "tb/primitives/DCCA.v"]
PRIMITIVE_SOURCES = ["tb/clocks/prims_tb.sv", "tb/primitives/ODDRX1F.v", "tb/primitives/IDDRX1F.v",
                     "tb/primitives/DCCA.v", "tb/primitives/USRMCLK.v"]


def simulate(sources, folder, top):
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        pytest.fail("iverilog or vvp not found")
    binary = os.path.join(folder, top)
    build = subprocess.run(["iverilog", "-g2012", "-s", top, "-o", binary, *sources],
                           capture_output=True, text=True, timeout=300)
    assert build.returncode == 0, build.stderr
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=600)
    return run.stdout + run.stderr


def test_clocks_and_resets(tmp_path):
    output = simulate([os.path.join(ROOT, s) for s in CLOCK_SOURCES], str(tmp_path), "tw_clocks_tb")
    assert "PASS tw_clocks_tb" in output, output[-3000:]
    assert "FAIL" not in output, output[-3000:]


def test_wrong_capture_phase_fails(tmp_path):
    with open(os.path.join(ROOT, "rtl/top/tw_clocks.sv")) as handle:
        text = handle.read()
    assert "SRAM_CAPTURE_STEPS = 25" in text
    broken = os.path.join(str(tmp_path), "tw_clocks.sv")
    with open(broken, "w") as handle:
        handle.write(text.replace("SRAM_CAPTURE_STEPS = 25", "SRAM_CAPTURE_STEPS = 24"))
    sources = [os.path.join(ROOT, s) for s in CLOCK_SOURCES]
    sources[1] = broken
    output = simulate(sources, str(tmp_path), "tw_clocks_tb")
    assert "FAIL tw_clocks_tb" in output


def test_primitive_models(tmp_path):
    output = simulate([os.path.join(ROOT, s) for s in PRIMITIVE_SOURCES], str(tmp_path), "prims_tb")
    assert "PASS" in output and "FAIL" not in output, output[-3000:]
