# ============================================================================
# test_chain_ends.py : carry map and chain-end rewrite keep the logic
# ============================================================================

import json
import os
import re
import shutil
import subprocess

import pytest

from flow import chain_ends

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CASE = os.path.join(HERE, "cases", "chain_ends", "arith.v")
SCRIPT = os.path.join(ROOT, "flow", "chain_ends.py")
CARRY_MAP = os.path.join(ROOT, "flow", "ccu2c_map.v")
FLOWS = {
    "stock": "synth_ecp5 -abc9 -top arith",
    "project": ("synth_ecp5 -abc9 -top arith -run begin:map_gates; "
                f"techmap -map +/techmap.v -map {CARRY_MAP}; "
                "synth_ecp5 -abc9 -top arith -run map_gates:"),
}


def run(command):
    return subprocess.run(command, capture_output=True, text=True)


@pytest.fixture(scope="module")
def netlists(tmp_path_factory):
    for tool in ("yosys", "yosys-config", "nextpnr-ecp5"):
        assert shutil.which(tool), f"{tool} is not installed"
    folder = tmp_path_factory.mktemp("chain_ends")
    mapped = {}
    for name, flow in FLOWS.items():
        mapped[name] = folder / f"{name}.json"
        result = run(["yosys", "-q", "-p", f"read_verilog {CASE}; {flow}; write_json {mapped[name]}"])
        assert result.returncode == 0, result.stderr
    return folder, mapped


def rewrite(source, target, *options):
    result = run(["/usr/bin/python3", SCRIPT, str(source), str(target), *options])
    assert result.returncode == 0, result.stdout
    return [int(count) for count in re.findall(r"(\d+) ", result.stdout)]


def prove(folder, gate_json):
    """SAT proof that a netlist equals the RTL, with the ECP5 cell models."""
    models = os.path.join(run(["yosys-config", "--datdir"]).stdout.strip(), "ecp5")
    with open(gate_json) as handle:
        design = json.load(handle)
    design["modules"] = {"arith": design["modules"]["arith"]}
    alone = folder / (os.path.basename(gate_json) + ".alone.json")
    with open(alone, "w") as handle:
        json.dump(design, handle)
    script = (f"read_json {alone}; rename arith gate; read_verilog -lib {models}/cells_bb.v; "
              f"read_verilog -overwrite {models}/common_sim.vh {models}/ccu2c_sim.vh; "
              f"hierarchy -top gate; flatten -wb; opt_clean; design -stash gate; "
              f"read_verilog {CASE}; rename arith gold; design -copy-from gate -as gate gate; "
              f"miter -equiv -make_assert gold gate miter; hierarchy -top miter; flatten; "
              f"opt_clean; sat -verify -prove-asserts miter")
    result = run(["yosys", "-q", "-p", script])
    return result.returncode == 0 and "proof did fail" not in result.stdout + result.stderr


def packed_comb(folder, gate_json):
    log = folder / (os.path.basename(gate_json) + ".pack.log")
    run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--json", str(gate_json),
         "--out-of-context", "--pack-only", "--log", str(log)])
    match = re.search(r"TRELLIS_COMB:\s+(\d+)/", open(log).read())
    assert match, f"no TRELLIS_COMB line in {log}"
    return int(match.group(1))


@pytest.mark.parametrize("flow", sorted(FLOWS))
def test_rewrite_keeps_logic(netlists, flow):
    folder, mapped = netlists
    assert prove(folder, mapped[flow]), f"the {flow} netlist does not match the RTL"
    proof_copy = folder / f"{flow}_fresh.json"
    opened_in, opened_out = rewrite(mapped[flow], proof_copy, "--fresh")
    assert opened_out > 0
    assert (opened_in > 0) == (flow == "project")
    assert prove(folder, proof_copy), "opening the chain ends changed the logic"


def test_project_flow_packs_smaller(netlists):
    folder, mapped = netlists
    counts = {}
    for flow in ("stock", "project"):
        rewritten = folder / f"{flow}_open.json"
        rewrite(mapped[flow], rewritten)
        counts[flow] = packed_comb(folder, rewritten)
    assert counts["project"] < counts["stock"] < packed_comb(folder, mapped["stock"])


def test_proof_catches_an_opened_carry_that_is_read(netlists):
    folder, mapped = netlists
    with open(mapped["project"]) as handle:
        design = json.load(handle)
    module = design["modules"]["arith"]
    read = {bit for cell in module["cells"].values() if cell["type"] == "CCU2C"
            for bit in cell["connections"].get("CIN", [])}
    cells = [cell for cell in module["cells"].values() if cell["type"] == "CCU2C"
             and cell["connections"].get("COUT", ["x"])[0] in read]
    assert cells
    spare = 1 + max(bit for cell in module["cells"].values()
                    for bits in cell["connections"].values() for bit in bits if isinstance(bit, int))
    cells[0]["connections"]["COUT"] = [spare]
    damaged = folder / "damaged.json"
    with open(damaged, "w") as handle:
        json.dump(design, handle)
    assert not prove(folder, damaged)


def cell(**connections):
    directions = {port: "output" if port in ("COUT", "S0", "S1") else "input" for port in connections}
    return {"type": "CCU2C", "port_directions": directions, "connections": connections,
            "parameters": {"INIT0": format(chain_ends.STOCK_INIT, "016b"), "INJECT1_0": "NO"}}


def test_rules_open_only_what_is_safe():
    design = {"modules": {"m": {
        "ports": {"y": {"direction": "output", "bits": [5, 6]}},
        "cells": {
            "head": cell(CIN=["0"], A0=[9], B0=[9], C0=["0"], D0=["1"], S0=[7], COUT=[3]),
            "read_sum": cell(CIN=["0"], A0=[9], B0=[9], C0=["0"], D0=["1"], S0=[6], COUT=[10]),
            "bit_zero": cell(CIN=["0"], A0=[9], B0=[8], C0=["0"], D0=["1"], S0=[11], COUT=[12]),
            "middle": cell(CIN=[3], A0=[1], B0=[2], C0=["0"], D0=["1"], S0=[13], COUT=[4]),
            "tail": cell(CIN=[4], A0=[1], B0=[2], C0=["0"], D0=["1"], S0=[14], COUT=[5]),
        }}}}
    assert chain_ends.open_chain_ends(design) == (1, 2)
    cells = design["modules"]["m"]["cells"]
    assert cells["head"]["connections"]["CIN"] == ["x"]
    assert cells["read_sum"]["connections"]["CIN"] == ["0"]
    assert cells["bit_zero"]["connections"]["CIN"] == ["0"]
    assert cells["head"]["connections"]["COUT"] == [3]
    assert cells["read_sum"]["connections"]["COUT"] == ["x"]
    assert cells["bit_zero"]["connections"]["COUT"] == ["x"]
    assert cells["tail"]["connections"]["COUT"] == [5]


def test_unreadable_netlist_fails(tmp_path):
    missing = run(["/usr/bin/python3", SCRIPT, str(tmp_path / "none.json"), str(tmp_path / "out.json")])
    assert missing.returncode != 0
    (tmp_path / "bad.json").write_text("{\"modules\": ")
    bad = run(["/usr/bin/python3", SCRIPT, str(tmp_path / "bad.json"), str(tmp_path / "out.json")])
    assert bad.returncode != 0
