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
    result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=900)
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
    subprocess.run([os.path.join(ROOT, "tb", "link", "link_ooc.sh"), work], check=True,
                   timeout=3600)
    with open(os.path.join(work, "report.json")) as handle:
        report = json.load(handle)
    assert timing_failures(report) == []
