#!/usr/bin/env python3
# ============================================================================
# make_vectors.py : stimulus and expected results for the control testbenches
# ============================================================================

import argparse
import os

import numpy as np

from model import azimuth, chain, geometry as geo
from model.geometry import Geometry, Grid, Subswath, TIME_ONE
from model.fixed import sat
from model.range_compress import compress_echo, walk_offset

MASK_32 = 0xFFFFFFFF
MASK_48 = (1 << 48) - 1

# ---------------------------------------------------------------- register testbench operations
WRITE, READ, INPUTS, EVENTS, RING, WAIT, OUTPUT, RESPONDER, RESET = range(9)

IDENT_VALUE   = 0x54570001
ERROR         = 0x000004
STATUS        = 0x000003
SOFT_RESET    = 0x000002
VERSION       = 0x000005
ENVELOPE      = 0x000006
ACTIVE_BASE   = 0x000200
GRID_ACTIVE   = 0x000310
FIELD_MASKS   = [0x1FF] + [MASK_32] * 4 + [0xFFFF] + [MASK_32] * 5 + [0xFFFF] * 2


def signed32(value):
    value &= MASK_32
    return value - (1 << 32) if value >> 31 else value


def signed48(low, high):
    value = (high & 0xFFFF) << 32 | (low & MASK_32)
    return value - (1 << 48) if value >> 47 else value


def reason_bits(problems):
    """ENVELOPE bits from the model's list of problems."""
    bits = 0
    for text in problems:
        if "not positive" in text:
            bits |= 1 << 10
            continue
        subswath = int(text.split(":")[0].split()[1])
        if "burst length" in text:
            bits |= 1 << 8
        elif "empty line window" in text or "line window of" in text:
            bits |= 1 << 9
        elif "mosaic rate" in text:
            bits |= 1 << subswath
        elif "open lines" in text:
            bits |= 1 << (4 + subswath)
        else:
            raise ValueError("unknown envelope problem: " + text)
    return bits


def geometry_from_words(words):
    """Model geometry from staged register words, read as the RTL reads them."""
    subswaths = []
    for s in range(4):
        w = words[16 * s:16 * s + 13]
        subswaths.append(Subswath(
            echoes=w[0] & 0x1FF, burst_offset=w[1], walk=signed32(w[2]), reference_echo=w[3],
            centroid=(w[5] & 0xFFFF) << 32 | w[4], rate=w[6], near_range=w[7], bin_spacing=w[8],
            window_low=signed48(w[9], w[11]), window_high=signed48(w[10], w[12]),
            weighting=np.zeros(256)))
    return Geometry(prf=words[0x40] & 0xFFFF, cycle=words[0x41], schedule_origin=words[0x42],
                    subswaths=subswaths)


class Registers:
    """Expected behaviour of the register file, used to write the operations."""

    def __init__(self):
        self.operations = []
        self.reasons_seen = []
        self.held = (0, 0, 0)
        self.grid_is_active = False
        self.reset()

    def reset(self):
        # The chains keep the settings of the last active grid
        if self.grid_is_active:
            self.held = self.settings()
        self.shift = [0, 0]
        self.offset = [0, 0]
        self.staged = [0] * 0x50
        self.active = [0] * 0x50
        self.grid_staged = [0, 0, 0]
        self.grid_active = [0, 0, 0]
        self.geometry_active = False
        self.grid_is_active = False
        self.version = 0
        self.enable = 0
        self.errors = 0
        self.envelope = 0

    def add(self, kind, address=0, data=0, expected=0, mask=0, error=0):
        self.operations.append((kind, address, data, expected, mask, error))

    def write(self, address, data, error=0):
        self.add(WRITE, address, data & MASK_32, error=error)
        if not error and 0x10 <= address <= 0x11:
            self.shift[address - 0x10] = data & 0xF
        if not error and 0x12 <= address <= 0x13:
            self.offset[address - 0x12] = data & 0xFF

    def settings(self):
        """DETECT_SHIFT, OUTPUT_OFFSET and pitch as the outputs to the chains carry them."""
        if not self.grid_is_active:
            return self.held
        return (self.shift[1] << 4 | self.shift[0], self.offset[1] << 8 | self.offset[0], self.grid_active[2])

    def check_settings(self):
        for selector, value in zip((4, 5, 6), self.settings()):
            self.add(OUTPUT, selector, expected=value)

    def read(self, address, expected, mask=MASK_32, error=0):
        self.add(READ, address, 0, expected & mask, mask, error)

    # ------------------------------------------------------------ geometry and grid
    def stage(self, words):
        for offset, value in enumerate(words):
            subswath_word = offset < 0x40 and (offset & 15) <= 12
            shared_word = 0x40 <= offset <= 0x42
            if not (subswath_word or shared_word):
                continue
            mask = FIELD_MASKS[offset & 15] if subswath_word else (0xFFFF if offset == 0x40 else MASK_32)
            self.write(0x100 + offset, value)
            self.staged[offset] = value & mask

    def commit_geometry(self, version):
        if self.grid_is_active:
            grid = Grid(origin=self.grid_active[1] << 32 | self.grid_active[0], pitch=self.grid_active[2])
            problems = geo.envelope_problems(geometry_from_words(self.staged), grid)
        else:
            problems = []
        if problems:
            self.envelope = reason_bits(problems)
            self.reasons_seen.append(self.envelope)
            self.errors |= 1
            self.write(0x14F, version, error=1)
            return False
        self.write(0x14F, version)
        self.active = list(self.staged)
        self.geometry_active = True
        self.version = version & 0xFF
        return True

    def stage_grid(self, origin, pitch):
        error = 1 if self.enable else 0
        for index, value in enumerate([origin & MASK_32, origin >> 32 & 0xFFFF, pitch]):
            self.write(0x300 + index, value, error=error)
            if not error:
                self.grid_staged[index] = value
        if error:
            self.errors |= 4

    def commit_grid(self):
        if self.enable:
            self.errors |= 6
            self.write(0x30F, 1, error=1)
            return False
        staged = Grid(origin=self.grid_staged[1] << 32 | self.grid_staged[0], pitch=self.grid_staged[2])
        if self.geometry_active:
            problems = geo.envelope_problems(geometry_from_words(self.active), staged)
        else:
            problems = [] if staged.pitch else ["grid pitch is not positive"]
        if problems:
            self.envelope = reason_bits(problems)
            self.reasons_seen.append(self.envelope)
            self.errors |= 2
            self.write(0x30F, 1, error=1)
            return False
        self.write(0x30F, 1)
        self.grid_active = list(self.grid_staged)
        self.grid_is_active = True
        return True

    def check_active(self):
        for offset in list(range(0, 0x40, 5)) + [0x0A, 0x0B, 0x3A, 0x3C, 0x40, 0x41, 0x42]:
            if offset < 0x40 and (offset & 15) > 12:
                continue
            self.read(ACTIVE_BASE + offset, self.active[offset])
        self.read(VERSION, self.version)
        for index in range(3):
            self.read(GRID_ACTIVE + index, self.grid_active[index])
        self.add(OUTPUT, 3, expected=self.version)
        self.add(OUTPUT, 2, expected=int(self.grid_is_active) << 1 | int(self.geometry_active))
        for s in range(4):
            for offset in range(13):
                self.add(OUTPUT, 16 + 16 * s + offset, expected=self.active[16 * s + offset])
        for index in range(3):
            self.add(OUTPUT, 0x90 + index, expected=self.active[0x40 + index])
            self.add(OUTPUT, 0x80 + index, expected=self.grid_active[index])

    def check_errors(self):
        self.read(ERROR, self.errors)
        self.read(ENVELOPE, self.envelope)
        self.write(ERROR, 0xFF)
        self.errors = 0


