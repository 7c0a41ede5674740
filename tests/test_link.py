# ============================================================================
# test_link.py : link receiver and commit FIFO testbenches
# ============================================================================

import json
import os
import re
import shutil
import subprocess

import numpy as np
import pytest

from model.link import encode_frame, FRAME_WORDS

import sim_coverage

ROOT       = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD      = os.path.join(ROOT, "build", "link")
PRIMITIVES = ["IDDRX2F.v", "DELAYF.v", "ECLKSYNCB.v", "CLKDIVF.v"]
RTL        = ["common/tw_pkg.sv", "common/tw_sync.sv", "common/tw_async_fifo.sv",
              "link/tw_link_crc.sv", "link/tw_link_lane.sv", "link/tw_link_clock.sv",
              "link/tw_link_train.sv", "link/tw_link_framer.sv", "link/tw_link_reader.sv",
              "link/tw_link_core.sv", "link/tw_link_rx.sv"]
FRAMES     = 12
ECHO_BASE  = 1000


# ---------------------------------------------------------------- stimulus
def write_frames(path, count=FRAMES, seed=5):
    generator = np.random.default_rng(seed)
    words = []
    for number in range(count):
        header = {"subswath": number % 4, "first": number % 6 == 0, "last": number % 6 == 5,
                  "burst_number": 40 + number // 6, "echo_index": number % 6,
                  "echo_number": ECHO_BASE + number}
        samples = generator.integers(-32768, 32768, size=(3584, 2))
        frame = encode_frame(header, samples)
        assert len(frame) == FRAME_WORDS
        words.extend(frame)
    with open(path, "w") as handle:
        handle.write("// frames.hex : link frames, written by tests/test_link.py\n")
        handle.writelines("%04x\n" % word for word in words)


# ---------------------------------------------------------------- builds
def source_paths(rtl_root):
    primitives = [os.path.join(ROOT, "tb", "primitives", name) for name in PRIMITIVES]
    bench = [os.path.join(ROOT, "tb", "link", name) for name in ("tw_link_tx.sv", "tw_link_rx_tb.sv")]
    return primitives + bench + [os.path.join(rtl_root, name) for name in RTL]


def build_link_bench(rtl_root, work):
    os.makedirs(work, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tw_link_rx_tb",
               "-Mdir", os.path.join(work, "obj")] + source_paths(rtl_root)
    result = subprocess.run(sim_coverage.verilator(command), cwd=work, capture_output=True, text=True, timeout=900)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return os.path.join(work, "obj", "Vtw_link_rx_tb")


