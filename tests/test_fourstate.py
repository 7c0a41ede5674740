# ============================================================================
# test_fourstate.py : unknown output values after reset, Icarus
# ============================================================================

import functools
import json
import os
import pathlib
import re
import resource
import subprocess

import pytest

ROOT  = pathlib.Path(__file__).resolve().parent.parent
BUILD = pathlib.Path(os.environ.get("TW_FOURSTATE_BUILD", ROOT / "build" / "fourstate"))

# Icarus takes several minutes to compile the design, so the test runs only
# from make fourstate.
ENABLED = os.environ.get("TW_FOURSTATE") == "1"
FOURSTATE = pytest.mark.skipif(not ENABLED, reason="four-state run, run with make fourstate")

# The bench comes first, because Icarus gives a module without a timescale
# of its own the last one seen, and otherwise 1 s. With 1 s the PLL model's
# half periods round to zero and vvp loops at one time step.
SOURCES = ["tb/fourstate/tw_fourstate_tb.sv",
           "tb/primitives/EHXPLLL.v", "tb/primitives/ECLKSYNCB.v", "tb/primitives/CLKDIVF.v",
           "tb/primitives/IDDRX2F.v", "tb/primitives/IDDRX1F.v", "tb/primitives/ODDRX1F.v",
           "tb/primitives/DELAYG.v", "tb/primitives/USRMCLK.v", "tb/fourstate/DELAYF.v",
           "tb/sram/BB.v", "tb/sram/OFS1P3DX.v", "tb/range/CCU2C.v", "tb/netsim/MULT18X18D.v"]

# The run needs about 0.3 GB, so the limit only guards against a runaway
MEMORY_LIMIT = 4 * 1024 ** 3

PORTS = ["reconfigure_n", "flash_cs_n", "flash_mosi", "phy_mdc", "phy_mdio", "led",
         "sram_a_clock", "sram_a_address", "sram_a_ce_n", "sram_a_we_n", "sram_a_adv_ld_n",
         "sram_a_oe_n", "sram_a_dq", "sram_b_clock", "sram_b_address", "sram_b_ce_n",
         "sram_b_we_n", "sram_b_adv_ld_n", "sram_b_oe_n", "sram_b_dq", "rgmii_txc", "rgmii_tx",
         "phy_reset_n"]

FLIP_FLOPS = ("$dff", "$adff", "$aldff")
HIGH_IMPEDANCE = "high-impedance state (Z) will be treated as undefined state (X)"


# ============================================================================
# Behavioural netlist
# ============================================================================

# The RTL is elaborated by read_slang, processes become flip-flops and mux
# trees, and the hierarchy is flattened. No opt pass runs, so no mux with an
# undefined input is folded. Parallel muxes become mux trees and bit-wise
# muxes single-bit muxes, because write_verilog prints those as conditional
# operators, which merge X, where a parallel mux would become a casez that
# takes its default on an unknown select.
def elaborate(directory):
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                            check=True).stdout.strip()
    netlist = directory / "tw_top_rtl.json"
    log = directory / "elaborate.log"
    subprocess.run(["yosys", "-q", "-l", str(log), "-p",
                    f"read_slang -v {datdir}/ecp5/cells_bb.v -f rtl/files.f --top tw_top; "
                    "hierarchy -top tw_top; proc; flatten; pmuxtree; "
                    "techmap -map tb/fourstate/bwmux_map.v t:$bwmux; memory_collect; opt_clean; "
                    f"write_json {netlist}"], cwd=ROOT, check=True, capture_output=True)
    return netlist, log.read_text()


def initial_bits(module):
    bits = {}
    for net in module["netnames"].values():
        value = net["attributes"].get("init")
        if value is None:
            continue
        value = str(value)
        if not set(value) <= set("01x") or len(value) != len(net["bits"]):
            value = format(int(value), "0%db" % len(net["bits"]))
        for bit, state in zip(net["bits"], reversed(value)):
            if isinstance(bit, int) and state != "x":
                bits[bit] = state
    return len(bits)