def case_geometry_words(geometry):
    words = [0] * 0x50
    for address, value in geo.geometry_writes(geometry)[:-1]:
        words[address - 0x100] = value
    return words


def random_geometry_words(generator, base):
    """Staged words near the envelope limits, with some invalid values."""
    words = list(base)
    prf = int(generator.choice([0, 1000, 4000, 14000, 65535])) if generator.random() < 0.3 \
        else int(generator.integers(500, 14001))
    words[0x40] = prf
    words[0x41] = int(generator.choice([0, 256, 1024, int(generator.integers(1, 1 << 20))]))
    for s in range(4):
        n = int(generator.choice([63, 64, 65, 128, 129, 256, 257, int(generator.integers(60, 300))]))
        words[16 * s] = n
        low = int(generator.integers(-(1 << 47), 1 << 47)) if generator.random() < 0.3 \
            else int(generator.integers(-(1 << 31), 1 << 31))
        width = int(generator.choice([0, int(generator.integers(0, 1 << 24)), int(generator.integers(0, 1 << 30)),
                                      -int(generator.integers(1, 1000)), (1 << 32) - 1, 1 << 32,
                                      int(generator.integers(1 << 32, 1 << 40))]))
        high = max(-(1 << 47), min((1 << 47) - 1, low + width))
        words[16 * s + 9] = low & MASK_32
        words[16 * s + 10] = high & MASK_32
        words[16 * s + 11] = (low >> 32) & 0xFFFF
        words[16 * s + 12] = (high >> 32) & 0xFFFF
        words[16 * s + 2] = int(generator.integers(0, 1 << 32))
    return words


