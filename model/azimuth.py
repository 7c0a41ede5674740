# ============================================================================
# azimuth.py : SPECAN focuser and Doppler-centroid estimator
# ============================================================================

from dataclasses import dataclass

import numpy as np

from model import phasegen
from model.fixed import rnd, sat, usat, wrap, cmul
from model.fft import azimuth_fft
from model.geometry import (RANGE_BINS, TIME_ONE, log2_fft, pad_offset, centre_index,
                            window_lines, line_time)
from model.tables import rotation, interpolation_kernel

WIDTH             = 18
BLOCK_BINS        = 96
BLOCKS            = RANGE_BINS // BLOCK_BINS
PHASE_BITS        = 48
CORDIC_STEPS      = 24
ANGLE_INPUT_BITS  = 23
ANGLE_BITS        = 32

KERNEL = interpolation_kernel()
CORDIC_ANGLES = [int(np.floor(np.arctan(2.0 ** -i) / (2 * np.pi) * 2 ** ANGLE_BITS + 0.5))
                 for i in range(CORDIC_STEPS)]


@dataclass
class BurstUpdate:
    first_line: int
    powers: np.ndarray       # (lines, 3072) pixel powers at output columns
    valid: np.ndarray        # (lines, 3072) column reached by the burst


# ---------------------------------------------------------------- deramp and transform
def chirp_rates(subswath):
    return phasegen.chirp_rate(subswath.rate, subswath.near_range, subswath.bin_spacing,
                               np.arange(RANGE_BINS))