def run_scenario(binary, work, scenario):
    frames = os.path.join(work, "frames.hex")
    if not os.path.exists(frames):
        write_frames(frames)
    result = subprocess.run([binary, "+scenario=%d" % scenario, "+count=%d" % FRAMES,
                             "+frames=%s" % frames], cwd=work, capture_output=True, text=True,
                            timeout=900)
    with open(os.path.join(work, "scenario%d.log" % scenario), "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result.stdout


def passed(output, name):
    return re.search(r"^PASS %s\b" % name, output, re.M) is not None


@pytest.fixture(scope="module")
def link_bench():
    work = os.path.join(BUILD, "sim")
    return build_link_bench(os.path.join(ROOT, "rtl"), work), work


def build_fifo_bench(rtl_root, work):
    os.makedirs(work, exist_ok=True)
    image = os.path.join(work, "fifo_tb.vvp")
    command = ["iverilog", "-g2012", "-o", image,
               os.path.join(rtl_root, "common", "tw_sync.sv"),
               os.path.join(rtl_root, "common", "tw_async_fifo.sv"),
               os.path.join(ROOT, "tb", "link", "tw_async_fifo_tb.sv")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stderr
    return image


def run_fifo(image, seed):
    result = subprocess.run(["vvp", "-n", image, "+seed=%d" % seed], capture_output=True,
                            text=True, timeout=600)
    return result.stdout


# ---------------------------------------------------------------- lint
def test_lint():
    command = ["verilator", "--lint-only", "-Wall", "--timescale", "1ps/1ps",
               "--top-module", "tw_link_rx"] + source_paths(os.path.join(ROOT, "rtl"))[:4] \
              + [os.path.join(ROOT, "rtl", name) for name in RTL]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    warnings = [line for line in result.stderr.splitlines() if line.startswith("%")
                and "Exiting due to" not in line]
    # The shared package declares constants for other units.
    own = [line for line in warnings if "tw_pkg.sv" not in line]
    assert own == [], "\n".join(own)


# ---------------------------------------------------------------- commit FIFO
@pytest.mark.parametrize("seed", [1, 2, 3, 4])
def test_fifo_random_resets(seed):
    image = build_fifo_bench(os.path.join(ROOT, "rtl"), os.path.join(BUILD, "fifo"))
    output = run_fifo(image, seed)
    assert passed(output, "tw_async_fifo_tb"), output[-2000:]


# ---------------------------------------------------------------- link receiver
SCENARIOS = {
    1: "skew, drift and a CRC error",
    2: "forwarded clock stopped mid-echo",
    3: "link loss during the compressor's read",
    4: "link domain reset alone in mid-traffic",
    5: "dp domain reset alone in mid-traffic",
    6: "framing errors past the limit",
    7: "forwarded clock stopped for good",
}


@pytest.mark.parametrize("scenario", sorted(SCENARIOS))
def test_link_scenario(link_bench, scenario):
    binary, work = link_bench
    output = run_scenario(binary, work, scenario)
    assert passed(output, "tw_link_rx_tb"), output[-3000:]


# ---------------------------------------------------------------- planted faults
MUTANTS = [
    # the read side leaves the flush before the write pointer has settled
    ("common/tw_async_fifo.sv", "if (commit_gray_local == '0) read_ack_state <= 1'b0;",
     "read_ack_state <= 1'b0;", "fifo"),
    # an echo is committed whatever its CRC
    ("link/tw_link_framer.sv", "assign frame_good     = crc_match &&",
     "assign frame_good     = 1'b1 &&", 1),
    # a loss rewinds nothing, so the cut frame stays in the FIFO
    ("link/tw_link_framer.sv", "      fifo_discard  <= 1'b1;\n      if (link_reset) begin",
     "      fifo_discard  <= 1'b0;\n      if (link_reset) begin", 2),
    # the empty-run flag of the tap record is never set
    ("link/tw_link_train.sv", "run_empty[lane]   <= run_length[lane] == '0;",
     "run_empty[lane]   <= 1'b0;", 1),
    # the trained flag follows the frozen link domain after the clock stops
    ("link/tw_link_core.sv", "if (trained_seen && !trained_stale && !clock_lost) status_trained",
     "if (trained_seen) status_trained", 7),
]


@pytest.mark.parametrize("mutant", range(len(MUTANTS)))
def test_planted_fault_is_caught(tmp_path, mutant):
    name, original, replacement, target = MUTANTS[mutant]
    rtl_copy = tmp_path / "rtl"
    shutil.copytree(os.path.join(ROOT, "rtl", "common"), rtl_copy / "common")
    shutil.copytree(os.path.join(ROOT, "rtl", "link"), rtl_copy / "link")
    path = rtl_copy / name
    text = path.read_text()
    assert text.count(original) == 1, "mutation site not found in " + name
    path.write_text(text.replace(original, replacement))

    if target == "fifo":
        image = build_fifo_bench(str(rtl_copy), str(tmp_path / "fifo"))
        outputs = [run_fifo(image, seed) for seed in (1, 2)]
        assert not all(passed(output, "tw_async_fifo_tb") for output in outputs)
    else:
        binary = build_link_bench(str(rtl_copy), str(tmp_path / "sim"))
        output = run_scenario(binary, str(tmp_path / "sim"), target)
        assert "FAIL tw_link_rx_tb" in output, output[-2000:]


# ---------------------------------------------------------------- training logic depth
DESKEW_FLAGS = {"departed", "age", "sync_miss", "lane_idle"}
MAXIMUM_LEVELS = 4


def synthesize_train(rtl_root, work):
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "tw_link_train.json")
    script = ("read_slang %s --top tw_link_train; "
              "synth_ecp5 -abc9 -nowidelut -cmp2softlogic -top tw_link_train; write_json %s"
              % (os.path.join(rtl_root, "link", "tw_link_train.sv"), netlist))
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            timeout=600)
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    return netlist


