# ============================================================================
# range_compress.py : replica multiply, range walk and range gate
# ============================================================================

import numpy as np

from model.fixed import rnd, wrap, signed, cmul
from model.fft import range_fft, range_ifft, RANGE_POINTS
from model.tables import rotation

RANGE_BINS    = 3072
WALK_SHIFT    = 28


def echo_difference(n, n_ref):
    """Echo numbers count modulo 2^32, so their difference is a signed 32-bit value."""
    return int(signed(int(n) - int(n_ref), 32))


def walk_columns(w, n_c, n_ref):
    """D_b, the whole-bin walk of a burst centre."""
    return int(rnd(int(w) * echo_difference(n_c, n_ref), WALK_SHIFT))


def walk_offset(w, n, n_ref, walk_cols):
    """d(n) in units of 2^-28 bins."""
    return int(w) * echo_difference(n, n_ref) - (int(walk_cols) << WALK_SHIFT)


def signed_bins():
    k = np.arange(RANGE_POINTS, dtype=np.int64)
    return np.where(k < RANGE_POINTS // 2, k, k - RANGE_POINTS)


def walk_phase_index(d):
    """12-bit table index of the walk rotation of every bin, (..., 4096) for d of shape (...)."""
    theta = wrap(signed_bins() * np.asarray(d, dtype=np.int64)[..., None], 40)
    return wrap(rnd(theta, WALK_SHIFT), 12)


def walk_rotation(d):
    return rotation(walk_phase_index(d))


def replica_words(replica):
    """Host words of a replica spectrum, I in 31:16 and Q in 15:0."""
    replica = np.asarray(replica, dtype=np.int64)
    return ((replica[:, 0] & 0xFFFF) << 16) | (replica[:, 1] & 0xFFFF)


def compress_echo(echo, replica, d, stages=False):
    """Range bins 0 to 3,071 of one echo; with stages, also every spectrum."""
    spectrum = range_fft(echo)
    matched = cmul(spectrum, replica, 15, 18)
    walked = cmul(matched, walk_rotation(d), 17, 18)
    bins = range_ifft(walked)[..., :RANGE_BINS, :]
    if stages:
        return bins, {"spectrum": spectrum, "matched": matched, "walked": walked}
    return bins
