# ============================================================================
# test_fourstate.py : unknown output values after reset, Icarus
# ============================================================================

import os
import pathlib
import re
import resource
import subprocess

import pytest

ROOT  = pathlib.Path(__file__).resolve().parent.parent
BUILD = pathlib.Path(os.environ.get("TW_FOURSTATE_BUILD", ROOT / "build" / "fourstate"))
NETLIST_JSON = ROOT / "build" / "synth" / "tw_top.json"

# Icarus takes several minutes to compile the netlist, so the test runs only
# from make fourstate, which synthesizes first.
ENABLED = os.environ.get("TW_FOURSTATE") == "1"
pytestmark = pytest.mark.skipif(not ENABLED, reason="four-state run, run with make fourstate")

PRIMITIVES = ["tb/primitives/EHXPLLL.v", "tb/primitives/ECLKSYNCB.v", "tb/primitives/CLKDIVF.v",
              "tb/primitives/IDDRX2F.v", "tb/primitives/IDDRX1F.v", "tb/primitives/ODDRX1F.v",
              "tb/primitives/USRMCLK.v", "tb/fourstate/DELAYF.v", "tb/netsim/MULT18X18D.v",
              "tb/netsim/tw_netsim_dp16kd.v"]

# vvp is held to 12 GB and one hour, because the run grows by about 2 GB a
# minute while it loads the netlist.
MEMORY_LIMIT = 12 * 1024 ** 3

# The run has never reached the release of reset_n (2 us): vvp was stopped
# after 6 and 9 minutes at 10 and 16 GB, before its first line of output.
SLOW = pytest.mark.xfail(strict=True, raises=(AssertionError, subprocess.TimeoutExpired),
                         reason="vvp does not reach the end of reset on the whole netlist")


def limit_memory():
    resource.setrlimit(resource.RLIMIT_AS, (MEMORY_LIMIT, MEMORY_LIMIT))


PORTS = ["reconfigure_n", "flash_cs_n", "flash_mosi", "phy_mdc", "phy_mdio", "led",
         "sram_a_clock", "sram_a_address", "sram_a_ce_n", "sram_a_we_n", "sram_a_adv_ld_n",
         "sram_a_oe_n", "sram_a_dq", "sram_b_clock", "sram_b_address", "sram_b_ce_n",
         "sram_b_we_n", "sram_b_adv_ld_n", "sram_b_oe_n", "sram_b_dq", "rgmii_txc", "rgmii_tx",
         "phy_reset_n"]


def cell_library():
    share = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                           check=True).stdout.strip()
    return pathlib.Path(share) / "ecp5"


def simulate(name, plants=()):
    directory = BUILD / name
    directory.mkdir(parents=True, exist_ok=True)
    prepared = directory / "tw_top_sim.json"
    verilog = directory / "tw_top_unknown.v"
    binary = directory / "tw_fourstate_tb.vvp"

    command = ["/usr/bin/python3", "flow/netlist_sim.py", str(NETLIST_JSON), str(prepared),
               "--rename", "DP16KD=tw_netsim_dp16kd"]
    for fault in plants:
        command += ["--plant", fault]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    planted = result.stdout

    subprocess.run(["yosys", "-q", "-p",
                    f"read_json {prepared}; techmap -map tb/fourstate/ff_unknown_map.v t:TRELLIS_FF; "
                    f"opt_clean; write_verilog -noattr {verilog}"], cwd=ROOT, check=True)

    library = cell_library()
    result = subprocess.run(["iverilog", "-g2012", "-DNO_INCLUDES", "-s", "tw_fourstate_tb",
                             "-o", str(binary), "-I%s" % library, str(library / "cells_sim.v")]
                            + PRIMITIVES + [str(verilog), "tb/fourstate/tw_fourstate_tb.sv"],
                            cwd=ROOT, capture_output=True, text=True, timeout=3600)
    (directory / "compile.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 0, result.stderr[-4000:]

    result = subprocess.run(["vvp", "-n", str(binary), "+window_us=20"], cwd=ROOT,
                            capture_output=True, text=True, timeout=3600,
                            preexec_fn=limit_memory)
    text = result.stdout + result.stderr
    (directory / "run.log").write_text(text)
    return planted, text


@SLOW
def test_outputs_known_after_reset():
    _, text = simulate("netlist")
    tail = text[-4000:]
    for domain in ("board", "control", "sram_a", "sram_b", "eth_tx"):
        assert re.search(r"us  reset of %s released" % domain, text), tail
    for port in PORTS:
        assert re.search(r"us  first known  %s " % port, text), port
    assert "FAIL" not in text, tail
    assert re.search(r"^PASS tw_fourstate_tb 23 ports", text, re.M), tail


@SLOW
def test_unreset_output_caught():
    planted, text = simulate("planted", ["unreset:phy_reset_n"])
    assert "reset of" in planted, planted
    assert re.search(r"FAIL  phy_reset_n is x", text), text[-3000:]
    assert re.search(r"^FAIL tw_fourstate_tb \d+ errors", text, re.M), text[-3000:]
