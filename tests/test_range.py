# ============================================================================
# test_range.py : range compressor RTL against the bit-exact model
# ============================================================================

import os
import re
import shutil
import subprocess

import numpy as np
import pytest

from model.fixed import rnd
from model.range_compress import compress_echo, walk_columns, walk_offset, replica_words, RANGE_BINS

import sim_coverage

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD     = os.path.join(ROOT, "build", "range")

# TW_RANGE_SOURCE points the test at another copy of the tree, so that a
# deliberately broken copy can be shown to fail.
SOURCE    = os.environ.get("TW_RANGE_SOURCE", ROOT)
SIMULATOR = os.path.join(BUILD, "sim" if SOURCE == ROOT else "sim_other", "Vtw_range_tb")
SAMPLES   = 3584


# ---------------------------------------------------------------- stimulus
def chirp(length, rate):
    n = np.arange(length) - length / 2
    return np.exp(1j * np.pi * rate * n * n / length)


def chirp_replica():
    spectrum = np.conj(np.fft.fft(chirp(640, 0.8), 4096))
    spectrum *= 0.9 * 32767 / np.abs(spectrum).max()
    return np.stack([np.round(spectrum.real), np.round(spectrum.imag)], axis=-1).astype(np.int64)


def flat_replica():
    replica = np.zeros((4096, 2), dtype=np.int64)
    replica[:, 0] = 32767
    return replica


def random_replica(generator):
    return generator.integers(-32768, 32768, size=(4096, 2))


def quantize(signal, limit=32767):
    values = np.stack([np.round(signal.real), np.round(signal.imag)], axis=-1)
    return np.clip(values, -32768, limit).astype(np.int64)