def register_operations(seed):
    generator = np.random.default_rng(seed)
    regs = Registers()
    spec = chain.short_case()

    # Identification, map errors and read-only registers
    regs.add(RESPONDER, data=3)
    regs.read(0x000000, IDENT_VALUE)
    regs.write(0x000000, 1, error=1)
    regs.read(0x000007, 0, error=1)
    regs.write(0x000099, 5, error=1)
    regs.read(0x00010D, 0, error=1)
    regs.read(0x000143, 0, error=1)
    regs.read(0x00024F, 0, error=1)
    regs.write(0x000200, 5, error=1)
    regs.read(0x000303, 0, error=1)
    regs.read(0x005000, 0, error=1)
    regs.write(0x000310, 1, error=1)
    regs.errors |= 8
    regs.check_errors()

    # Settings and their field widths
    regs.write(0x10, 0xFFFFFFF7)
    regs.write(0x11, 0x5)
    regs.write(0x12, 0x1234)
    regs.write(0x13, 0xAB)
    regs.read(0x10, 7)
    regs.read(0x11, 5)
    regs.read(0x12, 0x34)
    regs.read(0x13, 0xAB)
    regs.check_settings()

    # Enable is refused until a geometry and a grid are active
    regs.write(0x01, 1, error=1)
    regs.read(0x01, 0)
    regs.read(STATUS, 0)

    # Staging readback with field widths, nothing active yet
    words = case_geometry_words(spec["geometry"])
    words[0] = 0xFFFFFF2C
    words[5] = 0xABCD1234
    words[0x1B] = 0xABCD8765
    regs.stage(words)
    for offset in (0, 5, 0x40, 0x41, 0x42, 0x19, 0x3A, 0x1B, 0x3C):
        regs.read(0x100 + offset, regs.staged[offset])
    regs.read(0x14F, 0)
    regs.read(ACTIVE_BASE, 0)
    regs.check_active()

    # The first commit is accepted without the check when no grid is active
    regs.commit_geometry(7)
    regs.check_active()

    # Grid against the active geometry, which holds a bad burst length
    grid = spec["grid"]
    regs.stage_grid(grid.origin, grid.pitch)
    regs.read(0x302, grid.pitch)
    regs.commit_grid()
    regs.check_errors()
    regs.check_active()

    # A lost commit leaves the active set unchanged
    words = case_geometry_words(spec["geometry"])
    regs.stage(words)
    regs.check_active()
    regs.commit_geometry(8)
    regs.check_active()
    regs.commit_grid()
    regs.check_active()
    regs.check_errors()
    regs.check_settings()

    # Envelope verdicts of random geometry and grid commits
    for trial in range(160):
        if trial % 4 == 3:
            pitch = int(generator.choice([0, 1, int(generator.integers(1, 1 << 32)),
                                          int(generator.integers(1 << 16, 1 << 26))]))
            origin = int(generator.integers(0, 1 << 48))
            regs.stage_grid(origin, pitch)
            regs.commit_grid()
        else:
            words = random_geometry_words(generator, case_geometry_words(spec["geometry"]))
            regs.stage(words)
            regs.commit_geometry(int(generator.integers(0, 256)))
        regs.read(VERSION, regs.version)
        if trial % 8 == 0:
            regs.check_active()
        if trial % 5 == 0:
            regs.check_errors()
    regs.check_errors()

    # Limits met with equality, from a clean state
    regs.add(RESET, data=3)
    regs.reset()
    boundary = case_geometry_words(spec["geometry"])
    boundary[0x40], boundary[0x41] = 1000, 1
    for s in range(4):
        boundary[16 * s] = 64
        boundary[16 * s + 9] = 0
        boundary[16 * s + 10] = 3667784
        boundary[16 * s + 11] = 0
        boundary[16 * s + 12] = 0
    regs.stage(boundary)
    regs.commit_geometry(20)
    regs.stage_grid(0, 180000)
    regs.commit_grid()
    trials = [(2, 10, 3667785), (1, 10, 0), (3, 10, MASK_32), (3, 10, 0), (3, 12, 0xFFFF), (1, 12, 1),
              (0, 11, 0x8000)]
    for s, offset, value in trials:
        words = list(boundary)
        words[16 * s + offset] = value
        regs.stage(words)
        regs.commit_geometry(21 + s)
        regs.check_errors()
    regs.stage_grid(0, 1 << 20)
    regs.commit_grid()
    slots = list(boundary)
    slots[0x41] = 256
    for s in range(4):
        slots[16 * s] = 256
        slots[16 * s + 10] = 42 * (1 << 20) - 256 * TIME_ONE - 1
    regs.stage(slots)
    regs.commit_geometry(30)
    slots[10] += 1
    regs.stage(slots)
    regs.commit_geometry(31)
    regs.check_errors()
    regs.check_active()
    assert regs.version == 30 and regs.grid_active[2] == 1 << 20, "boundary sequence went astray"

    # A pitch of 2^32 - 1 passes with almost any geometry, so the host can
    # move between two pairs that do not pass the check crosswise.
    regs.stage_grid(0, MASK_32)
    regs.commit_grid()
    regs.stage(case_geometry_words(spec["geometry"]))
    regs.commit_geometry(1)
    regs.stage_grid(grid.origin, grid.pitch)
    regs.commit_grid()
    regs.check_active()
    regs.check_errors()
    if not (regs.version == 1 and regs.grid_active[2] == grid.pitch):
        regs.add(RESET, data=3)
        regs.reset()
        regs.stage(case_geometry_words(spec["geometry"]))
        regs.commit_geometry(1)
        regs.stage_grid(grid.origin, grid.pitch)
        regs.commit_grid()
        regs.check_active()
    regs.write(0x01, 1)
    regs.enable = 1
    regs.add(OUTPUT, 0, expected=1)
    regs.read(0x01, 1)

    # Replica, weighting and grid writes while chain A is enabled
    regs.write(0x001000, 0x12345678, error=1)
    regs.write(0x002004, 0x0BADF00D)
    regs.read(0x002004, 0x0BADF00D)
    regs.read(0x001000, 0)
    regs.write(0x003001, 99, error=1)
    regs.errors |= 4
    regs.stage_grid(grid.origin, grid.pitch + 1)
    regs.commit_grid()
    regs.errors |= 4
    regs.check_errors()
    regs.read(0x302, grid.pitch)

    # Geometry commits are allowed while a chain runs, here with both chains
    # reading their copies
    words = case_geometry_words(spec["geometry"])
    words[2] = 0x00001234
    regs.stage(words)
    regs.commit_geometry(2)
    regs.check_active()
    regs.write(0x01, 3)
    for version in range(40, 46):
        words[3] = version
        regs.stage(words)
        regs.commit_geometry(version)
        regs.read(VERSION, version)
    regs.check_active()
    regs.write(0x01, 1)

    # Flash region, and a forward that is never answered
    regs.write(0x004010, 0xCAFE0001)
    regs.read(0x004010, 0xCAFE0001)
    regs.add(RESPONDER, data=0xFFFF)
    regs.read(0x004010, 0, error=1)
    regs.add(RESPONDER, data=0)
    regs.read(0x002004, 0x0BADF00D)
    regs.write(0x004047, 0xCAFE0047)
    regs.read(0x004047, 0xCAFE0047)
    regs.read(0x004048, 0, error=1)
    regs.write(0x004FFF, 1, error=1)
    regs.errors |= 8
    regs.check_errors()

    # Status inputs and the software reset pulse
    regs.add(INPUTS, data=0b11 << 8 | 0b10 << 6)
    regs.add(WAIT, data=4)
    regs.read(STATUS, 1 << 9 | 1 << 8 | 0b11 << 4 | 0b01 << 2 | 0b10)
    regs.write(SOFT_RESET, 0x2A)
    regs.add(OUTPUT, 1, expected=0x2A)
    regs.add(INPUTS, data=0b11 << 8 | 0b10 << 6 | 0b000100)
    regs.add(WAIT, data=4)
    regs.read(SOFT_RESET, 0b000100)
    regs.read(STATUS, 1 << 9 | 1 << 8 | 0b11 << 4 | 0b10)
    regs.add(INPUTS, data=0b11 << 8 | 0b10 << 6)
    regs.add(WAIT, data=4)

    # Counters of both chains
    counts = np.zeros((8, 2), dtype=np.int64)
    for _ in range(40):
        pulses = int(generator.integers(0, 1 << 20)) & ~0xF
        repeat = int(generator.integers(1, 20))
        regs.add(EVENTS, repeat, pulses)
        for chain_index in range(2):
            for kind, bit in enumerate([4, 6, 8, 10, 12]):
                counts[kind, chain_index] += repeat * (pulses >> (bit + chain_index) & 1)
            counts[5, chain_index] += repeat * (pulses >> (16 + 2 * chain_index) & 3)
            counts[6, chain_index] += repeat * (pulses >> (14 + chain_index) & 1)
        rows = [int(generator.integers(0, 512)), int(generator.integers(0, 512))]
        regs.add(RING, data=rows[1] << 10 | rows[0])
        counts[7] = np.maximum(counts[7], rows)
    regs.add(RING, data=0)
    link_events = 1 << 1 | 1 << 2
    regs.add(EVENTS, 1, link_events)
    regs.errors |= (0b10 << 4) | (0b01 << 6)
    regs.add(WAIT, data=2)
    for kind in range(8):
        for chain_index in range(2):
            regs.read(0x20 + 2 * kind + chain_index, int(counts[kind, chain_index]))
    regs.check_errors()

    # Chain A reset clears only the counters of chain A
    regs.add(INPUTS, data=0b11 << 8 | 0b10 << 6 | 0b000100)
    regs.add(WAIT, data=4)
    regs.add(INPUTS, data=0b11 << 8 | 0b10 << 6)
    regs.add(WAIT, data=4)
    for kind in range(8):
        regs.read(0x20 + 2 * kind, 0)
        regs.read(0x21 + 2 * kind, int(counts[kind, 1]))

    # Control reset while both chains run and count events. The counters,
    # the register file and the enables are cleared, and the chains keep
    # their settings until the next grid commit.
    regs.write(0x10, 9)
    regs.write(0x11, 3)
    regs.write(0x12, 0x5A)
    regs.write(0x13, 0xC3)
    regs.write(0x01, 3)
    regs.enable = 3
    regs.add(OUTPUT, 0, expected=3)
    regs.check_settings()
    regs.add(EVENTS, 12, 0xFFFF0)
    regs.add(RING, data=200 << 10 | 100)
    regs.add(RING, data=0)
    regs.read(0x20, 12)
    regs.add(RESET, 0xFFFF0, data=40)
    regs.reset()
    regs.read(STATUS, 0b11 << 4 | 0b10)
    regs.add(OUTPUT, 0, expected=0)
    regs.check_settings()
    for kind in range(8):
        for chain_index in range(2):
            regs.read(0x20 + 2 * kind + chain_index, 0)
    regs.read(0x10, 0)
    regs.read(0x13, 0)
    regs.check_errors()
    regs.write(0x01, 1, error=1)
    regs.stage(case_geometry_words(spec["geometry"]))
    regs.commit_geometry(4)
    regs.check_settings()
    regs.write(0x10, 5)
    regs.write(0x13, 0x77)
    regs.stage_grid(grid.origin, grid.pitch + 5)
    regs.commit_grid()
    regs.check_settings()
    regs.write(0x01, 3)
    regs.enable = 3

    # Disable, then a control reset in mid-traffic and a read in the first clock after it
    regs.write(0x01, 0)
    regs.enable = 0
    regs.add(RESET, data=5)
    regs.reset()
    regs.read(0x000000, IDENT_VALUE)
    regs.add(RESET, data=3)
    regs.read(0x000100 + 0x41, 0)
    regs.check_active()
    regs.read(0x10, 0)
    regs.write(0x01, 2, error=1)
    regs.stage(case_geometry_words(spec["geometry"]))
    regs.commit_geometry(3)
    regs.stage_grid(grid.origin, grid.pitch)
    regs.commit_grid()
    regs.check_active()
    regs.write(0x01, 2)
    regs.read(0x01, 2)
    return regs.operations, regs


