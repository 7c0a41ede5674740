# ============================================================================
# scenes.py : point-target scenes and raw echo simulation
# ============================================================================
"""Point-target scenes held as small JSON files in tests/cases/scenes/.

Echoes use the straight-flight hyperbolic range history with stop and go,
and only the main lobe of the two-way antenna pattern.
"""

import json
import math
import os
from dataclasses import dataclass

import numpy as np

SPEED_OF_LIGHT = 299792458.0
ECHO_SAMPLES   = 3584
RANGE_POINTS   = 4096
RANGE_BINS     = 3072
CHIRP_SAMPLES  = 512
GRID_ONE       = 1 << 16
WEIGHT_ONE     = 131071
REPLICA_ONE    = 32767
SAMPLE_LIMIT   = 32767
SUBSWATHS      = 4
SEARCH_LINES   = 1

SCENE_FOLDER = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                            "tests", "cases", "scenes")


# ---------------------------------------------------------------- scene description
@dataclass
class Radar:
    wavelength: float
    velocity: float
    prf: float
    sample_rate: float
    chirp_bandwidth: float
    doppler_bandwidth: float
    radial_velocity: float = 0.0
    range_weighting: float = 0.54
    azimuth_weighting: float = 0.54

    @property
    def bin_spacing(self):
        return SPEED_OF_LIGHT / (2.0 * self.sample_rate)

    @property
    def chirp_duration(self):
        return CHIRP_SAMPLES / self.sample_rate

    @property
    def centroid(self):
        """Doppler centroid at beam centre in Hz (approaching is positive)."""
        return -2.0 * self.radial_velocity / self.wavelength

    @property
    def walk(self):
        """Range walk at beam centre in range bins per echo."""
        return self.radial_velocity / (self.prf * self.bin_spacing)

    def doppler_rate(self, slant_range):
        return 2.0 * self.velocity ** 2 / (self.wavelength * slant_range)


@dataclass
class Target:
    subswath: int
    range: float
    time: float
    amplitude: float
    name: str = ""
    midway: bool = False


@dataclass
class Burst:
    subswath: int
    burst_number: int
    first_echo: int
    echoes: int
    samples: np.ndarray = None

    @property
    def log2_fft(self):
        return max(6, (self.echoes - 1).bit_length())

    @property
    def centre_offset(self):
        size = 1 << self.log2_fft
        return size // 2 - ((size - self.echoes) >> 1)

    @property
    def centre_echo(self):
        return self.first_echo + self.centre_offset


@dataclass
class Scene:
    name: str
    description: str
    radar: Radar
    near_range: list
    burst_echoes: list
    burst_gap: int
    first_echo: int
    processed_band: list
    detect_shift: int
    grid_start: int
    grid_pitch: int
    window: list
    reference_echo: list
    targets: list
    slow: bool = False

    @property
    def cycle(self):
        return sum(self.burst_echoes) + SUBSWATHS * self.burst_gap

    def burst_offset(self, subswath):
        return sum(self.burst_echoes[:subswath]) + subswath * self.burst_gap

    def burst(self, subswath, cycle_index):
        first = self.first_echo + cycle_index * self.cycle + self.burst_offset(subswath)
        number = (cycle_index * SUBSWATHS + subswath) % 4096
        return Burst(subswath, number, first, self.burst_echoes[subswath])

    def target_column(self, target):
        """Output column of a target, its slant range at n_ref on the linear walk."""
        radar = self.radar
        reference = self.reference_echo[target.subswath]
        seen = beam_centre_time(radar, target)
        slant = range_history(radar, target, seen)
        walked = radar.radial_velocity * (reference / radar.prf - seen)
        return (slant + walked - self.near_range[target.subswath]) / radar.bin_spacing

    def target_line(self, target):
        return (target.time * self.radar.prf * GRID_ONE - self.grid_start) / self.grid_pitch

    def bursts_for(self, subswath, lines=SEARCH_LINES):
        """Every burst of a subswath whose window reaches lines near a target."""
        low, high = (value / GRID_ONE for value in self.window[subswath])
        margin = lines * self.grid_pitch / GRID_ONE
        offset = self.first_echo + self.burst_offset(subswath) + self.burst_echoes[subswath] / 2
        wanted = {}
        for target in self.targets:
            if target.subswath != subswath:
                continue
            line_echo = target.time * self.radar.prf
            first = math.floor((line_echo - margin - high - offset) / self.cycle) - 1
            last = math.ceil((line_echo + margin - low - offset) / self.cycle) + 1
            for index in range(max(first, 0), last + 1):
                burst = self.burst(subswath, index)
                if line_echo - margin - high <= burst.centre_echo <= line_echo + margin - low:
                    wanted[index] = burst
        return [wanted[index] for index in sorted(wanted)]


