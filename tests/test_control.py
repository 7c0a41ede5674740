# ============================================================================
# test_control.py : register file, burst timing and centroid estimator
# ============================================================================

import os
import pathlib
import re
import shutil
import subprocess
import sys

import pytest

from model import chain, geometry as geo

import sim_coverage

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGES = ["rtl/common/tw_pkg.sv", "rtl/control/tw_control_pkg.sv"]
UNITS = {
    "tw_control":      PACKAGES + ["rtl/control/tw_control_envelope.sv", "rtl/control/tw_control.sv"],
    "tw_burst_timing": PACKAGES + ["rtl/control/tw_control_divider.sv", "rtl/control/tw_burst_timing.sv"],
    "tw_doppler":      ["rtl/control/tw_doppler.sv"],
}


# ---------------------------------------------------------------- closing line of the model
def test_close_line_is_the_next_window_start():
    # A line closes after burst k once k_last(j) <= k, which is every line below j_lo of burst k + 1
    spec = chain.short_case()
    geometry, grid = spec["geometry"], spec["grid"]
    for pitch in (grid.pitch, 7 * geo.TIME_ONE + 12345, 100 * geo.TIME_ONE):
        grid = geo.Grid(origin=spec["grid"].origin, pitch=pitch)
        for subswath in range(4):
            sub = geometry.subswaths[subswath]
            for cycle_number in range(6):
                low = geo.burst_centre(geometry, subswath, cycle_number + 1) * geo.TIME_ONE \
                    + sub.window_low - grid.origin
                limit = -((-low) // grid.pitch)
                for line in range(max(0, limit - 3), limit + 3):
                    closed = geo.last_cycle_of_line(geometry, grid, subswath, line) <= cycle_number
                    assert closed == (line < limit)


# ---------------------------------------------------------------- lint
@pytest.mark.parametrize("unit", sorted(UNITS))
def test_lint(unit):
    command = ["verilator", "--lint-only", "-Wall", "-Wno-UNUSEDPARAM", "--top-module", unit] + UNITS[unit]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


# ---------------------------------------------------------------- testbenches
# An echo may wait at most 609 dp clocks for burst timing, the time in which
# the link fills the 508 entries that the echo FIFO has beside one whole echo.
HOLD_LIMIT = 609

# Echoes of 3,584 samples in the 6,428 dp clocks of a 14 kHz echo period
REAL_ECHOES = ["-GECHO_CLOCKS=6428", "-GECHO_SAMPLES=3584"]


def build(folder, top, sources, name=None, options=()):
    name = name or top
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--top-module", top,
               "-Mdir", str(folder / name), "-o", top] + list(options) + sources
    subprocess.run(sim_coverage.verilator(command), cwd=ROOT, check=True, capture_output=True)
    return folder / name / top


@pytest.fixture(scope="module")
def benches(tmp_path_factory):
    folder = tmp_path_factory.mktemp("control")
    return {
        "registers": build(folder, "tw_control_tb", UNITS["tw_control"] + ["tb/control/tw_control_tb.sv"]),
        "bursts": build(folder, "tw_burst_timing_tb",
                        UNITS["tw_burst_timing"] + ["tb/control/tw_burst_timing_tb.sv"]),
        "real_bursts": build(folder, "tw_burst_timing_tb",
                             UNITS["tw_burst_timing"] + ["tb/control/tw_burst_timing_tb.sv"],
                             name="real_echoes", options=REAL_ECHOES),
        "doppler": build(folder, "tw_doppler_tb", UNITS["tw_doppler"] + ["tb/control/tw_doppler_tb.sv"]),
    }


@pytest.fixture(scope="module")
def vectors(tmp_path_factory):
    folder = tmp_path_factory.mktemp("control_vectors")
    environment = dict(os.environ, PYTHONPATH=ROOT)
    subprocess.run([sys.executable, "tb/control/make_vectors.py", str(folder)], cwd=ROOT, env=environment,
                   check=True, capture_output=True)
    return folder


def simulate(binary, folder, *arguments):
    result = subprocess.run([str(binary), "+vectors=%s" % folder] + list(arguments), cwd=ROOT,
                            capture_output=True, text=True, timeout=600)
    return result.stdout


def passed(output):
    return "PASS" in output and "FAIL" not in output