def echo_of(kind, generator):
    if kind == "full":
        return generator.integers(-32768, 32768, size=(SAMPLES, 2))
    if kind == "small":
        return generator.integers(-2000, 2001, size=(SAMPLES, 2))
    if kind == "signs":
        return np.where(generator.random((SAMPLES, 2)) < 0.5, -32768, 32767)
    if kind == "blocks":
        level = np.where((np.arange(SAMPLES) // 64) % 2 == 1, 32767, -32768)
        return np.stack([level, level], axis=-1)
    if kind == "tone":
        n = np.arange(SAMPLES)
        return quantize(9000 * np.exp(2j * np.pi * 0.1234 * n))
    if kind == "chirp":
        signal = np.zeros(SAMPLES, dtype=complex)
        for delay, amplitude in ((300, 6000), (1710, 2500), (2900, 9000)):
            signal[delay:delay + 640] += amplitude * chirp(640, 0.8)
        noise = generator.normal(0, 200, size=(SAMPLES, 2))
        return quantize(signal + noise[:, 0] + 1j * noise[:, 1])
    raise ValueError(kind)


def walk_case(kind, generator):
    """(w, n, n_ref, D_b) for one echo."""
    if kind == "none":
        return 0, 12345, 12000, 0
    if kind == "slow":
        w, n_ref = int(0.004 * 2 ** 28), 1000
        n_c = n_ref + 5000
        return w, n_c + int(generator.integers(-128, 128)), n_ref, walk_columns(w, n_c, n_ref)
    if kind == "negative":
        w, n_ref = -int(0.37 * 2 ** 28), 70000
        n_c = n_ref - 900
        return w, n_c + 100, n_ref, walk_columns(w, n_c, n_ref)
    if kind == "wrap":
        w, n_ref = int(0.02 * 2 ** 28), 2 ** 32 - 50
        n_c = 60
        return w, 75, n_ref, walk_columns(w, n_c, n_ref)
    if kind == "random":
        w = int(generator.integers(-2 ** 31, 2 ** 31))
        n = int(generator.integers(0, 2 ** 32))
        n_ref = int(generator.integers(0, 2 ** 32))
        return w, n, n_ref, int(generator.integers(-2 ** 15, 2 ** 15))
    raise ValueError(kind)


def write_lines(path, values, bits):
    digits = (bits + 3) // 4
    mask = (1 << bits) - 1
    with open(path, "w") as stream:
        stream.write("\n".join(format(int(v) & mask, "0%dx" % digits) for v in values) + "\n")


def pack(samples, bits):
    samples = np.asarray(samples, dtype=np.int64)
    mask = (1 << bits) - 1
    return ((samples[..., 0] & mask) << bits) | (samples[..., 1] & mask)


def write_case(folder, replica, schedule, seed, cuts=None):
    """Write stimulus and model output for a list of (echo kind, walk kind).

    cuts maps an echo to the sample from which it is sent as zeros with
    echo_abort, and such an echo is expected as a zero echo.
    """
    generator = np.random.default_rng(seed)
    os.makedirs(folder, exist_ok=True)
    cuts = cuts or {}
    echoes, expected, headers, walks, references, columns, tags = [], [], [], [], [], [], []
    for index, (echo_kind, walk_kind) in enumerate(schedule):
        echo = echo_of(echo_kind, generator)
        w, n, n_ref, d_b = walk_case(walk_kind, generator)
        d = walk_offset(w, n, n_ref, d_b)
        if index in cuts:
            expected.append(np.zeros((RANGE_BINS, 2), dtype=np.int64))
        else:
            expected.append(compress_echo(echo, replica, d))
        echoes.append(echo)
        echo_index = (37 * index + 5) % 512
        headers.append((0x4000 | 0x123) << 48 | echo_index << 32 | n)
        walks.append(w)
        references.append(n_ref)
        columns.append(d_b)
        tags.append((3 * index + 1) % 16)

    write_lines(os.path.join(folder, "replica.hex"), replica_words(replica), 32)
    write_lines(os.path.join(folder, "echoes.hex"), pack(np.concatenate(echoes), 16), 32)
    write_lines(os.path.join(folder, "expected.hex"), pack(np.concatenate(expected), 18), 36)
    write_lines(os.path.join(folder, "header.hex"), headers, 64)
    write_lines(os.path.join(folder, "walk.hex"), walks, 32)
    write_lines(os.path.join(folder, "reference.hex"), references, 32)
    write_lines(os.path.join(folder, "columns.hex"), columns, 16)
    write_lines(os.path.join(folder, "tag.hex"), tags, 4)
    write_lines(os.path.join(folder, "abort.hex"), [cuts.get(i, SAMPLES) for i in range(len(schedule))], 12)
    return len(schedule)


# ---------------------------------------------------------------- simulator
def build(folder, *extra):
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")
    os.makedirs(folder, exist_ok=True)
    listing = open(os.path.join(SOURCE, "rtl", "range", "files.f")).read().splitlines()
    sources = [line.strip() for line in listing if line.strip() and not line.startswith("//")]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-j", "4",
               "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "tw_range_tb", "-Mdir", folder,
               *extra, *sources, "tb/range/tw_range_tb.sv"]
    result = subprocess.run(sim_coverage.verilator(command), cwd=SOURCE, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-4000:]
    return os.path.join(folder, "Vtw_range_tb")


@pytest.fixture(scope="session")
def simulator():
    return build(os.path.dirname(SIMULATOR))


# The synthesis branch instantiates MULT18X18D with its operand and output
# registers, and CCU2C with selections folded into the carry chains. This
# build takes that branch against the models in tb/range.
@pytest.fixture(scope="session")
def primitive_simulator():
    return build(os.path.dirname(SIMULATOR) + "_primitives", "-DSYNTHESIS",
                 "tb/range/MULT18X18D.v", "tb/range/CCU2C.v")


def run(simulator, folder, echoes, seed, stall, gap, pause, reset_echo=-1):
    command = [simulator, "+vectors=" + folder, "+echoes=%d" % echoes, "+stall=%d" % stall,
               "+gap=%d" % gap, "+pause=%d" % pause, "+reset_echo=%d" % reset_echo,
               "+verilator+seed+%d" % seed, "+verilator+rand+reset+2"]
    result = subprocess.run(command, cwd=SOURCE, capture_output=True, text=True, timeout=1800)
    output = result.stdout + result.stderr
    passed = re.search(r"tw_range_tb: PASS echoes (\d+) bins (\d+) cycles (\d+)", output)
    assert result.returncode == 0 and passed, output[-3000:]
    return int(passed.group(3))


# ---------------------------------------------------------------- W8 adders
def w8_adders(w):
    """W8 product of tw_range_rotate, w + floor((high - 5 w + 8) / 16)."""
    five = ((w + (w >> 2)) << 2) | (w & 3)
    high = (five + (five >> 8)) >> 4
    margin = high - five
    return w + (margin >> 4) + ((margin >> 3) & 1)


def test_w8_adders_round_exactly():
    w = np.arange(-2 ** 18, 2 ** 18, dtype=np.int64)
    assert np.array_equal(w8_adders(w), rnd(w * 46341, 16))


# ---------------------------------------------------------------- tests
MIXED = [("tone", "none"), ("chirp", "slow"), ("full", "random"), ("small", "negative"),
         ("chirp", "wrap"), ("tone", "slow"), ("small", "random"), ("chirp", "negative")]


def test_mixed_echoes_with_stalls(simulator):
    folder = os.path.join(BUILD, "mixed")
    count = write_case(folder, chirp_replica(), MIXED, seed=11)
    run(simulator, folder, count, seed=3, stall=30, gap=20, pause=3000)


def test_heavy_stalls(simulator):
    folder = os.path.join(BUILD, "stalls")
    generator = np.random.default_rng(21)
    count = write_case(folder, random_replica(generator),
                       [("full", "random"), ("chirp", "slow"), ("small", "wrap")], seed=22)
    run(simulator, folder, count, seed=7, stall=70, gap=50, pause=9000)


def test_back_to_back_rate(simulator):
    folder = os.path.join(BUILD, "dense")
    count = write_case(folder, chirp_replica(),
                       [("chirp", "slow"), ("small", "random"), ("tone", "negative"), ("full", "none")],
                       seed=31)
    cycles = run(simulator, folder, count, seed=5, stall=0, gap=0, pause=0)
    # four frames of 4,096 clocks plus the fill of both transforms
    assert cycles < 4 * 4096 + 4096 + 9000, cycles


def test_saturation_corners(simulator):
    # full-scale blocks and signs drive -(-2^17) into the quarter turns
    folder = os.path.join(BUILD, "corners")
    count = write_case(folder, flat_replica(),
                       [("blocks", "none"), ("signs", "none"), ("blocks", "random"), ("full", "slow")],
                       seed=41)
    run(simulator, folder, count, seed=9, stall=10, gap=5, pause=500)


def test_reset_mid_echo(simulator):
    # frames 0 and 1 are in flight when the chain reset hits echo 2
    folder = os.path.join(BUILD, "reset")
    count = write_case(folder, chirp_replica(),
                       [("chirp", "slow"), ("small", "random"), ("tone", "negative"), ("full", "wrap"),
                        ("chirp", "random")], seed=51)
    run(simulator, folder, count, seed=13, stall=20, gap=10, pause=0, reset_echo=2)


def test_multiplier_primitives(primitive_simulator):
    folder = os.path.join(BUILD, "primitives")
    count = write_case(folder, chirp_replica(),
                       [("chirp", "slow"), ("full", "random"), ("blocks", "negative")], seed=61)
    run(primitive_simulator, folder, count, seed=17, stall=25, gap=10, pause=200)


# Echoes cut by a link reset before their first, second, middle and last
# sample leave as zero echoes, and the echoes around them stay exact.
def test_cut_echoes_leave_as_zero_echoes(simulator):
    folder = os.path.join(BUILD, "cut")
    cuts = {1: 0, 2: 1, 4: 1792, 5: 3583}
    count = write_case(folder, chirp_replica(),
                       [("chirp", "slow"), ("full", "random"), ("tone", "negative"), ("chirp", "wrap"),
                        ("small", "slow"), ("full", "none"), ("chirp", "random")], seed=71, cuts=cuts)
    run(simulator, folder, count, seed=19, stall=20, gap=10, pause=200)


# ---------------------------------------------------------------- zero completion of cut echoes
def build_completion(folder, source):
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--top-module", "tw_echo_complete_tb",
               "-Mdir", folder, "-o", "tb", "rtl/common/tw_pkg.sv", source, "tb/range/tw_echo_complete_tb.sv"]
    result = subprocess.run(sim_coverage.verilator(command), cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-4000:]
    return os.path.join(folder, "tb")


