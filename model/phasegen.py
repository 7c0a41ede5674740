# ============================================================================
# phasegen.py : deramp chirp rate and phase generator model
# ============================================================================
"""Bit-exact model of the range-variant deramp phase generator.

Host constants of one subswath (unsigned register values):

    K   = V^2 / (lambda PRF^2)   32 bits, units of 2^-24 m
    R0  = near slant range        32 bits, units of 2^-14 m
    dR  = slant range bin spacing 32 bits, units of 2^-24 m

The chirp rate of range bin r is c(r) = -K / R(r) in units of 2^-48 cycles
per echo^2, formed with the fixed-point reciprocal of ``chirp_rate``. Every
48-bit register value (P, F and the phases) is returned as its unsigned bit
pattern, and c is returned signed. Scalars and numpy arrays are accepted
wherever a range bin or a phase is taken.

``python3 -m model.phasegen`` writes the reciprocal seed ROM image
rtl/phasegen/reciprocal_seed.hex, and with ``--accuracy`` prints the error of
c(r) against double precision.
"""

import os
import sys

import numpy as np

from model.fixed import rnd, wrap, signed

K_FRACTION       = 24
R0_FRACTION      = 14
DR_FRACTION      = 24
PHASE_BITS       = 48
INDEX_BITS       = 12
SEED_BITS        = 10
SEED_WIDTH       = 17
MANTISSA_BITS    = 25
DELTA_SHIFT      = 14
RECIPROCAL_BITS  = 28
RANGE_LOW        = 1 << 33
RANGE_HIGH       = (1 << 42) - 1


# ---------------------------------------------------------------- host constants
def host_constants(wavelength, velocity, prf, near_range, bin_spacing):
    """Register values (K, R0, dR) from physical units (m, m/s, Hz, m, m)."""
    k = velocity ** 2 / (wavelength * prf ** 2)
    values = (k * 2 ** K_FRACTION, near_range * 2 ** R0_FRACTION, bin_spacing * 2 ** DR_FRACTION)
    registers = tuple(int(np.floor(v + 0.5)) for v in values)
    if any(v < 0 or v >= 1 << 32 for v in registers):
        raise ValueError("host constant outside its 32-bit register")
    return registers


def chirp_rate_float(k, r0, dr, r):
    """c(r) of the register values in double precision, 2^-48 cycles per echo^2."""
    slant = r0 / 2.0 ** R0_FRACTION + np.asarray(r, dtype=np.float64) * dr / 2.0 ** DR_FRACTION
    return -(k / 2.0 ** K_FRACTION) / slant * 2.0 ** PHASE_BITS