def write_registers(folder, seed):
    operations, regs = register_operations(seed)
    with open(os.path.join(folder, "registers.hex"), "w") as stream:
        for kind, address, data, expected, mask, error in operations:
            word = kind << 124 | address << 100 | data << 68 | expected << 36 | mask << 4 | error << 3
            stream.write("%032x\n" % word)
        stream.write("f" + "0" * 31 + "\n")
    return len(operations)


# ---------------------------------------------------------------- burst timing
ECHO_CLOCKS   = 40
ECHO_SAMPLES  = 8
GEOMETRY_BITS = 4 * 345 + 16 + 32 + 32 + 8


def pack_geometry(geometry):
    value = 0
    for s in reversed(range(4)):
        sub = geometry.subswaths[s]
        fields = [(sub.echoes, 9), (sub.burst_offset, 32), (sub.walk, 32), (sub.reference_echo, 32),
                  (sub.centroid, 48), (sub.rate, 32), (sub.near_range, 32), (sub.bin_spacing, 32),
                  (sub.window_low, 48), (sub.window_high, 48)]
        for field, width in fields:
            value = value << width | (int(field) & ((1 << width) - 1))
    for field, width in [(geometry.prf, 16), (geometry.cycle, 32), (geometry.schedule_origin, 32),
                         (geometry.version, 8)]:
        value = value << width | (int(field) & ((1 << width) - 1))
    return value