# A chain reads its copy for 17 clocks from its decision edge. Held for
# 1,000 clocks from every bank flip, the reads must make the next commit wait.
@pytest.mark.parametrize("hold", [17, 1000])
def test_register_file(benches, vectors, hold):
    output = simulate(benches["registers"], vectors, "+hold=%d" % hold)
    assert passed(output), output
    longest = int(re.search(r"longest geometry commit (\d+) clocks", output).group(1))
    assert longest <= 380 if hold == 17 else longest > 400, output


# The edge set moves the grid origin by 20 pitches, so the first windows
# start below line 0 or hold no line. The far set moves every line window
# 75,000 echoes ahead of its burst centre, beyond a 32-bit A_lo and A_hi.
# The sparse set has windows of a quarter pitch, and most of its bursts,
# the first of every subswath among them, hold no line.
@pytest.mark.parametrize("stall", [0, 30])
@pytest.mark.parametrize("vector_set", ["burst", "edge", "far", "sparse"])
def test_burst_descriptors(benches, vectors, stall, vector_set):
    output = simulate(benches["bursts"], vectors, "+stall=%d" % stall, "+set=%s" % vector_set)
    assert passed(output) and "7 missing" in output and "1 refused" in output, output


# Bursts of 65, 128, 129 and 256 echoes lie on both sides of each bound of
# the FFT length and the centre index, which every descriptor carries.
@pytest.mark.parametrize("stall", [0, 30])
def test_descriptors_of_long_bursts(benches, vectors, stall):
    output = simulate(benches["bursts"], vectors, "+stall=%d" % stall, "+set=lengths")
    assert passed(output) and "8 opens, 8 closes, 0 missing" in output, output


# No burst is sent in cycles 1, 2 and 4 to 6, and the echo numbers jump, so
# the first burst of each subswath after a gap finds two and then three
# skipped bursts of its own that the overdue scan could not declare.
@pytest.mark.parametrize("stall", [0, 30])
def test_skipped_bursts_at_one_start(benches, vectors, stall):
    output = simulate(benches["bursts"], vectors, "+stall=%d" % stall, "+set=jump")
    assert passed(output) and "12 opens, 12 closes, 20 missing" in output, output


# With real echoes no first echo may wait longer than the FIFO allows, also
# when a start has two or three skipped bursts to declare.
@pytest.mark.parametrize("stall", [0, 30])
@pytest.mark.parametrize("vector_set", ["burst", "jump"])
def test_hold_of_real_echoes(benches, vectors, stall, vector_set):
    output = simulate(benches["real_bursts"], vectors, "+stall=%d" % stall, "+set=%s" % vector_set,
                      "+hold_limit=%d" % HOLD_LIMIT)
    assert passed(output), output
    longest = int(re.search(r"longest hold (\d+) clocks", output).group(1))
    assert longest <= HOLD_LIMIT, output


# A control reset in mid-burst: the open burst and the overdue one are
# declared missing, echoes are dropped while the chain is stopped, and the
# chain opens its next burst in mid-burst with the second set.
@pytest.mark.parametrize("stall", [0, 30])
def test_control_reset_outcome(benches, vectors, stall):
    output = simulate(benches["bursts"], vectors, "+stall=%d" % stall, "+set=reset")
    assert passed(output) and "17 opens, 17 closes, 2 missing" in output, output


# With real echoes and stalls the echoes after the skipped burst of
# subswath 3 follow one another within seven clocks until the reset, and
# the overdue scan is trusted only after eight clocks in IDLE, so the burst
# is never declared (README known issue 28).
@pytest.mark.parametrize("stall", [0, pytest.param(30, marks=pytest.mark.xfail(
    strict=True, reason="overdue scan starved by echoes within seven clocks"))])
def test_control_reset_with_real_echoes(benches, vectors, stall):
    output = simulate(benches["real_bursts"], vectors, "+stall=%d" % stall, "+set=reset",
                      "+hold_limit=%d" % HOLD_LIMIT)
    assert passed(output) and "17 opens, 17 closes, 2 missing" in output, output
    longest = int(re.search(r"longest hold (\d+) clocks", output).group(1))
    assert longest <= HOLD_LIMIT, output


# CHAIN_ENABLE cleared and set again while an echo passes, while the first
# echo of a burst passes and between two echoes. Each open burst is dropped
# without a declaration, and the next echo opens a burst without the
# first-echo flag.
@pytest.mark.parametrize("stall", [0, 30])
def test_enable_cleared_and_set_within_an_echo(benches, vectors, stall):
    output = simulate(benches["bursts"], vectors, "+stall=%d" % stall, "+set=toggle")
    assert passed(output) and "19 opens, 19 closes, 0 missing" in output, output


