# ============================================================================
# reference.py : double-precision SPECAN reference at exact grid positions
# ============================================================================
"""Floating-point focus of point-target scenes, one output pixel at a time.

This file shares no code with the fixed-point chain. Range samples are taken
at fractional positions from the band-limited inverse transform, and each
burst is summed at the exact frequency of a line, never on transform bins.
"""

import math

import numpy as np

from model.scenes import GRID_ONE, RANGE_BINS, RANGE_POINTS, raised_cosine, replica

# Chain gains
RANGE_SCALE      = 2.0 ** -12
REPLICA_SCALE    = 2.0 ** -15
AZIMUTH_SCALED   = {6: 3, 7: 4, 8: 4}


# ---------------------------------------------------------------- range
def echo_spectra(samples, replica_spectrum):
    """Forward spectra of the echoes times the replica, in double precision."""
    echoes = samples[..., 0].astype(np.float64) + 1j * samples[..., 1].astype(np.float64)
    spectra = np.fft.fft(echoes, RANGE_POINTS, axis=-1)
    return spectra * replica_spectrum[None, :] * (REPLICA_SCALE * RANGE_SCALE)


def signed_bins():
    return np.fft.fftfreq(RANGE_POINTS, 1.0 / RANGE_POINTS)


def compressed_at(spectra, walk_bins, columns):
    """Compressed echo n at range position columns + walk_bins[n]."""
    bins = signed_bins()
    shift = np.exp(2j * np.pi * np.outer(walk_bins, bins) / RANGE_POINTS)
    basis = np.exp(2j * np.pi * np.outer(bins, columns) / RANGE_POINTS)
    return (spectra * shift) @ basis


# ---------------------------------------------------------------- one burst
def burst_centre(first_echo, echoes):
    size = 1 << max(6, (echoes - 1).bit_length())
    return first_echo + size // 2 - ((size - echoes) >> 1), size.bit_length() - 1


def burst_lines(scene, subswath, centre, lines):
    """Lines of the given set that fall in the burst's window."""
    low, high = scene.window[subswath]
    times = scene.grid_start + np.asarray(lines, dtype=np.int64) * scene.grid_pitch
    offset = times - centre * GRID_ONE
    return np.asarray(lines)[(offset >= low) & (offset <= high)]


def focus_burst(scene, burst, spectra, lines, columns):
    """Complex pixel values of one burst at the given lines and columns."""
    radar = scene.radar
    subswath = burst.subswath
    centre, log2_size = burst_centre(burst.first_echo, burst.echoes)
    numbers = burst.first_echo + np.arange(burst.echoes)
    offsets = (numbers - centre).astype(np.float64)
    reference_echo = scene.reference_echo[subswath]

    # Range samples under the linear walk
    walk = radar.walk * (numbers - reference_echo).astype(np.float64)
    columns = np.asarray(columns, dtype=np.float64)
    samples = compressed_at(spectra, walk, columns)

    # Deramp at the range the burst saw
    seen = scene.near_range[subswath] + (columns + radar.walk * (centre - reference_echo)) * radar.bin_spacing
    rate = 2.0 * radar.velocity ** 2 / (radar.wavelength * seen)
    quadratic = -rate / (2.0 * radar.prf ** 2)
    weight = raised_cosine(burst.echoes, radar.azimuth_weighting)
    deramped = weight[:, None] * samples * np.exp(-2j * np.pi * np.outer(offsets * offsets, quadratic))

    # Sum at each line's own frequency
    times = (scene.grid_start + np.asarray(lines, dtype=np.float64) * scene.grid_pitch) / GRID_ONE
    frequency = np.outer(times - centre, rate) / radar.prf ** 2
    kernel = np.exp(-2j * np.pi * offsets[None, None, :] * frequency[:, :, None])
    pixels = np.einsum("jcn,nc->jc", kernel, deramped)
    return pixels * 2.0 ** -AZIMUTH_SCALED[log2_size]


# ---------------------------------------------------------------- image patches
class ReferenceImage:
    """Power patches around every target, filled burst by burst."""

    def __init__(self, scene, half_lines=3, half_columns=4):
        self.scene = scene
        self.replica_spectrum = _replica_complex(scene)
        self.patches = []
        for target in scene.targets:
            line = int(math.floor(scene.target_line(target) + 0.5))
            column = int(math.floor(scene.target_column(target) + 0.5))
            lines = np.arange(line - half_lines, line + half_lines + 1)
            columns = np.arange(column - half_columns, column + half_columns + 1)
            self.patches.append(dict(target=target, lines=lines, columns=columns,
                                     power=np.zeros((len(lines), len(columns))),
                                     looks=np.zeros(len(lines), dtype=np.int64)))

    def add_burst(self, burst):
        scene = self.scene
        spectra = None
        centre, _ = burst_centre(burst.first_echo, burst.echoes)
        for patch in self.patches:
            if patch["target"].subswath != burst.subswath:
                continue
            reached = burst_lines(scene, burst.subswath, centre, patch["lines"])
            if len(reached) == 0:
                continue
            if spectra is None:
                spectra = echo_spectra(burst.samples, self.replica_spectrum)
            rows = np.searchsorted(patch["lines"], reached)
            pixels = focus_burst(scene, burst, spectra, reached, patch["columns"])
            inside = (patch["columns"] >= 0) & (patch["columns"] < RANGE_BINS)
            patch["power"][rows] += np.abs(pixels) ** 2 * inside * 2.0 ** -scene.detect_shift
            patch["looks"][rows] += 1


def _replica_complex(scene):
    pairs = replica(scene.radar).astype(np.float64)
    return pairs[:, 0] + 1j * pairs[:, 1]


def target_patches(scene, bursts, half_lines=3, half_columns=4):
    """Reference patch around every target's expected pixel."""
    image = ReferenceImage(scene, half_lines, half_columns)
    for burst in bursts:
        image.add_burst(burst)
    return image.patches
