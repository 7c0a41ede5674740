# ============================================================================
# test_model_azimuth.py : focuser, grid mapping and centroid estimate
# ============================================================================

import numpy as np

from model import azimuth, phasegen
from model.fixed import from_complex
from model.geometry import Subswath, Grid, TIME_ONE, PHASE_ONE, centre_index, default_weighting


def _subswath(echoes=64, window=(-200, 200)):
    rate, r0, dr = phasegen.host_constants(0.03, 170.0, 1000.0, 2000.0, 0.5)
    return Subswath(echoes=echoes, burst_offset=0, walk=0, reference_echo=0, centroid=0,
                    rate=rate, near_range=r0, bin_spacing=dr,
                    window_low=window[0] * TIME_ONE, window_high=window[1] * TIME_ONE)


def test_cordic_angle_accuracy():
    rng = np.random.default_rng(5)
    for _ in range(300):
        real, imag = (int(v) for v in rng.integers(-2 ** 50, 2 ** 50, 2))
        angle = azimuth.cordic_angle(real, imag)
        expected = (np.arctan2(imag, real) / (2 * np.pi)) % 1.0
        error = ((angle / 2 ** 32 - expected + 0.5) % 1.0) - 0.5
        assert abs(error) < 2 ** -20
    assert abs(azimuth.cordic_angle(-1000, 0) - (1 << 31)) < 2 ** 12
    assert abs(azimuth.cordic_angle(3, 3) - (1 << 29)) < 2 ** 12


def test_centroid_estimate_of_tone():
    echoes = 64
    columns = np.zeros((3072, echoes, 2), dtype=np.int64)
    n = np.arange(echoes)
    columns[:96] = from_complex(5000 * np.exp(2j * np.pi * 0.1 * n))[None]
    columns[96:192] = from_complex(5000 * np.exp(-2j * np.pi * 0.3 * n))[None]
    replaced = np.zeros(echoes, dtype=bool)
    in_use = np.full(32, 12345, dtype=np.int64)
    estimate = azimuth.estimate_centroids(columns, replaced, in_use)
    assert abs(estimate[0] / PHASE_ONE - 0.1) < 1e-5
    assert abs(estimate[1] / PHASE_ONE - 0.7) < 1e-5
    assert np.all(estimate[2:] == 12345)

    # Lag products that touch a replaced echo are skipped
    columns[:96, 20] = (30000, -30000)
    replaced[20] = True
    again = azimuth.estimate_centroids(columns, replaced, in_use)
    assert abs(again[0] / PHASE_ONE - 0.1) < 1e-5


def test_centre_impulse_gives_flat_spectrum():
    echoes = 64
    columns = np.zeros((3072, echoes, 2), dtype=np.int64)
    columns[:, centre_index(echoes)] = (1000, 0)
    weighting = np.full(256, 131071)
    indices = np.zeros((3072, echoes), dtype=np.int64)
    spectrum = azimuth.centred_spectrum(columns, weighting, indices)
    assert np.abs(spectrum - np.array([125, 0])).max() <= 1


def test_line_positions_from_centroid():
    chirp = np.zeros(3072, dtype=np.int64)
    centroids = np.full(32, PHASE_ONE // 4, dtype=np.int64)
    grid = Grid(origin=0, pitch=10 * TIME_ONE)
    bins, fractions = azimuth.line_positions(chirp, centroids, grid, 0, 3, 100, 6)
    assert np.all(bins == 48) and np.all(fractions == 0)


def test_point_target_focuses_on_its_line():
    sub = _subswath()
    grid = Grid(origin=0, pitch=10 * TIME_ONE)
    echoes = 64
    centre = 10_000
    column = 1234
    target = centre + 30
    chirp = azimuth.chirp_rates(sub)
    rate = int(chirp[column]) / PHASE_ONE
    m = np.arange(echoes) - centre_index(echoes)
    amplitude = 8000.0
    columns = np.zeros((3072, echoes, 2), dtype=np.int64)
    columns[column] = from_complex(amplitude * np.exp(2j * np.pi * rate * (m + centre - target) ** 2))
    centroids = np.zeros(32, dtype=np.int64)

    update = azimuth.focus_burst(columns, sub, grid, centre, 2, centroids, 0, chirp=chirp)
    line, place = np.unravel_index(np.argmax(update.powers), update.powers.shape)
    assert update.first_line + line == target // 10
    assert place == column - 2
    assert not update.valid[:, 3070:].any() and update.valid[:, :3070].all()

    weights = default_weighting(echoes)[:echoes] / 131072.0
    expected = (amplitude * weights.sum() / 8) ** 2
    assert abs(10 * np.log10(update.powers.max() / expected)) < 0.2
