# ============================================================================
# test_model_range_compress.py : replica multiply, walk rotation and gate
# ============================================================================

import numpy as np

from model import chain
from model.fixed import from_complex, to_complex, rnd, wrap, cmul
from model.fft import range_fft, range_ifft
from model.range_compress import (walk_columns, walk_offset, walk_phase_index, compress_echo,
                                  signed_bins, replica_words)
from model.tables import rotation

SCENE = chain.Scene(wavelength=0.03, velocity=170.0, prf=1000.0, near_range=[2000.0] * 4,
                    bin_spacing=0.5, centroid=[0.0] * 4,
                    chirp_samples=64, chirp_band=0.8, beam_width=[0.1] * 4, targets=[])


def _echo(delay, amplitude=1500.0):
    return from_complex(amplitude * chain.chirp(SCENE, delay), 16)


def _peak(row):
    power = np.abs(to_complex(row)) ** 2
    top = int(np.argmax(power))
    left, centre, right = power[top - 1], power[top], power[top + 1]
    offset = 0.5 * (left - right) / (left - 2 * centre + right)
    return top + offset, centre


def test_walk_columns_rounding_and_wrap():
    quarter = 1 << 26
    assert walk_columns(quarter, 110, 100) == 3
    assert walk_columns(quarter, 90, 100) == -2
    assert walk_columns(quarter, 5, (1 << 32) - 5) == 3
    assert walk_offset(quarter, 101, 100, 0) == quarter
    assert walk_offset(quarter, 110, 100, 3) == 10 * quarter - (3 << 28)


def test_signed_bin_index():
    bins = signed_bins()
    assert bins[2047] == 2047 and bins[2048] == -2048 and bins[4095] == -1
    d = 1 << 28
    index = walk_phase_index(d)
    assert index[1] == 1 and index[4095] == 4095
    assert np.array_equal(index, wrap(bins, 12))


def test_point_target_compresses_at_its_delay():
    replica = chain.replica_spectrum(SCENE)
    row = compress_echo(_echo(1000.0), replica, 0)
    assert row.shape == (3072, 2)
    position, _ = _peak(row)
    assert abs(position - 1000.0) < 0.05


# A walk of a third of a bin must look like an echo a third of a bin earlier.
def test_fractional_walk_moves_target():
    replica = chain.replica_spectrum(SCENE)
    echo = _echo(1000.0)
    third = int(0.33 * (1 << 28))
    position, power = _peak(compress_echo(echo, replica, third))
    expected_position, expected_power = _peak(compress_echo(_echo(999.67), replica, 0))
    assert abs(position - expected_position) < 0.02
    assert abs(10 * np.log10(power / expected_power)) < 0.1
    _, base_power = _peak(compress_echo(echo, replica, 0))

    # Unsigned bin index, the fault that the signed index avoids
    unsigned = np.arange(4096) * np.int64(third)
    rotated = rotation(wrap(rnd(wrap(unsigned, 40), 28), 12))
    matched = cmul(range_fft(echo), replica, 15, 18)
    wrong = range_ifft(cmul(matched, rotated, 17, 18))[:3072]
    assert 10 * np.log10(base_power / _peak(wrong)[1]) > 0.8


def test_batch_matches_single_echoes():
    replica = chain.replica_spectrum(SCENE)
    echoes = np.stack([_echo(300.5), _echo(2900.25)])
    distances = np.array([1 << 26, -(1 << 27)])
    batch = compress_echo(echoes, replica, distances)
    for index in range(2):
        assert np.array_equal(batch[index], compress_echo(echoes[index], replica, int(distances[index])))


def test_stage_outputs_and_replica_words():
    replica = chain.replica_spectrum(SCENE)
    row, stages = compress_echo(_echo(500.0), replica, 0, stages=True)
    assert np.array_equal(stages["walked"], stages["matched"])
    words = replica_words(replica)
    assert words[0] >> 16 == replica[0, 0] & 0xFFFF and words[0] & 0xFFFF == replica[0, 1] & 0xFFFF