# ---------------------------------------------------------------- geometry
def range_history(radar, target, time):
    """Slant range at pulse time (stop and go, straight flight)."""
    along = radar.velocity * (np.asarray(time, dtype=np.float64) - target.time)
    return np.sqrt(target.range ** 2 + along ** 2)


def squint_sine(radar):
    return -radar.radial_velocity / radar.velocity


def beam_centre_time(radar, target):
    """Pulse time at which the target crosses the beam centre."""
    sine = squint_sine(radar)
    return target.time - target.range * sine / (radar.velocity * math.sqrt(1.0 - sine * sine))


def doppler(radar, target, time):
    slant = range_history(radar, target, time)
    look_sine = radar.velocity * (target.time - np.asarray(time, dtype=np.float64)) / slant
    return 2.0 * radar.velocity * look_sine / radar.wavelength


def antenna_gain(radar, target, time):
    """Two-way amplitude pattern, main lobe only."""
    offset = 0.886 * (doppler(radar, target, time) - radar.centroid) / radar.doppler_bandwidth
    return np.where(np.abs(offset) < 1.0, np.sinc(offset) ** 2, 0.0)


# ---------------------------------------------------------------- weightings
def raised_cosine(count, pedestal):
    if count == 1:
        return np.ones(1)
    phase = 2.0 * np.pi * np.arange(count) / (count - 1)
    return pedestal - (1.0 - pedestal) * np.cos(phase)


def azimuth_weights(scene, subswath):
    """Host's azimuth weighting a[n], 18-bit unsigned."""
    window = raised_cosine(scene.burst_echoes[subswath], scene.radar.azimuth_weighting)
    return np.floor(WEIGHT_ONE * window + 0.5).astype(np.int64)


def chirp(radar, delay, count):
    """Chirp starting at the given delay in samples, over samples 0 to count - 1."""
    rate = radar.chirp_bandwidth / radar.chirp_duration
    local = (np.arange(count)[None, :] - np.asarray(delay, dtype=np.float64)[..., None]) / radar.sample_rate
    inside = (local >= 0.0) & (local < radar.chirp_duration)
    centred = local - radar.chirp_duration / 2.0
    return np.where(inside, np.exp(1j * np.pi * rate * centred * centred), 0.0)


def replica_float(radar):
    """Range-weighted matched filter spectrum, peak magnitude one."""
    pulse = chirp(radar, np.zeros(1), CHIRP_SAMPLES)[0]
    spectrum = np.conj(np.fft.fft(pulse, RANGE_POINTS))
    signed_bin = np.fft.fftfreq(RANGE_POINTS, 1.0 / RANGE_POINTS)
    frequency = signed_bin * radar.sample_rate / RANGE_POINTS
    band = np.abs(frequency) <= radar.chirp_bandwidth / 2.0
    pedestal = radar.range_weighting
    weight = pedestal + (1.0 - pedestal) * np.cos(2.0 * np.pi * frequency / radar.chirp_bandwidth)
    spectrum = np.where(band, spectrum * weight, 0.0)
    return spectrum / np.max(np.abs(spectrum))


def replica(radar):
    """Replica spectrum H[k] in natural order, 16-bit 1.15 I and Q."""
    spectrum = replica_float(radar) * REPLICA_ONE
    pairs = np.stack([np.floor(spectrum.real + 0.5), np.floor(spectrum.imag + 0.5)], axis=-1)
    return np.clip(pairs, -32768, 32767).astype(np.int64)


