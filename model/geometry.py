# ============================================================================
# geometry.py : subswath geometry, grid, schedule and envelope check
# ============================================================================

from dataclasses import dataclass, field, replace

import numpy as np

from model import phasegen

SUBSWATHS        = 4
RANGE_BINS       = 3072
LINE_SLOTS       = 42
MOSAIC_SHARE     = 11_000_000
LINE_ACCESSES    = 2 * RANGE_BINS
TIME_ONE         = 1 << 16
WALK_ONE         = 1 << 28
PHASE_ONE        = 1 << 48
WEIGHT_MAX       = 131071
MIN_ECHOES       = 64
MAX_ECHOES       = 256
WINDOW_BITS      = 48
WINDOW_WIDTH_MAX = (1 << 32) - 1


# ---------------------------------------------------------------- register values
@dataclass
class Subswath:
    echoes: int              # N, 64 to 256
    burst_offset: int        # first echo of the burst within the cycle
    walk: int                # w, signed, 2^-28 bins per echo
    reference_echo: int      # n_ref
    centroid: int            # f, signed, 2^-48 cycles per echo
    rate: int                # K of the phase generator
    near_range: int          # R0 of the phase generator
    bin_spacing: int         # dR of the phase generator
    window_low: int          # A_lo, signed 48 bits, 2^-16 echoes
    window_high: int         # A_hi, signed 48 bits, 2^-16 echoes
    weighting: np.ndarray = field(default=None, repr=False)

    def __post_init__(self):
        if self.weighting is None:
            self.weighting = default_weighting(self.echoes)


@dataclass
class Geometry:
    prf: int                 # Hz, rounded up
    cycle: int               # C, echoes between bursts of one subswath
    schedule_origin: int     # echo number at which cycle 0 starts
    subswaths: list
    version: int = 1


@dataclass
class Grid:
    origin: int              # T_0, 2^-16 echoes, 48 bits
    pitch: int               # P, 2^-16 echoes, 32 bits


# ---------------------------------------------------------------- burst placement
def log2_fft(echoes):
    return max(6, int(echoes - 1).bit_length())


def pad_offset(echoes):
    return ((1 << log2_fft(echoes)) - echoes) >> 1


def centre_index(echoes):
    """n_ctr, the echo index of the burst centre."""
    return (1 << (log2_fft(echoes) - 1)) - pad_offset(echoes)


def burst_first_echo(geometry, subswath, cycle_number):
    return geometry.schedule_origin + cycle_number * geometry.cycle + geometry.subswaths[subswath].burst_offset


def burst_centre(geometry, subswath, cycle_number):
    echoes = geometry.subswaths[subswath].echoes
    return burst_first_echo(geometry, subswath, cycle_number) + centre_index(echoes)


def cycle_of(geometry, subswath, first_echo):
    """Cycle number of a burst from its first echo number, None if off schedule."""
    offset = first_echo - geometry.schedule_origin - geometry.subswaths[subswath].burst_offset
    if offset % geometry.cycle:
        return None
    return offset // geometry.cycle


# ---------------------------------------------------------------- line window
def line_time(grid, line):
    return grid.origin + line * grid.pitch