# The mosaic starts a subswath at the first line and line time of its first
# event and adds P for every later line, and the event glue adds n_c 2^16 to
# the record. Every record of the vectors must give T_{j_lo} that way, also
# where its window holds no line, so that each line echo is floor(T_j / 2^16).
@pytest.mark.parametrize("vector_set", ["burst", "edge", "sparse"])
def test_record_line_time_gives_the_line_echo(vectors, vector_set):
    widths = [2, 32, 32, 32, 8, 48, 32, 32, 48, 32, 32, 32, 8]

    def fields(word):
        values = []
        for width in reversed(widths):
            values.append(word & ((1 << width) - 1))
            word >>= width
        return values[::-1]

    words = [int(line.split()[1], 16) for line in (vectors / ("%s_opens.hex" % vector_set)).read_text().split("\n") if line]
    words += [int(line, 16) for line in (vectors / ("%s_missing.hex" % vector_set)).read_text().split() if line]
    origin, pitch = divmod(int((vectors / ("%s_geometry.hex" % vector_set)).read_text().split()[2], 16), 1 << 32)
    grid = geo.Grid(origin=origin, pitch=pitch)
    geometry = chain.short_case()["geometry"]
    empty = 0
    for word in words:
        subswath, cycle_number, first, _, lines, line_time = fields(word)[:6]
        centre = geo.burst_centre(geometry, subswath, cycle_number)
        start = (line_time + centre * geo.TIME_ONE) % (1 << 48)
        empty += lines == 0
        for offset in range(4):
            line = first + offset
            line_echo = (start + offset * pitch) % (1 << 48) >> 16
            assert line_echo == geo.line_time(grid, line) // geo.TIME_ONE % (1 << 32), (vector_set, word)
    assert empty > 0 or vector_set == "burst"


@pytest.mark.parametrize("edge", [-2, -1, 0, 1, 2, 3])
def test_commit_at_a_burst_start(benches, vectors, edge):
    # The set that the device sees one clock after the first sample is taken
    output = simulate(benches["bursts"], vectors, "+switch=%d" % edge)
    version = 2 if edge <= 1 else 1
    assert passed(output) and "version %d" % version in output, output


# A burst's first sample follows the last of the previous burst in the next
# clock, or 27 clocks (0.3 us) later, so that the next burst of a subswath
# starts its reads while the angles of the previous one are still computed.
@pytest.mark.parametrize("stall, gap", [(0, 0), (25, 0), (0, 27)])
def test_centroid_estimator(benches, vectors, stall, gap):
    output = simulate(benches["doppler"], vectors, "+stall=%d" % stall, "+gap=%d" % gap)
    assert passed(output) and "9 bursts, 27648 lookups" in output, output


# ---------------------------------------------------------------- the testbenches fail on bad input
def corrupt(source, target, name, line_number, digit):
    """Copy of the vectors with one hex digit of one line changed, counted from the right."""
    shutil.copytree(source, target)
    path = target / name
    lines = path.read_text().splitlines()
    text = lines[line_number]
    position = len(text) - 1 - digit
    changed = "%x" % (int(text[position], 16) ^ 1)
    lines[line_number] = text[:position] + changed + text[position + 1:]
    path.write_text("\n".join(lines) + "\n")
    return target


def first_read(folder, start):
    """Line of the first register read with a mask at or after start."""
    lines = (folder / "registers.hex").read_text().splitlines()
    for number in range(start, len(lines)):
        word = int(lines[number], 16)
        if word >> 124 == 1 and (word >> 4) & 0xFFFFFFFF:
            return number
    raise ValueError("no register read in the vectors")


# The register digit 9 from the right holds bit 36, the lowest expected bit.
# Close 8 of the reset set is the burst that the reset cuts.
@pytest.mark.parametrize("bench, name, line_number, digit", [
    ("registers", "registers.hex", None, 9),
    ("bursts", "burst_opens.hex", 5, 0),
    ("bursts", "burst_closes.hex", 3, 0),
    ("bursts", "burst_missing.hex", 1, 60),
    ("bursts", "reset_closes.hex", 8, 0),
    ("bursts", "reset_missing.hex", 0, 60),
    ("doppler", "doppler_expected.hex", 70, 0),
])
def test_testbench_fails_on_a_wrong_vector(benches, vectors, tmp_path, bench, name, line_number, digit):
    if line_number is None:
        line_number = first_read(vectors, 200)
    folder = corrupt(vectors, tmp_path / "broken", name, line_number, digit)
    arguments = ["+set=reset"] if name.startswith("reset") else []
    output = simulate(benches[bench], folder, *arguments)
    assert "FAIL" in output and "PASS" not in output, output


