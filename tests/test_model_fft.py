# ============================================================================
# test_model_fft.py : transforms against numpy and round trip
# ============================================================================

import numpy as np
import pytest

from model.fft import (fft_dif, ifft_dit, range_fft, range_ifft, azimuth_fft,
                       bit_reverse, natural_order, AZIMUTH_SPLIT, RANGE_GROUPS,
                       RANGE_SCALED)
from model.fixed import to_complex

SPLITS = [(RANGE_GROUPS, RANGE_SCALED)] + [AZIMUTH_SPLIT[bits] for bits in (6, 7, 8)]


def _reference(x, scaled):
    return np.fft.fft(to_complex(x), axis=-1) / 2 ** len(scaled)


def test_bit_reverse():
    assert list(bit_reverse(np.arange(8), 3)) == [0, 4, 2, 6, 1, 5, 3, 7]
    assert int(bit_reverse(1, 12)) == 2048
    index = np.arange(4096)
    assert np.array_equal(bit_reverse(bit_reverse(index, 12), 12), index)


# Round half up leaves a bias of a quarter LSB per scaled stage, which gathers
# in the bins next to DC, so the peak bound is looser than the RMS bound.
@pytest.mark.parametrize("groups,scaled", SPLITS)
def test_random_input_against_numpy(groups, scaled):
    points = 1 << sum(groups)
    rng = np.random.default_rng(points)
    x = rng.integers(-20000, 20000, (4, points, 2))
    error = np.abs(to_complex(natural_order(fft_dif(x, groups, scaled))) - _reference(x, scaled))
    assert np.sqrt(np.mean(error ** 2)) < 2.5
    assert error.max() < 32


