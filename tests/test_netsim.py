# ============================================================================
# test_netsim.py : smoke test of the synthesized netlist
# ============================================================================

import hashlib
import os
import pathlib
import re
import subprocess

import pytest

from tests.test_top import prepare

ROOT  = pathlib.Path(__file__).resolve().parent.parent
BUILD = pathlib.Path(os.environ.get("TW_NETSIM_BUILD", ROOT / "build" / "netsim"))
NETLIST_JSON = ROOT / "build" / "synth" / "tw_top.json"

# The netlist build takes most of an hour on a loaded machine, so the test
# runs only from make netsim, which synthesizes first.
ENABLED = os.environ.get("TW_NETSIM") == "1"
pytestmark = pytest.mark.skipif(not ENABLED, reason="netlist smoke test, run with make netsim")

JOBS = min(3, int(os.environ.get("TW_NETSIM_JOBS", "3")))

BENCH = ["tb/sram/tw_nobl_sram_model.sv", "tb/flash/tw_spi_nor_model.sv", "tb/top/tw_top_board.sv", "tb/top/tw_top_link_tx.sv",
         "tb/top/tw_top_host.sv", "tb/top/tw_top_tb.sv", "tb/netsim/tw_netsim_tb.sv"]

# The run ends at the first echo of the first burst of subswath 1, so the
# first burst of subswath 0 is focused and its lines are compared with the
# model on both polarizations.
CUT = (1, 0)

# The reset LUT of the receive MAC: with its INIT inverted the MAC stays in
# reset while eth_rx runs, so no ARP request or command is answered.
PLANTED = "lut_init:u_ethernet.core.mac_rx.reset_LUT4_Z"


# ---------------------------------------------------------------- netlist and build
def cell_library():
    share = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                           check=True).stdout.strip()
    return pathlib.Path(share) / "ecp5"


