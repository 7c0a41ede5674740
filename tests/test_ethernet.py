# ============================================================================
# test_ethernet.py : Ethernet block lint and self-checking testbench
# ============================================================================

import os
import pathlib
import re
import subprocess

import pytest

import sim_coverage

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "ethernet"

RTL_FILES = ROOT / "rtl" / "ethernet" / "files.f"
TB_FILES = ROOT / "tb" / "ethernet" / "files.f"


def run(command, timeout):
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)


def simulate(directory, rtl_files):
    directory.mkdir(parents=True, exist_ok=True)
    build = run(sim_coverage.verilator(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-TIMESCALEMOD",
                 "-Wno-WIDTHEXPAND", "-Wno-WIDTHTRUNC", "-Wno-ZERODLY",
                 "--top-module", "tw_eth_tb", "-Mdir", str(directory), "-o", "tw_eth_tb",
                 "-j", "2", "-f", str(rtl_files), "-f", str(TB_FILES)]), 900)
    assert build.returncode == 0, build.stderr[-4000:]
    result = run([str(directory / "tw_eth_tb")], 900)
    (directory / "output.txt").write_text(result.stdout)
    return result


def test_lint():
    # The I/O cells are device primitives, so their simulation models stand in
    result = run(["verilator", "--lint-only", "-Wall", "--timescale", "1ps/1ps",
                  "--top-module", "tw_ethernet",
                  "-f", str(RTL_FILES), "tb/primitives/DELAYF.v", "tb/primitives/IDDRX1F.v",
                  "tb/primitives/ODDRX1F.v"], 300)
    assert result.returncode == 0, result.stderr


@pytest.fixture(scope="module")
def simulation():
    return simulate(BUILD / "sim", RTL_FILES)


def test_testbench_passes(simulation):
    lines = simulation.stdout.splitlines()
    failures = [line for line in lines if "FAIL" in line]
    assert simulation.returncode == 0
    assert not failures, "\n".join(failures[:20])
    assert any(re.match(r"PASS\s+\d+ checks", line) for line in lines), simulation.stdout[-2000:]


def test_testbench_exercised_everything(simulation):
    text = simulation.stdout
    complete = re.search(r"image lines complete (\d+), lost to resets (\d+)", text)
    pressure = re.search(r"back-pressure cycles (\d+), cut frames at resets (\d+), "
                         r"register requests (\d+)", text)
    assert complete and pressure, text[-2000:]
    assert int(complete.group(1)) >= 30
    assert int(pressure.group(1)) > 0
    assert int(pressure.group(3)) > 800
    cut = re.search(r"lines cut by chain resets (\d+)", text)
    assert cut and int(cut.group(1)) == 4, text[-2000:]


# Without the restart at line_first the packetizer carries a cut line's
# column count into the next line, which the testbench must catch.
def test_testbench_fails_without_the_line_restart(tmp_path):
    source = (ROOT / "rtl" / "ethernet" / "tw_eth_packetizer.sv").read_text()
    guards = ["assign line_restart  = state == CLAIM && line_valid && line_first && line_open;",
              "if (line_first && line_open) begin"]
    assert all(guard in source for guard in guards)
    broken = tmp_path / "tw_eth_packetizer.sv"
    broken.write_text(source.replace(guards[0], "assign line_restart  = 1'b0;")
                            .replace(guards[1], "if (1'b0) begin"))
    files = tmp_path / "files.f"
    files.write_text("".join(str(broken) + "\n" if line.endswith("tw_eth_packetizer.sv") else line + "\n"
                             for line in RTL_FILES.read_text().splitlines()))
    result = simulate(tmp_path / "sim", files)
    assert "FAIL" in result.stdout and "PASS" not in result.stdout, result.stdout[-2000:]
    assert "image packet of line 141" in result.stdout, result.stdout[-2000:]
