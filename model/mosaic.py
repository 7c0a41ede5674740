# ============================================================================
# mosaic.py : look summation, line closing and 8-bit line out
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from model.fixed import usat
from model.geometry import (RANGE_BINS, LINE_SLOTS, TIME_ONE, window_lines, burst_centre,
                            last_cycle_of_line, line_time)

ACCUMULATOR_BASE  = 1_572_864
SUBSWATH_WORDS    = 131_072
POWER_BITS        = 36


@dataclass
class OpenLine:
    power: np.ndarray = field(default_factory=lambda: np.zeros(RANGE_BINS, dtype=np.int64))
    looks: int = 0
    missing: int = 0
    replaced: int = 0
    version: int = 0


@dataclass
class ImageLine:
    polarization: int
    subswath: int
    line: int
    looks: int
    missing: int
    replaced: int
    version: int
    line_echo: int
    power: np.ndarray
    codes: np.ndarray

    def header(self):
        return pack_header(self)


# ---------------------------------------------------------------- addresses and codes
def word_address(subswath, line, column):
    return ACCUMULATOR_BASE + SUBSWATH_WORDS * subswath + RANGE_BINS * (line % LINE_SLOTS) + column


def log_code(power, output_offset):
    """8 e + m - o_out clamped to 0 to 255; zero power gives 0."""
    power = np.asarray(power, dtype=np.int64)
    exponent = np.zeros_like(power)
    for bit in range(1, POWER_BITS):
        exponent = np.where(power >> bit != 0, bit, exponent)
    mantissa = ((power << 3) >> exponent) & 7
    code = np.clip(8 * exponent + mantissa - output_offset, 0, 255)
    return np.where(power == 0, 0, code).astype(np.int64)


def pack_header(line):
    """128-bit line header as an integer."""
    value = (line.line & 0xFFFFFFFF) << 96
    value |= (line.subswath & 3) << 94
    value |= (line.polarization & 1) << 93
    value |= min(line.looks, 255) << 80
    value |= min(line.missing, 255) << 72
    value |= min(line.replaced, 0xFFFF) << 56
    value |= (line.version & 0xFF) << 48
    value |= line.line_echo & 0xFFFFFFFF
    return value


def unpack_header(value):
    return {"line": value >> 96 & 0xFFFFFFFF, "subswath": value >> 94 & 3,
            "polarization": value >> 93 & 1, "looks": value >> 80 & 0xFF,
            "missing": value >> 72 & 0xFF, "replaced": value >> 56 & 0xFFFF,
            "version": value >> 48 & 0xFF, "line_echo": value & 0xFFFFFFFF}


# ---------------------------------------------------------------- one subswath
class SubswathMosaic:
    def __init__(self, polarization, subswath):
        self.polarization = polarization
        self.subswath = subswath
        self.lines = {}
        self.next_line = None
        self.sent = []

    def _line(self, line):
        if line not in self.lines:
            if len(self.lines) >= LINE_SLOTS:
                raise RuntimeError("subswath %d: more than %d open lines" % (self.subswath, LINE_SLOTS))
            self.lines[line] = OpenLine()
        return self.lines[line]

    def add_burst(self, update, replaced, version):
        """Saturating look summation of one focused burst."""
        if self.next_line is None:
            self.next_line = update.first_line
        for row in range(update.powers.shape[0]):
            line = update.first_line + row
            if line < self.next_line:
                raise RuntimeError("update to line %d after its readout" % line)
            entry = self._line(line)
            entry.power = usat(entry.power + update.powers[row], POWER_BITS)
            entry.looks += 1
            entry.replaced += replaced
            entry.version = version

    def add_missing(self, geometry, grid, cycle_number):
        centre = burst_centre(geometry, self.subswath, cycle_number)
        first, last = window_lines(grid, geometry.subswaths[self.subswath], centre)
        if self.next_line is None:
            self.next_line = first
        for line in range(max(first, self.next_line), last + 1):
            self._line(line).missing += 1

    def close(self, geometry, grid, done_cycle, output_offset):
        """Read out, in order, every line whose last burst is done."""
        closed = []
        while self.next_line is not None and \
                last_cycle_of_line(geometry, grid, self.subswath, self.next_line) <= done_cycle:
            entry = self.lines.pop(self.next_line, OpenLine())
            line_echo = line_time(grid, self.next_line) // TIME_ONE
            closed.append(ImageLine(self.polarization, self.subswath, self.next_line, entry.looks,
                                    entry.missing, entry.replaced, entry.version, line_echo,
                                    entry.power, log_code(entry.power, output_offset)))
            self.next_line += 1
        self.sent.extend(closed)
        return closed
