# ============================================================================
# test_sram.py : corner turn and SRAM controller against the NoBL model
# ============================================================================

import json
import os
import re
import shutil
import subprocess

import pytest

ROOT  = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.environ.get("TW_SRAM_BUILD", os.path.join(ROOT, "build", "sram"))

RTL = ["rtl/common/tw_pkg.sv", "rtl/common/tw_sync.sv", "rtl/common/tw_async_fifo.sv",
       "rtl/sram/tw_sram_head.sv", "rtl/sram/tw_sram_controller.sv", "rtl/sram/tw_corner_turn.sv"]
BENCH = ["tb/primitives/ODDRX1F.v", "tb/primitives/DELAYG.v", "tb/sram/BB.v", "tb/sram/OFS1P3DX.v",
         "tb/sram/tw_nobl_sram_model.sv", "tb/sram/tw_sram_tb.sv"]

# rows of 96 words stand for rows of 3,072, so one echo period of 71.4 us
# (6,428 dp cycles at 14 kHz) becomes 201 cycles at the same write rate
ECHO_PERIOD = 201


# Rows of 32 words with the sram clock at a quarter of its rate keep a whole
# row write queued behind a full write batch while the column reads of its
# burst are served, the window that ring rule 2 closes.
SHORT_ROWS = 32
SLOW_SRAM  = 26668