# The FFT length field of a descriptor starts 160 bits from its right end
def test_testbench_fails_on_a_wrong_fft_length(benches, vectors, tmp_path):
    folder = tmp_path / "broken"
    shutil.copytree(vectors, folder)
    path = folder / "lengths_opens.hex"
    lines = path.read_text().splitlines()
    descriptor, record = lines[3].split()
    lines[3] = "%x %s" % (int(descriptor, 16) ^ 1 << 160, record)
    path.write_text("\n".join(lines) + "\n")
    output = simulate(benches["bursts"], folder, "+set=lengths")
    assert "FAIL" in output and "PASS" not in output, output


@pytest.mark.parametrize("bench", ["registers", "bursts", "doppler"])
def test_testbench_fails_without_vectors(benches, tmp_path, bench):
    output = simulate(benches[bench], tmp_path / "missing")
    assert "FAIL no vectors" in output and "PASS" not in output, output


# Marked complete at the angle write of block 31 instead of at the last
# sample of the burst, the estimates are missed by a next burst that starts
# within the 410 clocks of the angle unit, and used when its reads start
# 1,000 clocks later.
def test_estimator_fails_with_completion_at_the_last_angle(vectors, tmp_path):
    source = (pathlib.Path(ROOT) / "rtl/control/tw_doppler.sv").read_text()
    complete = "end else if (burst_end) begin"
    assert complete in source
    late = tmp_path / "tw_doppler.sv"
    late.write_text(source.replace(complete, "end else if (angle_state == ANGLE_WRITE && angle_block == 5'd31) begin"))
    binary = build(tmp_path, "tw_doppler_tb", [str(late), "tb/control/tw_doppler_tb.sv"])
    output = simulate(binary, vectors, "+gap=0")
    assert "mismatch" in output and "PASS" not in output, output
    output = simulate(binary, vectors, "+gap=1000")
    assert passed(output), output


# With block 31 never taken by the angle unit, the next burst of the
# subswath looks it up before its estimate is written, which the testbench
# must report.
def test_estimator_reports_a_lookup_ahead_of_the_write(vectors, tmp_path):
    source = (pathlib.Path(ROOT) / "rtl/control/tw_doppler.sv").read_text()
    taken = "ANGLE_IDLE: if (handoff) begin"
    assert taken in source
    skipping = tmp_path / "tw_doppler.sv"
    skipping.write_text(source.replace(taken, "ANGLE_IDLE: if (handoff && handoff_block != 5'd31) begin"))
    binary = build(tmp_path, "tw_doppler_tb", [str(skipping), "tb/control/tw_doppler_tb.sv"])
    output = simulate(binary, vectors)
    assert "lookups ahead of the estimate write" in output, output
    assert "block estimates never written" in output and "PASS" not in output, output