@pytest.mark.parametrize("groups,scaled", SPLITS)
def test_tone_lands_in_its_bin(groups, scaled):
    points = 1 << sum(groups)
    bits = sum(groups)
    for tone in (0, 1, points // 3, points - 1):
        n = np.arange(points)
        amplitude = 100000 * 2 ** len(scaled) // points
        x = np.stack([np.floor(amplitude * np.cos(2 * np.pi * tone * n / points) + 0.5),
                      np.floor(amplitude * np.sin(2 * np.pi * tone * n / points) + 0.5)], -1).astype(np.int64)
        spectrum = fft_dif(x, groups, scaled)
        magnitude = np.abs(to_complex(spectrum))
        assert bit_reverse(np.argmax(magnitude), bits) == tone
        expected = amplitude * points / 2 ** len(scaled)
        assert abs(magnitude.max() - expected) < 1e-3 * expected
        assert np.sort(magnitude)[-2] < 40


@pytest.mark.parametrize("groups,scaled", SPLITS)
def test_inverse_against_numpy(groups, scaled):
    points = 1 << sum(groups)
    rng = np.random.default_rng(points + 1)
    X = rng.integers(-20000, 20000, (4, points, 2))
    reference = np.fft.ifft(to_complex(natural_order(X)), axis=-1) * points / 2 ** len(scaled)
    error = np.abs(to_complex(ifft_dit(X, groups, scaled)) - reference)
    assert np.sqrt(np.mean(error ** 2)) < 2.5
    assert error.max() < 32


def test_range_round_trip():
    rng = np.random.default_rng(7)
    echo = rng.integers(-30000, 30000, (3, 3584, 2))
    back = range_ifft(range_fft(echo))
    error = np.abs(to_complex(back[..., :3584, :]) - to_complex(echo))
    assert np.sqrt(np.mean(error ** 2)) < 4.0
    assert error.max() < 80
    assert np.abs(back[..., 3584:, :]).max() < 80


def test_saturation_on_full_scale():
    x = np.full((4096, 2), 131071, dtype=np.int64)
    spectrum = range_fft(x[:3584])
    assert spectrum.max() <= 131071 and spectrum.min() >= -131072
    full = fft_dif(np.full((64, 2), -131072, dtype=np.int64), (3, 3), ())
    assert full.max() <= 131071 and full.min() >= -131072


def test_azimuth_sizes():
    for bits in (6, 7, 8):
        x = np.zeros((1 << bits, 2), dtype=np.int64)
        x[0] = (1000, -500)
        spectrum = azimuth_fft(x, bits)
        scale = 2 ** len(AZIMUTH_SPLIT[bits][1])
        assert np.abs(spectrum - np.array([1000, -500]) // scale).max() <= 1


# ---------------------------------------------------------------- element-by-element form
def _sat(v):
    return max(-131072, min(131071, v))


def _rnd(v, s):
    return (v + (1 << (s - 1))) >> s


def _small(x, h, e, inverse):
    eighths = e << (3 - h)
    xr, xi = x
    if eighths in (1, 3):
        if inverse:
            xr, xi = _sat(_rnd((xr - xi) * 46341, 16)), _sat(_rnd((xr + xi) * 46341, 16))
        else:
            xr, xi = _sat(_rnd((xr + xi) * 46341, 16)), _sat(_rnd((xi - xr) * 46341, 16))
    if eighths in (2, 3):
        xr, xi = (_sat(-xi), xr) if inverse else (xi, _sat(-xr))
    return xr, xi


def _general(x, M, exponent, inverse):
    if exponent % M == 0:
        return x
    angle = 2 * np.pi * (exponent % M) / M
    wr = int(np.floor(65536 * np.cos(angle) + 0.5))
    wi = int(np.floor(-65536 * np.sin(angle) + 0.5))
    if inverse:
        wi = -wi
    return (_sat(_rnd(x[0] * wr - x[1] * wi, 16)), _sat(_rnd(x[0] * wi + x[1] * wr, 16)))


def _literal(x, groups, scaled, inverse):
    data = [tuple(int(v) for v in sample) for sample in x]
    points = len(data)
    sizes = []
    size = points
    for g in groups:
        sizes.append(size)
        size >>= g
    order = list(zip(groups, sizes))
    stage = 1
    for g, size in (reversed(order) if inverse else order):
        span = size >> g
        for start in range(0, points, size):
            for a in range(span):
                small = [data[start + a + b * span] for b in range(1 << g)]
                if inverse:
                    small = [_general(small[b], size, a * int(bit_reverse(b, g)), True) for b in range(1 << g)]
                heights = range(1, g + 1) if inverse else range(g, 0, -1)
                for step, h in enumerate(heights):
                    half = 1 << (h - 1)
                    for block in range(0, 1 << g, 1 << h):
                        for e in range(half):
                            p, q = small[block + e], small[block + e + half]
                            if inverse:
                                q = _small(q, h, e, True)
                            u = [p[0] + q[0], p[1] + q[1]]
                            v = [p[0] - q[0], p[1] - q[1]]
                            if stage + step in scaled:
                                u, v = [_rnd(c, 1) for c in u], [_rnd(c, 1) for c in v]
                            u, v = tuple(_sat(c) for c in u), tuple(_sat(c) for c in v)
                            if not inverse:
                                v = _small(v, h, e, False)
                            small[block + e], small[block + e + half] = u, v
                if not inverse:
                    small = [_general(small[b], size, a * int(bit_reverse(b, g)), False) for b in range(1 << g)]
                for b in range(1 << g):
                    data[start + a + b * span] = small[b]
        stage += g
    return np.array(data, dtype=np.int64)


@pytest.mark.parametrize("groups,scaled", SPLITS)
def test_matches_element_by_element_form(groups, scaled):
    rng = np.random.default_rng(len(groups))
    x = rng.integers(-131072, 131072, (1 << sum(groups), 2))
    assert np.array_equal(fft_dif(x, groups, scaled), _literal(x, groups, scaled, False))
    assert np.array_equal(ifft_dit(x, groups, scaled), _literal(x, groups, scaled, True))