def deramp_indices(centroids, chirp, echoes):
    """12-bit table index (columns, N) of every column sample."""
    first_offset = -centre_index(echoes)
    table = np.empty((RANGE_BINS, echoes), dtype=np.int64)
    for column in range(RANGE_BINS):
        phase = phasegen.phases(int(centroids[column // BLOCK_BINS]), int(chirp[column]),
                                first_offset, echoes)
        table[column] = phasegen.table_index(phase)
    return table


def centred_spectrum(columns, weighting, indices):
    """Deramp, weight, pad and transform; columns (3072, N, 2) in, Xc (3072, N_fft, 2) out."""
    echoes = columns.shape[1]
    bits = log2_fft(echoes)
    conjugate = rotation(indices) * np.array([1, -1])
    deramped = cmul(columns, conjugate, 17, WIDTH)
    weights = np.asarray(weighting[:echoes], dtype=np.int64)[None, :, None]
    weighted = sat(rnd(deramped * weights, 17), WIDTH)

    frame = np.zeros((RANGE_BINS, 1 << bits, 2), dtype=np.int64)
    start = pad_offset(echoes)
    frame[:, start:start + echoes] = weighted
    spectrum = azimuth_fft(frame, bits)

    odd = (np.arange(1 << bits) & 1).astype(bool)[None, :, None]
    return np.where(odd, sat(-spectrum, WIDTH), spectrum)


# ---------------------------------------------------------------- grid mapping
def line_positions(chirp, centroids, grid, first_line, lines, centre_echo, bits):
    """Bin q and fraction phi (lines, 3072) of every grid line of the burst."""
    f = np.asarray(centroids, dtype=np.int64)[np.arange(RANGE_BINS) // BLOCK_BINS]
    c = np.asarray(chirp, dtype=np.int64)
    offset = np.int64(line_time(grid, first_line) - centre_echo * TIME_ONE)

    # Only the low 64 bits of these products reach the 48-bit results, so
    # int64 wrap-around gives the exact register values.
    with np.errstate(over="ignore"):
        start = wrap(rnd(-2 * c * offset, 16) - f, PHASE_BITS)
        step = wrap(rnd(-2 * c * np.int64(grid.pitch), 16), PHASE_BITS)
        index = np.arange(lines, dtype=np.int64)[:, None]
        frequency = wrap(start[None, :] + index * step[None, :], PHASE_BITS)
    position = wrap(rnd(frequency, 42 - bits), bits + 6)
    return position >> 6, position & 63


def interpolate(spectrum, bins, fractions, bits):
    """Z of every line and column from Xc, sat(rnd(sum, 17), 18)."""
    taps = np.arange(8)
    index = wrap(bins[..., None] - 3 + taps, bits)
    columns = np.arange(RANGE_BINS)[None, :, None]
    samples = spectrum[columns, index]
    coefficients = KERNEL[fractions][..., None]
    total = (samples * coefficients).sum(axis=-2)
    return sat(rnd(total, 17), WIDTH)


def detect(z, shift):
    power = z[..., 0] * z[..., 0] + z[..., 1] * z[..., 1]
    return usat(rnd(power, shift), 36)


# ---------------------------------------------------------------- whole burst
def focus_burst(columns, subswath, grid, centre_echo, walk_cols, centroids, detection_shift,
                chirp=None):
    """Pixel updates of one burst; columns (3072, N, 2) with zeros for replaced echoes."""
    echoes = columns.shape[1]
    bits = log2_fft(echoes)
    if chirp is None:
        chirp = chirp_rates(subswath)

    indices = deramp_indices(centroids, chirp, echoes)
    spectrum = centred_spectrum(columns, subswath.weighting, indices)

    first, last = window_lines(grid, subswath, centre_echo)
    lines = max(0, last - first + 1)
    bins, fractions = line_positions(chirp, centroids, grid, first, lines, centre_echo, bits)
    power = detect(interpolate(spectrum, bins, fractions, bits), detection_shift)

    # Looks of one target from every burst land on its column at n_ref
    shifted = np.zeros_like(power)
    valid = np.zeros(power.shape, dtype=bool)
    source = np.arange(RANGE_BINS)
    target = source - walk_cols
    keep = (target >= 0) & (target < RANGE_BINS)
    shifted[:, target[keep]] = power[:, source[keep]]
    valid[:, target[keep]] = True
    return BurstUpdate(first_line=first, powers=shifted, valid=valid)


# ---------------------------------------------------------------- centroid estimate
def lag_products(columns, replaced):
    """Lag-one sums per range block, (32, 2), skipping pairs on replaced echoes."""
    later = columns[:, 1:]
    earlier = columns[:, :-1]
    real = later[..., 0] * earlier[..., 0] + later[..., 1] * earlier[..., 1]
    imag = later[..., 1] * earlier[..., 0] - later[..., 0] * earlier[..., 1]
    replaced = np.asarray(replaced, dtype=bool)
    keep = ~(replaced[1:] | replaced[:-1])
    real = (real * keep).reshape(BLOCKS, BLOCK_BINS, -1).sum(axis=(1, 2))
    imag = (imag * keep).reshape(BLOCKS, BLOCK_BINS, -1).sum(axis=(1, 2))
    return np.stack([real, imag], axis=-1)


def cordic_angle(real, imag):
    """Angle of (real, imag) in units of 2^-32 cycles, 32-bit pattern."""
    real, imag = int(real), int(imag)

    # Scale up as well as down, because small sums lose every CORDIC step
    shift = ANGLE_INPUT_BITS - max(abs(real).bit_length(), abs(imag).bit_length())
    if shift >= 0:
        real, imag = real << shift, imag << shift
    else:
        real, imag = real >> -shift, imag >> -shift

    angle = 0
    if real < 0:
        real, imag, angle = -real, -imag, 1 << (ANGLE_BITS - 1)
    for step in range(CORDIC_STEPS):
        if imag >= 0:
            real, imag, angle = real + (imag >> step), imag - (real >> step), angle + CORDIC_ANGLES[step]
        else:
            real, imag, angle = real - (imag >> step), imag + (real >> step), angle - CORDIC_ANGLES[step]
    return angle & ((1 << ANGLE_BITS) - 1)


def estimate_centroids(columns, replaced, in_use):
    """Centroid of every range block, 48-bit pattern; an empty block keeps its value."""
    sums = lag_products(columns, replaced)
    out = np.array(in_use, dtype=np.int64).copy()
    for block in range(BLOCKS):
        real, imag = int(sums[block, 0]), int(sums[block, 1])
        if real or imag:
            out[block] = (cordic_angle(real, imag) << (PHASE_BITS - ANGLE_BITS)) & ((1 << PHASE_BITS) - 1)
    return out
