# ============================================================================
# test_sta.py : timing analysis of small routed designs
# ============================================================================

import json
import os
import re
import shutil
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CASES = os.path.join(HERE, "cases", "sta")
SCRIPT = os.path.join(ROOT, "scripts", "sta.py")
CROSSINGS = os.path.join(ROOT, "scripts", "crossings.py")
DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]

# top module, source, constraints, nextpnr options
DESIGNS = {
    "basic": ("sta_basic", "basic.v", "basic.lpf", []),
    "tight": ("sta_basic", "basic.v", "basic_tight.lpf", []),
    "fabric": ("sta_fabric", "fabric.v", "basic.lpf", ["--no-promote-globals"]),
    "io": ("sta_io", "io.v", "io.lpf", []),
    "planted": ("sta_hold_planted", "hold.v", "hold.lpf", []),
    "clean": ("sta_hold_clean", "hold.v", "hold.lpf", []),
}


def run(command, **options):
    return subprocess.run(command, capture_output=True, text=True, **options)


@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    for tool in ("yosys", "nextpnr-ecp5"):
        assert shutil.which(tool), f"{tool} is not installed"
    folder = tmp_path_factory.mktemp("sta")
    designs = {}
    netlists = {}
    for name, (top, source, constraints, options) in DESIGNS.items():
        netlist = netlists.get(top)
        if netlist is None:
            netlist = netlists[top] = folder / f"{top}.json"
            result = run(["yosys", "-q", "-p", f"read_verilog {os.path.join(CASES, source)}; "
                          f"synth_ecp5 -top {top} -json {netlist}"])
            assert result.returncode == 0, result.stderr
        lpf = os.path.join(CASES, constraints)
        result = run(["nextpnr-ecp5", *DEVICE, "--json", str(netlist), "--lpf", lpf,
                      "--lpf-allow-unconstrained", "--seed", "1", "--timing-allow-fail",
                      "--sdf", str(folder / f"{name}.sdf"), "--report", str(folder / f"{name}.json.report"),
                      "--detailed-timing-report", "--log", str(folder / f"{name}.log"), *options])
        assert result.returncode == 0, result.stderr[-2000:]
        designs[name] = (folder / f"{name}.sdf", folder / f"{name}.json.report", lpf, folder / f"{name}.log")
    return folder, designs


def analyse(routed, name, *extra, sdf=None, report=None, log=None, environment=None):
    folder, designs = routed
    design_sdf, design_report, lpf, design_log = designs[name]
    summary = folder / f"{name}.summary.json"
    if summary.exists():
        summary.unlink()
    result = run([sys.executable, SCRIPT, str(sdf or design_sdf), "--report", str(report or design_report),
                  "--lpf", lpf, "--log", str(log or design_log), "--json", str(summary), *extra],
                 env=dict(os.environ, **(environment or {})))
    content = json.loads(summary.read_text()) if summary.exists() else {}
    return result, content


def mutate(routed, name, change):
    folder, designs = routed
    text = designs[name][0].read_text()
    changed = change(text)
    assert changed != text
    path = folder / f"{name}.mutated.sdf"
    path.write_text(changed)
    return path


# ---------------------------------------------------------------- normal operation
def test_design_that_meets_timing_passes(routed):
    result, summary = analyse(routed, "basic")
    assert result.returncode == 0, result.stdout
    assert summary["failing"] == 0
    assert set(summary["clocks"]) == {"fast_clock", "slow_clock"}
    assert summary["arrivals_compared"] > 100
    for clock in summary["clocks"].values():
        assert clock["crosscheck"]["agrees"]
        assert clock["worst_setup"] > 0 and clock["worst_hold"] > 0
    assert summary["clocks"]["fast_clock"]["multiplier_failing"] == 0


def test_every_failing_endpoint_is_listed_and_grouped(routed):
    result, summary = analyse(routed, "tight")
    assert result.returncode == 0, result.stdout
    fast = summary["clocks"]["fast_clock"]
    assert fast["failing_setup"] > 1 and fast["failing_hold"] == 0
    assert sum(group["count"] for group in fast["setup_groups"]) == fast["failing_setup"]
    assert min(group["worst"] for group in fast["setup_groups"]) == pytest.approx(fast["worst_setup"])
    assert fast["crosscheck"]["agrees"]
    assert fast["worst_setup"] == pytest.approx(fast["crosscheck"]["slack_nextpnr"], abs=0.002)
    assert re.search(r"failing setup endpoints of fast_clock: \d+", result.stdout)
    registers = fast["setup_registers"]
    assert sum(entry["count"] for entry in registers) == fast["failing_setup"]
    assert any(entry["register"] == "multiplier" and entry["start"] == "memory" for entry in registers), registers
    assert "required" in result.stdout and "clock-to-out" in result.stdout


