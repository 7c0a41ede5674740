# ============================================================================
# test_coverage_report.py : line coverage report on small inputs
# ============================================================================

import pathlib
import re
import subprocess
import sys

import pytest

import sim_coverage

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "coverage.py"
UNIT = "rtl/range/tw_range_compressor.sv"
PASSING = '<testsuites><testsuite><testcase classname="tests.test_range" name="test_a"/></testsuite></testsuites>'


# ---------------------------------------------------------------- inputs
def simulation_lines():
    lines = (ROOT / UNIT).read_text().splitlines()
    start = next(number for number, text in enumerate(lines, 1) if text.strip() == "`ifndef SYNTHESIS")
    return start + 1, start + 2


def write_inputs(folder, hits):
    (folder / "data" / "builds").mkdir(parents=True)
    (folder / "data" / "tw_range_tb_0-1-2.dat").write_text("# SystemC::Coverage-3\n")
    (folder / "data" / "builds" / "tw_range_tb_0.txt").write_text("directory .\n")
    records = "".join("DA:%d,%d\n" % item for item in hits)
    (folder / "line.info").write_text("TN:verilator_coverage\nSF:%s\n%sBRF:0\nBRH:0\nend_of_record\n"
                                      % (UNIT, records))
    (folder / "branch.info").write_text("TN:verilator_coverage\nSF:%s\nDA:10,1\nBRDA:10,0,0,1\nBRDA:10,0,1,0\n"
                                        "end_of_record\n" % UNIT)
    (folder / "tests.xml").write_text(PASSING)
    (folder / "files.f").write_text("// list\n%s\n" % UNIT)


def report(folder):
    command = [sys.executable, str(SCRIPT), "--line", str(folder / "line.info"),
               "--branch", str(folder / "branch.info"), "--data", str(folder / "data"),
               "--tests", str(folder / "tests.xml"), "--files", str(folder / "files.f"),
               "--output", str(folder / "coverage.md")]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)


# ---------------------------------------------------------------- counting
def test_counts_design_lines_apart_from_simulation_lines(tmp_path):
    first, second = simulation_lines()
    write_inputs(tmp_path, [(20, 3), (21, 0), (first, 1), (second, 0)] + [(line, 1) for line in range(30, 47)])
    result = report(tmp_path)
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "coverage.md").read_text()
    assert "cover 19 of 20 coverable lines of the RTL (95.0 %), which meets" in text
    assert "1 of 2 of them are covered" in text
    row = re.search(r"^\| `%s` +\| +(\d+) \| +(\d+) \| +([\d.]+) \| +(\d+ of \d+) \|$" % UNIT, text, re.M)
    assert row and row.groups() == ("19", "20", "95.0", "1 of 2"), text


def test_below_target_fails_after_writing(tmp_path):
    write_inputs(tmp_path, [(20, 1), (21, 0)])
    result = report(tmp_path)
    assert result.returncode == 1
    assert "(66.7 %), which misses" in (tmp_path / "coverage.md").read_text()


def test_hand_written_notes_are_kept(tmp_path):
    write_inputs(tmp_path, [(20, 1)])
    assert report(tmp_path).returncode == 0
    path = tmp_path / "coverage.md"
    path.write_text(path.read_text() + "## 4 Gaps\n\nNotes.\n")
    assert report(tmp_path).returncode == 0
    assert path.read_text().endswith("## 4 Gaps\n\nNotes.\n")


def test_failed_test_fails_the_report(tmp_path):
    write_inputs(tmp_path, [(20, 1)])
    (tmp_path / "tests.xml").write_text(PASSING.replace('name="test_a"/>', 'name="test_a"><failure/></testcase>'))
    result = report(tmp_path)
    assert result.returncode == 1
    assert "tests.test_range::test_a" in (tmp_path / "coverage.md").read_text()


# ---------------------------------------------------------------- bad inputs
def unparsed_line(folder):
    path = folder / "line.info"
    path.write_text(path.read_text().replace("BRF:0", "DA:x,1"))


def missing_info(folder):
    (folder / "branch.info").unlink()


def empty_data(folder):
    (folder / "data" / "tw_range_tb_0-1-2.dat").unlink()


def foreign_data(folder):
    (folder / "data" / "tw_range_tb_0-1-2.dat").write_text("garbage\n")


def unknown_file(folder):
    path = folder / "line.info"
    path.write_text(path.read_text().replace(UNIT, "rtl/range/tw_missing.sv"))


def stray_file(folder):
    (folder / "files.f").write_text("rtl/range/tw_range_stage.sv\n")


def broken_tests(folder):
    (folder / "tests.xml").write_text("<testsuites><testsuite>")


def open_record(folder):
    path = folder / "line.info"
    path.write_text(path.read_text().replace("end_of_record\n", ""))


@pytest.mark.parametrize("damage", [unparsed_line, missing_info, empty_data, foreign_data, unknown_file,
                                    stray_file, broken_tests, open_record])
def test_bad_input_fails(tmp_path, damage):
    write_inputs(tmp_path, [(20, 1)])
    damage(tmp_path)
    result = report(tmp_path)
    assert result.returncode == 2, result.stdout + result.stderr
    assert result.stderr.startswith("coverage: ")
    assert not (tmp_path / "coverage.md").exists()


# ---------------------------------------------------------------- hook
def test_hook_leaves_commands_alone_when_unset(monkeypatch):
    monkeypatch.delenv("TW_COVERAGE", raising=False)
    command = ["verilator", "--binary", "--top-module", "top", "rtl/common/tw_sync.sv"]
    assert sim_coverage.verilator(command) is command
    assert sim_coverage.timeout(1800) == 1800


def test_hook_finds_planted_copies(tmp_path):
    copy = tmp_path / "tw_sync.sv"
    copy.write_text("")
    assert sim_coverage.foreign(["-f", str(ROOT / "rtl" / "files.f")], str(ROOT)) == []
    assert sim_coverage.foreign(["rtl/common/tw_pkg.sv", str(copy)], str(ROOT)) == [str(copy)]
    assert sim_coverage.foreign(["rtl/common/tw_pkg.sv"], str(tmp_path)) == ["rtl/common/tw_pkg.sv"]
