# ============================================================================
# test_phasegen.py : phase generator model and RTL testbench
# ============================================================================

import os
import shutil
import subprocess
import sys

import numpy as np
import pytest

from model import phasegen
from model.fixed import rnd, signed

import sim_coverage

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SOURCES = ["tb/phasegen/tw_phasegen_tb.sv", "rtl/phasegen/tw_phasegen.sv",
           "rtl/phasegen/tw_phasegen_rate.sv", "rtl/phasegen/tw_phasegen_chain.sv"]
MASK = (1 << 48) - 1


# ---------------------------------------------------------------- model arithmetic
def test_phases_follow_the_quadratic():
    generator = np.random.default_rng(5)
    for _ in range(200):
        f = int(generator.integers(0, 1 << 48))
        c = int(generator.integers(-(1 << 47), 1 << 47))
        m0 = int(generator.integers(-255, 1))
        count = int(generator.integers(1, 300))
        m = np.arange(m0, m0 + count, dtype=object)
        direct = [(f * int(k) + c * int(k) * int(k)) & MASK for k in m]
        assert list(phasegen.phases(f, c, m0, count)) == direct


def test_column_start_steps():
    p0, f0 = phasegen.column_start(3, -5, -64)
    assert p0 == (3 * -64 - 5 * 4096) & MASK
    assert f0 == (6 - 5 * (4 * -64 + 4)) & MASK
    assert f0 % 2 == 0


def test_table_index_rounds_half_up():
    phase = np.array([0, (1 << 35) - 1, 1 << 35, MASK, (5 << 36) + (1 << 35)], dtype=np.int64)
    assert list(phasegen.table_index(phase)) == [0, 0, 1, 0, 6]


def test_reciprocal_bounds_every_mantissa():
    # The RTL keeps 32 bits of x y0 and 18 bits of the excess, and Y1 in 28 bits
    for start in range(1 << 24, 1 << 25, 1 << 22):
        mantissa = np.arange(start, start + (1 << 22), dtype=np.int64)
        seed = phasegen.seed_table()[(mantissa >> 14) & 1023]
        excess = mantissa * seed - (1 << 41)
        assert np.abs(excess).max() < 1 << 31
        assert np.abs(signed(mantissa * seed, 32) >> 14).max() < 1 << 17
        inverse = phasegen.reciprocal(mantissa)
        assert inverse.max() < 1 << 28
        relative = np.abs(inverse * mantissa.astype(np.float64) / 2.0 ** 52 - 1.0)
        assert relative.max() < 2.5e-7


def test_reciprocal_folded_rounding():
    generator = np.random.default_rng(9)
    seed = generator.integers(65536, 131072, 10000)
    excess = generator.integers(-(1 << 17), 1 << 17, 10000)
    folded = ((seed << 27) + (1 << 15) - 1 - seed * excess) >> 16
    assert np.array_equal(folded, (seed << 11) - rnd(seed * excess, 16))


def test_chirp_rate_accuracy():
    # Relative error 2.5e-7 of the reciprocal plus half a unit of the rounded rate
    bins = np.arange(3072)
    for k_metres in (0.001, 0.1, 10.0, 200.0):
        k = int(k_metres * 2 ** 24)
        for spacing in (0.5, 7.5, 30.0):
            dr = int(spacing * 2 ** 24)
            for near in np.linspace(1e3, 100e3 - 3071 * spacing, 40):
                r0 = int(near * 2 ** 14)
                exact = phasegen.chirp_rate_float(k, r0, dr, bins)
                error = np.abs(phasegen.chirp_rate(k, r0, dr, bins) - exact)
                assert np.all(error <= 2.5e-7 * np.abs(exact) + 0.5)


def test_chirp_rate_clamps():
    k = 1 << 24
    low = phasegen.chirp_rate(k, 0, 0, 0)
    assert low == phasegen.chirp_rate(k, 512 << 14, 0, 0)
    high = phasegen.chirp_rate(k, (1 << 32) - 1, (1 << 32) - 1, 3071)
    assert high == -rnd(k * phasegen.reciprocal((1 << 25) - 1), 21)


def test_seed_image_is_current():
    path = os.path.join(ROOT, "rtl", "phasegen", "reciprocal_seed.hex")
    with open(path) as stream:
        words = [int(line, 16) for line in stream if line.strip() and not line.startswith("//")]
    assert words == list(phasegen.seed_table())


# ---------------------------------------------------------------- RTL testbench
@pytest.fixture(scope="module")
def testbench(tmp_path_factory):
    folder = tmp_path_factory.mktemp("phasegen")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--top-module", "tw_phasegen_tb",
               "-Mdir", str(folder / "obj"), "-o", "tw_phasegen_tb"] + SOURCES
    subprocess.run(sim_coverage.verilator(command), cwd=ROOT, check=True, capture_output=True)
    return folder


def vectors(folder, *arguments):
    environment = dict(os.environ, PYTHONPATH=ROOT)
    subprocess.run([sys.executable, "tb/phasegen/make_vectors.py", str(folder)] + list(arguments),
                   cwd=ROOT, env=environment, check=True)
    return folder


def simulate(testbench, folder, *arguments):
    result = subprocess.run([str(testbench / "obj" / "tw_phasegen_tb"), "+vectors=%s" % folder] + list(arguments),
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    return result.stdout


@pytest.mark.parametrize("seed, arguments", [(1, ()), (2, ("+stall=70",)), (3, ("+reset_column=9",))])
def test_rtl_matches_model(testbench, seed, arguments):
    folder = vectors(testbench / ("stall_%d" % seed), "--columns", "40", "--seed", str(seed))
    output = simulate(testbench, folder, *arguments)
    assert "PASS" in output and "FAIL" not in output, output


def test_rtl_streams_without_gaps(testbench):
    folder = vectors(testbench / "stream", "--columns", "60", "--mode", "stream", "--seed", "4")
    output = simulate(testbench, folder, "+stream")
    assert "PASS" in output and " 0 gaps; chain 1: 1920 pairs checked, 0 gaps" in output, output


def test_testbench_fails_on_a_wrong_vector(testbench):
    folder = vectors(testbench / "broken", "--columns", "8", "--seed", "6")
    path = folder / "expected_1.hex"
    lines = path.read_text().splitlines()
    lines[20] = lines[20][:-1] + ("0" if lines[20][-1] != "0" else "1")
    path.write_text("\n".join(lines) + "\n")
    output = simulate(testbench, folder)
    assert "FAIL 1 errors" in output, output


def test_testbench_fails_without_vectors(testbench, tmp_path):
    output = simulate(testbench, tmp_path / "missing")
    assert "FAIL no vectors" in output and "PASS" not in output, output