def test_require_met_fails_on_a_failing_endpoint(routed):
    assert analyse(routed, "basic", "--require-met")[0].returncode == 0
    assert analyse(routed, "tight", "--require-met")[0].returncode == 2


def test_multiplier_internal_arc_is_bounded(routed):
    # the second block has a product register only, its array is in the setup at A
    result = analyse(routed, "basic")[0]
    assert "1 of 2 MULT18X18D have both" in result.stdout, result.stdout
    relaxed = analyse(routed, "basic")[1]["clocks"]["fast_clock"]
    tight = analyse(routed, "tight")[1]["clocks"]["fast_clock"]
    assert relaxed["multiplier_blocks"] == tight["multiplier_blocks"] == 1
    # bound 5.68 ns against 10 ns and 4 ns, insertion equal at both registers
    assert relaxed["multiplier_worst"] == pytest.approx(10.0 - 5.68, abs=0.001)
    assert tight["multiplier_worst"] == pytest.approx(4.0 - 5.68, abs=0.001)
    assert tight["multiplier_failing"] == 1


def test_pin_clock_divider_and_io_registers(routed):
    result, summary = analyse(routed, "io")
    assert result.returncode == 0, result.stdout
    assert "divider/CDIVX (clock divider)" in result.stdout
    assert "receive_clock$tr_io/O (pin)" in result.stdout
    assert all(clock["crosscheck"]["agrees"] for clock in summary["clocks"].values())
    # the falling-edge register gives the pin clock a half-cycle critical path
    assert re.search(r"posedge \S+ -> negedge falling_TRELLIS_FF_Q/DI", result.stdout), result.stdout


def test_crossings_agree_with_crossings_script(routed):
    folder, designs = routed
    result, summary = analyse(routed, "basic")
    listed = re.search(r"fast_clock\s+slow_clock\s+\d+\s+([0-9.]+)", result.stdout)
    assert listed, result.stdout
    table = run([sys.executable, CROSSINGS, str(designs["basic"][1])])
    assert table.returncode == 0, table.stdout
    row = re.search(r"fast_clock\s+slow_clock\s+\d+\s+[0-9.]+\s+([0-9.]+)", table.stdout)
    assert row, table.stdout
    assert float(listed.group(1)) == pytest.approx(float(row.group(1)), abs=0.01)


# ---------------------------------------------------------------- hold
def test_planted_hold_violation_is_reported(routed):
    result, summary = analyse(routed, "planted")
    assert result.returncode == 0, result.stdout
    clock = summary["clocks"]["clock"]
    assert clock["failing_hold"] == 1 and clock["worst_hold"] < -1.0
    assert clock["hold_groups"][0]["kind"] == "TRELLIS_FF Q -> TRELLIS_FF M"
    assert "nextpnr times the paths between its nets" in result.stdout


def test_every_hold_violation_of_nextpnr_is_found(routed):
    # Without global buffers the clock reaches each register through the
    # fabric, nextpnr times the skew and prints hold violations.
    folder, designs = routed
    assert "Hold/min time violation" in designs["fabric"][3].read_text()
    result, summary = analyse(routed, "fabric")
    assert result.returncode == 0, result.stdout
    assert summary["nextpnr_holds"] > 0
    assert summary["clocks"]["fast_clock"]["failing_hold"] >= summary["nextpnr_holds"]
    assert result.stdout.count("  found") == min(summary["nextpnr_holds"], 10)
    assert "NOT FOUND" not in result.stdout and summary["clocks"]["fast_clock"]["crosscheck"]["agrees"]


def test_hold_violation_missing_here_fails(routed):
    folder, designs = routed
    text = designs["fabric"][3].read_text()
    endpoint = re.search(r"hold\s+-?[0-9.]+\s+-?[0-9.]+ Source (\S+)", text).group(1)
    log = folder / "fabric_planted.log"
    log.write_text(text.replace(f"Source {endpoint}", "Source total_TRELLIS_FF_Q.DI", 1))
    result = analyse(routed, "fabric", log=log)[0]
    assert result.returncode == 1 and "NOT FOUND" in result.stdout, result.stdout


def test_same_path_on_one_clock_passes_hold(routed):
    result, summary = analyse(routed, "clean")
    assert result.returncode == 0, result.stdout
    clock = summary["clocks"]["clock"]
    assert clock["failing_hold"] == 0 and clock["worst_hold"] > 0


# ---------------------------------------------------------------- inputs the analysis must refuse
def test_unparsed_construct_fails(routed):
    result, summary = analyse(routed, "basic", sdf=os.path.join(CASES, "unparsed.sdf"))
    assert result.returncode == 1 and "unparsed SDF line" in result.stdout, result.stdout
    assert summary == {"errors": [result.stdout.strip()[len("sta: FAIL "):]]}


