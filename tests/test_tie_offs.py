# ============================================================================
# test_tie_offs.py : folded and local tie-offs keep the logic
# ============================================================================

import copy
import json
import os
import re
import shutil
import subprocess

import pytest

from flow import tie_offs

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CASE = os.path.join(HERE, "cases", "tie_offs", "ties.v")
MULTIPLIER = os.path.join(HERE, "cases", "tie_offs", "mult18x18d.v")
SCRIPT = os.path.join(ROOT, "flow", "tie_offs.py")
CARRY_MAP = os.path.join(ROOT, "flow", "ccu2c_map.v")
FLOW = ("synth_ecp5 -abc9 -top ties -run begin:map_gates; "
        f"techmap -map +/techmap.v -map {CARRY_MAP}; "
        "synth_ecp5 -abc9 -top ties -run map_gates:")


def run(command):
    return subprocess.run(command, capture_output=True, text=True)


@pytest.fixture(scope="module")
def netlists(tmp_path_factory):
    for tool in ("yosys", "yosys-config", "nextpnr-ecp5"):
        assert shutil.which(tool), f"{tool} is not installed"
    folder = tmp_path_factory.mktemp("tie_offs")
    mapped = folder / "mapped.json"
    result = run(["yosys", "-q", "-p", f"read_verilog {CASE}; {FLOW}; write_json {mapped}"])
    assert result.returncode == 0, result.stderr
    rewritten = folder / "rewritten.json"
    result = run(["/usr/bin/python3", SCRIPT, str(mapped), str(rewritten), "--fresh"])
    assert result.returncode == 0, result.stdout
    counts = dict((key, int(value)) for value, key in re.findall(r"(\d+) ([a-zA-Z ]+)", result.stdout))
    return folder, mapped, rewritten, counts


def alone(source, target):
    with open(source) as handle:
        design = json.load(handle)
    design["modules"] = {"ties": design["modules"]["ties"]}
    with open(target, "w") as handle:
        json.dump(design, handle)


def prove(folder, gold_json, gate_json):
    """Bounded proof, four clocks from zero state, that two netlists agree."""
    models = os.path.join(run(["yosys-config", "--datdir"]).stdout.strip(), "ecp5")
    load = (f"read_verilog -lib {models}/cells_bb.v; "
            f"read_verilog -overwrite {models}/common_sim.vh {models}/ccu2c_sim.vh {MULTIPLIER}; ")
    gold, gate = folder / "gold_alone.json", folder / "gate_alone.json"
    alone(gold_json, gold)
    alone(gate_json, gate)
    script = (f"read_json {gate}; rename ties gate; {load}"
              "hierarchy -top gate; flatten -wb; proc; opt_clean; design -stash gate; "
              f"read_json {gold}; rename ties gold; {load}"
              "hierarchy -top gold; flatten -wb; proc; opt_clean; "
              "design -copy-from gate -as gate gate; "
              "miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; "
              "memory; opt_clean; sat -verify -prove-asserts -set-init-zero -seq 4 miter")
    result = run(["yosys", "-q", "-p", script])
    return result.returncode == 0 and "proof did fail" not in result.stdout + result.stderr


def damaged(folder, source, change):
    with open(source) as handle:
        design = json.load(handle)
    change(design["modules"]["ties"])
    target = folder / "damaged.json"
    with open(target, "w") as handle:
        json.dump(design, handle)
    return target


def test_rewrite_keeps_logic(netlists):
    folder, mapped, rewritten, counts = netlists
    assert counts["carry inputs folded"] > 0
    assert counts["inputs tied locally"] > 0
    assert counts["tie cells"] > 0
    assert prove(folder, mapped, rewritten)


def test_no_constant_left_on_routed_pins(netlists):
    _, _, rewritten, _ = netlists
    with open(rewritten) as handle:
        module = json.load(handle)["modules"]["ties"]
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "input" or "0" not in bits:
                continue
            if cell["type"] == "CCU2C":
                assert port[0] in "CD", f"{name}.{port} still low"
            assert cell["type"] not in tie_offs.LOCAL_TYPES or \
                (cell["type"] == "MULT18X18D" and port.rstrip("0123456789") in ("A", "B", "C")), \
                f"{name}.{port} still low"