# ---------------------------------------------------------------- build and run
def build(source, image, row_words=None):
    if shutil.which("iverilog") is None:
        pytest.fail("iverilog is not installed")
    os.makedirs(os.path.dirname(image), exist_ok=True)
    command = ["iverilog", "-g2012", "-s", "tw_sram_tb", "-o", image] + RTL + BENCH
    if row_words is not None:
        command[2:2] = ["-Ptw_sram_tb.ROW_WORDS=%d" % row_words]
    result = subprocess.run(command, cwd=source, capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return image


@pytest.fixture(scope="module")
def simulator():
    return build(ROOT, os.path.join(BUILD, "sim", "tw_sram_tb.vvp"))


@pytest.fixture(scope="module")
def short_rows():
    return build(ROOT, os.path.join(BUILD, "sim", "tw_sram_tb_short.vvp"), SHORT_ROWS)


def run(image, **options):
    arguments = ["+%s=%d" % (name, value) for name, value in options.items()]
    result = subprocess.run(["vvp", "-n", image] + arguments, capture_output=True, text=True,
                            timeout=1800)
    output = result.stdout + result.stderr
    passed = re.search(r"tw_sram_tb: PASS bursts (\d+) opened (\d+) read (\d+) dropped (\d+) "
                       r"flushes (\d+) samples (\d+) mosaic_checked (\d+) time_ns (\d+)", output)
    counters = re.search(r"tw_sram_tb: counters writes (\d+) reads (\d+) mosaic (\d+) "
                         r"turnarounds (\d+) idle (\d+) dropped_responses (\d+)", output)
    waits = re.search(r"tw_sram_tb: waits open (\d+) bin (\d+) retire (\d+)", output)
    schedule = re.search(r"tw_sram_tb: schedule late (\d+) worst_lateness (\d+) peak_rows (\d+)",
                         output)
    turns = re.search(r"tw_nobl_sram_model: turns write_read (\d+) adjacent (\d+) spaced (\d+) "
                      r"longest_overlap_ps (\d+)", output)
    assert passed and counters and waits and schedule and turns, output[-3000:]
    names = ["bursts", "opened", "read", "dropped", "flushes", "samples", "mosaic_checked", "time_ns"]
    figures = dict(zip(names, map(int, passed.groups())))
    names = ["writes", "reads", "mosaic", "turnarounds", "idle", "dropped_responses"]
    figures.update(zip(names, map(int, counters.groups())))
    figures.update(zip(["open_wait", "bin_wait", "retire_wait"], map(int, waits.groups())))
    figures.update(zip(["late", "worst_lateness", "peak_rows"], map(int, schedule.groups())))
    figures.update(zip(["write_read", "adjacent", "spaced", "overlap_ps"],
                       map(int, turns.groups())))
    return figures


# ---------------------------------------------------------------- lint
@pytest.mark.parametrize("top, files", [
    ("tw_sram_controller", RTL[1:5] + BENCH[:4]),
    ("tw_corner_turn", [RTL[0], RTL[5]]),
])
def test_lint(top, files):
    command = ["verilator", "--lint-only", "-Wall", "--top-module", top] + files
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    warnings = [line for line in result.stderr.splitlines()
                if line.startswith("%") and "Exiting due to" not in line]
    # the shared package declares constants for other units
    own = [line for line in warnings if "tw_pkg.sv" not in line]
    assert own == [], "\n".join(own)


# ---------------------------------------------------------------- random traffic
@pytest.mark.parametrize("seed", [1, 2, 3])
def test_random_traffic(simulator, seed):
    figures = run(simulator, seed=seed, bursts=10, replace=10, stall=25, mosaic=12)
    assert figures["read"] == figures["opened"] == 10


def test_replaced_first_and_last_echo(simulator):
    # rows that never arrive read as zero, and the burst opens at echo 1
    figures = run(simulator, seed=4, bursts=6, first_replaced=1, last_replaced=1, mosaic=8)
    assert figures["read"] == 6


# ---------------------------------------------------------------- ring counterexamples
def test_rows_reused_after_last_read(simulator):
    # Each burst needs the rows that the burst before last is still giving
    # up, so a row freed at the last read issue would be overwritten first.
    figures = run(simulator, seed=5, bursts=12, min_echoes=16, max_echoes=16, stall=60, mosaic=20)
    assert figures["read"] == 12


def test_last_write_retires_before_read(short_rows):
    # a closed burst must wait for its last row write to leave the controller
    figures = run(short_rows, seed=14, bursts=12, min_echoes=2, max_echoes=3, mosaic=30,
                  sram_period=SLOW_SRAM)
    assert figures["read"] == 12
    assert figures["retire_wait"] > 0


def test_read_right_after_last_write(simulator):
    # mosaic batches hold the bus, so a burst opened for reading when its last
    # write was accepted would overtake that write
    figures = run(simulator, seed=6, bursts=10, min_echoes=2, max_echoes=5, mosaic=60)
    assert figures["read"] == 10


def test_drop_with_rows_in_flight(simulator):
    # the drop reaches the corner turn in the middle of a committed row
    figures = run(simulator, seed=7, bursts=14, drop=40, drop_in_row=1, mosaic=10)
    assert figures["dropped"] > 0
    assert figures["read"] == figures["opened"] - figures["dropped"]


def test_drop_between_rows(simulator):
    figures = run(simulator, seed=8, bursts=14, drop=40, replace=10, mosaic=10)
    assert figures["dropped"] > 0


# ---------------------------------------------------------------- SRAM reset alone
@pytest.mark.parametrize("seed", [9, 10])
def test_sram_reset_mid_traffic(simulator, seed):
    figures = run(simulator, seed=seed, bursts=16, sram_resets=3, stall=20, mosaic=12,
                  echo_period=ECHO_PERIOD // 2)
    assert figures["flushes"] == 3


def test_access_in_first_cycle_after_reset(simulator):
    figures = run(simulator, seed=11, bursts=12, sram_resets=3, reset_probe=1, mosaic=12)
    assert figures["flushes"] == 3


# ---------------------------------------------------------------- full-rate pattern
def test_full_rate_pattern(simulator):
    # 14 kHz with bursts of 16 rows in a ring of 32, the ratio of 256-echo
    # bursts to 512 rows, and the 11 M/s mosaic share (12 % of dp cycles)
    figures = run(simulator, seed=12, bursts=10, min_echoes=16, max_echoes=16,
                  echo_period=ECHO_PERIOD, mosaic=12, stall=5)
    assert figures["read"] == 10
    accesses = figures["writes"] + figures["reads"] + figures["mosaic"]
    efficiency = accesses / (accesses + figures["idle"])
    print("full rate: accesses %d idle %d turnarounds %d write_read %d efficiency %.3f "
          "time_ns %d open_wait %d bin_wait %d"
          % (accesses, figures["idle"], figures["turnarounds"], figures["write_read"], efficiency,
             figures["time_ns"], figures["open_wait"], figures["bin_wait"]))
    # a burst that waits at its open, or a row that waits for the queue, would
    # cost echoes at the compressor
    assert figures["open_wait"] == 0


def test_long_short_long_schedule(simulator):
    # Bursts of 16, 4, 16, 4, 16 and 4 rows back to back stand for 256, 64,
    # 256 and 64 echoes at 14 kHz, and columns are taken at the guaranteed
    # 45.5 M/s. The third burst needs rows of the first while that one is
    # still read, so it must take its rows echo by echo.
    figures = run(simulator, seed=15, bursts=6, alternate=1, min_echoes=4, max_echoes=16,
                  echo_period=ECHO_PERIOD, paced=1, column_pace=455, mosaic=12)
    print("long, short, long: late %d worst lateness %d cycles peak rows %d open_wait %d"
          % (figures["late"], figures["worst_lateness"], figures["peak_rows"], figures["open_wait"]))
    assert figures["read"] == 6
    assert figures["open_wait"] == 0
    assert figures["late"] == 0
    assert figures["peak_rows"] > 16 + 4


def test_row_waits_for_its_room(simulator):
    # Columns taken at 30 M/s leave the first burst in the ring until the
    # third needs its rows, so rows of the third burst must wait for them.
    figures = run(simulator, seed=15, bursts=6, alternate=1, min_echoes=4, max_echoes=16,
                  echo_period=ECHO_PERIOD, paced=1, column_pace=300, mosaic=12)
    assert figures["read"] == 6
    assert figures["bin_wait"] > 0
    assert figures["peak_rows"] == 32


def test_saturated_efficiency(simulator):
    # back-to-back rows and a mosaic request in most dp cycles keep every
    # queue full, so idle cycles are lost bus cycles
    figures = run(simulator, seed=13, bursts=6, min_echoes=16, max_echoes=16, mosaic=90)
    accesses = figures["writes"] + figures["reads"] + figures["mosaic"]
    efficiency = accesses / (accesses + figures["idle"])
    print("saturated: accesses %d idle %d turnarounds %d write_read %d efficiency %.3f"
          % (accesses, figures["idle"], figures["turnarounds"], figures["write_read"], efficiency))
    assert efficiency >= 0.90


# ---------------------------------------------------------------- checks fire
BREAKS = [
    # write data one stage early: the model sees undriven data
    ("rtl/sram/tw_sram_controller.sv", "dq_out_pin <= write_data_stage[2];",
     "dq_out_pin <= write_data_stage[1];"),
    # a read issued in the cycle after a write meets the late write data on DQ
    ("rtl/sram/tw_sram_controller.sv", "write_issued  <= issue && current_write;",
     "write_issued  <= 1'b0;"),
    # a burst is closed on its end or drop message alone, before its rows are in
    ("rtl/sram/tw_corner_turn.sv",
     "(slot_counted[scan] ? slot_seen[scan] : 9'd0) == slot_committed[scan]", "1'b1"),
    # a burst is read before its last row write has left the controller
    ("rtl/sram/tw_corner_turn.sv", "!(scan_written && scan_margin[15])", "1'b1"),
    # forwarded clock from the first cycle: the SRAM meets CE# and WE# at
    # their power-up value
    ("rtl/sram/tw_sram_controller.sv", ".D0   (clock_start[1]),", ".D0   (1'b1),"),
    # replaced rows keep whatever the SRAM holds
    ("rtl/sram/tw_corner_turn.sv", "valid_memory[output_pointer[BUFFER_BITS-1:0]] ? data_memory",
     "1'b1 ? data_memory"),
    # a row is written while the burst that holds it is still read
    ("rtl/sram/tw_corner_turn.sv", "assign held_room  = room && !room_stale;",
     "assign held_room  = 1'b1;"),
]

# the schedule of test_row_waits_for_its_room
SLOW_READOUT = ["+seed=15", "+bursts=6", "+alternate=1", "+min_echoes=4", "+max_echoes=16",
                "+echo_period=%d" % ECHO_PERIOD, "+paced=1", "+column_pace=300", "+mosaic=12"]


@pytest.mark.parametrize("path, good, bad", BREAKS)
def test_broken_copy_fails(tmp_path, path, good, bad):
    for name in RTL + BENCH:
        target = tmp_path / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(os.path.join(ROOT, name), target)
    text = (tmp_path / path).read_text()
    assert good in text
    (tmp_path / path).write_text(text.replace(good, bad))
    # Seed 3 alone no longer closes a burst early enough for the close
    # break once the retired count arrives two dp cycles later, so seed 2
    # runs too and one failing run is enough.
    if "scan_margin" in good:
        image = build(str(tmp_path), str(tmp_path / "tw_sram_tb.vvp"), SHORT_ROWS)
        runs = [["+seed=14", "+bursts=12", "+min_echoes=2", "+max_echoes=3", "+mosaic=30",
                 "+sram_period=%d" % SLOW_SRAM]]
    elif "held_room" in good:
        image = build(str(tmp_path), str(tmp_path / "tw_sram_tb.vvp"))
        runs = [SLOW_READOUT]
    else:
        image = build(str(tmp_path), str(tmp_path / "tw_sram_tb.vvp"))
        runs = [["+seed=%d" % seed, "+bursts=8", "+first_replaced=1", "+mosaic=40", "+drop=40",
                 "+drop_in_row=1"] for seed in (3, 2)]
    outputs = []
    for options in runs:
        result = subprocess.run(["vvp", "-n", image] + options, capture_output=True, text=True,
                                timeout=1800)
        outputs.append(result.stdout)
    failed = [output for output in outputs if "tw_sram_tb: FAIL" in output]
    assert failed, outputs[0][-2000:]
    if "write_issued" in good:
        assert any("bus contention: FPGA drives DQ" in output for output in failed)


# ---------------------------------------------------------------- pins in I/O cells
PIN_SITES = {"dp_clock": "B12", "sram_clock_in": "H2", "capture_clock": "L19",
             "reset_n": "D8", "led": "D9"}


def test_pins_in_io_cells():
    if shutil.which("nextpnr-ecp5") is None or shutil.which("yosys") is None:
        pytest.fail("yosys or nextpnr-ecp5 is not installed")
    folder = os.path.join(BUILD, "pins")
    os.makedirs(folder, exist_ok=True)

    # the SRAM A lines of the project constraints, on the harness port names
    lines = [line.replace("sram_a_", "sram_") for line in open(os.path.join(ROOT, "constraints",
             "tarwhine.lpf")) if "\"sram_a_" in line]
    assert len([line for line in lines if line.startswith("LOCATE")]) == 62
    for port, site in PIN_SITES.items():
        lines.append('LOCATE COMP "%s" SITE "%s";\n' % (port, site))
        lines.append('IOBUF  PORT "%s" IO_TYPE=LVCMOS25;\n' % port)
    with open(os.path.join(folder, "pins.lpf"), "w") as handle:
        handle.writelines(lines)

    sources = " ".join(os.path.join(ROOT, name) for name in RTL[1:5] + ["tb/sram/tw_sram_pins_top.sv"])
    # the cell library goes to read_slang itself, so DELAYG keeps its parameters
    library = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                             check=True).stdout.strip() + "/ecp5/cells_bb.v"
    script = ("read_verilog -lib %s %s; read_slang -v %s %s "
              "--top tw_sram_pins_top; synth_ecp5 -top tw_sram_pins_top -json %s"
              % (os.path.join(ROOT, "tb/sram/BB.v"), os.path.join(ROOT, "tb/sram/OFS1P3DX.v"),
                 library, sources, os.path.join(folder, "pins.json")))
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            timeout=900, env=dict(os.environ, TMPDIR="/tmp"))
    assert result.returncode == 0, result.stderr[-3000:]
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
                             "--json", os.path.join(folder, "pins.json"),
                             "--lpf", os.path.join(folder, "pins.lpf"), "--placer", "static",
                             "--freq", "150", "--write", os.path.join(folder, "packed.json"),
                             "--log", os.path.join(folder, "nextpnr.log")],
                            capture_output=True, text=True, timeout=1800)
    assert result.returncode == 0, result.stderr[-3000:]

    # every SRAM pin must have its register in the I/O logic of its own site
    cells = next(iter(json.load(open(os.path.join(folder, "packed.json")))["modules"].values()))["cells"]
    bels = {}
    for name, cell in cells.items():
        bels.setdefault(cell["type"], {})[name] = cell["attributes"].get("NEXTPNR_BEL", "")
    # top and bottom pins have the simpler SIOLOGIC
    logic_sites = {bel.replace("SIOLOGIC", "PIO").replace("IOLOGIC", "PIO")
                   for kind in ("IOLOGIC", "SIOLOGIC") for bel in bels.get(kind, {}).values()}
    pins = {name: bel for name, bel in bels["TRELLIS_IO"].items()
            if not any(port in name for port in PIN_SITES)}
    assert len(pins) == 62, sorted(pins)
    missing = sorted(name for name, bel in pins.items() if bel not in logic_sites)
    assert missing == [], missing

    # address and control leave an ODDRX1F and 60 taps of output delay
    settings = {}
    for name, cell in cells.items():
        if cell["type"] in ("IOLOGIC", "SIOLOGIC") and name.endswith("$tr_io$IOL"):
            parameters = cell["parameters"]
            settings[name[:-len("$tr_io$IOL")]] = (parameters["MODE"], parameters["DELAY.OUTDEL"],
                                                   int(parameters["DELAY.DEL_VALUE"], 2))
    delayed = ["sram_address[%d]" % index for index in range(21)] + \
              ["sram_ce_n", "sram_we_n", "sram_adv_ld_n", "sram_oe_n"]
    expected = {name: ("IDDRX1_ODDRX1", "ENABLED", 60) for name in delayed}
    expected["sram_clock"] = ("IDDRX1_ODDRX1", "DISABLED", 0)
    assert {name: settings.get(name) for name in expected} == expected