def test_unparsed_line_in_routed_sdf_fails(routed):
    path = mutate(routed, "basic", lambda text: text.replace(
        "(IOPATH CLK Q", "(PORT CLK (0:0:0) (0:0:0))\n        (IOPATH CLK Q", 1))
    result = analyse(routed, "basic", sdf=path)[0]
    assert result.returncode == 1 and "unparsed SDF line: (PORT CLK" in result.stdout, result.stdout


def test_clock_pin_without_source_fails(routed):
    def cut(text):
        line = re.search(r".*INTERCONNECT \\\$gbuf\\\$fast_clock/CLKO count_TRELLIS_FF_Q/CLK .*\n", text)
        return text.replace(line.group(0), "")
    result = analyse(routed, "basic", sdf=mutate(routed, "basic", cut))[0]
    assert result.returncode == 1 and "has no driver" in result.stdout, result.stdout


def test_combinational_cycle_fails(routed):
    def loop(text):
        # the first LUT input is driven from the LUT's own output instead
        cell, pin = re.search(r"\(INSTANCE (\S+)\)\s+\(DELAY\s+\(ABSOLUTE\s+\(IOPATH (\w+) F ", text).groups()
        wire = re.search(r"\(INTERCONNECT (\S+) " + re.escape(cell + "/" + pin) + " ", text)
        return text.replace(wire.group(0), f"(INTERCONNECT {cell}/F {cell}/{pin} ")
    result = analyse(routed, "basic", sdf=mutate(routed, "basic", loop))[0]
    assert result.returncode == 1 and "combinational cycle" in result.stdout, result.stdout


def test_clock_without_constraint_fails(routed):
    folder, designs = routed
    report = json.loads(designs["basic"][1].read_text())
    del report["fmax"]["$glbnet$slow_clock"]
    path = folder / "no_constraint.json"
    path.write_text(json.dumps(report))
    result = analyse(routed, "basic", report=path)[0]
    assert result.returncode == 1 and "no constraint" in result.stdout, result.stdout


def test_disagreement_with_nextpnr_fails(routed):
    folder, designs = routed
    report = json.loads(designs["basic"][1].read_text())
    for path in report["critical_paths"]:
        if path["from"] == path["to"] == "posedge $glbnet$fast_clock":
            path["path"][-1]["delay"] += 0.5
    path = folder / "disagreeing.json"
    path.write_text(json.dumps(report))
    result = analyse(routed, "basic", report=path)[0]
    assert result.returncode == 1 and "DISAGREES" in result.stdout, result.stdout


def test_arrival_unlike_nextpnr_fails(routed):
    # one net into a register of the slow clock made 0.5 ns longer than routed
    def slower(text):
        match = re.search(r"\(INTERCONNECT (\S+) (slow_count_TRELLIS_FF_Q\S*/DI) \((\d+):(\d+):(\d+)\)", text)
        low, typical, high = (int(value) + 500 for value in match.groups()[2:])
        return text.replace(match.group(0), f"(INTERCONNECT {match.group(1)} {match.group(2)} "
                                            f"({low}:{typical}:{high})", 1)
    result = analyse(routed, "basic", sdf=mutate(routed, "basic", slower))[0]
    assert result.returncode == 1 and "endpoint arrivals differ from nextpnr's" in result.stdout, result.stdout


def test_missing_timing_database_fails(routed, tmp_path):
    result = analyse(routed, "basic", environment={"TRELLIS_DB": str(tmp_path)})[0]
    assert result.returncode == 1 and "database" in result.stdout, result.stdout


# ---------------------------------------------------------------- place-and-route summary
def test_place_and_route_summary_runs_the_analysis(routed, tmp_path):
    folder, designs = routed
    sdf, report, lpf, log = designs["tight"]
    for seed in (1, 2):
        seed_folder = tmp_path / "pnr" / f"seed_{seed}"
        seed_folder.mkdir(parents=True)
        shutil.copy(report, seed_folder / "report.json")
        shutil.copy(log, seed_folder / "nextpnr.log")
        text = sdf.read_text()
        if seed == 2:
            text = text.replace("(IOPATH CLK Q", "(COND x (IOPATH CLK Q", 1)
        (seed_folder / "tw_top.sdf").write_text(text)
    result = run([sys.executable, os.path.join(ROOT, "scripts", "pnr.py"), "--seeds", "1", "2", "--summary-only",
                  "--build", str(tmp_path / "pnr"), "--lpf", lpf], cwd=ROOT)
    assert re.search(r"^\s+1\s+fast_clock\s+-2\.\d+\s+\d+\s+0\.\d+\s+0\s+-1\.680", result.stdout, re.M), result.stdout
    assert "FAIL seed 2: timing analysis failed" in result.stdout, result.stdout
    assert (tmp_path / "pnr" / "seed_1" / "timing.txt").exists()
    assert result.returncode == 1