def test_proof_catches_a_wrong_multiplier_tie(netlists):
    folder, mapped, rewritten, _ = netlists

    def change(module):
        name = next(name for name in module["cells"] if "$tie0" in name and "MULT" in name)
        module["cells"][name]["parameters"]["INIT"] = "1" * 16

    assert not prove(folder, mapped, damaged(folder, rewritten, change))


def test_proof_catches_a_wrong_carry_fold(netlists):
    folder, mapped, rewritten, _ = netlists

    def change(module):
        cell = next(cell for cell in module["cells"].values() if cell["type"] == "CCU2C"
                    and cell["parameters"]["INIT0"] != format(0x96AA, "016b"))
        cell["parameters"]["INIT0"] = format(0x96AA, "016b")

    assert not prove(folder, mapped, damaged(folder, rewritten, change))


def test_proof_catches_a_write_address_on_another_tie(netlists):
    folder, mapped, rewritten, _ = netlists

    def change(module):
        memory = next(cell for cell in module["cells"].values() if cell["type"] == "TRELLIS_DPR16X4")
        tie_bit = memory["connections"]["WAD"][3]
        high = copy.deepcopy(next(cell for cell in module["cells"].values()
                                  if cell["type"] == "LUT4" and cell["connections"]["Z"] == [tie_bit]))
        high["parameters"]["INIT"] = "1" * 16
        high["connections"]["Z"] = [tie_bit + 100000]
        module["cells"]["high_tie"] = high
        memory["connections"]["WAD"][3] = tie_bit + 100000

    assert not prove(folder, mapped, damaged(folder, rewritten, change))


def carry(**connections):
    directions = {port: "output" if port in ("COUT", "S0", "S1") else "input" for port in connections}
    return {"type": "CCU2C", "port_directions": directions, "connections": connections,
            "parameters": {"INIT0": format(0x96AA, "016b"), "INIT1": format(0x96AA, "016b")}}


def test_rules_fold_only_what_is_safe():
    design = {"modules": {"m": {"ports": {}, "cells": {
        "low_a": carry(A0=["0"], B0=[1], C0=[2], D0=["1"], A1=[3], B1=[4], C1=["0"], D1=["1"]),
        "low_c_partner_low": carry(A0=[1], B0=[2], C0=["0"], D0=["0"], A1=[3], B1=[4], C1=["0"], D1=[5]),
    }}}}
    counts = tie_offs.tie_off(design)
    cells = design["modules"]["m"]["cells"]
    assert cells["low_a"]["connections"]["A0"] == ["x"]
    assert cells["low_a"]["connections"]["C1"] == ["x"]
    assert cells["low_c_partner_low"]["connections"]["C0"] == ["0"]
    assert cells["low_c_partner_low"]["connections"]["D0"] == ["0"]
    assert cells["low_c_partner_low"]["connections"]["C1"] == ["0"]
    assert counts["carry inputs folded"] == 2


def test_fold_reads_the_constant():
    for init in (0x96AA, 0x1234, 0xF00F):
        for index in range(4):
            for value in (0, 1):
                folded = tie_offs.fold(init, index, value)
                for entry in range(16):
                    source = (entry & ~(1 << index)) | (value << index)
                    assert (folded >> entry) & 1 == (init >> source) & 1


def test_unreadable_netlist_fails(tmp_path):
    missing = run(["/usr/bin/python3", SCRIPT, str(tmp_path / "none.json"), str(tmp_path / "out.json")])
    assert missing.returncode != 0
    (tmp_path / "bad.json").write_text("{\"modules\": ")
    bad = run(["/usr/bin/python3", SCRIPT, str(tmp_path / "bad.json"), str(tmp_path / "out.json")])
    assert bad.returncode != 0