# ---------------------------------------------------------------- echo simulation
def burst_echoes(scene, burst):
    """Raw echoes of one burst, (N, 3584, 2) int64 in the 16-bit range."""
    radar = scene.radar
    numbers = burst.first_echo + np.arange(burst.echoes)
    times = numbers / radar.prf
    received = np.zeros((burst.echoes, ECHO_SAMPLES), dtype=np.complex128)
    near = scene.near_range[burst.subswath]
    span = CHIRP_SAMPLES + 2

    for target in scene.targets:
        if target.subswath != burst.subswath:
            continue
        gain = antenna_gain(radar, target, times)
        if not np.any(gain > 0.0):
            continue
        slant = range_history(radar, target, times)
        delay = 2.0 * (slant - near) / SPEED_OF_LIGHT * radar.sample_rate
        carrier = np.exp(-4j * np.pi * slant / radar.wavelength)
        start = np.floor(delay).astype(np.int64)

        # Each echo fills only the samples under its own pulse
        for row in np.nonzero(gain > 0.0)[0]:
            low = max(start[row], 0)
            high = min(start[row] + span, ECHO_SAMPLES)
            if high <= low:
                continue
            pulse = chirp(radar, np.array([delay[row] - low]), high - low)[0]
            received[row, low:high] += target.amplitude * gain[row] * carrier[row] * pulse

    pairs = np.stack([np.floor(received.real + 0.5), np.floor(received.imag + 0.5)], axis=-1)
    return np.clip(pairs, -SAMPLE_LIMIT - 1, SAMPLE_LIMIT).astype(np.int64)


def simulate(scene, subswaths=None):
    """Bursts with samples for every subswath that holds a target."""
    bursts = []
    for subswath in range(SUBSWATHS):
        if subswaths is not None and subswath not in subswaths:
            continue
        for burst in scene.bursts_for(subswath):
            burst.samples = burst_echoes(scene, burst)
            bursts.append(burst)
    bursts.sort(key=lambda b: b.first_echo)
    return bursts


def link_frames(burst):
    """Echo headers and samples of one burst in link order."""
    frames = []
    for index in range(burst.echoes):
        header = dict(subswath=burst.subswath,
                      first=index == 0,
                      last=index == burst.echoes - 1,
                      burst_number=burst.burst_number,
                      echo_index=index,
                      echo_number=(burst.first_echo + index) & 0xFFFFFFFF)
        frames.append((header, burst.samples[index]))
    return frames


# ---------------------------------------------------------------- host registers
def registers(scene):
    """Geometry and grid registers that the host writes for a scene."""
    from model import geometry

    radar = scene.radar
    setup, grid = geometry.from_physical(
        wavelength=radar.wavelength, velocity=radar.velocity, prf=radar.prf,
        near_range=scene.near_range, bin_spacing=radar.bin_spacing,
        burst_lengths=scene.burst_echoes, line_spacing=scene.grid_pitch / GRID_ONE,
        radial_velocity=radar.radial_velocity, centroid=radar.centroid,
        reference_echo=scene.reference_echo[0], schedule_origin=scene.first_echo,
        burst_gap=scene.burst_gap, grid_origin=scene.grid_start / GRID_ONE)

    # The host writes its own windows, weighting and reference echoes
    for index, subswath in enumerate(setup.subswaths):
        subswath.window_low, subswath.window_high = scene.window[index]
        subswath.reference_echo = scene.reference_echo[index] & 0xFFFFFFFF
        table = np.zeros(256, dtype=np.int64)
        table[:scene.burst_echoes[index]] = azimuth_weights(scene, index)
        subswath.weighting = table
    return setup, grid


# ---------------------------------------------------------------- scene files
def _grid_units(echoes):
    return int(math.floor(echoes * GRID_ONE + 0.5))


def _window(radar, band, slant_ranges):
    """Line window around the burst centre for the processed Doppler band."""
    low, high = math.inf, -math.inf
    for slant in slant_ranges:
        rate = radar.doppler_rate(slant)
        for frequency in (radar.centroid - band / 2.0, radar.centroid + band / 2.0):
            offset = frequency * radar.prf / rate
            low, high = min(low, offset), max(high, offset)
    return [int(math.floor(low * GRID_ONE)), int(math.ceil(high * GRID_ONE))]


def _bin_echoes(radar, slant, echoes):
    """Azimuth time of one transform bin in echoes."""
    size = 1 << max(6, (echoes - 1).bit_length())
    return radar.prf ** 2 / (radar.doppler_rate(slant) * size)