def register_cones(netlist):
    """For each register, the registers that reach its inputs and the LUT4 levels between.

    A register is named by its flip-flop cells (yosys calls them NAME_TRELLIS_FF_Q...). A
    carry cell counts one level where a signal enters it and none along the chain."""
    with open(netlist) as handle:
        design = json.load(handle)
    cells = design["modules"]["tw_link_train"]["cells"]
    drivers = {}
    for name, cell in cells.items():
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    drivers[bit] = (name, pin)

    def register_of(name):
        return re.sub(r"_TRELLIS_FF_Q.*$", "", name)

    arrivals = {}

    def arrival(bit):
        if bit not in arrivals:
            if bit not in drivers:
                arrivals[bit] = (0, frozenset(["port"]))
            else:
                name, _ = drivers[bit]
                cell = cells[name]
                if cell["type"] in ("TRELLIS_FF", "DP16KD"):
                    arrivals[bit] = (0, frozenset([register_of(name)]))
                else:
                    levels, sources = 0, set()
                    for pin, direction in cell["port_directions"].items():
                        if direction != "input":
                            continue
                        for source_bit in cell["connections"][pin]:
                            source_levels, source_names = arrival(source_bit)
                            if cell["type"] == "CCU2C" and pin == "CIN":
                                source_levels -= 1
                            levels = max(levels, source_levels)
                            sources |= source_names
                    arrivals[bit] = (levels + 1, frozenset(sources))
        return arrivals[bit]

    cones = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        levels, sources = cones.get(register_of(name), (0, set()))
        for pin in ("DI", "CE", "LSR"):
            for bit in cell["connections"].get(pin, []):
                pin_levels, pin_sources = arrival(bit)
                levels = max(levels, pin_levels)
                sources = sources | pin_sources
        cones[register_of(name)] = (levels, sources)
    return cones


def training_depth_faults(cones):
    faults = []
    for register in ("timer", "timer_done", "state"):
        if register not in cones:
            faults.append("no register %s in the netlist" % register)
            continue
        levels, sources = cones[register]
        if "state" not in sources:
            faults.append("%s does not see the state, so the names did not resolve" % register)
        reached = sorted(sources & DESKEW_FLAGS)
        if reached:
            faults.append("%s is reached by %s" % (register, ", ".join(reached)))
    for register, (levels, _) in sorted(cones.items()):
        if levels > MAXIMUM_LEVELS:
            faults.append("%s is %d LUT levels deep" % (register, levels))
    return faults


def test_deskew_flags_stay_off_the_sequence():
    netlist = synthesize_train(os.path.join(ROOT, "rtl"), os.path.join(BUILD, "depth"))
    assert training_depth_faults(register_cones(netlist)) == []


def test_depth_check_rejects_a_deskew_load(tmp_path):
    rtl_copy = tmp_path / "rtl"
    shutil.copytree(os.path.join(ROOT, "rtl", "link"), rtl_copy / "link")
    path = rtl_copy / "link" / "tw_link_train.sv"
    original = "      T_DESKEW: begin\n        timer_load   = 1'b1;"
    text = path.read_text()
    assert text.count(original) == 1, "mutation site not found"
    path.write_text(text.replace(original, "      T_DESKEW: begin\n        timer_load   = deskew_fault;"))
    faults = training_depth_faults(register_cones(synthesize_train(str(rtl_copy), str(tmp_path))))
    assert any("timer" in fault and "departed" in fault for fault in faults), faults


# ---------------------------------------------------------------- out-of-context timing
TARGETS = {"link_clock": 200.0, "dp_clock": 120.0}


def timing_failures(report, targets=TARGETS):
    """Clocks of the nextpnr report that miss their target or are absent."""
    fmax = report.get("fmax", {})
    failures = []
    for clock, target in targets.items():
        entry = next((value for key, value in fmax.items() if key.startswith(clock)), None)
        if entry is None:
            failures.append("%s missing" % clock)
        elif entry["achieved"] < target:
            failures.append("%s %.1f MHz below %.1f" % (clock, entry["achieved"], target))
    return failures


def test_timing_check_rejects_bad_reports():
    good = {"fmax": {"link_clock$glb": {"achieved": 210.0, "constraint": 200.0},
                     "dp_clock$glb": {"achieved": 150.0, "constraint": 120.0}}}
    assert timing_failures(good) == []
    slow = json.loads(json.dumps(good))
    slow["fmax"]["link_clock$glb"]["achieved"] = 180.0
    assert timing_failures(slow) == ["link_clock 180.0 MHz below 200.0"]
    assert timing_failures({"fmax": {"dp_clock": {"achieved": 150.0}}}) == ["link_clock missing"]


@pytest.mark.skipif(os.environ.get("TW_FULL") != "1",
                    reason="place and route of the link core runs outside CI (TW_FULL=1)")
def test_out_of_context_timing():
    work = os.path.join(BUILD, "ooc")
    # The static placer does not legalize the core's block RAMs.
    subprocess.run([os.path.join(ROOT, "tb", "link", "link_ooc.sh"), work], check=True,
                   timeout=3600, env=dict(os.environ, PLACER="heap"))
    with open(os.path.join(work, "report.json")) as handle:
        report = json.load(handle)
    assert timing_failures(report) == []
