# ============================================================================
# tables.py : sine, twiddle and interpolation kernel tables
# ============================================================================

import os
import sys

import numpy as np

from model.fixed import wrap

SINE_AMPLITUDE    = 131071
TWIDDLE_ONE       = 65536
KERNEL_PHASES     = 64
KERNEL_TAPS       = 8
KERNEL_SUM        = 131072
KERNEL_BETA       = 4.0


# ---------------------------------------------------------------- quarter-wave sine
def quarter_wave_table():
    index = np.arange(1024)
    return np.floor(SINE_AMPLITUDE * np.sin(2 * np.pi * (index + 0.5) / 4096) + 0.5).astype(np.int64)


_QUARTER = quarter_wave_table()


def _sine(p):
    p = wrap(p, 12)
    quadrant = p >> 10
    index = p & 1023
    mirrored = np.where((quadrant & 1) == 1, 1023 - index, index)
    value = _QUARTER[mirrored]
    return np.where(quadrant >= 2, -value, value)


def sincos(p):
    """(cos p, sin p) of a 12-bit phase index from the quarter-wave table."""
    p = np.asarray(p, dtype=np.int64)
    return _sine(p + 1024), _sine(p)


def rotation(p):
    """(cos p, sin p) as a (..., 2) complex sample."""
    cos, sin = sincos(p)
    return np.stack([cos, sin], axis=-1)


# ---------------------------------------------------------------- twiddle factors
def twiddle(M, m):
    """W_M^m as (..., 2) integers in 2.16 format."""
    m = np.asarray(m, dtype=np.int64) % M
    angle = 2 * np.pi * m / M
    real = np.floor(TWIDDLE_ONE * np.cos(angle) + 0.5)
    imag = np.floor(-TWIDDLE_ONE * np.sin(angle) + 0.5)
    return np.stack([real, imag], axis=-1).astype(np.int64)


# ---------------------------------------------------------------- interpolation kernel
def _window(offset, beta):
    x = np.clip(offset / (KERNEL_TAPS / 2), -1.0, 1.0)
    return np.i0(beta * np.sqrt(1.0 - x * x)) / np.i0(beta)


def kernel_float(beta=KERNEL_BETA):
    """Real-valued kernel before quantization, shape (64, 8)."""
    phase = np.arange(KERNEL_PHASES)[:, None] / KERNEL_PHASES
    tap = np.arange(KERNEL_TAPS)[None, :]
    offset = tap - 3 - phase
    values = np.sinc(offset) * _window(offset, beta)
    return values / values.sum(axis=1, keepdims=True)


def interpolation_kernel(beta=KERNEL_BETA):
    """Kernel h[phi][t] as 18-bit integers."""
    ideal = kernel_float(beta) * KERNEL_SUM
    table = np.floor(ideal + 0.5).astype(np.int64)

    # Phase 0 would need 2^17 on its centre tap, one more than 18 bits hold,
    # so that phase sums to 131,071.
    for phase in range(KERNEL_PHASES):
        table[phase, np.argmax(np.abs(ideal[phase]))] += KERNEL_SUM - table[phase].sum()
    return np.minimum(table, KERNEL_SUM - 1)


# ---------------------------------------------------------------- kernel sweep
def weighting_shape(name, echoes):
    x = (np.arange(echoes) + 0.5) / echoes
    if name == "hann":
        return 0.5 - 0.5 * np.cos(2 * np.pi * x)
    if name == "hamming":
        return 0.54 - 0.46 * np.cos(2 * np.pi * x)
    return np.ones(echoes)


def peak_error(kernel, weights, positions=128):
    """Largest peak error (dB) of a target between bins, for one burst of len(weights) echoes."""
    echoes = len(weights)
    bits = max(6, (echoes - 1).bit_length())
    points = 1 << bits
    offsets = np.arange(echoes) + (((points - echoes) >> 1) - points // 2)
    bins = np.arange(points)[:, None]
    worst = 0.0
    for fraction in np.arange(positions) / positions + 1 / (4 * positions):
        nu = (9 + fraction) / points
        spectrum = (weights * np.exp(2j * np.pi * (nu - bins / points) * offsets)).sum(axis=1)
        position = int(np.floor(nu * points * KERNEL_PHASES + 0.5))
        taps = ((position >> 6) - 3 + np.arange(KERNEL_TAPS)) % points
        value = (kernel[position & 63] / KERNEL_SUM * spectrum[taps]).sum()
        worst = max(worst, abs(20 * np.log10(abs(value) / weights.sum())))
    return worst


def sweep(names=("hann", "hamming", "uniform"), betas=(2, 3, 3.5, 4, 4.5, 5, 6)):
    for name in names:
        for beta in betas:
            kernel = interpolation_kernel(beta)
            worst = max(peak_error(kernel, weighting_shape(name, echoes)) for echoes in range(64, 257))
            print("%-8s beta %4.1f  largest error %.3f dB" % (name, beta, worst), flush=True)


# ---------------------------------------------------------------- ROM images
def _hex_lines(values, bits):
    digits = (bits + 3) // 4
    return [format(int(v) & ((1 << bits) - 1), "0%dx" % digits) for v in values]


def _pack_pairs(pairs):
    return [((int(re) & 0x3FFFF) << 18) | (int(im) & 0x3FFFF) for re, im in pairs]


def rom_images():
    """Name, description and hex lines of every ROM image."""
    kernel = interpolation_kernel()
    return [
        ("sine_quarter.hex", "quarter-wave sine table",
         _hex_lines(quarter_wave_table(), 18)),
        ("twiddle_4096.hex", "range transform twiddle factors",
         _hex_lines(_pack_pairs(twiddle(4096, np.arange(4096))), 36)),
        ("twiddle_256.hex", "azimuth transform twiddle factors",
         _hex_lines(_pack_pairs(twiddle(256, np.arange(256))), 36)),
        ("interp_kernel.hex", "azimuth interpolation kernel",
         _hex_lines(kernel.reshape(-1), 18)),
    ]


def write_rom_images(folder):
    os.makedirs(folder, exist_ok=True)
    for name, description, lines in rom_images():
        rule = "// " + "=" * 76
        banner = [rule, "// %s : %s, generated by model.tables" % (name, description), rule]
        with open(os.path.join(folder, name), "w") as stream:
            stream.write("\n".join(banner + lines) + "\n")


if __name__ == "__main__":
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    if "--sweep" in sys.argv:
        sweep()
    else:
        write_rom_images(sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "rtl", "tables"))
