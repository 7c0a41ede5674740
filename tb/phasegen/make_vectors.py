#!/usr/bin/env python3
# ============================================================================
# make_vectors.py : column requests and expected rotations for the testbench
# ============================================================================

import argparse
import os

import numpy as np

from model import phasegen
from model.tables import sincos

FIELD_18 = (1 << 18) - 1
FIELD_48 = (1 << 48) - 1


# ---------------------------------------------------------------- burst placement
def centre_index(echoes):
    size = 64
    while size < echoes:
        size *= 2
    return size // 2 - ((size - echoes) >> 1)


# ---------------------------------------------------------------- column choice
def physical_column(generator):
    while True:
        wavelength = generator.uniform(0.018, 0.06)
        velocity = generator.uniform(30.0, 250.0)
        prf = generator.uniform(1000.0, 14000.0)
        near = generator.uniform(1000.0, 95000.0)
        spacing = generator.uniform(0.5, 30.0)
        if near + 3071 * spacing < 2 ** 18:
            break
    scale, near_range, bin_spacing = phasegen.host_constants(wavelength, velocity, prf, near, spacing)
    echoes = int(generator.integers(64, 257))
    return scale, near_range, bin_spacing, echoes, centre_index(echoes)


def edge_column(generator, kind):
    scale = int(generator.integers(1, 1 << 32))
    echoes = int(generator.integers(1, 512))
    centre = int(generator.integers(0, 256))
    if kind == "near":
        return scale, int(generator.integers(0, 512 << 14)), int(generator.integers(0, 1 << 16)), echoes, centre
    if kind == "far":
        return scale, int(generator.integers(1 << 31, 1 << 32)), int(generator.integers(0, 1 << 32)), echoes, centre
    return scale, int(generator.integers(0, 1 << 32)), int(generator.integers(0, 1 << 32)), echoes, centre


def columns(generator, count, mode):
    result = []
    for index in range(count):
        if mode == "stream":
            scale, near, spacing, _, _ = physical_column(generator)
            echoes, centre = 64, 32
        elif index % 8 == 5:
            scale, near, spacing, echoes, centre = edge_column(generator, ("near", "far", "any")[index % 3])
        else:
            scale, near, spacing, echoes, centre = physical_column(generator)
        bin_index = int(generator.choice([0, 3071])) if index % 7 == 3 else int(generator.integers(0, 3072))
        centroid = int(generator.integers(0, 1 << 48))
        result.append((bin_index, centroid, centre, echoes, scale, near, spacing))
    return result


# ---------------------------------------------------------------- expected rotations
def rotation_word(phase):
    cos, sin = sincos(phasegen.table_index(phase))
    return ((int(cos) & FIELD_18) << 18) | (int(sin) & FIELD_18)


def expected(column):
    bin_index, centroid, centre, echoes, scale, near, spacing = column
    rate = int(phasegen.chirp_rate(scale, near, spacing, bin_index))
    pairs = (echoes + 1) // 2
    phases = phasegen.phases(centroid, rate, -centre, 2 * pairs)
    words = []
    for pair in range(pairs):
        even = rotation_word(phases[2 * pair])
        odd = rotation_word(phases[2 * pair + 1])
        flags = (int(pair == 0) << 1) | int(pair == pairs - 1)
        words.append((even << 88) | (odd << 52) | (flags << 48) | (rate & FIELD_48))
    return words


def request_word(column):
    bin_index, centroid, centre, echoes, scale, near, spacing = column
    word = bin_index
    for value, bits in ((centroid, 48), (centre, 8), (echoes, 12), (scale, 32), (near, 32), (spacing, 32)):
        word = (word << bits) | value
    return word


# ---------------------------------------------------------------- files
def write_hex(path, words, digits):
    with open(path, "w") as stream:
        for word in words:
            stream.write(format(word, "0%dx" % digits) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--columns", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mode", choices=("stall", "stream"), default="stall")
    arguments = parser.parse_args()

    os.makedirs(arguments.folder, exist_ok=True)
    generator = np.random.default_rng(arguments.seed)
    counts = []
    for chain in range(2):
        chain_columns = columns(generator, arguments.columns, arguments.mode)
        words = [word for column in chain_columns for word in expected(column)]
        write_hex(os.path.join(arguments.folder, "requests_%d.hex" % chain), map(request_word, chain_columns), 44)
        write_hex(os.path.join(arguments.folder, "expected_%d.hex" % chain), words, 32)
        counts += [len(chain_columns), len(words)]
    write_hex(os.path.join(arguments.folder, "counts.hex"), counts, 8)


if __name__ == "__main__":
    main()
