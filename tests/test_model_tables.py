# ============================================================================
# test_model_tables.py : sine, twiddle and kernel tables
# ============================================================================

import os

import numpy as np

from model.geometry import default_weighting
from model.tables import (quarter_wave_table, sincos, twiddle, interpolation_kernel,
                          rom_images, peak_error)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def test_quarter_wave_values():
    table = quarter_wave_table()
    assert table.shape == (1024,)
    assert table[0] == 101 and table[1023] == 131071
    assert np.all(np.diff(table) >= 0)


def test_sincos_matches_float():
    p = np.arange(4096)
    cos, sin = sincos(p)
    angle = 2 * np.pi * (p + 0.5) / 4096
    assert np.abs(sin - 131071 * np.sin(angle)).max() <= 0.5
    assert np.abs(cos - 131071 * np.cos(angle)).max() <= 0.5
    assert np.array_equal(cos, sincos(p + 1024)[1])
    assert np.array_equal(sincos(p + 2048)[1], -sin)


def test_twiddle_points():
    assert list(twiddle(4096, 0)) == [65536, 0]
    assert list(twiddle(4, 1)) == [0, -65536]
    assert list(twiddle(8, 1)) == [46341, -46341]
    assert np.array_equal(twiddle(128, np.arange(128)), twiddle(256, 2 * np.arange(128)))
    assert np.array_equal(twiddle(512, np.arange(512)), twiddle(4096, 8 * np.arange(512)))


def test_kernel_format():
    kernel = interpolation_kernel()
    assert kernel.shape == (64, 8)
    assert kernel.max() <= 131071 and kernel.min() >= -131072
    sums = kernel.sum(axis=1)
    assert sums[0] == 131071 and np.all(sums[1:] == 131072)
    assert kernel[0, 3] == 131071 and np.count_nonzero(kernel[0]) == 1


def test_kernel_reproduces_peak_within_tenth_db():
    kernel = interpolation_kernel()
    for echoes in (64, 65, 100, 127, 128, 129, 200, 255, 256):
        weights = default_weighting(echoes)[:echoes] / 131071.0
        assert peak_error(kernel, weights) < 0.1, echoes


def test_rom_images_are_current():
    for name, _, lines in rom_images():
        with open(os.path.join(ROOT, "rtl", "tables", name)) as stream:
            content = [line.strip() for line in stream if not line.startswith("//")]
        assert content == lines, name