def window_lines(grid, subswath, centre_echo):
    """First and last grid line (j_lo, j_hi) of a burst; j_hi < j_lo when empty."""
    low = centre_echo * TIME_ONE + subswath.window_low - grid.origin
    high = centre_echo * TIME_ONE + subswath.window_high - grid.origin
    first = max(0, -((-low) // grid.pitch))
    last = high // grid.pitch
    return first, last


def window_time(grid, subswath, centre_echo):
    """T_{j_lo} - n_c 2^16, also for a window that holds no line."""
    first, _ = window_lines(grid, subswath, centre_echo)
    return line_time(grid, first) - centre_echo * TIME_ONE


def last_cycle_of_line(geometry, grid, subswath, line):
    """Cycle number of the last burst of a subswath whose window holds a line."""
    sub = geometry.subswaths[subswath]
    base = burst_centre(geometry, subswath, 0) * TIME_ONE
    latest = line_time(grid, line) - sub.window_low - base
    return latest // (geometry.cycle * TIME_ONE)


# ---------------------------------------------------------------- grid envelope
def envelope_problems(geometry, grid):
    """Reasons why a geometry and grid pair is refused; empty when accepted."""
    problems = []
    if grid.pitch <= 0:
        return ["grid pitch is not positive"]
    if geometry.prf <= 0 or geometry.cycle <= 0:
        return ["PRF or cycle is not positive"]

    for index, sub in enumerate(geometry.subswaths):
        width = sub.window_high - sub.window_low
        if not MIN_ECHOES <= sub.echoes <= MAX_ECHOES:
            problems.append("subswath %d: burst length %d" % (index, sub.echoes))
            continue
        if width < 0:
            problems.append("subswath %d: empty line window" % index)
            continue
        if width > WINDOW_WIDTH_MAX:
            problems.append("subswath %d: line window of %d echoes above %d"
                            % (index, width >> 16, WINDOW_WIDTH_MAX >> 16))
            continue

        # Mosaic accesses while this burst is focused, with W / P + 1 lines per
        # burst and the readout of all four subswaths on top.
        demand = LINE_ACCESSES * geometry.prf * (
            (width + grid.pitch) + SUBSWATHS * TIME_ONE * sub.echoes)
        supply = MOSAIC_SHARE * sub.echoes * grid.pitch
        if demand > supply:
            problems.append("subswath %d: mosaic rate %.2f M/s above %.2f M/s"
                            % (index, demand / (sub.echoes * grid.pitch) / 1e6, MOSAIC_SHARE / 1e6))

        # Open lines span the window of one burst and the lines that the
        # previous burst of the subswath closed and that still await readout.
        if width + geometry.cycle * TIME_ONE >= LINE_SLOTS * grid.pitch:
            lines = (width + geometry.cycle * TIME_ONE) // grid.pitch + 1
            problems.append("subswath %d: %d open lines above %d slots" % (index, lines, LINE_SLOTS))
    return problems


def mosaic_rate(geometry, grid, subswath):
    sub = geometry.subswaths[subswath]
    width = sub.window_high - sub.window_low
    return LINE_ACCESSES * geometry.prf * ((width + grid.pitch) / (sub.echoes * grid.pitch)
                                           + SUBSWATHS * TIME_ONE / grid.pitch)


def open_lines(geometry, grid, subswath):
    sub = geometry.subswaths[subswath]
    return (sub.window_high - sub.window_low + geometry.cycle * TIME_ONE) // grid.pitch + 1


# ---------------------------------------------------------------- azimuth weighting
def default_weighting(echoes):
    """Hann weighting over the N echoes of a burst, 256 entries, 18-bit unsigned."""
    n = np.arange(echoes)
    values = 0.5 - 0.5 * np.cos(2 * np.pi * (n + 0.5) / echoes)
    table = np.zeros(MAX_ECHOES, dtype=np.int64)
    table[:echoes] = np.floor(WEIGHT_MAX * values + 0.5)
    return table


# ---------------------------------------------------------------- physical parameters
def _per_subswath(value):
    if np.ndim(value) == 0:
        return [value] * SUBSWATHS
    if len(value) != SUBSWATHS:
        raise ValueError("expected one value per subswath")
    return list(value)


def from_physical(wavelength, velocity, prf, near_range, bin_spacing, burst_lengths,
                  line_spacing, radial_velocity=0.0, centroid=0.0, processed_band=0.8,
                  reference_echo=0, schedule_origin=0, burst_gap=0, grid_origin=None,
                  version=1):
    """Register values from physical parameters.

    wavelength (m), velocity (m/s), prf (Hz), bin_spacing (m, slant range per
    bin). near_range (m), burst_lengths (echoes), radial_velocity (m/s,
    positive when the range grows) and centroid (Hz) take one value or one per
    subswath. line_spacing is the grid pitch in echoes. processed_band (one
    value or one per subswath) is the used fraction of the Doppler band, which
    sets the line window from the chirp rate at near range. reference_echo is n_ref, schedule_origin the
    echo number of the first burst of subswath 0, and burst_gap the echoes
    left between bursts. grid_origin is T_0 in echoes, by default the line
    time just below the first line window. Returns (Geometry, Grid).
    """
    near_range = _per_subswath(near_range)
    burst_lengths = [int(n) for n in _per_subswath(burst_lengths)]
    radial_velocity = _per_subswath(radial_velocity)
    centroid = _per_subswath(centroid)
    processed_band = _per_subswath(processed_band)

    offsets = np.concatenate([[0], np.cumsum(np.array(burst_lengths) + burst_gap)[:-1]])
    cycle = int(sum(burst_lengths) + SUBSWATHS * burst_gap)
    pitch = int(np.floor(line_spacing * TIME_ONE + 0.5))

    subswaths = []
    for index in range(SUBSWATHS):
        rate, r0, dr = phasegen.host_constants(wavelength, velocity, prf, near_range[index], bin_spacing)
        chirp = phasegen.chirp_rate(rate, r0, dr, 0) / PHASE_ONE
        frequency = centroid[index] / prf
        walk = radial_velocity[index] / (prf * bin_spacing)

        # Lines seen at the band edges, from nu = -2 c (T - n_c) - f
        low = (frequency - processed_band[index] / 2) / (-2 * chirp)
        high = (frequency + processed_band[index] / 2) / (-2 * chirp)

        subswaths.append(Subswath(
            echoes=burst_lengths[index],
            burst_offset=int(offsets[index]),
            walk=int(np.floor(walk * WALK_ONE + 0.5)),
            reference_echo=int(reference_echo) & 0xFFFFFFFF,
            centroid=int(np.floor(frequency * PHASE_ONE + 0.5)),
            rate=rate, near_range=r0, bin_spacing=dr,
            window_low=int(np.ceil(low * TIME_ONE)),
            window_high=int(np.floor(high * TIME_ONE)),
            weighting=default_weighting(burst_lengths[index])))

    geometry = Geometry(prf=int(np.ceil(prf)), cycle=cycle, schedule_origin=int(schedule_origin),
                        subswaths=subswaths, version=version)
    if grid_origin is None:
        first = min(burst_centre(geometry, s, 0) * TIME_ONE + subswaths[s].window_low
                    for s in range(SUBSWATHS))
        origin = max(0, (first // pitch) * pitch)
    else:
        origin = int(np.floor(grid_origin * TIME_ONE + 0.5))
    return geometry, Grid(origin=origin, pitch=pitch)


def with_version(geometry, version):
    return replace(geometry, version=version)


# ---------------------------------------------------------------- register writes
IDENT              = 0x000000
CHAIN_ENABLE       = 0x000001
DETECT_SHIFT       = (0x000010, 0x000011)
OUTPUT_OFFSET      = (0x000012, 0x000013)
GEOMETRY_BASE      = 0x000100
GEOMETRY_STRIDE    = 0x10
PRF_REGISTER       = 0x000140
CYCLE_REGISTER     = 0x000141
ORIGIN_REGISTER    = 0x000142
GEOMETRY_COMMIT    = 0x00014F
ACTIVE_OFFSET      = 0x000100
GRID_ORIGIN_LOW    = 0x000300
GRID_ORIGIN_HIGH   = 0x000301
GRID_PITCH         = 0x000302
GRID_COMMIT        = 0x00030F
REPLICA_BASE       = (0x001000, 0x002000)
WEIGHTING_BASE     = 0x003000


def _word(value):
    return int(value) & 0xFFFFFFFF


def geometry_writes(geometry):
    """Staging writes and the commit of one geometry set."""
    writes = []
    for index, sub in enumerate(geometry.subswaths):
        base = GEOMETRY_BASE + GEOMETRY_STRIDE * index
        centroid = int(sub.centroid) & ((1 << 48) - 1)
        values = [sub.echoes, sub.burst_offset, sub.walk, sub.reference_echo,
                  centroid & 0xFFFFFFFF, centroid >> 32, sub.rate, sub.near_range,
                  sub.bin_spacing, sub.window_low, sub.window_high,
                  (sub.window_low >> 32) & 0xFFFF, (sub.window_high >> 32) & 0xFFFF]
        writes += [(base + offset, _word(value)) for offset, value in enumerate(values)]
    writes += [(PRF_REGISTER, geometry.prf), (CYCLE_REGISTER, _word(geometry.cycle)),
               (ORIGIN_REGISTER, _word(geometry.schedule_origin)),
               (GEOMETRY_COMMIT, geometry.version & 0xFF)]
    return writes


def grid_writes(grid):
    origin = int(grid.origin) & ((1 << 48) - 1)
    return [(GRID_ORIGIN_LOW, origin & 0xFFFFFFFF), (GRID_ORIGIN_HIGH, origin >> 32),
            (GRID_PITCH, _word(grid.pitch)), (GRID_COMMIT, 1)]


def weighting_writes(geometry):
    writes = []
    for index, sub in enumerate(geometry.subswaths):
        base = WEIGHTING_BASE + 256 * index
        writes += [(base + n, int(a)) for n, a in enumerate(sub.weighting)]
    return writes
