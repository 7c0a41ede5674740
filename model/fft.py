# ============================================================================
# fft.py : bit-exact radix-2^3 transforms
# ============================================================================

import numpy as np

from model.fixed import rnd, sat, cmul
from model.tables import twiddle

WIDTH         = 18
W8_FACTOR     = 46341
RANGE_POINTS  = 4096
RANGE_GROUPS  = (3, 3, 3, 3)
RANGE_SCALED  = (2, 4, 6, 8, 10, 12)
ECHO_SAMPLES  = 3584

AZIMUTH_SPLIT = {
    6: ((3, 3), (2, 4, 6)),
    7: ((1, 3, 3), (1, 3, 5, 7)),
    8: ((2, 3, 3), (2, 4, 6, 8)),
}


def bit_reverse(i, bits):
    i = np.asarray(i, dtype=np.int64)
    out = np.zeros_like(i)
    for bit in range(bits):
        out |= ((i >> bit) & 1) << (bits - 1 - bit)
    return out


# ---------------------------------------------------------------- exact rotations
# A rotation by -j or +j saturates, because -(-2^17) does not fit the 18-bit
# stage data.
def _times_minus_j(x):
    return np.stack([x[..., 1], sat(-x[..., 0], WIDTH)], axis=-1)


def _times_plus_j(x):
    return np.stack([sat(-x[..., 1], WIDTH), x[..., 0]], axis=-1)


def _times_w8(x, inverse):
    xr, xi = x[..., 0], x[..., 1]
    if inverse:
        real, imag = xr - xi, xr + xi
    else:
        real, imag = xr + xi, xi - xr
    return np.stack([sat(rnd(real * W8_FACTOR, 16), WIDTH),
                     sat(rnd(imag * W8_FACTOR, 16), WIDTH)], axis=-1)


def _small_twiddle(x, h, e, inverse):
    """Multiply by W_{2^h}^e (conjugated for the inverse)."""
    eighths = e << (3 - h)
    if eighths == 0:
        return x
    if eighths == 1:
        return _times_w8(x, inverse)
    if eighths == 2:
        return _times_plus_j(x) if inverse else _times_minus_j(x)
    rotated = _times_w8(x, inverse)
    return _times_plus_j(rotated) if inverse else _times_minus_j(rotated)


def _butterfly(p, q, scaled):
    u = p + q
    v = p - q
    if scaled:
        u, v = rnd(u, 1), rnd(v, 1)
    return sat(u, WIDTH), sat(v, WIDTH)


# ---------------------------------------------------------------- group passes
def _general_twiddle(M, g, inverse):
    """Twiddle W_M^(a c) for position (b, a), c = bitrev(b), shape (2^g, M/2^g, 2)."""
    span = M >> g
    c = bit_reverse(np.arange(1 << g), g)[:, None]
    a = np.arange(span)[None, :]
    factor = twiddle(M, a * c)
    if inverse:
        factor = factor * np.array([1, -1])
    return factor, (a * c) == 0


def _apply_general(block, M, g, inverse):
    factor, exact = _general_twiddle(M, g, inverse)
    product = cmul(block, factor, 16, WIDTH)
    return np.where(exact[..., None], block, product)


def _dif_group(data, M, g, first_stage, scaled_stages):
    """One DIF group on sub-blocks of M points; data shape (..., blocks, M, 2)."""
    shape = data.shape
    block = data.reshape(shape[:-2] + (1 << g, M >> g, 2)).copy()

    for step in range(g):
        h = g - step
        half = 1 << (h - 1)
        scaled = (first_stage + step) in scaled_stages
        view = block.reshape(shape[:-2] + (1 << (g - h), 2, half, M >> g, 2))
        p = view[..., 0, :, :, :]
        q = view[..., 1, :, :, :]
        u, v = _butterfly(p, q, scaled)
        for e in range(half):
            v[..., e, :, :] = _small_twiddle(v[..., e, :, :], h, e, False)
        view = np.stack([u, v], axis=-4)
        block = view.reshape(block.shape)

    block = _apply_general(block, M, g, False)
    return block.reshape(shape)


def _dit_group(data, M, g, first_stage, scaled_stages):
    """One DIT group, the transpose of _dif_group."""
    shape = data.shape
    block = data.reshape(shape[:-2] + (1 << g, M >> g, 2)).copy()
    block = _apply_general(block, M, g, True)

    for step in range(g):
        h = step + 1
        half = 1 << (h - 1)
        scaled = (first_stage + step) in scaled_stages
        view = block.reshape(shape[:-2] + (1 << (g - h), 2, half, M >> g, 2))
        p = view[..., 0, :, :, :]
        q = view[..., 1, :, :, :].copy()
        for e in range(half):
            q[..., e, :, :] = _small_twiddle(q[..., e, :, :], h, e, True)
        u, v = _butterfly(p, q, scaled)
        view = np.stack([u, v], axis=-4)
        block = view.reshape(block.shape)

    return block.reshape(shape)


# ---------------------------------------------------------------- transforms
def fft_dif(x, groups, scaled_stages):
    """Forward transform, natural order in, bit-reversed order out."""
    data = np.asarray(x, dtype=np.int64)
    points = data.shape[-2]
    assert points == 1 << sum(groups)
    data = data.reshape(data.shape[:-2] + (1, points, 2))

    size = points
    stage = 1
    for g in groups:
        data = _dif_group(data, size, g, stage, scaled_stages)
        data = data.reshape(data.shape[:-3] + (data.shape[-3] << g, size >> g, 2))
        size >>= g
        stage += g
    return data.reshape(data.shape[:-3] + (points, 2))


def ifft_dit(X, groups, scaled_stages):
    """Inverse transform, bit-reversed order in, natural order out.

    groups is listed as for the forward transform and is taken in reverse.
    Scaled stages are counted from the inverse transform's input.
    """
    data = np.asarray(X, dtype=np.int64)
    points = data.shape[-2]
    assert points == 1 << sum(groups)

    sizes = []
    size = points
    for g in groups:
        sizes.append(size)
        size >>= g

    prefix = data.shape[:-2]
    stage = 1
    for g, size in zip(reversed(groups), reversed(sizes)):
        data = data.reshape(prefix + (points // size, size, 2))
        data = _dit_group(data, size, g, stage, scaled_stages)
        stage += g
    return data.reshape(prefix + (points, 2))


def natural_order(X):
    bits = X.shape[-2].bit_length() - 1
    return X[..., bit_reverse(np.arange(X.shape[-2]), bits), :]


bit_reversed_order = natural_order


# ---------------------------------------------------------------- chain transforms
def range_input(echo):
    """Echo of 3,584 samples zero-filled to 4,096 points."""
    echo = np.asarray(echo, dtype=np.int64)
    pad = np.zeros(echo.shape[:-2] + (RANGE_POINTS - echo.shape[-2], 2), dtype=np.int64)
    return np.concatenate([echo, pad], axis=-2)


def range_fft(x):
    """Range transform of an echo, spectrum returned in natural bin order."""
    spectrum = fft_dif(range_input(x), RANGE_GROUPS, RANGE_SCALED)
    return natural_order(spectrum)


def range_ifft(X):
    """Inverse range transform of a natural-order spectrum."""
    return ifft_dit(bit_reversed_order(np.asarray(X, dtype=np.int64)), RANGE_GROUPS, RANGE_SCALED)


def azimuth_fft(x, log2_fft):
    """Azimuth transform of 2^L points, returned in natural bin order."""
    groups, scaled = AZIMUTH_SPLIT[log2_fft]
    return natural_order(fft_dif(x, groups, scaled))
