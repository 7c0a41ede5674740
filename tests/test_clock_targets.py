# ============================================================================
# test_clock_targets.py : clock targets against the required clocks
# ============================================================================

import json
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "check_clocks.py"
LPF = ROOT / "constraints" / "tarwhine.lpf"
SOURCES = ["top/tw_top.sv", "top/tw_clocks.sv", "link/tw_link_clock.sv"]

# Clock constraints of a nextpnr-ecp5 0.11 report of tw_clocks and both link
# clock trees with the committed LPF (runs/clock_targets.md)
TIMED = {
    "$glbnet$dp_clock":                       90.00090026855469,
    "$glbnet$sram_clock":                     150.01499938964844,
    "$glbnet$link_clock[0]":                  150.01499938964844,
    "$glbnet$link_clock[1]":                  150.01499938964844,
    "$glbnet$eth_tx_clock":                   125.0,
    "$glbnet$rgmii_rxc$TRELLIS_IO_IN":        125.0,
    "$glbnet$reference_clock$TRELLIS_IO_IN":  25.0,
}

# The same run with the reference clock constrained to 24 MHz
TIMED_AT_24 = dict(TIMED, **{
    "$glbnet$dp_clock":                       86.40802001953125,
    "$glbnet$sram_clock":                     144.00921630859375,
    "$glbnet$eth_tx_clock":                   120.00479888916016,
    "$glbnet$reference_clock$TRELLIS_IO_IN":  24.000383377075195,
})