def header_word(subswath, burst, index, number, first, last):
    return (subswath << 62 | int(first) << 61 | int(last) << 60 | (burst & 0xFFF) << 48
            | (index & 0x1FF) << 32 | (number & MASK_32))


def close_line(geometry, grid, subswath, cycle_number):
    """First line that is still open once the burst of this cycle is done."""
    sub = geometry.subswaths[subswath]
    first, _ = geo.window_lines(grid, sub, geo.burst_centre(geometry, subswath, cycle_number))
    line = max(0, first - 2)
    while geo.last_cycle_of_line(geometry, grid, subswath, line) <= cycle_number:
        line += 1
    return line


def burst_record(geometry, grid, subswath, cycle_number, centre, epoch):
    sub = geometry.subswaths[subswath]
    first, last = geo.window_lines(grid, sub, centre)
    lines = max(0, last - first + 1)
    return [subswath, cycle_number & MASK_32, first & MASK_32, last & MASK_32, lines & 0xFF,
            geo.window_time(grid, sub, centre) & MASK_48, close_line(geometry, grid, subswath, cycle_number) & MASK_32,
            grid.pitch, sub.centroid & MASK_48, sub.rate, sub.near_range, sub.bin_spacing, epoch]


RECORD_WIDTHS = [2, 32, 32, 32, 8, 48, 32, 32, 48, 32, 32, 32, 8]


def pack(fields, widths):
    value = 0
    for field, width in zip(fields, widths):
        value = value << width | (int(field) & ((1 << width) - 1))
    return value


DESCRIPTOR_WIDTHS = [2, 12, 9, 4, 32, 32, 16, 32, 32, 8, 8]


def burst_stimulus():
    """Echo headers of the short case with faults, link losses and a commit."""
    spec = chain.short_case()
    geometry, grid = spec["geometry"], spec["grid"]
    second = chain.short_case()["geometry"]
    second.version = 2
    for sub in second.subswaths:
        sub.walk = -sub.walk * 3
        sub.reference_echo += 77
        sub.centroid = (sub.centroid + 12345) & MASK_48
        sub.rate += 1

    # Faults by (subswath, cycle) and (subswath, cycle, echo index)
    skipped = {(1, 1)}
    failed = {(0, 0, 0), (0, 0, 1), (3, 0, 63), (1, 2, 63)}
    overlong = {(1, 2)}
    loss = (2, 1, 20)
    flush = (1, 5, 30)
    outage = 3
    off_schedule = 99

    bursts = []
    for cycle_number in range(6):
        for s in range(4):
            if (s, cycle_number) not in skipped and cycle_number != outage:
                bursts.append((geo.burst_first_echo(geometry, s, cycle_number), s, cycle_number))
    bursts.append((geo.burst_first_echo(geometry, 2, 4) + 3, 2, off_schedule))
    bursts.sort()

    events = []
    for first, s, cycle_number in bursts:
        number = cycle_number * 4 + s
        count = 4 if cycle_number == off_schedule else 64
        for index in range(count + int((s, cycle_number) in overlong)):
            if (s, cycle_number, index) in failed:
                continue
            last = index == 63
            events.append(("echo", s, number, index, first + index, index == 0, last))

            # The link is down from the end of cycle 2 to the start of cycle 4
            if cycle_number == outage - 1 and s == 3 and last:
                events.append(("down", 0, 0, 0, first + index + 1, False, False))

            # A ring flush drops the open burst, and the chain waits for the next first echo
            if flush == (s, cycle_number, index):
                events.append(("flush", 0, 0, 0, first + index, False, False))

            # Two echoes of the lost burst are sent again after the retraining
            if loss == (s, cycle_number, index):
                events.append(("down", 0, 0, 0, first + index, False, False))
                events.append(("echo", s, number, index + 1, first + index + 3, False, False))
                events.append(("echo", s, number, index + 2, first + index + 4, False, False))
        if (s, cycle_number) == (1, 4):
            events.append(("commit", 0, 0, 0, first + 63, False, False))
    return geometry, second, grid, events


def reset_stimulus():
    """Echo headers with a skipped burst and a control reset in mid-burst. The
    host commits the second set before the chain runs again in mid-burst."""
    geometry, second, grid, _ = burst_stimulus()
    skipped = {(3, 1)}
    stop = (1, 2, 20)
    start = (0, 3, 10)

    bursts = []
    for cycle_number in range(5):
        for s in range(4):
            if (s, cycle_number) not in skipped:
                bursts.append((geo.burst_first_echo(geometry, s, cycle_number), s, cycle_number))
    bursts.sort()

    events = []
    for first, s, cycle_number in bursts:
        number = cycle_number * 4 + s
        for index in range(64):
            if (s, cycle_number, index) == start:
                events.append(("start", 0, 0, 0, first + index, False, False))
            events.append(("echo", s, number, index, first + index, index == 0, index == 63))
            if (s, cycle_number, index) == stop:
                events.append(("stop", 0, 0, 0, first + index + 1, False, False))
    return geometry, second, grid, events