def run_completion(binary, stall):
    result = subprocess.run([binary, "+stall=%d" % stall], cwd=ROOT, capture_output=True, text=True,
                            timeout=600)
    return result.stdout + result.stderr


# Cuts after a taken sample and while a sample is offered, the first one
# included, with the sink stalling at random
@pytest.mark.parametrize("stall", [0, 40, 70])
def test_cut_echoes_are_completed_whole(stall):
    binary = build_completion(os.path.join(BUILD, "completion"), "rtl/top/tw_echo_complete.sv")
    output = run_completion(binary, stall)
    assert "tw_echo_complete_tb: PASS echoes 13" in output, output[-3000:]


# Without the completion of a withdrawn sample the stream drops an offered
# sample, and a withdrawn first sample leaves its echo unfinished
def test_completion_check_fails_without_withdrawal(tmp_path):
    source = open(os.path.join(ROOT, "rtl", "top", "tw_echo_complete.sv")).read()
    guarded = "assign withdrawn = offered && !in_valid && !filling;"
    assert guarded in source
    broken = tmp_path / "tw_echo_complete.sv"
    broken.write_text(source.replace(guarded, "assign withdrawn = 1'b0;"))
    binary = build_completion(str(tmp_path / "obj"), str(broken))
    output = run_completion(binary, 0)
    assert "withdrawn" in output and "PASS" not in output, output[-3000:]