# ---------------------------------------------------------------- reciprocal
def seed_table():
    """Seed ROM, 1,024 entries, 2^17 / (1 + (i + 0.5) / 1024) rounded."""
    index = np.arange(1 << SEED_BITS, dtype=np.int64)
    return ((1 << 29) // (2049 + 2 * index) + 1) >> 1


_SEED = seed_table()


def slant_range(r0, dr, r):
    """R(r) in units of 2^-24 m, clamped to 2^9 m <= R < 2^18 m."""
    r = np.asarray(r, dtype=np.int64)
    total = (np.int64(r0) << np.int64(24 - R0_FRACTION)) + r * np.int64(dr)
    return np.clip(total, RANGE_LOW, RANGE_HIGH)


def normalize(slant):
    """Mantissa X (1.24, 25 bits, truncated) and shift s with R = X 2^s."""
    slant = np.asarray(slant, dtype=np.int64)
    leading = np.zeros_like(slant)
    for bit in range(33, 42):
        leading = np.where(slant >> bit != 0, bit, leading)
    shift = leading - (MANTISSA_BITS - 1)
    return slant >> shift, shift


def reciprocal(mantissa):
    """1 / x of the 1.24 mantissa in units of 2^-28, y1 = y0 - y0 (x y0 - 1)."""
    mantissa = np.asarray(mantissa, dtype=np.int64)
    seed = _SEED[(mantissa >> (MANTISSA_BITS - 1 - SEED_BITS)) & ((1 << SEED_BITS) - 1)]

    # The excess x y0 - 1 is below 2^-10, so its 32 low bits hold it exactly.
    excess = signed(mantissa * seed, 32) >> np.int64(DELTA_SHIFT)
    return (seed << np.int64(RECIPROCAL_BITS - SEED_WIDTH)) - rnd(seed * excess, 16)


def chirp_rate(k, r0, dr, r):
    """c(r) = -K / R(r), signed, units of 2^-48 cycles per echo^2."""
    mantissa, shift = normalize(slant_range(r0, dr, r))
    inverse = reciprocal(mantissa)
    product = np.int64(k) * inverse
    rounded = (product + (np.int64(1) << (shift + 3))) >> (shift + 4)
    return -rounded


# ---------------------------------------------------------------- column start and phases
def column_start(f, c, m0):
    """(P0, F0) of a column with first echo offset m0 and centroid f.

    F0 is returned modulo 2^49. F is always even, and its top bit is needed
    to halve it exactly, so the generator holds F / 2 in 48 bits.
    """
    f, c, m0 = int(f), int(c), int(m0)
    p0 = f * m0 + c * m0 * m0
    f0 = 2 * f + c * (4 * m0 + 4)
    return p0 & ((1 << PHASE_BITS) - 1), f0 & ((1 << (PHASE_BITS + 1)) - 1)


def phases(f, c, m0, count):
    """48-bit phases of echo offsets m0 to m0 + count - 1, stride-two recurrence.

    The running sums are taken in uint64, whose wrap modulo 2^64 keeps every
    value exact modulo 2^48.
    """
    mask = np.uint64((1 << PHASE_BITS) - 1)
    p0, step = column_start(f, c, m0)
    pairs = (count + 1) // 2
    index = np.arange(pairs, dtype=np.uint64)
    with np.errstate(over="ignore"):
        half = (np.uint64(step >> 1) + np.uint64((4 * int(c)) & int(mask)) * index) & mask
        steps = np.concatenate(([np.uint64(0)], np.cumsum(half << np.uint64(1))[:-1]))
        even = (np.uint64(p0) + steps) & mask
        odd = (even + half + np.uint64(-int(c) & int(mask))) & mask
    out = np.empty(2 * pairs, dtype=np.uint64)
    out[0::2] = even
    out[1::2] = odd
    return out[:count].astype(np.int64)


def table_index(phase):
    """12-bit table index p = wrap(rnd(phase, 36), 12) of a 48-bit phase."""
    return wrap(rnd(wrap(phase, PHASE_BITS), PHASE_BITS - INDEX_BITS), INDEX_BITS)


# ---------------------------------------------------------------- accuracy
def accuracy(k, dr, ranges):
    """Largest relative error of c(r) over near ranges in metres, for bins 0 to 3,071."""
    worst = 0.0
    bins = np.arange(3072)
    for near in ranges:
        r0 = int(np.floor(near * 2 ** R0_FRACTION + 0.5))
        exact = chirp_rate_float(k, r0, dr, bins)
        error = np.abs(chirp_rate(k, r0, dr, bins) - exact) / np.abs(exact)
        worst = max(worst, float(error.max()))
    return worst


# ---------------------------------------------------------------- seed ROM image
def write_seed_image(path):
    rule = "// " + "=" * 76
    banner = [rule, "// reciprocal_seed.hex : reciprocal seed ROM, generated by model.phasegen", rule]
    lines = [format(int(v), "05x") for v in _SEED]
    with open(path, "w") as stream:
        stream.write("\n".join(banner + lines) + "\n")


if __name__ == "__main__":
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    if "--accuracy" in sys.argv:
        for k_metres in (0.01, 1.0, 100.0):
            k_register = int(k_metres * 2 ** K_FRACTION)
            for spacing in (1.0, 7.5, 30.0):
                far = 100e3 - 3071 * spacing
                worst = accuracy(k_register, int(spacing * 2 ** DR_FRACTION), np.linspace(1e3, far, 200))
                print("K %7.2f m  dR %5.1f m  worst relative error %.3e" % (k_metres, spacing, worst))
    else:
        write_seed_image(os.path.join(root, "rtl", "phasegen", "reciprocal_seed.hex"))