def lengths_stimulus():
    """Two clean cycles of bursts of 65, 128, 129 and 256 echoes, which lie on
    both sides of the bounds of the FFT length and the centre index."""
    geometry, grid = chain.short_case()["geometry"], chain.short_case()["grid"]
    offset = 0
    for sub, echoes in zip(geometry.subswaths, (65, 128, 129, 256)):
        sub.echoes = echoes
        sub.burst_offset = offset
        offset += echoes
    geometry.cycle = offset

    events = []
    for cycle_number in range(2):
        for s, sub in enumerate(geometry.subswaths):
            first = geo.burst_first_echo(geometry, s, cycle_number)
            for index in range(sub.echoes):
                events.append(("echo", s, cycle_number * 4 + s, index, first + index, index == 0,
                               index == sub.echoes - 1))
    return geometry, geometry, grid, events


def jump_stimulus():
    """Echo headers of the short case with no burst sent in cycles 1, 2 and 4 to 6.

    The echoes after each gap follow at once, as if the echo numbers had
    jumped, so the estimate cannot reach the skipped bursts and the first
    burst after the gap must declare two and then three of them itself.
    """
    spec = chain.short_case()
    geometry, grid = spec["geometry"], spec["grid"]
    events = []
    for cycle_number in (0, 3, 7):
        for s in range(4):
            first = geo.burst_first_echo(geometry, s, cycle_number)
            for index in range(64):
                events.append(("echo", s, cycle_number * 4 + s, index, first + index, index == 0, index == 63))
    return geometry, geometry, grid, events