# read_slang reads a constant 1'bz as X, so a pin left to the board must have
# an I/O primitive with its output disabled, and a Z constant stops the run.
def refuse_high_impedance(log):
    sites = re.findall(r"^(\S+?:\d+):\d+: warning: " + re.escape(HIGH_IMPEDANCE), log, re.M)
    assert not sites, "Z constant read as X at " + ", ".join(sites)


# An asynchronous reset is removed by making the flip-flop a plain one, and
# a synchronous reset by taking the mux with the constant out of its D input.
def remove_reset(module, port_name):
    port = set(bit for bit in module["ports"][port_name]["bits"] if isinstance(bit, int))
    cells = module["cells"]
    for name, cell in cells.items():
        if cell["type"] not in FLIP_FLOPS or not port & set(cell["connections"]["Q"]):
            continue
        if cell["type"] != "$dff":
            kept = ("CLK", "D", "Q")
            cell["connections"] = {key: value for key, value in cell["connections"].items()
                                   if key in kept}
            cell["port_directions"] = {key: value for key, value in cell["port_directions"].items()
                                       if key in kept}
            cell["parameters"] = {key: cell["parameters"][key] for key in ("WIDTH", "CLK_POLARITY")}
            kind = cell["type"]
            cell["type"] = "$dff"
            return f"{kind} {name} made a plain flip-flop"
        drivers = {bit: (mux, index) for mux in cells.values() if mux["type"] == "$mux"
                   for index, bit in enumerate(mux["connections"]["Y"])}
        data = list(cell["connections"]["D"])
        removed = 0
        for position, bit in enumerate(data):
            mux, index = drivers.get(bit, (None, 0))
            if mux is None:
                continue
            first, second = mux["connections"]["A"][index], mux["connections"]["B"][index]
            if isinstance(second, str) and isinstance(first, int):
                data[position] = first
                removed += 1
            elif isinstance(first, str) and isinstance(second, int):
                data[position] = second
                removed += 1
        assert removed, f"no reset mux in front of {name}"
        cell["connections"]["D"] = data
        return f"reset mux in front of {name} ({port_name}) removed"
    raise AssertionError(f"no flip-flop drives {port_name}")


# ============================================================================
# Simulation
# ============================================================================

def limit_memory():
    resource.setrlimit(resource.RLIMIT_AS, (MEMORY_LIMIT, MEMORY_LIMIT))