# Without the wait for a chain that reads the idle bank, the bank check of
# tw_control must stop the register testbench.
def test_bank_check_fails_without_the_interlock(vectors, tmp_path):
    source = (pathlib.Path(ROOT) / "rtl/control/tw_control.sv").read_text()
    guarded = "COPY_WAIT: if (!bank_busy) begin"
    assert guarded in source
    broken = tmp_path / "tw_control.sv"
    broken.write_text(source.replace(guarded, "COPY_WAIT: if (1'b1) begin"))
    sources = PACKAGES + ["rtl/control/tw_control_envelope.sv", str(broken), "tb/control/tw_control_tb.sv"]
    binary = build(tmp_path, "tw_control_tb", sources)
    result = subprocess.run([str(binary), "+vectors=%s" % vectors, "+hold=1000"], cwd=ROOT,
                            capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    assert "written while chain 0 reads it" in output and "PASS" not in output, output


# The control reset outcome rests on three lines of RTL, and the 48-bit line
# window on the upper halves of A_lo and A_hi. Each is undone in a copy, and
# the testbench that covers it must fail.
@pytest.mark.parametrize("unit, guarded, broken, bench, arguments, message", [
    ("tw_control", "    if (grid_active) begin\n      chain_shift", "    if (1'b1) begin\n      chain_shift",
     "registers", [], "output 4"),
    ("tw_burst_timing", "close_missing <= !disabled || stopped;", "close_missing <= !disabled;",
     "bursts", ["+set=reset"], "never declared"),
    ("tw_burst_timing", "if (link_echo_valid && echo_first) state <= DROP;", "",
     "bursts", ["+set=reset"], "FAIL time-out"),
    ("tw_burst_timing", "work_low[47:32]      <= geometry_data[15:0];", "work_low[47:32] <= {16{work_low[31]}};",
     "bursts", ["+set=far"], "mismatch"),
])
def test_reset_checks_fail_on_broken_rtl(vectors, tmp_path, unit, guarded, broken, bench, arguments, message):
    source = (pathlib.Path(ROOT) / "rtl/control" / (unit + ".sv")).read_text()
    assert guarded in source
    copy = tmp_path / (unit + ".sv")
    copy.write_text(source.replace(guarded, broken))
    top = {"registers": "tw_control_tb", "bursts": "tw_burst_timing_tb"}[bench]
    sources = [str(copy) if path.endswith(unit + ".sv") else path for path in UNITS[unit]]
    binary = build(tmp_path, top, sources + ["tb/control/%s.sv" % top])
    output = simulate(binary, vectors, *arguments)
    assert message in output and "PASS" not in output, output


# The echo decision and the window count use flags registered a clock or
# more ahead. Each is made stale in a copy, and the simulation check of the
# unit must stop the testbench.
@pytest.mark.parametrize("guarded, broken, vector_set, message", [
    ("header_inside   <= echo_header[40:32] < burst_echoes;", "header_inside   <= header_index < burst_echoes;",
     "burst", "echo decision flags differ"),
    ("    line_empty <= $signed(line) < $signed(window_first_line);",
     "    if (state == LOAD) line_empty <= $signed(line) < $signed(window_first_line);",
     "sparse", "empty-window flag stale"),
])
def test_flag_checks_fail_on_stale_flags(vectors, tmp_path, guarded, broken, vector_set, message):
    source = (pathlib.Path(ROOT) / "rtl/control/tw_burst_timing.sv").read_text()
    assert guarded in source
    copy = tmp_path / "tw_burst_timing.sv"
    copy.write_text(source.replace(guarded, broken))
    sources = UNITS["tw_burst_timing"][:-1] + [str(copy), "tb/control/tw_burst_timing_tb.sv"]
    binary = build(tmp_path, "tw_burst_timing_tb", sources)
    result = subprocess.run([str(binary), "+vectors=%s" % vectors, "+set=%s" % vector_set], cwd=ROOT,
                            capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    assert message in output and "PASS" not in output, output


# Declared ahead of the open, as before the open was deferred, two skipped
# bursts hold the first echo for about 850 clocks and three for 1,100.
def test_hold_check_fails_with_declarations_ahead_of_the_open(vectors, tmp_path):
    source = (pathlib.Path(ROOT) / "rtl/control/tw_burst_timing.sv").read_text()
    deferred = "acc[31:0] != '0 && deferring) begin"
    assert deferred in source
    broken = tmp_path / "tw_burst_timing.sv"
    broken.write_text(source.replace(deferred, "acc[31:0] != '0) begin"))
    sources = UNITS["tw_burst_timing"][:-1] + [str(broken), "tb/control/tw_burst_timing_tb.sv"]
    binary = build(tmp_path, "tw_burst_timing_tb", sources, options=REAL_ECHOES)
    output = simulate(binary, vectors, "+set=jump", "+hold_limit=%d" % HOLD_LIMIT)
    holds = [int(value) for value in re.findall(r"held (\d+) clocks, limit", output)]
    assert "FAIL" in output and "PASS" not in output, output
    assert holds and max(holds) > 1000, output


# Without the deferred entry the open's event would reach the mosaic ahead
# of the bursts skipped before it, which the order check must catch.
def test_order_check_fails_without_the_deferred_entry(vectors, tmp_path):
    source = (pathlib.Path(ROOT) / "rtl/control/tw_burst_timing.sv").read_text()
    held = "assign open_defer      = deferring;"
    assert held in source
    broken = tmp_path / "tw_burst_timing.sv"
    broken.write_text(source.replace(held, "assign open_defer      = 1'b0;"))
    sources = UNITS["tw_burst_timing"][:-1] + [str(broken), "tb/control/tw_burst_timing_tb.sv"]
    binary = build(tmp_path, "tw_burst_timing_tb", sources)
    output = simulate(binary, vectors, "+set=jump")
    assert "queued before skipped cycle" in output and "PASS" not in output, output