# Without the range gate's zeroing a cut echo leaves with the bins of its
# real samples, which the testbench must catch
def test_cut_check_fails_without_the_zeroing(tmp_path):
    source = open(os.path.join(ROOT, "rtl", "range", "tw_range_compressor.sv")).read()
    zeroing = "range_data & {36{!abort_frame[gate_pointer[1:0]]}}"
    assert zeroing in source
    (tmp_path / "tw_range_compressor.sv").write_text(source.replace(zeroing, "range_data"))
    listing = open(os.path.join(ROOT, "rtl", "range", "files.f")).read().splitlines()
    sources = [line.strip() for line in listing if line.strip() and not line.startswith("//")]
    sources = [str(tmp_path / "tw_range_compressor.sv") if name.endswith("tw_range_compressor.sv") else name
               for name in sources]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-j", "4",
               "--top-module", "tw_range_tb", "-Mdir", str(tmp_path / "obj"), *sources, "tb/range/tw_range_tb.sv"]
    result = subprocess.run(sim_coverage.verilator(command), cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr[-4000:]
    folder = os.path.join(BUILD, "cut_broken")
    count = write_case(folder, chirp_replica(), [("chirp", "slow"), ("full", "random")], seed=81, cuts={1: 1792})
    result = subprocess.run([str(tmp_path / "obj" / "Vtw_range_tb"), "+vectors=" + folder, "+echoes=%d" % count],
                            cwd=ROOT, capture_output=True, text=True, timeout=1800)
    output = result.stdout + result.stderr
    assert "mismatch echo 1 bin" in output and "PASS" not in output, output[-3000:]