@functools.lru_cache(maxsize=None)
def simulate(name, plant=None):
    directory = BUILD / name
    directory.mkdir(parents=True, exist_ok=True)
    elaborated, log = elaborate(directory)

    design = json.loads(elaborated.read_text())
    module = design["modules"]["tw_top"]
    expected_bits = initial_bits(module)
    refuse_high_impedance(log)
    notes = []
    if plant:
        notes.append(remove_reset(module, plant))
    prepared = directory / "tw_top_prepared.json"
    prepared.write_text(json.dumps(design))

    # opt_clean after read_json gives each initial value back to the net
    # that write_verilog declares as the register
    verilog = directory / "tw_top_rtl.v"
    subprocess.run(["yosys", "-q", "-p", f"read_json {prepared}; opt_clean; "
                    f"write_verilog -noattr {verilog}"], cwd=ROOT, check=True)
    declared = 0
    for match in re.finditer(r"^\s*reg (?:\[(\d+):(\d+)\] )?\S+ ?\s*= \S+;", verilog.read_text(), re.M):
        declared += abs(int(match.group(1)) - int(match.group(2))) + 1 if match.group(1) else 1
    assert declared == expected_bits, f"{declared} initial bits written, {expected_bits} in the RTL"
    notes.append(f"{declared} register bits with an initial value")

    binary = directory / "tw_fourstate_tb.vvp"
    result = subprocess.run(["iverilog", "-g2012", "-DTW_UNKNOWN_START", "-s", "tw_fourstate_tb",
                             "-o", str(binary)] + SOURCES + [str(verilog)],
                            cwd=ROOT, capture_output=True, text=True, timeout=3600)
    (directory / "compile.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 0, result.stderr[-4000:]

    arguments = ["+window_us=20"] + (["+address_plant_us=2"] if plant else [])
    result = subprocess.run(["vvp", "-n", str(binary)] + arguments, cwd=directory,
                            capture_output=True, text=True, timeout=3600,
                            preexec_fn=limit_memory)
    text = result.stdout + result.stderr
    (directory / "run.log").write_text("\n".join(notes) + "\n" + text)
    assert result.returncode == 0, text[-3000:]
    return notes, text


def failing_ports(text):
    return set(re.findall(r"us  FAIL  (\w+) is ", text))


# ============================================================================
# Tests
# ============================================================================

@pytest.mark.xdist_group("clean")
@FOURSTATE
def test_run_reaches_the_window():
    _, text = simulate("clean")
    for domain in ("board", "control", "sram_a", "sram_b", "eth_tx"):
        assert re.search(r"us  reset of %s released" % domain, text), text[-3000:]
    for port in PORTS:
        assert re.search(r"us  first known  %s " % port, text), port
    assert re.search(r"^window [\d.]+ to [\d.]+ us, \d+ port events checked", text, re.M), text[-3000:]


# The address pins are checked only while CE# is asserted, because the
# command register loads the head of the row queue while no access issues
# and the queue entries have no reset, so the address carries X with CE#
# high from 27 ns after the reset until the first access, 0.27 us later.
@pytest.mark.xdist_group("clean")
@FOURSTATE
def test_outputs_known_after_reset():
    _, text = simulate("clean")
    assert failing_ports(text) == set(), sorted(failing_ports(text))
    assert re.search(r"^PASS tw_fourstate_tb 23 ports", text, re.M), text[-3000:]


@pytest.mark.xdist_group("planted")
@FOURSTATE
def test_unreset_output_caught():
    notes, text = simulate("planted", "phy_reset_n")
    assert any("phy_reset_n) removed" in note or "plain flip-flop" in note for note in notes), notes
    assert re.search(r"FAIL  phy_reset_n is x", text), text[-3000:]

    # the address fault is reported only once CE# is low
    high = re.search(r"^([\d.]+) us  address X planted with CE# high", text, re.M)
    low = re.search(r"^([\d.]+) us  address X planted with CE# low", text, re.M)
    assert high and low, text[-3000:]
    times = [float(time) for time in re.findall(r"^([\d.]+) us  FAIL  sram_b_address is x", text, re.M)]
    assert times and min(times) >= float(low.group(1)), (high.group(0), low.group(0), times)
    assert re.search(r"^FAIL tw_fourstate_tb \d+ errors", text, re.M), text[-3000:]


# ---------------------------------------------------------------- netlist edits on small cases
def small_module():
    return {"ports": {"phy_mdc": {"direction": "output", "bits": ["x"]},
                      "phy_mdio": {"direction": "inout", "bits": ["x"]},
                      "phy_reset_n": {"direction": "output", "bits": [4]}},
            "netnames": {"phy_mdc": {"bits": ["x"], "attributes": {}},
                         "phy_mdio": {"bits": ["x"], "attributes": {}},
                         "phy_reset_n": {"bits": [4], "attributes": {}},
                         "next": {"bits": [3], "attributes": {}}},
            "cells": {"register": {"type": "$dff", "parameters": {"WIDTH": 1, "CLK_POLARITY": 1},
                                   "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
                                   "connections": {"CLK": [2], "D": [3], "Q": [4]}}}}


def test_high_impedance_refused():
    refuse_high_impedance("")
    with pytest.raises(AssertionError, match=r"Z constant read as X at rtl/top/tw_top.sv:531"):
        refuse_high_impedance(f"rtl/top/tw_top.sv:531:21: warning: {HIGH_IMPEDANCE}\n")


def test_reset_removal_needs_a_reset():
    module = small_module()
    with pytest.raises(AssertionError, match="no reset mux"):
        remove_reset(module, "phy_reset_n")
    module["cells"]["reset_mux"] = {"type": "$mux", "connections": {"A": [6], "B": ["0"],
                                                                    "S": [7], "Y": [3]}}
    assert "removed" in remove_reset(module, "phy_reset_n")
    assert module["cells"]["register"]["connections"]["D"] == [6]
