# ============================================================================
# test_top.py : top-level testbench builds and scenarios
# ============================================================================

import concurrent.futures
import itertools
import json
import os
import pathlib
import queue
import re
import subprocess
import sys
import threading

import numpy as np
import pytest

from model import chain, geometry as geo
from model.link import crc32_mpeg2, FRAME_WORDS

import sim_coverage

ROOT  = pathlib.Path(__file__).resolve().parent.parent
BUILD = pathlib.Path(os.environ.get("TW_TOP_BUILD", ROOT / "build" / "top"))
CASES = ROOT / "tests" / "cases" / "chain"

FRAME_STRIDE = 0x2000

# The default tier cuts each design run at the first echo of a chosen burst.
# Only the lines whose last burst ends before that echo are expected
# (model.geometry.last_cycle_of_line), and the echo after a burst's last one
# also closes a burst whose last echo failed. TW_TOP_FULL=1 runs the cases
# whole and adds the resets and the stand-in runs that pass.
FULL = os.environ.get("TW_TOP_FULL") == "1"
full_only = pytest.mark.skipif(not FULL, reason="full tier, run with TW_TOP_FULL=1")

# Three simulations run at once by default, which keeps the CI tier inside
# its budget beside the other tests. The full tier may take more.
JOBS = max(1, int(os.environ.get("TW_TOP_JOBS", "3")))


# ---------------------------------------------------------------- sources
def primitive_sources():
    return ["-f", str(ROOT / "tb" / "primitives" / "files.f")]


def rtl_sources():
    return ["-f", str(ROOT / "rtl" / "files.f")]


BENCH = ["tb/sram/tw_nobl_sram_model.sv", "tb/flash/tw_spi_nor_model.sv", "tb/top/tw_top_board.sv",
         "tb/top/tw_top_link_tx.sv", "tb/top/tw_top_host.sv", "tb/top/tw_top_tb.sv"]