def netlist_verilog(name, plants=()):
    directory = BUILD / name
    directory.mkdir(parents=True, exist_ok=True)
    prepared = directory / "tw_top_sim.json"
    verilog = directory / "tw_top_netlist.v"
    command = ["/usr/bin/python3", "flow/netlist_sim.py", str(NETLIST_JSON), str(prepared),
               "--rename", "TRELLIS_IO=tw_netsim_io", "--rename", "DP16KD=tw_netsim_dp16kd"]
    for fault in plants:
        command += ["--plant", fault]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (directory / "netlist_sim.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 0, result.stdout + result.stderr
    subprocess.run(["yosys", "-q", "-p", f"read_json {prepared}; write_verilog -noattr {verilog}"],
                   cwd=ROOT, check=True)
    return verilog, result.stdout


# gcc spends most of the build on the few largest generated functions, so
# they are split as in the top-level builds
SPLIT = ["--output-split-cfuncs", "2000"]


def source_key(verilog, library, optimize):
    """SHA-256 over the content of every source of a build and its C++ optimization."""
    listed = [line.strip() for line in (ROOT / "tb/netsim/files.f").read_text().splitlines()
              if line.strip().endswith(".v")]
    paths = [verilog, library / "cells_sim.v", ROOT / "tb/netsim/files.f"] \
        + [ROOT / path for path in listed + BENCH]
    digest = hashlib.sha256((optimize + " OPT_SLOW=-O0 " + " ".join(SPLIT)).encode())
    for path in paths:
        digest.update(pathlib.Path(path).read_bytes())
    return digest.hexdigest()


# The netlist takes about 20 minutes to build, so a binary built from the same
# sources is kept. The code that runs once (block RAM contents among it) is
# compiled without optimization, because it makes one file that gcc takes
# over half an hour to optimize.
def build(name, verilog, optimize="-O2"):
    directory = BUILD / name
    library = cell_library()
    binary = directory / "obj" / "tw_netsim_tb"
    key = source_key(verilog, library, optimize)
    stamp = directory / "build.key"
    if binary.exists() and stamp.exists() and stamp.read_text().strip() == key:
        return binary
    command = (["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-j", str(JOBS), "-O3"]
               + SPLIT + [
                "-MAKEFLAGS", "OPT_FAST=%s OPT_SLOW=-O0" % optimize, "-Wno-fatal", "-Wno-lint",
                "-Wno-style",
                "-Wno-SYMRSVDWORD", "-DTW_NETLIST", "-DNO_INCLUDES",
                "--top-module", "tw_netsim_tb", "-Mdir", str(directory / "obj"),
                "-o", "tw_netsim_tb", "-I%s" % library, str(library / "cells_sim.v"),
                "-f", "tb/netsim/files.f", str(verilog)]
               + [str(ROOT / path) for path in BENCH])
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=7200)
    (directory / "build.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 0, result.stderr[-4000:]
    stamp.write_text(key + "\n")
    return binary


def run(binary, work, arguments, timeout=3600):
    result = subprocess.run([str(binary)] + arguments, cwd=ROOT, capture_output=True, text=True,
                            timeout=timeout)
    text = result.stdout + result.stderr
    (work / "run.log").write_text(text)
    return result.returncode, text


def smoke_arguments(work):
    return prepare("short", work, CUT) + ["+timeout_ms=40"]


@pytest.fixture(scope="module")
def smoke():
    verilog, _ = netlist_verilog("netlist")
    binary = build("netlist", verilog)
    work = BUILD / "netlist" / "run"
    work.mkdir(parents=True, exist_ok=True)
    arguments = smoke_arguments(work)
    frames = int(next(a for a in arguments if a.startswith("+frames_a=")).split("=")[1])
    code, text = run(binary, work, arguments)
    return code, text, frames


# ============================================================================
# Tests
# ============================================================================

def test_netlist_smoke(smoke):
    code, text, frames = smoke
    tail = text[-4000:]
    assert code == 0, tail
    assert re.search(r"^PASS tw_top_tb \d+ checks", text, re.M), tail
    assert not re.search(r"\bFAIL\b", text), tail

    # clocks, PLLs and resets
    for event in ("reset_n released", "PLL 0 locked", "PLL 1 locked", "led 0 high",
                  "control_reset released", "sram_a_reset and sram_b_reset released",
                  "eth_tx_reset and eth_rx_reset released",
                  "link_a_reset and link_b_reset released"):
        assert f"NETSIM  {event}" in text, event
    expected = {"dp": 90.0, "sram": 150.0, "eth_tx": 125.0, "link_a": 150.0, "link_b": 150.0}
    for clock, frequency in expected.items():
        match = re.search(r"NETSIM  clock %s ([\d.]+) MHz" % clock, text)
        assert match, clock
        assert abs(float(match.group(1)) / frequency - 1.0) < 1.0e-3, match.group(0)

    # register path over RGMII
    assert re.search(r"NOTE  IDENT reads 54570001", text), tail
    assert re.search(r"NOTE  \d+ register writes from", text), tail
    status = re.search(r"^register STATUS ([0-9a-f]{8})", text, re.M)
    assert status and int(status.group(1), 16) & 3 == 3, "links not trained"

    # frames accepted and lines compared with the model
    echoes = re.search(r"^counter ECHOES\s+A (\d+) B (\d+)", text, re.M)
    assert echoes and int(echoes.group(1)) == frames and int(echoes.group(2)) == frames, tail
    for polarization in (0, 1):
        lines = re.search(r"^polarization %d: lines received (\d+), matched (\d+)" % polarization,
                          text, re.M)
        assert lines and int(lines.group(1)) > 0 and lines.group(1) == lines.group(2), tail


def test_netlist_planted_fault():
    verilog, log = netlist_verilog("planted", [PLANTED])
    assert "INIT of" in log, log
    # The fault shows within the first millisecond, so the build skips the
    # C++ optimization, which takes most of the build time.
    binary = build("planted", verilog, optimize="-O0")
    work = BUILD / "planted" / "run"
    work.mkdir(parents=True, exist_ok=True)
    code, text = run(binary, work, prepare("short", work, CUT) + ["+timeout_ms=1"])
    assert code != 0, text[-3000:]
    assert not re.search(r"^PASS", text, re.M), text[-3000:]
    assert re.search(r"FAIL  no ARP reply", text), text[-3000:]
