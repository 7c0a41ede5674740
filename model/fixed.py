# ============================================================================
# fixed.py : fixed-point rounding, saturation and complex product
# ============================================================================

import numpy as np


def rnd(x, s):
    """Round half up and shift right by s bits (s = 0 returns x)."""
    x = np.asarray(x, dtype=np.int64)
    if s <= 0:
        return x
    return (x + (np.int64(1) << np.int64(s - 1))) >> np.int64(s)


def sat(x, w):
    """Clamp to the w-bit signed range."""
    limit = 1 << (w - 1)
    return np.clip(np.asarray(x, dtype=np.int64), -limit, limit - 1)


def usat(x, w):
    """Clamp to the w-bit unsigned range."""
    return np.clip(np.asarray(x, dtype=np.int64), 0, (1 << w) - 1)


def wrap(x, w):
    """x modulo 2^w, returned as the unsigned bit pattern 0 to 2^w - 1."""
    return np.asarray(x, dtype=np.int64) & np.int64((1 << w) - 1)


def signed(x, w):
    """Read a w-bit pattern as two's complement."""
    x = wrap(x, w)
    return np.where(x >= (1 << (w - 1)), x - (1 << w), x)


def cmul(a, b, s, w):
    """Complex product of (..., 2) arrays with one rounding and saturation."""
    a = np.asarray(a, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    ar, ai = a[..., 0], a[..., 1]
    br, bi = b[..., 0], b[..., 1]
    real = sat(rnd(ar * br - ai * bi, s), w)
    imag = sat(rnd(ar * bi + ai * br, s), w)
    return np.stack([real, imag], axis=-1)


def to_complex(x):
    """(..., 2) integer array to complex128, for tests and plots."""
    x = np.asarray(x)
    return x[..., 0].astype(np.float64) + 1j * x[..., 1].astype(np.float64)


def from_complex(z, w=None):
    """Complex array rounded to (..., 2) integers, saturated if w is given."""
    z = np.asarray(z)
    out = np.stack([np.floor(z.real + 0.5), np.floor(z.imag + 0.5)], axis=-1).astype(np.int64)
    return out if w is None else sat(out, w)