def run(*arguments):
    result = subprocess.run([sys.executable, str(CHECK), *map(str, arguments)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def edited(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)


# ---------------------------------------------------------------- LPF and RTL
def sources(tmp_path, path=None, old=None, new=None):
    """A copy of the clock sources, with one edit."""
    rtl = tmp_path / "rtl"
    for source in SOURCES:
        (rtl / source).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / "rtl" / source, rtl / source)
    if path:
        target = rtl / path
        target.write_text(edited(target.read_text(), old, new))
    return rtl


def lpf_copy(tmp_path, old=None, new=None, append=None):
    text = LPF.read_text()
    if old:
        text = edited(text, old, new)
    if append:
        text += append + "\n"
    path = tmp_path / "clocks.lpf"
    path.write_text(text)
    return path


def test_committed_sources_meet_the_table():
    code, output = run("--lpf", LPF, "--rtl", ROOT / "rtl")
    assert code == 0, output
    assert "dp_clock                   90    90.000  yes" in output


@pytest.mark.parametrize("old, new, append, expected", [
    ('"reference_clock"           25 MHZ', '"reference_clock"           24 MHZ', None,
     "dp_clock runs at 86.400 MHz"),
    ('"link_a_forwarded_clock"    300 MHZ', '"link_a_forwarded_clock"    250 MHZ', None,
     "link_clock[0] runs at 125.000 MHz"),
    ('"rgmii_rxc"                 125 MHZ', '"rgmii_rxc"                 12.5 MHZ', None,
     "rgmii_rxc runs at 12.500 MHz"),
    ('FREQUENCY PORT "reference_clock"           25 MHZ;', '', None,
     "dp_clock: no frequency can be derived"),
    (None, None, 'FREQUENCY NET "sram_clock" 133 MHZ;',
     "sram_clock runs at 133.000 MHz"),
    (None, None, 'FREQUENCY PORT "rgmii_rxc" 125 MHz',
     "cannot parse"),
])
def test_wrong_lpf_fails(tmp_path, old, new, append, expected):
    code, output = run("--lpf", lpf_copy(tmp_path, old, new, append), "--rtl", sources(tmp_path))
    assert code == 1, output
    assert expected in output, output


@pytest.mark.parametrize("path, old, new, expected", [
    ("top/tw_clocks.sv", ".CLKFB_DIV        (18)", ".CLKFB_DIV        (17)",
     "dp_clock runs at 85.000 MHz"),
    ("top/tw_clocks.sv", ".CLKOS2_DIV       (6)", ".CLKOS2_DIV       (5)",
     "eth_tx_clock runs at 150.000 MHz"),
    ("top/tw_clocks.sv", ".CLKOP_DIV        (8)", ".CLKOP_DIV        (4)",
     "VCO 360.000 MHz is outside"),
    ("top/tw_clocks.sv", ".CLKI_DIV         (5),\n    .CLKFB_DIV        (18)",
     ".CLKI_DIV         (10),\n    .CLKFB_DIV        (36)",
     "divided reference 2.500 MHz is below"),
    ("top/tw_clocks.sv", ".CLKOS2_ENABLE    (\"ENABLED\")", ".CLKOS2_ENABLE    (\"DISABLED\")",
     "eth_tx_clock: no frequency can be derived"),
    ("top/tw_clocks.sv", ".CLKFB_DIV        (6)", ".CLKFB_DIV        (FEEDBACK)",
     "CLKFB_DIV is FEEDBACK, an integer literal is needed"),
    ("link/tw_link_clock.sv", '.DIV ("2.0")', '.DIV ("3.5")',
     "link_clock[1] runs at 85.714 MHz"),
    ("top/tw_top.sv", ".dp_clock               (dp_clock)", ".dp_clock               (dp_clock_pll)",
     "dp_clock: no frequency can be derived"),
])
def test_wrong_pll_or_divider_fails(tmp_path, path, old, new, expected):
    code, output = run("--lpf", LPF, "--rtl", sources(tmp_path, path, old, new))
    assert code == 1, output
    assert expected in output, output


def test_missing_source_fails(tmp_path):
    rtl = sources(tmp_path)
    (rtl / "link" / "tw_link_clock.sv").unlink()
    code, output = run("--lpf", LPF, "--rtl", rtl)
    assert code == 1 and "cannot read link clock module" in output, output


# ---------------------------------------------------------------- routed reports
def report(tmp_path, clocks, name="report.json"):
    path = tmp_path / name
    path.write_text(json.dumps({"fmax": {clock: {"achieved": 200.0, "constraint": target}
                                         for clock, target in clocks.items()},
                                "utilization": {}}))
    return path


def test_report_at_the_required_clocks_passes(tmp_path):
    code, output = run("--report", report(tmp_path, TIMED))
    assert code == 0, output


def test_report_timed_from_a_wrong_reference_fails(tmp_path):
    code, output = run("--report", report(tmp_path, TIMED), report(tmp_path, TIMED_AT_24, "wrong.json"))
    assert code == 1, output
    faults = [line for line in output.splitlines() if line.startswith("check_clocks: error:")]
    assert len(faults) == 4 and all("wrong.json" in line for line in faults), output
    assert "dp_clock is timed at 86.408 MHz, 90 MHz is required" in output


@pytest.mark.parametrize("change, expected", [
    (lambda clocks: clocks.pop("$glbnet$link_clock[1]"), "link_clock[1] is not timed"),
    (lambda clocks: clocks.update({"$glbnet$dp_clock": 12.0}), "dp_clock is timed at 12.000 MHz"),
    (lambda clocks: clocks.update({"$glbnet$sram_clock": 150.05}), "sram_clock is timed at 150.050 MHz"),
    (lambda clocks: clocks.update({"$glbnet$edge_clock[0]": 300.0}), "edge_clock[0] is timed at 300.000 MHz"
                                                                       " and is not in the clock table"),
])
def test_report_with_a_clock_absent_or_different_fails(tmp_path, change, expected):
    clocks = dict(TIMED)
    change(clocks)
    code, output = run("--report", report(tmp_path, clocks))
    assert code == 1 and expected in output, output


def test_optional_clock_may_be_absent(tmp_path):
    clocks = dict(TIMED)
    del clocks["$glbnet$reference_clock$TRELLIS_IO_IN"]
    code, output = run("--report", report(tmp_path, clocks))
    assert code == 0, output


@pytest.mark.parametrize("text", ['{"utilization": {}}', "{", '{"fmax": {"$glbnet$dp_clock": {}}}'])
def test_unreadable_report_fails(tmp_path, text):
    path = tmp_path / "report.json"
    path.write_text(text)
    code, output = run("--report", path)
    assert code == 1 and "cannot read the clock constraints" in output, output


def test_missing_report_fails(tmp_path):
    code, output = run("--report", tmp_path / "absent.json")
    assert code == 1 and "cannot read report" in output, output