def build(name, extra=(), parameters=()):
    directory = BUILD / name
    directory.mkdir(parents=True, exist_ok=True)
    # The simulation runs about a fifth faster with -O2 than with the default -Os,
    # and the scheduler of the run-time library another 5 %. --assert turns on
    # the ordering assertions of the RTL. Functions are split at 2,000
    # statements, because the dp clock's sequential block alone took gcc three
    # minutes at -O2 and held back the whole build.
    command = (["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-j", "8", "-O3", "--assert",
                "--output-split-cfuncs", "2000", "-MAKEFLAGS", "OPT_FAST=-O2 OPT_GLOBAL=-O2",
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SYMRSVDWORD",
                "--top-module", "tw_top_tb", "-Mdir", str(directory), "-o", "tw_top_tb"]
               + list(parameters) + primitive_sources() + [str(ROOT / path) for path in BENCH]
               + list(extra))
    result = subprocess.run(sim_coverage.verilator(command), cwd=ROOT, capture_output=True, text=True,
                            timeout=sim_coverage.timeout(1800))
    (directory / "build.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 0, result.stderr[-4000:]
    return directory / "tw_top_tb"


# ---------------------------------------------------------------- case preparation
def read_case(name):
    values = {}
    for line in (CASES / name / "case.txt").read_text().splitlines():
        key, _, value = line.partition("=")
        values[key.strip()] = value.strip()
    return values


def read_frames(path, count):
    words = np.zeros(count * FRAME_STRIDE, dtype=np.int64)
    address = 0
    for line in path.read_text().split():
        if line.startswith("@"):
            address = int(line[1:], 16)
        else:
            words[address] = int(line, 16)
            address += 1
    return words.reshape(count, FRAME_STRIDE)[:, :FRAME_WORDS]


def frame_facts(frames):
    """Echo number and CRC result of every frame."""
    facts = []
    for frame in frames:
        body = frame[2:FRAME_WORDS - 2]
        good = crc32_mpeg2(body) == (int(frame[-2]) << 16 | int(frame[-1]))
        facts.append((int(frame[4]) << 16 | int(frame[5]), good))
    return facts


def prepare(name, work, cut=None, lines_from=None):
    """Plusargs for a case, cut at the first echo of burst cut = (subswath, cycle) when set.

    lines_from maps a polarization suffix to the case whose lines it expects.
    """
    lines_from = lines_from or {}
    case = read_case(name)
    spec = chain.CASES[name]()
    geometry, grid = spec["geometry"], spec["grid"]
    limit = geo.burst_first_echo(geometry, *cut) if cut is not None else None
    arguments = ["+case=%s" % (CASES / name)]
    for suffix, polarization in (("a", 0), ("b", 1)):
        count = int(case["frames_" + suffix])
        facts = frame_facts(read_frames(CASES / name / ("link_%s.hex" % suffix), count))
        if limit is not None:
            count = sum(1 for number, _ in facts if number <= limit)
        loss = case["link_loss_" + suffix]
        if loss != "none" and int(loss.split()[0]) < count:
            arguments.append("+loss_%s=%s" % (suffix, loss.split()[0]))
        crc_fails = sum(1 for _, good in facts[:count] if not good)
        arguments += ["+frames_%s=%d" % (suffix, count), "+crc_fails_%s=%d" % (suffix, crc_fails)]

        # expected lines, those whose last burst ends inside the cut
        rows = (CASES / lines_from.get(suffix, name) / ("lines_%s.txt" % suffix)).read_text().splitlines()
        if limit is not None:
            kept = []
            for row in rows:
                header = int(row.split()[0], 16)
                subswath, line = (header >> 94) & 3, header >> 96
                cycle = geo.last_cycle_of_line(geometry, grid, subswath, line)
                last = geo.burst_first_echo(geometry, subswath, cycle) \
                    + geometry.subswaths[subswath].echoes - 1
                if last < limit:
                    kept.append(row)
            rows = kept
        path = work / ("lines_%s.txt" % suffix)
        path.write_text("".join(row + "\n" for row in rows))
        arguments.append("+lines_%s=%s" % (suffix, path))
    return arguments


def run(binary, work, name, arguments, timeout=3600):
    work.mkdir(parents=True, exist_ok=True)
    result = subprocess.run([str(binary)] + arguments, cwd=ROOT, capture_output=True, text=True,
                            timeout=timeout)
    text = result.stdout + result.stderr
    (work / (name + ".log")).write_text(text)
    return result.returncode, text


def passed(code, text):
    return code == 0 and re.search(r"^PASS tw_top_tb \d+ checks", text, re.M) is not None


def failures(text):
    lines = [line for line in text.splitlines() if re.search(r"\bFAIL\b|%Error", line)]
    return "\n".join(lines[:20]) or text[-3000:]


# ============================================================================
# Scenarios
# ============================================================================

def stand_in_arguments(expected_a, expected_b, played_a=None):
    played_a = played_a or CASES / "short" / "lines_a.txt"
    return ["+case=%s" % (CASES / "short"), "+frames_a=4", "+frames_b=4",
            "+crc_fails_a=0", "+crc_fails_b=0",
            "+play_a=%s" % played_a, "+play_b=%s" % (CASES / "short" / "lines_b.txt"),
            "+lines_a=%s" % expected_a, "+lines_b=%s" % expected_b, "+timeout_ms=40",
            "+stall_every_us=2000"]


def broken_files(work):
    """A wrong code in line 40 of chain B, chain A without its line 5, and other looks in its line 3."""
    work.mkdir(parents=True, exist_ok=True)
    rows = (CASES / "short" / "lines_b.txt").read_text().splitlines()
    header, pixels = rows[40].split()
    column = 1500
    code = int(pixels[2 * column:2 * column + 2], 16) ^ 0x10
    rows[40] = "%s %s%02x%s" % (header, pixels[:2 * column], code, pixels[2 * column + 2:])
    broken = work / "broken_b.txt"
    broken.write_text("\n".join(rows) + "\n")
    rows = (CASES / "short" / "lines_a.txt").read_text().splitlines()
    shorter = work / "played_a.txt"
    shorter.write_text("\n".join(rows[:5] + rows[6:]) + "\n")
    header, pixels = rows[3].split()
    value = int(header, 16) ^ (1 << 80)
    rows[3] = "%032x %s" % (value, pixels)
    relabelled = work / "relabelled_a.txt"
    relabelled.write_text("\n".join(rows) + "\n")
    return broken, shorter, relabelled


def stand_in_scenarios(work):
    lines_a, lines_b = CASES / "short" / "lines_a.txt", CASES / "short" / "lines_b.txt"
    broken, shorter, relabelled = broken_files(work)
    scenarios = {
        "wrong_pixel": stand_in_arguments(lines_a, broken),
        "missing_line": stand_in_arguments(lines_a, lines_b, played_a=shorter),
        "wrong_header": stand_in_arguments(relabelled, lines_b),
    }
    if FULL:
        scenarios["match"] = stand_in_arguments(lines_a, lines_b)
        scenarios["link_loss"] = stand_in_arguments(lines_a, lines_b) + ["+loss_a=2"]
        for domain in STAND_IN_RESETS:
            scenarios["reset_" + domain] = stand_in_arguments(lines_a, lines_b) + [
                "+reset=%s" % domain, "+reset_frame=1"]
    return scenarios


STAND_IN_RESETS = ["link_a", "eth_rx", "eth_tx", "control"]

# Each domain is reset alone in the middle of the first burst of subswath 0.
# The reset runs end at the first echo of subswath 2, after subswath 1 has
# shown that the chain came back. The control reset stops both chains until
# the host writes the configuration again, so it runs a whole cycle.
RESETS = ["link_a", "link_b", "chain_a", "chain_b", "sram_a", "sram_b", "eth_rx", "eth_tx",
          "control"]

# A link A reset cuts the last echo of subswath 1, cycle 0, while its first
# sample is offered, inside its target return (samples 2,100 to 2,163) and
# before its last sample. That burst still closes, so the zero echo shows in
# its lines, and chain A must match the cut case of the model.
CUT_FRAME = int(read_case("cut")["cut_frame_a"])
CUT_SAMPLES = {"first": 0, "middle": 2132, "last": 3583}
# An SRAM reset forced while the mosaic has reads of its table in flight.
# It falls in the focusing of the first burst of subswath 0, and the case
# runs whole, so that later bursts of that subswath show the rejoin. The
# first burst of each subswath after the rejoin is focused with the host's
# centroid, not with the estimate of the dropped burst that the model used,
# which moved codes by up to 23 in the runs of runs/sram_reset.md, so a line
# with the model's header may differ by 32 codes.
SRAM_READS = ["sram_a", "sram_b"]

# The cut at the first echo of cycle 1 keeps one burst of every subswath,
# the fewest that give expected lines in all four. The short case also
# erases, programs and reads back one flash page while the chains run,
# which fits inside its traffic. The flash update run cuts an update at
# three points by control_reset before the chains start, and by a host
# that stops sending while they run, then completes one.
if FULL:
    SCENARIOS = {"short": ("short", None, ["+flash=smoke"]), "faults": ("faults", None, []),
                 "flash": ("short", (0, 1), ["+flash=update"])}
    SCENARIOS.update({"reset_" + domain: ("short", (0, 1) if domain == "control" else (2, 0),
                                          ["+reset=%s" % domain, "+reset_frame=40"])
                      for domain in RESETS})
    SCENARIOS.update({"cut_" + place: ("short", (0, 1),
                                       ["+cut_frame=%d" % CUT_FRAME, "+cut_sample=%d" % sample], {"a": "cut"})
                      for place, sample in CUT_SAMPLES.items()})
    SCENARIOS.update({"reads_" + domain: ("short", None, ["+reset=%s_reads" % domain,
                                                          "+reset_frame=40", "+nearest_codes=32"])
                      for domain in SRAM_READS})
else:
    SCENARIOS = {"short": ("short", (0, 1), ["+flash=smoke"]), "faults": ("faults", (0, 1), [])}


# Link A is lost in cycle 1 of a 14 kHz run of 64-echo bursts on the densest
# grid, for good and for 40 echoes (2.6 ms), while link B runs on. The frames
# and the model's lines come from tb/fullrate/make_stimulus.py, which also
# keeps the lines that the missing bursts close.
LINK_DOWN = {"link_a_lost": "lost_short", "link_a_outage": "outage_short"} if FULL else {}


def link_down_arguments(label):
    sys.path.insert(0, str(ROOT / "tb" / "fullrate"))
    import make_stimulus
    work = BUILD / "runs" / label
    make_stimulus.main([LINK_DOWN[label], str(work)])
    arguments = (work / "plusargs.txt").read_text().split()
    return work, [argument for argument in arguments if not argument.startswith("+settle_ms")] \
        + ["+settle_ms=20"]


def case_arguments(label):
    name, cut, extra, *lines_from = SCENARIOS[label]
    work = BUILD / "runs" / label
    work.mkdir(parents=True, exist_ok=True)
    arguments = prepare(name, work, cut, *lines_from)
    return work, arguments + ["+timeout_ms=%d" % (150 if cut is None else 60)] + list(extra)


# ---------------------------------------------------------------- builds and runs
class Simulations:
    """JOBS simulations at a time, design runs taken ahead of stand-in runs."""

    def __init__(self, jobs):
        self.queue = queue.PriorityQueue()
        self.order = itertools.count()
        self.workers = [threading.Thread(target=self.work, daemon=True) for _ in range(jobs)]
        for worker in self.workers:
            worker.start()

    def work(self):
        while True:
            _, _, future, arguments = self.queue.get()
            if future is None:
                return
            if future.set_running_or_notify_cancel():
                try:
                    future.set_result(run(*arguments))
                except BaseException as error:
                    future.set_exception(error)

    def submit(self, priority, *arguments):
        future = concurrent.futures.Future()
        self.queue.put((priority, next(self.order), future, arguments))
        return future

    # Runs that no test asked for are dropped, and those under way finish.
    def stop(self):
        while not self.queue.empty():
            self.queue.get_nowait()[2].cancel()
        for _ in self.workers:
            self.queue.put((9, next(self.order), None, None))
        for worker in self.workers:
            worker.join()


# The stand-in builds in under a minute, so its runs go ahead while the
# design builds, and the design runs start as soon as their binary exists.
@pytest.fixture(scope="module")
def campaign():
    stand_in = ["-DTW_STAND_IN", str(ROOT / "tb" / "top" / "tw_top_stand_in.sv")] + rtl_sources()
    simulations = Simulations(JOBS)
    futures = {}
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as builds:
            top = builds.submit(build, "top", rtl_sources())
            bench = builds.submit(build, "stand_in", stand_in)
            work = BUILD / "stand_in"
            checks = stand_in_scenarios(work)
            binaries = {"stand_in": bench.result()}
            for label, arguments in checks.items():
                futures["stand_in_" + label] = simulations.submit(1, binaries["stand_in"], work,
                                                                  "stand_in_" + label, arguments)

            design = {label: case_arguments(label) for label in SCENARIOS}
            binaries["top"] = top.result()
            for label, (work, arguments) in design.items():
                futures[label] = simulations.submit(0, binaries["top"], work, label, arguments)
        yield binaries, futures
    finally:
        simulations.stop()


@pytest.fixture(scope="module")
def binaries(campaign):
    return campaign[0]


@pytest.fixture(scope="module")
def runs(campaign):
    return {label: future.result() for label, future in campaign[1].items()}


# The ordering assertions of the focuser must be compiled into the design build.
ASSERTIONS = ["a context entered a full tail", "the head context has no column slot",
              "difference entered during an emission", "emission during a second half"]


def assertions_missing(directory):
    text = "".join(path.read_text(errors="ignore") for path in directory.glob("*.cpp"))
    return [message for message in ASSERTIONS if message not in text]


def test_design_build_has_assertions(binaries):
    assert assertions_missing(binaries["top"].parent) == []


# ============================================================================
# Testbench on the stand-in
# ============================================================================

def test_stand_in_catches_wrong_pixel(runs):
    code, text = runs["stand_in_wrong_pixel"]
    assert not passed(code, text)
    assert re.search(r"FAIL  polarization 1 subswath \d line \d+ column 1500: code", text), text[-3000:]


def test_stand_in_catches_missing_line(runs):
    code, text = runs["stand_in_missing_line"]
    assert not passed(code, text)
    assert re.search(r"FAIL  polarization 0 subswath 0: line \d+ received, line \d+ expected", text), \
        text[-3000:]


def test_stand_in_catches_wrong_header(runs):
    code, text = runs["stand_in_wrong_header"]
    assert not passed(code, text)
    assert re.search(r"FAIL  polarization 0 subswath 0 line \d+: looks \d+ missing", text), text[-3000:]


@full_only
def test_stand_in_lines_match(runs):
    code, text = runs["stand_in_match"]
    assert passed(code, text), failures(text)
    assert "lines received 128, matched 128" in text


# A stopped forwarded clock must be followed by retraining on the next frame.
@full_only
def test_stand_in_link_loss(runs):
    code, text = runs["stand_in_link_loss"]
    assert passed(code, text), failures(text)
    assert "NOTE  link A stopped before frame 2" in text
    assert "register ERROR 00000010" in text


# The link, Ethernet and control domains are reset alone around the real
# link receivers and Ethernet block, in mid-traffic. A link reset must end
# with the link trained again.
@full_only
@pytest.mark.parametrize("domain", STAND_IN_RESETS)
def test_stand_in_reset_alone(runs, domain):
    code, text = runs["stand_in_reset_" + domain]
    assert passed(code, text), failures(text)
    assert re.search(r"NOTE  (%s forced|SOFT_RESET bit 0) in mid-traffic" % domain, text)


# ============================================================================
# Whole design
# ============================================================================

def test_short_case(runs):
    code, text = runs["short"]
    assert passed(code, text), failures(text)
    assert "NOTE  flash smoke" in text, text[-3000:]


def test_faults_case(runs):
    code, text = runs["faults"]
    assert passed(code, text), failures(text)


# Every cut leaves a primary slot that the boot rule rejects, every write
# outside the primary slot is refused, and the image lines of both
# polarizations match the model while the update runs.
@full_only
def test_flash_update(runs):
    code, text = runs["flash"]
    assert passed(code, text), failures(text)
    for stop in ("erase", "program", "header"):
        assert "update cut by control_reset at %s: primary slot rejected" % stop in text
        assert "update left by the host at %s: primary slot rejected" % stop in text
    assert "flash: 6 golden and out-of-slot commands refused" in text
    assert "flash update complete" in text
    assert len(re.findall(r"lines received (\d+), matched \1,", text)) == 2, text[-3000:]


# The cut polarization matches the model and the other one in full. The
# bench checks the place of the cut and the zero bins of the cut echo.
@full_only
@pytest.mark.parametrize("place", sorted(CUT_SAMPLES))
def test_link_reset_cuts_an_echo(runs, place):
    code, text = runs["cut_" + place]
    assert passed(code, text), failures(text)
    assert "cut after %d real samples, 3584 samples in all" % CUT_SAMPLES[place] in text, text[-3000:]
    assert "3,072 bins at echo index 63, 0 not zero" in text, text[-3000:]


@full_only
@pytest.mark.parametrize("domain", RESETS)
def test_reset_alone(runs, domain):
    code, text = runs["reset_" + domain]
    assert passed(code, text), failures(text)
    if domain == "control":
        assert re.search(r"NOTE  STATUS read in the first dp cycle after control_reset: [0-9a-f]{8}, "
                         r"done after \d+ cycles", text), text[-3000:]


# The reset must lose mosaic reads, the other polarization stays exact, and
# the reset chain sends lines flagged missing and then lines of bursts
# focused after it rejoined.
@full_only
@pytest.mark.parametrize("domain", SRAM_READS)
def test_sram_reset_with_mosaic_reads(runs, domain):
    code, text = runs["reads_" + domain]
    assert passed(code, text), failures(text)
    lost = re.search(r"NOTE  %s reset lost (\d+) mosaic reads" % domain, text)
    assert lost and int(lost.group(1)) > 0, text[-3000:]


@pytest.fixture(scope="module")
def link_down_runs(binaries):
    jobs = {label: link_down_arguments(label) for label in LINK_DOWN}
    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        futures = {label: pool.submit(run, binaries["top"], work, label, arguments)
                   for label, (work, arguments) in jobs.items()}
        return {label: future.result() for label, future in futures.items()}


# With link A down, chain B must match the model in full and chain A must
# declare the bursts that it misses. STATUS must show link A untrained 200 us
# after its clock stops, and after the outage chain A rejoins at the next
# burst start and its lines match the model again.
@full_only
@pytest.mark.parametrize("label", sorted(LINK_DOWN))
def test_link_a_down(link_down_runs, label):
    code, text = link_down_runs[label]
    assert passed(code, text), failures(text)
    facts = json.loads((BUILD / "runs" / label / "run.json").read_text())
    for polarization in (0, 1):
        expected = sum(facts["expected"][polarization])
        assert re.search(r"polarization %d: lines received \d+, matched %d," % (polarization, expected),
                         text), text[-3000:]
    assert re.search(r"NOTE  STATUS [0-9a-f]{7}[02468ace] 200 us after link A stopped", text), text[-3000:]
    missing = re.search(r"counter MISSING +A (\d+) B (\d+)", text)
    assert missing and int(missing.group(2)) == 0, text[-3000:]
    assert int(missing.group(1)) >= 2, text[-3000:]
    if facts["loss"][1] is not None:
        assert "NOTE  link A started again" in text