def from_dict(data):
    radar = Radar(**data["radar"])
    schedule = data["bursts"]
    near_range = [float(r) for r in data["near_range"]]
    targets = [Target(**t) for t in data["targets"]]
    band = data["processed_band"]
    band = [float(b) for b in band] if isinstance(band, list) else [float(band)] * SUBSWATHS

    # Line windows per subswath, wide enough for the band at every target range
    window = [None] * SUBSWATHS
    for subswath in range(SUBSWATHS):
        ranges = [t.range for t in targets if t.subswath == subswath]
        if ranges:
            window[subswath] = _window(radar, band[subswath], ranges)

    # A subswath without targets borrows a window that fits its register
    spare = next(w for w in window if w is not None)
    window = [list(spare) if w is None else w for w in window]

    # Grid pitch and anchor
    grid = data["grid"]
    if "pitch_bins" in grid:
        anchor = targets[grid.get("anchor", 0)]
        pitch = grid["pitch_bins"] * _bin_echoes(radar, anchor.range, schedule["echoes"][anchor.subswath])
    else:
        pitch = grid["pitch"] * radar.prf
    pitch_units = _grid_units(pitch)

    scene = Scene(name=data["name"],
                  description=data.get("description", ""),
                  radar=radar,
                  near_range=near_range,
                  burst_echoes=[int(n) for n in schedule["echoes"]],
                  burst_gap=int(schedule.get("gap", 0)),
                  first_echo=int(schedule.get("first_echo", 0)),
                  processed_band=band,
                  detect_shift=int(data.get("detect_shift", 4)),
                  grid_start=0,
                  grid_pitch=pitch_units,
                  window=window,
                  reference_echo=[0] * SUBSWATHS,
                  targets=targets,
                  slow=bool(data.get("slow", False)))

    # Midway targets sit half a bin off under the host centroid at beam centre
    for target in targets:
        if target.midway:
            _place_midway(scene, target)

    # Reference echo near the middle of each subswath's looks
    for subswath in range(SUBSWATHS):
        times = [beam_centre_time(radar, t) for t in targets if t.subswath == subswath]
        if times:
            scene.reference_echo[subswath] = int(round(np.mean(times) * radar.prf))
        else:
            scene.reference_echo[subswath] = scene.first_echo

    # Anchor one target exactly on a line
    anchor = targets[grid.get("anchor", 0)]
    anchor_units = _grid_units(anchor.time * radar.prf)
    anchor.time = anchor_units / GRID_ONE / radar.prf

    # Grid origin just before the first window that is simulated
    bursts = [b for s in range(SUBSWATHS) for b in scene.bursts_for(s)]
    earliest = min(b.centre_echo * GRID_ONE + scene.window[b.subswath][0] for b in bursts)
    scene.grid_start = anchor_units - ((anchor_units - earliest) // pitch_units + 1) * pitch_units
    check_registers(scene)
    return scene


def check_registers(scene):
    """Refuse a scene whose grid or windows do not fit their registers."""
    from model.geometry import WINDOW_WIDTH_MAX

    problems = []
    for subswath, (low, high) in enumerate(scene.window):
        if not -(1 << 47) <= low <= high < (1 << 47) or high - low > WINDOW_WIDTH_MAX:
            problems.append("subswath %d window %.0f to %.0f echoes" % (subswath, low / GRID_ONE, high / GRID_ONE))
    if not 0 < scene.grid_pitch < (1 << 32):
        problems.append("line pitch %.1f echoes" % (scene.grid_pitch / GRID_ONE))
    if not 0 <= scene.grid_start < (1 << 48):
        problems.append("grid origin %.1f echoes" % (scene.grid_start / GRID_ONE))
    if problems:
        raise ValueError("scene %s does not fit the registers: %s" % (scene.name, "; ".join(problems)))


def _place_midway(scene, target):
    radar = scene.radar
    seen = beam_centre_time(radar, target) * radar.prf
    offset = scene.first_echo + scene.burst_offset(target.subswath)
    cycle_index = max(0, int(round((seen - offset) / scene.cycle)))
    burst = scene.burst(target.subswath, cycle_index)
    bin_echoes = _bin_echoes(radar, target.range, burst.echoes)
    size = 1 << burst.log2_fft
    centroid_bins = radar.centroid / radar.prf * size
    position = (target.time * radar.prf - burst.centre_echo) / bin_echoes - centroid_bins
    position = math.floor(position) + 0.5
    target.time = (burst.centre_echo + (position + centroid_bins) * bin_echoes) / radar.prf


def load(name):
    path = name if os.path.isfile(name) else os.path.join(SCENE_FOLDER, name + ".json")
    with open(path) as stream:
        return from_dict(json.load(stream))


def scene_names():
    return sorted(os.path.splitext(f)[0] for f in os.listdir(SCENE_FOLDER) if f.endswith(".json"))