def sparse_stimulus():
    """The burst stimulus on a grid of 48 echoes, with line windows of a
    quarter pitch placed between two grid lines at every first burst, so
    that about two bursts in three hold no line."""
    geometry, second, grid, events = burst_stimulus()
    grid = Grid(origin=grid.origin, pitch=48 * TIME_ONE)
    for setup in (geometry, second):
        for s, sub in enumerate(setup.subswaths):
            centre = geo.burst_centre(setup, s, 0) * TIME_ONE
            sub.window_low = (grid.origin - centre + grid.pitch // 8) % grid.pitch - grid.pitch
            sub.window_high = sub.window_low + grid.pitch // 4
    return geometry, second, grid, events


def toggle_stimulus():
    """Echo headers of four clean cycles with CHAIN_ENABLE cleared and set
    again while an echo passes (toggle) and between two echoes (pulse).

    Echoes 21 to 23 of subswath 1, cycle 1 are not sent, so its echo 24
    arrives without the first-echo flag.
    """
    spec = chain.short_case()
    geometry, grid = spec["geometry"], spec["grid"]
    toggles = {(1, 1, 20): "toggle", (3, 2, 0): "toggle", (2, 2, 40): "pulse"}
    bursts = sorted((geo.burst_first_echo(geometry, s, k), s, k) for k in range(4) for s in range(4))
    events = []
    for first, s, cycle_number in bursts:
        for index in range(64):
            if (s, cycle_number) == (1, 1) and 21 <= index <= 23:
                continue
            events.append(("echo", s, cycle_number * 4 + s, index, first + index, index == 0, index == 63))
            if (s, cycle_number, index) in toggles:
                events.append((toggles[s, cycle_number, index], 0, 0, 0, first + index, False, False))
    return geometry, geometry, grid, events


def expected_bursts(geometry, second, grid, events):
    """Opens, closes and missing bursts that the model's burst logic gives."""
    opens, closes, missing = [], [], []
    active = geometry
    open_burst = None
    refused = None
    waiting = False
    epoch = 0
    done = {}
    tag = 0

    def declare(s, upto):
        if s in done:
            for k in range(done[s] + 1, upto):
                centre = geo.burst_centre(geometry, s, k)
                missing.append(burst_record(active, grid, s, k, centre, epoch))
            done[s] = max(done[s], upto - 1)

    stopped = False
    latest = None
    for kind, s, number, index, echo_number, first, last in events:
        if kind in ("commit", "start"):
            active = second
            stopped = False
            continue

        # A control reset declares the open burst and the overdue ones
        # missing, and the schedule starts afresh after the restart
        if kind == "stop":
            if open_burst is not None:
                closes.append((open_burst["tag"], 1, open_burst["count"]))
                missing.append(open_burst["record"])
                done.pop(open_burst["s"], None)
                open_burst = None
            for t in list(done):
                declare(t, chain.overdue_cycle(active, t, done[t], latest) + 1)
            done = {}
            epoch += 1
            stopped = True
            refused = None
            waiting = False
            continue
        if stopped:
            continue

        # The host clears CHAIN_ENABLE and sets it again. The open burst is
        # dropped without a declaration, and the schedule starts afresh.
        if kind in ("toggle", "pulse"):
            if open_burst is not None:
                closes.append((open_burst["tag"], 1, open_burst["count"]))
                open_burst = None
            done = {}
            epoch += 1
            refused = None
            waiting = False
            continue
        if kind in ("down", "flush"):
            if open_burst is not None:
                closes.append((open_burst["tag"], 1, open_burst["count"]))
                missing.append(open_burst["record"])
                open_burst = None
            epoch += 1
            waiting = True
            continue
        if waiting:
            if not first:
                continue
            waiting = False
        latest = echo_number
        if refused == (s, number):
            continue
        if open_burst is not None and (open_burst["s"], open_burst["number"]) != (s, number):
            closes.append((open_burst["tag"], 0, open_burst["count"]))
            open_burst = None
        if open_burst is None:
            echo = chain.Echo(subswath=s, burst_number=number, echo_index=index, echo_number=echo_number,
                              samples=None, first=first, last=last)
            descriptor = chain.open_burst(active, echo)
            if descriptor is None:
                refused = (s, number)
                continue
            declare(s, descriptor.cycle_number)
            done[s] = descriptor.cycle_number
            fields = [s, number, descriptor.echoes, descriptor.log2_fft, descriptor.first_echo_number,
                      descriptor.centre_echo_number, descriptor.walk_columns, descriptor.walk,
                      descriptor.reference_echo, descriptor.geometry_version, epoch]
            record = burst_record(active, grid, s, descriptor.cycle_number, descriptor.centre_echo_number, epoch)
            opens.append((fields, record))
            open_burst = dict(s=s, number=number, tag=tag, count=0, echoes=descriptor.echoes, record=record)
            tag = (tag + 1) & 15
        if index >= open_burst["echoes"]:
            continue
        open_burst["count"] += 1
        if last:
            closes.append((open_burst["tag"], 0, open_burst["count"]))
            open_burst = None
    return opens, closes, missing


def far_stimulus(later=200_000, before=75_000):
    """The burst stimulus later echo numbers, with every line window moved
    before echoes ahead of the burst centre, beyond the 32-bit range."""
    geometry, second, grid, events = burst_stimulus()
    for setup in (geometry, second):
        setup.schedule_origin += later
        for sub in setup.subswaths:
            sub.reference_echo += later
            sub.window_low -= before * TIME_ONE
            sub.window_high -= before * TIME_ONE
    grid = Grid(origin=grid.origin + (later - before) * TIME_ONE, pitch=grid.pitch)
    events = [(kind, s, number, index, echo_number + later, first, last)
              for kind, s, number, index, echo_number, first, last in events]
    return geometry, second, grid, events


def write_bursts(folder, name="burst", origin_lines=0, stimulus=None):
    """Vector files name_*.hex. A grid origin moved by origin_lines pitches gives
    windows that start below line 0 or are empty in the first bursts."""
    stimulus = stimulus or {"reset": reset_stimulus, "far": far_stimulus, "sparse": sparse_stimulus,
                            "toggle": toggle_stimulus, "lengths": lengths_stimulus}.get(name, burst_stimulus)
    geometry, second, grid, events = stimulus()
    grid = Grid(origin=grid.origin + origin_lines * grid.pitch, pitch=grid.pitch)
    opens, closes, missing = expected_bursts(geometry, second, grid, events)

    with open(os.path.join(folder, name + "_geometry.hex"), "w") as stream:
        stream.write("%0*x\n" % ((GEOMETRY_BITS + 3) // 4, pack_geometry(geometry)))
        stream.write("%0*x\n" % ((GEOMETRY_BITS + 3) // 4, pack_geometry(second)))
        stream.write("%020x\n" % (grid.origin << 32 | grid.pitch))

    # Kind, header and time in echo periods from the schedule origin. An
    # echo never waits for more than one echo period, so a jump in the echo
    # numbers takes no time.
    origin = geometry.schedule_origin
    kinds = {"echo": 0, "down": 1, "commit": 2, "stop": 3, "start": 4, "flush": 5, "toggle": 6, "pulse": 7}
    time = 0
    with open(os.path.join(folder, name + "_events.hex"), "w") as stream:
        for kind, s, number, index, echo_number, first, last in events:
            header = header_word(s, number, index, echo_number, first, last)
            time = time + 1 if stimulus is jump_stimulus and time else echo_number - origin
            stream.write("%x %016x %08x\n" % (kinds[kind], header, time))
        stream.write("f %016x %08x\n" % (0, time + 20))

    with open(os.path.join(folder, name + "_opens.hex"), "w") as stream:
        for fields, record in opens:
            stream.write("%x %x\n" % (pack(fields, DESCRIPTOR_WIDTHS), pack(record, RECORD_WIDTHS)))
    with open(os.path.join(folder, name + "_closes.hex"), "w") as stream:
        for tag, drop, count in closes:
            stream.write("%x %x %03x\n" % (tag, drop, count))
    with open(os.path.join(folder, name + "_missing.hex"), "w") as stream:
        for record in missing:
            stream.write("%x\n" % pack(record, RECORD_WIDTHS))
    if name != "burst":
        return len(opens), len(closes), len(missing)

    # The first burst under either geometry, for the commit at a burst start
    with open(os.path.join(folder, "burst_switch.hex"), "w") as stream:
        for active in (geometry, second):
            first_echo = [e for e in events if e[0] == "echo"][0]
            single = [first_echo[:5] + (True, False)]
            opened, _, _ = expected_bursts(active, active, grid, single)
            fields, record = opened[0]
            stream.write("%x %x\n" % (pack(fields, DESCRIPTOR_WIDTHS), pack(record, RECORD_WIDTHS)))
    return len(opens), len(closes), len(missing)


# ---------------------------------------------------------------- Doppler-centroid estimator
def burst_columns(spec, polarization, subswath, cycle_number, generator, replaced=(), silent_block=None):
    """Range-compressed columns (3072, 64, 2) of one burst, plus a tone per block."""
    geometry = spec["geometry"]
    scene = spec["scenes"][polarization]
    replica = chain.replica_spectrum(scene)
    sub = geometry.subswaths[subswath]
    first = geo.burst_first_echo(geometry, subswath, cycle_number)
    echoes = np.stack([chain.echo_samples(scene, geometry, subswath, first + n) for n in range(sub.echoes)])
    echo = chain.Echo(subswath, 0, 0, first, echoes[0], True)
    descriptor = chain.open_burst(geometry, echo)
    distances = np.array([walk_offset(sub.walk, first + n, sub.reference_echo, descriptor.walk_columns)
                          for n in range(sub.echoes)])
    rows = compress_echo(echoes, replica, distances)

    # A tone of its own in every block, with noise, so that every angle is exercised
    n = np.arange(sub.echoes)[None, :]
    frequencies = generator.uniform(-0.5, 0.5, azimuth.BLOCKS)
    amplitudes = generator.choice([0.0, 3.0, 300.0, 20000.0, 120000.0], azimuth.BLOCKS)
    tone = np.zeros((geo.RANGE_BINS, sub.echoes), dtype=np.complex128)
    for block in range(azimuth.BLOCKS):
        span = slice(96 * block, 96 * block + 96)
        phases = generator.uniform(0, 2 * np.pi, (96, 1))
        noise = generator.normal(0, 1 + amplitudes[block] / 50, (96, sub.echoes, 2))
        tone[span] = amplitudes[block] * np.exp(1j * (2 * np.pi * frequencies[block] * n + phases))
        tone[span] += noise[..., 0] + 1j * noise[..., 1]
    columns = rows.transpose(1, 0, 2) + np.stack([np.floor(tone.real + 0.5), np.floor(tone.imag + 0.5)],
                                                 axis=-1).astype(np.int64)
    columns = sat(columns, 18)
    if silent_block is not None:
        columns[96 * silent_block:96 * silent_block + 96] = 0
    flags = np.zeros(sub.echoes, dtype=bool)
    for index in replaced:
        columns[:, index] = 0
        flags[index] = True
    return columns, flags


def write_doppler(folder, seed):
    """Bursts of two subswaths with a rejoin, and the centroid in use for each."""
    generator = np.random.default_rng(seed)
    spec = chain.short_case()
    geometry = spec["geometry"]
    plan = [(0, 0, 0, (), None), (1, 0, 0, (5,), 7), (0, 1, 0, (0, 31, 63), 3), (1, 1, 0, (), None),
            (0, 2, 0, (), 3), (0, 3, 1, (), None), (0, 4, 1, (), 5), (0, 5, 1, (), None), (1, 2, 1, (), None)]
    estimates = {}
    host_words = []
    expected = []
    with open(os.path.join(folder, "doppler_columns.hex"), "w") as stream:
        for subswath, cycle_number, epoch, replaced, silent in plan:
            columns, flags = burst_columns(spec, 0, subswath, cycle_number, generator, replaced, silent)
            host = geometry.subswaths[subswath].centroid & MASK_48
            key = (subswath, epoch)
            in_use = estimates.get(key, np.full(azimuth.BLOCKS, host, dtype=np.int64))
            estimates = {k: v for k, v in estimates.items() if k[1] == epoch}
            expected.append(in_use.copy())
            estimates[key] = azimuth.estimate_centroids(columns, flags, in_use)
            host_words.append((subswath, epoch, host, columns.shape[1]))
            words = ((columns[..., 0] & 0x3FFFF) << 18) | (columns[..., 1] & 0x3FFFF)
            stream.write("\n".join("%09x" % w for w in words.reshape(-1)) + "\n")
    with open(os.path.join(folder, "doppler_bursts.hex"), "w") as stream:
        for subswath, epoch, host, echoes in host_words:
            stream.write("%x %02x %012x %03x\n" % (subswath, epoch, host, echoes))
    with open(os.path.join(folder, "doppler_expected.hex"), "w") as stream:
        for in_use in expected:
            stream.write("\n".join("%012x" % int(v) for v in in_use) + "\n")
    return len(plan)


def main():
    parser = argparse.ArgumentParser(description="write the control testbench vectors")
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", choices=["registers", "bursts", "doppler"])
    options = parser.parse_args()
    os.makedirs(options.folder, exist_ok=True)
    if options.only in (None, "registers"):
        print("registers: %d operations" % write_registers(options.folder, options.seed))
    if options.only in (None, "bursts"):
        print("bursts: %d opens, %d closes, %d missing" % write_bursts(options.folder))
        print("edge bursts: %d opens, %d closes, %d missing" % write_bursts(options.folder, "edge", 20))
        print("reset bursts: %d opens, %d closes, %d missing" % write_bursts(options.folder, "reset"))
        print("far bursts: %d opens, %d closes, %d missing" % write_bursts(options.folder, "far"))
        print("sparse bursts: %d opens, %d closes, %d missing" % write_bursts(options.folder, "sparse"))
        print("toggle bursts: %d opens, %d closes, %d missing" % write_bursts(options.folder, "toggle"))
        print("lengths bursts: %d opens, %d closes, %d missing" % write_bursts(options.folder, "lengths"))
        print("jump bursts: %d opens, %d closes, %d missing"
              % write_bursts(options.folder, "jump", stimulus=jump_stimulus))
    if options.only in (None, "doppler"):
        print("doppler: %d bursts" % write_doppler(options.folder, options.seed))


if __name__ == "__main__":
    main()
