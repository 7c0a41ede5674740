#!/usr/bin/env python3
# ============================================================================
# make_vectors.py : focuser bursts, columns and expected pixel updates
# ============================================================================

import argparse
import os

import numpy as np

from model import azimuth, phasegen
from model.geometry import Subswath, Grid, TIME_ONE, RANGE_BINS, log2_fft, window_lines, line_time

MASK_48 = (1 << 48) - 1
SIZES   = (64, 65, 128, 129, 256)


# ---------------------------------------------------------------- host settings
def weightings(generator):
    """Arbitrary 17-bit weights per subswath, so every multiplier bit is used."""
    tables = generator.integers(0, 131072, (4, 256))
    tables[:, :4] = (0, 131071, 1, 65536)
    return tables


def geometry(generator, echoes, subswath, weights, widest):
    while True:
        wavelength = generator.uniform(0.018, 0.06)
        velocity = generator.uniform(30.0, 250.0)
        prf = generator.uniform(1000.0, 14000.0)
        near = generator.uniform(1000.0, 95000.0)
        spacing = generator.uniform(0.5, 30.0)
        if near + 3071 * spacing < 2 ** 18:
            break
    rate, near_range, bin_spacing = phasegen.host_constants(wavelength, velocity, prf, near, spacing)
    pitch = int(generator.integers(TIME_ONE // 4, 12 * TIME_ONE))
    lines = max(2, echoes // 8) if widest else int(generator.integers(1, max(2, echoes // 8) + 1))
    low = -int(generator.integers(0, lines * pitch))
    return Subswath(echoes=echoes, burst_offset=0, walk=0, reference_echo=0, centroid=0,
                    rate=rate, near_range=near_range, bin_spacing=bin_spacing,
                    window_low=low, window_high=low + (lines - 1) * pitch + int(generator.integers(0, pitch - 1)),
                    weighting=weights[subswath]), pitch


# ---------------------------------------------------------------- column data
def column_data(generator, echoes):
    data = np.zeros((RANGE_BINS, echoes, 2), dtype=np.int64)
    scale = generator.choice([1 << 5, 1 << 10, 1 << 14, 1 << 17], RANGE_BINS)
    raw = generator.integers(-(1 << 17), 1 << 17, (RANGE_BINS, echoes, 2))
    data[:] = (raw * scale[:, None, None]) >> 17
    replaced = generator.random(echoes) < 0.05
    data[:, replaced] = 0
    return data


def chosen_columns(generator, count, walk):
    edges = [0, 1, 95, 96, 3071, 3070, int(np.clip(walk, 0, 3071)), int(np.clip(3071 + walk, 0, 3071))]
    middle = list(generator.integers(0, RANGE_BINS, max(0, count - len(edges))))
    picks = edges[:count] + middle
    generator.shuffle(picks)
    return [int(p) for p in picks]


# ---------------------------------------------------------------- one burst
def burst(generator, index, echoes, weights, detection_shift, columns_per_burst, widest):
    subswath = index % 4
    sub, pitch = geometry(generator, echoes, subswath, weights, widest)
    centre = int(generator.integers(1 << 20, 1 << 28))
    walk = int(generator.integers(-40, 41))
    if index % 3 == 2 and not widest:
        origin = centre * TIME_ONE + sub.window_low + int(generator.integers(0, pitch))
    else:
        origin = centre * TIME_ONE + sub.window_low - int(generator.integers(0, 1 << 30))
    grid = Grid(origin=origin, pitch=pitch)
    centroids = generator.integers(0, 1 << 48, 32)

    data = column_data(generator, echoes)
    update = azimuth.focus_burst(data, sub, grid, centre, walk, centroids, detection_shift)
    first, last = window_lines(grid, sub, centre)
    lines = max(0, last - first + 1)
    offset = line_time(grid, first) - centre * TIME_ONE if lines else 0
    assert update.first_line == first and update.powers.shape[0] == lines

    record = dict(tag=index % 16, subswath=subswath, echoes=echoes, log2_fft=log2_fft(echoes),
                  walk=walk, first_line=first, lines=lines, line_time=offset, pitch=pitch,
                  scale=sub.rate, near_range=sub.near_range, spacing=sub.bin_spacing,
                  centroids=[int(c) for c in centroids])

    picks = chosen_columns(generator, columns_per_burst, walk)
    columns, expected = [], []
    for bin_index in picks:
        columns.append((bin_index, data[bin_index]))
        target = bin_index - walk
        if 0 <= target < RANGE_BINS:
            assert update.valid[:, target].all()
            for line in range(lines):
                expected.append((int(update.powers[line, target]), first + line, target, subswath, bin_index))
    return record, columns, expected


# ---------------------------------------------------------------- files
def field(value, bits):
    return int(value) & ((1 << bits) - 1)


def write_words(path, words, digits):
    with open(path, "w") as stream:
        for word in words:
            stream.write(format(word, "0%dx" % digits) + "\n")


def burst_word(record, position):
    word = 0
    for value, bits in ((position, 8), (record["tag"], 4), (record["subswath"], 2), (record["echoes"], 9),
                        (record["log2_fft"], 4), (record["walk"], 16), (record["first_line"], 32),
                        (record["lines"], 8), (record["line_time"], 48), (record["pitch"], 32),
                        (record["scale"], 32), (record["near_range"], 32), (record["spacing"], 32)):
        word = (word << bits) | field(value, bits)
    return word


def chain_vectors(folder, name, generator, order, weights, detection_shift, columns_per_burst, widest):
    records, column_words, sample_words, expected_words, centroid_words = [], [], [], [], []
    for position, echoes in enumerate(order):
        record, columns, expected = burst(generator, position, echoes, weights, detection_shift,
                                          columns_per_burst, widest)
        records.append(burst_word(record, position))
        centroid_words += [field(c, 48) for c in record["centroids"]]
        for bin_index, samples in columns:
            column_words.append((position << 12) | bin_index)
            sample_words += [(field(i, 18) << 18) | field(q, 18) for i, q in samples]
        expected_words += [(field(p, 36) << 60) | (field(l, 32) << 28) | (field(c, 12) << 16)
                           | (field(s, 2) << 12) | field(b, 12) for p, l, c, s, b in expected]

    write_words(os.path.join(folder, "bursts_%s.hex" % name), records, 72)
    write_words(os.path.join(folder, "centroids_%s.hex" % name), centroid_words, 12)
    write_words(os.path.join(folder, "columns_%s.hex" % name), column_words, 5)
    write_words(os.path.join(folder, "samples_%s.hex" % name), sample_words, 9)
    write_words(os.path.join(folder, "expected_%s.hex" % name), expected_words, 24)
    return len(records), len(column_words), len(sample_words), len(expected_words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--columns", type=int, default=12)
    parser.add_argument("--shift", type=int, default=None)
    parser.add_argument("--sizes", default=",".join(str(n) for n in SIZES))
    parser.add_argument("--widest", action="store_true", help="N / 8 lines in every burst")
    arguments = parser.parse_args()

    generator = np.random.default_rng(arguments.seed)
    os.makedirs(arguments.folder, exist_ok=True)
    weights = weightings(generator)
    sizes = [int(n) for n in arguments.sizes.split(",")]
    shifts = [int(generator.integers(0, 16)) for _ in range(2)]
    if arguments.shift is not None:
        shifts = [arguments.shift, arguments.shift]

    counts = []
    for chain, name in enumerate(("a", "b")):
        order = list(sizes) if chain == 0 else list(reversed(sizes))
        counts += list(chain_vectors(arguments.folder, name, generator, order, weights, shifts[chain],
                                     arguments.columns, arguments.widest))
    write_words(os.path.join(arguments.folder, "weights.hex"), [field(w, 18) for w in weights.reshape(-1)], 5)
    write_words(os.path.join(arguments.folder, "counts.hex"), counts + shifts, 8)


if __name__ == "__main__":
    main()
