# ============================================================================
# test_faults.py : fault table, operators and the planting harness
# ============================================================================

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
import faults  # noqa: E402

PLANT = ROOT / "scripts" / "plant_faults.py"
DRAW = ROOT / "scripts" / "draw_faults.py"
LPF_LINE = 'LOCATE COMP "reference_clock"              SITE "A6";'
LPF_CHECK = "grep -q 'SITE \"A6\"' constraints/tarwhine.lpf"


def table(tmp_path, *rows):
    path = tmp_path / "table.txt"
    lines = ["# " + "\t".join(faults.COLUMNS)]
    for number, (status, original, mutated, check) in enumerate(rows, 1):
        lines.append("\t".join([str(number), "0", "constraints/tarwhine.lpf", "15", "location_change",
                                status, check, original, mutated, ""]))
    path.write_text("\n".join(lines) + "\n")
    return path


def plant(path, *arguments):
    result = subprocess.run([sys.executable, str(PLANT), "--table", str(path), "--minimum", "1",
                             *arguments], capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


# ---------------------------------------------------------------- committed table
def test_committed_table_has_enough_active_rows():
    rows = faults.read_table()
    active = [row for row in rows if row["status"] == "active"]
    flow = {prefix for prefix, _ in faults.FLOW_CHECKS}
    assert len(active) >= 3
    assert any(row["file"] in flow for row in active)


def test_committed_rows_name_a_fixed_operator_and_a_check():
    for row in faults.read_table():
        assert row["operator"] in list(faults.DESIGN_OPERATORS) + faults.FLOW_OPERATORS, row["id"]
        assert row["check"], row["id"]
        if row["status"] == "equivalent":
            assert row["note"], f"row {row['id']} is equivalent without an argument"


def test_committed_active_lines_are_present():
    for row in faults.read_table():
        if row["status"] == "active":
            assert faults.locate(row, ROOT)[0] is not None, f"row {row['id']}: line gone"


# ---------------------------------------------------------------- operators
@pytest.mark.parametrize("operator, line, expected", [
    ("invert_condition",   "if (a && b) x <= 1'b1;",         "if (!(a && b)) x <= 1'b1;"),
    ("swap_relational",    "if (count < 6'd47) x <= y;",      "if (count <= 6'd47) x <= y;"),
    ("constant_plus_one",  "x <= 6'd47;",                     "x <= 6'd48;"),
    ("constant_minus_one", "assign y = z + 8'h10;",           "assign y = z + 8'hF;"),
    ("replace_bit_select", "assign y = z[3];",                "assign y = z[2];"),
    ("swap_plus_minus",    "assign y = a + b;",               "assign y = a - b;"),
    ("swap_and_or",        "assign y = a && b;",              "assign y = a || b;"),
    ("swap_ternary_arms",  "assign y = s ? a : b;",           "assign y = s ? b : a;"),
    ("stuck_at_zero",      "total <= total + sample;",        "total <= '0;"),
])
def test_design_operator(operator, line, expected):
    mutants, _ = faults.design_mutants(line, False)
    assert (operator, expected) in mutants


def test_nonblocking_assignment_is_not_a_relation():
    mutants, _ = faults.design_mutants("x <= y;", False)
    assert not [text for name, text in mutants if name == "swap_relational"]


def test_comments_are_not_mutated():
    mutants, open_comment = faults.design_mutants("// if (a) x <= 1;", False)
    assert mutants == [] and not open_comment


@pytest.mark.parametrize("operator, line, expected", [
    ("frequency_change", 'FREQUENCY PORT "reference_clock"           25 MHZ;',
                         'FREQUENCY PORT "reference_clock"           22.5 MHZ;'),
    ("io_type_change",   'IOBUF  PORT "reset_n" IO_TYPE=LVCMOS25 PULLMODE=UP;',
                         'IOBUF  PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;'),
    ("attribute_change", 'IOBUF  PORT "reset_n" IO_TYPE=LVCMOS25 PULLMODE=UP;',
                         'IOBUF  PORT "reset_n" IO_TYPE=LVCMOS25 PULLMODE=NONE;'),
    ("drop_statement",   "BLOCK RESETPATHS;", "# BLOCK RESETPATHS;"),
])
def test_constraint_operator(operator, line, expected):
    assert (operator, expected) in faults.lpf_mutants(line, "")


def test_flow_option_drop():
    mutants = faults.flow_mutants("flow/synth.sh", "  synth_ecp5 -abc9 -nowidelut -top tw_top")
    assert ("drop_option", "  synth_ecp5 -abc9 -top tw_top") in mutants
    assert ("drop_option", "  synth_ecp5 -abc9 -nowidelut") in mutants


# ---------------------------------------------------------------- harness
def test_caught_fault_passes(tmp_path):
    code, output = plant(table(tmp_path, ("active", LPF_LINE, LPF_LINE.replace("A6", "B6"), LPF_CHECK)))
    assert code == 0, output
    assert "caught" in output


def test_fault_that_is_not_caught_fails(tmp_path):
    code, output = plant(table(tmp_path, ("active", LPF_LINE, LPF_LINE.replace("A6", "B6"), "true")))
    assert code == 1
    assert "missed" in output


def test_gone_line_is_reported(tmp_path):
    code, output = plant(table(tmp_path, ("active", 'LOCATE COMP "nothing" SITE "Z9";',
                                          LPF_LINE, LPF_CHECK)))
    assert code == 1
    assert "line gone" in output


def test_check_that_cannot_run_fails(tmp_path):
    code, output = plant(table(tmp_path, ("active", LPF_LINE, LPF_LINE.replace("A6", "B6"),
                                          "no_such_check_command")))
    assert code == 1
    assert "could not run" in output


def test_check_failing_on_the_clean_copy_fails(tmp_path):
    code, output = plant(table(tmp_path, ("active", LPF_LINE, LPF_LINE.replace("A6", "B6"), "false")))
    assert code == 1
    assert "clean copy" in output


def test_time_out_fails(tmp_path):
    code, output = plant(table(tmp_path, ("active", LPF_LINE, LPF_LINE.replace("A6", "B6"), "sleep 30")),
                         "--timeout", "2")
    assert code == 1
    assert "could not run" in output


def test_too_few_rows_fail(tmp_path):
    path = table(tmp_path, ("active", LPF_LINE, LPF_LINE.replace("A6", "B6"), LPF_CHECK))
    result = subprocess.run([sys.executable, str(PLANT), "--table", str(path)],
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 1
    assert "1 active rows, 3 needed" in result.stdout


def test_equivalent_row_is_listed_not_planted(tmp_path):
    path = table(tmp_path, ("active", LPF_LINE, LPF_LINE.replace("A6", "B6"), LPF_CHECK),
                 ("equivalent", LPF_LINE, LPF_LINE.replace("A6", "C6"), "true"))
    lines = path.read_text().splitlines()
    path.write_text("\n".join(lines[:-1] + [lines[-1] + "same pin function"]) + "\n")
    code, output = plant(path)
    assert code == 0, output
    assert "equivalent, not planted: same pin function" in output


def test_unknown_status_fails(tmp_path):
    code, output = plant(table(tmp_path, ("skipped", LPF_LINE, LPF_LINE.replace("A6", "B6"), LPF_CHECK)))
    assert code == 1
    assert "unknown status" in output


# ---------------------------------------------------------------- draws
def draw(path, *arguments):
    result = subprocess.run([sys.executable, str(DRAW), "--table", str(path), *arguments],
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    return path.read_text().splitlines()


def test_draw_appends_and_repeats_with_its_seed(tmp_path):
    first = draw(tmp_path / "a.txt", "--seed", "5", "--flow", "2")
    again = draw(tmp_path / "b.txt", "--seed", "5", "--flow", "2")
    assert first == again and len(first) == 3
    more = draw(tmp_path / "a.txt", "--seed", "6", "--flow", "1")
    assert more[:3] == first
    assert more[3].split("\t")[:2] == ["3", "6"]


def test_retire_keeps_the_gone_row(tmp_path):
    path = table(tmp_path, ("active", 'LOCATE COMP "nothing" SITE "Z9";', LPF_LINE, LPF_CHECK),
                 ("active", LPF_LINE, LPF_LINE.replace("A6", "B6"), LPF_CHECK))
    lines = draw(path, "--retire")
    assert len(lines) == 3
    assert lines[1].split("\t")[5] == "gone" and lines[2].split("\t")[5] == "active"
