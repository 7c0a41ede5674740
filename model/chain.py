# ============================================================================
# chain.py : whole chain of one polarization and case writer
# ============================================================================

import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

from model import azimuth, geometry as geo, link, phasegen
from model.fixed import wrap, from_complex
from model.geometry import (SUBSWATHS, RANGE_BINS, log2_fft, centre_index, cycle_of)
from model.range_compress import replica_words
from model.mosaic import SubswathMosaic
from model.range_compress import walk_columns, walk_offset, compress_echo

PHASE_MASK = (1 << 48) - 1


@dataclass
class Echo:
    subswath: int
    burst_number: int
    echo_index: int
    echo_number: int
    samples: np.ndarray              # (3584, 2), 16-bit signed
    first: bool = False
    last: bool = False
    good: bool = True                # False when the frame fails its CRC
    cut: bool = False                # a link reset cut it after its header
    lost: bool = False               # sent while the link was training

    def header(self):
        return {"subswath": self.subswath, "first": int(self.first), "last": int(self.last),
                "burst_number": self.burst_number, "echo_index": self.echo_index,
                "echo_number": self.echo_number}


@dataclass
class LinkLoss:
    """Marker in an echo list: the link is lost here and then retrained."""


@dataclass
class ControlReset:
    """Marker in an echo list: the control block is reset here, and the host
    commits geometry (None keeps the set) and the same grid and enables the
    chain again before the next echo in the list. The caller leaves out the
    echoes that arrive while the chain is stopped."""
    geometry: object = None


@dataclass
class GeometryCommit:
    """Marker in an echo list: an accepted geometry commit takes effect here."""
    geometry: object


@dataclass
class Descriptor:
    subswath: int
    burst_number: int
    echoes: int
    log2_fft: int
    first_echo_number: int
    centre_echo_number: int
    walk_columns: int
    walk: int
    reference_echo: int
    geometry_version: int
    cycle_number: int
    geometry: object = field(default=None, repr=False)


@dataclass
class ChainResult:
    lines: dict                               # subswath -> list of ImageLine
    rows: dict = field(default_factory=dict)  # (subswath, burst, echo index) -> range bins
    descriptors: list = field(default_factory=list)
    centroids: list = field(default_factory=list)
    failed_echoes: int = 0
    refused_bursts: int = 0
    link_losses: int = 0
    refused_commits: int = 0
    control_resets: int = 0


# ---------------------------------------------------------------- descriptors
def open_burst(geometry, echo):
    sub = geometry.subswaths[echo.subswath]
    first = (echo.echo_number - echo.echo_index) & 0xFFFFFFFF
    centre = (first + centre_index(sub.echoes)) & 0xFFFFFFFF
    cycle = cycle_of(geometry, echo.subswath, first)
    if cycle is None:
        return None
    return Descriptor(subswath=echo.subswath, burst_number=echo.burst_number, echoes=sub.echoes,
                      log2_fft=log2_fft(sub.echoes), first_echo_number=first,
                      centre_echo_number=centre,
                      walk_columns=walk_columns(sub.walk, centre, sub.reference_echo),
                      walk=sub.walk, reference_echo=sub.reference_echo,
                      geometry_version=geometry.version, cycle_number=cycle, geometry=geometry)


def overdue_cycle(geometry, subswath, done, latest, late_echoes=2):
    """Last cycle of a subswath that the burst timing has declared missing by
    echo number latest, two echoes after its last scheduled echo."""
    echoes = geometry.subswaths[subswath].echoes
    cycle = done
    while latest is not None and \
            geo.burst_first_echo(geometry, subswath, cycle + 1) + echoes + late_echoes <= latest:
        cycle += 1
    return cycle


# ---------------------------------------------------------------- whole chain
def _check_commit(old, new):
    """The model follows commits that keep the schedule and every line window."""
    same = (old.cycle == new.cycle and old.schedule_origin == new.schedule_origin and
            all((a.echoes, a.burst_offset, a.window_low, a.window_high) ==
                (b.echoes, b.burst_offset, b.window_low, b.window_high)
                for a, b in zip(old.subswaths, new.subswaths)))
    if not same:
        raise ValueError("the model does not follow a commit that moves the schedule or a line window")


def focus(geometry, grid, replica, echoes, polarization=0, detection_shift=0, output_offset=0,
          keep_rows=0):
    """Image lines of one polarization from its echoes in arrival order.

    geometry and grid come from model.geometry (from_physical or by hand),
    replica is the (4096, 2) spectrum in natural bin order, echoes a list of
    Echo, possibly with LinkLoss and GeometryCommit markers. Returns a
    ChainResult whose lines map each subswath to its closed lines in order.
    keep_rows keeps the range bins of that many echoes.
    """
    mosaics = [SubswathMosaic(polarization, s) for s in range(SUBSWATHS)]
    estimates = [None] * SUBSWATHS
    done_cycle = [None] * SUBSWATHS
    result = ChainResult(lines={s: [] for s in range(SUBSWATHS)})
    burst = {"descriptor": None}

    def declare_missing(s, last):
        first = last if done_cycle[s] is None else done_cycle[s] + 1
        for cycle in range(first, last + 1):
            mosaics[s].add_missing(geometry, grid, cycle)
        if last >= first:
            done_cycle[s] = last
            result.lines[s].extend(mosaics[s].close(geometry, grid, last, output_offset))

    def finish():
        descriptor = burst["descriptor"]
        if descriptor is None:
            return
        burst["descriptor"] = None
        s = descriptor.subswath
        sub = descriptor.geometry.subswaths[s]

        # Bursts skipped on the schedule count as missing in their lines
        if done_cycle[s] is not None:
            for cycle in range(done_cycle[s] + 1, descriptor.cycle_number):
                mosaics[s].add_missing(geometry, grid, cycle)

        samples = np.stack(burst["samples"]) if burst["samples"] else np.zeros((0, 3584, 2), dtype=np.int64)
        indices = np.array(burst["indices"], dtype=np.int64)
        distances = [walk_offset(sub.walk, descriptor.first_echo_number + n, sub.reference_echo,
                                 descriptor.walk_columns) for n in indices]
        rows = np.zeros((descriptor.echoes, RANGE_BINS, 2), dtype=np.int64)
        rows[indices] = compress_echo(samples, replica, np.array(distances, dtype=np.int64))
        for n in indices:
            if len(result.rows) < keep_rows:
                result.rows[(s, descriptor.burst_number, int(n))] = rows[n]
        replaced = np.ones(descriptor.echoes, dtype=bool)
        replaced[indices] = False

        host = np.full(azimuth.BLOCKS, wrap(sub.centroid, 48), dtype=np.int64)
        in_use = host if estimates[s] is None else estimates[s]
        columns = rows.transpose(1, 0, 2)
        update = azimuth.focus_burst(columns, sub, grid, descriptor.centre_echo_number,
                                     descriptor.walk_columns, in_use, detection_shift)
        estimates[s] = azimuth.estimate_centroids(columns, replaced, in_use)
        result.centroids.append((s, descriptor.burst_number, in_use.copy()))

        mosaics[s].add_burst(update, int(replaced.sum()), descriptor.geometry_version)
        done_cycle[s] = descriptor.cycle_number
        result.lines[s].extend(mosaics[s].close(geometry, grid, descriptor.cycle_number, output_offset))
        result.descriptors.append(descriptor)

    active = [geometry]
    refused = None
    waiting = False
    latest = None
    for echo in echoes:

        # A commit reaches the next burst that starts, through its descriptor
        if isinstance(echo, GeometryCommit):
            if geo.envelope_problems(echo.geometry, grid):
                result.refused_commits += 1
                continue
            _check_commit(active[0], echo.geometry)
            active[0] = echo.geometry
            continue

        # A control reset declares the open burst missing and closes the lines
        # that it would have closed. The chain then forgets its schedule, so
        # bursts skipped while it is stopped are not declared, and starts
        # again at the next good echo with the host centroid.
        if isinstance(echo, ControlReset):
            descriptor = burst["descriptor"]
            burst["descriptor"] = None
            for s in range(SUBSWATHS):
                if descriptor is not None and descriptor.subswath == s:
                    last = descriptor.cycle_number
                elif done_cycle[s] is not None:
                    last = overdue_cycle(active[0], s, done_cycle[s], latest)
                else:
                    continue
                declare_missing(s, last)
            if echo.geometry is not None:
                _check_commit(active[0], echo.geometry)
                active[0] = echo.geometry
            done_cycle[:] = [None] * SUBSWATHS
            estimates[:] = [None] * SUBSWATHS
            refused = None
            waiting = False
            result.control_resets += 1
            continue

        # A lost link drops the open burst and declares it missing, and the
        # chain rejoins at the next good first echo with the host centroid in
        # every subswath.
        if isinstance(echo, LinkLoss):
            descriptor = burst["descriptor"]
            burst["descriptor"] = None
            if descriptor is not None:
                declare_missing(descriptor.subswath, descriptor.cycle_number)
            estimates[:] = [None] * SUBSWATHS
            waiting = True
            result.link_losses += 1
            continue
        if echo.lost:
            continue
        if waiting:
            if not (echo.good and echo.first):
                continue
            waiting = False

        if not echo.good:
            result.failed_echoes += 1
            continue
        latest = echo.echo_number
        if refused == (echo.subswath, echo.burst_number):
            continue
        current = burst["descriptor"]
        if current is not None and (current.subswath != echo.subswath or
                                    current.burst_number != echo.burst_number):
            finish()
        if burst["descriptor"] is None:
            descriptor = open_burst(active[0], echo)
            if descriptor is None:
                refused = (echo.subswath, echo.burst_number)
                result.refused_bursts += 1
                continue
            burst.update(descriptor=descriptor, samples=[], indices=[])
        if echo.echo_index >= burst["descriptor"].echoes:
            continue

        # A cut echo passes the burst rules whole and is replaced by a zero
        # echo at its index, as a failed one is
        if not echo.cut:
            burst["samples"].append(np.asarray(echo.samples, dtype=np.int64))
            burst["indices"].append(echo.echo_index)
        if echo.last:
            finish()
    finish()
    return result


# ---------------------------------------------------------------- point-target scenes
@dataclass
class Target:
    subswath: int
    range_bin: float         # position at the reference echo
    zero_doppler: float      # echo number
    amplitude: float


@dataclass
class Scene:
    wavelength: float
    velocity: float
    prf: float
    near_range: list
    bin_spacing: float
    centroid: list
    chirp_samples: int
    chirp_band: float
    beam_width: list         # cycles per echo, zero gain beyond it
    targets: list


def chirp(scene, delay=0.0):
    """Transmit chirp sampled at t - delay, zero outside its length."""
    t = np.arange(link.PAYLOAD_WORDS // 2) - delay
    length = scene.chirp_samples
    rate = scene.chirp_band / length
    inside = (t >= 0) & (t < length)
    return np.where(inside, np.exp(1j * np.pi * rate * (t - length / 2) ** 2), 0)


def replica_spectrum(scene):
    """Matched filter in natural bin order, 1.15 format."""
    spectrum = np.conj(np.fft.fft(chirp(scene), 4096))
    return from_complex(spectrum / np.abs(spectrum).max() * 32767, 16)


def echo_samples(scene, geometry, subswath, echo_number):
    """Samples of one echo, rounded to 16 bits."""
    sub = geometry.subswaths[subswath]
    walk = sub.walk / geo.WALK_ONE
    echo = np.zeros(link.PAYLOAD_WORDS // 2, dtype=np.complex128)
    for target in scene.targets:
        if target.subswath != subswath:
            continue
        rate = phasegen.chirp_rate_float(sub.rate, sub.near_range, sub.bin_spacing,
                                         target.range_bin) / geo.PHASE_ONE
        offset = echo_number - target.zero_doppler
        doppler = 2 * rate * offset - scene.centroid[subswath] / scene.prf
        width = scene.beam_width[subswath]
        if abs(doppler) >= width:
            continue
        gain = np.cos(np.pi * doppler / (2 * width)) ** 2
        position = target.range_bin + walk * (echo_number - sub.reference_echo)
        echo += target.amplitude * gain * np.exp(2j * np.pi * rate * offset ** 2) * chirp(scene, position)
    return from_complex(echo, 16)


def burst_echoes(scene, geometry, cycles, corrupt=(), skip=(), loss=None, cut=None):
    """Echoes of every subswath's burst for the given cycles, in schedule order.

    corrupt lists (subswath, cycle, echo index) of frames with a wrong CRC,
    skip lists (subswath, cycle) of bursts that are not sent, and loss is
    (subswath, cycle, echo index, resent): the link is lost after that echo,
    and resent more echoes of the burst follow the retraining. cut is
    (subswath, cycle, echo index, lost): a link reset cuts that echo while
    it is read, and the next lost frames are sent while the link trains.
    """
    echoes = []
    bursts = []
    for cycle in cycles:
        for subswath in range(SUBSWATHS):
            if (subswath, cycle) not in skip:
                bursts.append((geo.burst_first_echo(geometry, subswath, cycle), subswath, cycle))
    for first, subswath, cycle in sorted(bursts):
        count = geometry.subswaths[subswath].echoes
        if loss is not None and loss[:2] == (subswath, cycle):
            count = loss[2] + 1 + loss[3]
        for index in range(count):
            number = first + index
            echoes.append(Echo(subswath=subswath, burst_number=(cycle * SUBSWATHS + subswath) & 0xFFF,
                               echo_index=index, echo_number=number & 0xFFFFFFFF,
                               samples=echo_samples(scene, geometry, subswath, number),
                               first=index == 0, last=index == geometry.subswaths[subswath].echoes - 1,
                               good=(subswath, cycle, index) not in corrupt))
            if loss is not None and loss[:3] == (subswath, cycle, index):
                echoes.append(LinkLoss())
            if cut is not None and cut[:3] == (subswath, cycle, index):
                echoes[-1].cut = True
                echoes.append(LinkLoss())
    if cut is not None:
        frames = [echo for echo in echoes if isinstance(echo, Echo)]
        place = next(i for i, echo in enumerate(frames) if echo.cut)
        for echo in frames[place + 1:place + 1 + cut[3]]:
            echo.lost = True
    return echoes


# ---------------------------------------------------------------- case files
CASE_FOLDER = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                           "tests", "cases", "chain")
FRAME_STRIDE = 0x2000


def write_frames(path, echoes):
    """Frame f at word address f * 0x2000, zero words left out; returns the frames that follow a link loss."""
    lines = []
    losses = []
    number = 0
    for echo in echoes:
        if isinstance(echo, LinkLoss):
            losses.append(number)
            continue
        words = link.encode_frame(echo.header(), echo.samples, corrupt=not echo.good)
        skipped = True
        for offset, word in enumerate(words):
            if word == 0:
                skipped = True
                continue
            if skipped:
                lines.append("@%x" % (number * FRAME_STRIDE + offset))
                skipped = False
            lines.append("%04x" % word)
        number += 1
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return number, losses


def write_lines(path, result):
    with open(path, "w") as stream:
        for subswath in range(SUBSWATHS):
            for line in result.lines[subswath]:
                pixels = "".join("%02x" % code for code in line.codes)
                stream.write("%032x %s\n" % (line.header(), pixels))


def write_rows(path, result):
    with open(path, "w") as stream:
        for (subswath, burst, index), row in result.rows.items():
            words = " ".join("%09x" % (((int(i) & 0x3FFFF) << 18) | (int(q) & 0x3FFFF)) for i, q in row)
            stream.write("%d %d %d %s\n" % (subswath, burst, index, words))


def register_writes(geometry, grid, replicas, shifts, offsets):
    writes = [(geo.CHAIN_ENABLE, 0)]
    for index in range(2):
        writes += [(geo.DETECT_SHIFT[index], shifts[index]), (geo.OUTPUT_OFFSET[index], offsets[index])]
        base = geo.REPLICA_BASE[index]
        writes += [(base + k, int(word)) for k, word in enumerate(replica_words(replicas[index]))]
    writes += geo.weighting_writes(geometry)
    writes += geo.geometry_writes(geometry)
    writes += geo.grid_writes(grid)
    writes += [(geo.CHAIN_ENABLE, 3)]
    return writes


def short_case():
    """64-echo bursts, four subswaths, one target scene per polarization."""
    prf = 1000.0
    near = [2000.0, 2600.0, 3200.0, 3800.0]
    wavelength, velocity, spacing = 0.03, 170.0, 0.5

    # Window of 1.5 cycles in every subswath
    rates = [velocity ** 2 / (wavelength * prf ** 2 * r) for r in near]
    band = [1.5 * 256 * 2 * rate for rate in rates]
    common = dict(wavelength=wavelength, velocity=velocity, prf=prf, near_range=near,
                  bin_spacing=spacing)
    geometry, grid = geo.from_physical(burst_lengths=64, line_spacing=24, radial_velocity=2.0,
                                       centroid=[30.0, -20.0, 10.0, 0.0], processed_band=band,
                                       reference_echo=1000 + 384, schedule_origin=1000, **common)

    scenes = []
    for polarization in range(2):
        targets = []
        for subswath in range(SUBSWATHS):
            centre = geo.burst_centre(geometry, subswath, 1)
            spread = 90.0 if polarization == 0 else -70.0
            targets.append(Target(subswath, 700.5 + 500 * subswath + 300 * polarization,
                                  centre + spread + 7.3 * subswath, 380.0))
            targets.append(Target(subswath, 2100.25 - 200 * polarization, centre + 40.0 - spread, 250.0))
        scenes.append(Scene(centroid=[30.0, -20.0, 10.0, 0.0],
                            chirp_samples=64, chirp_band=0.8, beam_width=[b / 2 for b in band],
                            targets=targets, **common))
    faults = [{}, {"corrupt": ((2, 1, 37),)}]
    return dict(geometry=geometry, grid=grid, scenes=scenes, cycles=range(3), faults=faults,
                shifts=(4, 4), offsets=(20, 20), rows=2)


def faults_case():
    """Short case with CRC errors, a skipped burst and a link loss on chain A."""
    spec = short_case()
    geometry = spec["geometry"]
    spec["grid"] = geo.Grid(origin=spec["grid"].origin, pitch=48 * geo.TIME_ONE)
    for polarization, scene in enumerate(spec["scenes"]):
        scene.targets = scene.targets[polarization::2]
    spec["faults"] = [{"corrupt": ((0, 0, 0), (3, 0, 63)), "skip": ((1, 1),), "loss": (2, 1, 20, 2)}, {}]
    spec["rows"] = 0
    return spec


def cut_case():
    """Short case with a link reset on chain A that cuts the last echo of subswath 1, cycle 0.

    The frames are those of the short case. The frame after the cut is lost
    while the link trains, and the chain then waits for the first echo of a
    burst, so the result is the same for any loss of 1 to 64 frames.
    """
    spec = short_case()
    spec["faults"] = [{"cut": (1, 0, 63, 1)}, {}]
    spec["rows"] = 0
    spec["links_of"] = "short"
    return spec


CASES = {"short": short_case, "faults": faults_case, "cut": cut_case}


def write_case(name, folder=None):
    spec = CASES[name]()
    folder = folder or os.path.join(CASE_FOLDER, name)
    os.makedirs(folder, exist_ok=True)
    geometry, grid = spec["geometry"], spec["grid"]
    problems = geo.envelope_problems(geometry, grid)
    if problems:
        raise ValueError("case outside the grid envelope: " + "; ".join(problems))

    # A case with links_of runs on the frames and registers of that case, so
    # only the lines of its faulty polarizations are written.
    links_of = spec.get("links_of")
    replicas = []
    summary = ["links_of = %s" % links_of] if links_of else []
    for polarization, scene in enumerate(spec["scenes"]):
        replica = replica_spectrum(scene)
        replicas.append(replica)
        if links_of and not spec["faults"][polarization]:
            continue
        echoes = burst_echoes(scene, geometry, spec["cycles"], **spec["faults"][polarization])
        result = focus(geometry, grid, replica, echoes, polarization, spec["shifts"][polarization],
                       spec["offsets"][polarization], keep_rows=spec["rows"])
        suffix = "ab"[polarization]
        write_lines(os.path.join(folder, "lines_%s.txt" % suffix), result)
        if links_of:
            frames = [echo for echo in echoes if isinstance(echo, Echo)]
            summary.append("cut_frame_%s = %d" % (suffix, next(i for i, echo in enumerate(frames) if echo.cut)))
            summary.append("lines_%s = %s" % (suffix, " ".join(str(len(result.lines[s])) for s in range(SUBSWATHS))))
            continue
        frames, losses = write_frames(os.path.join(folder, "link_%s.hex" % suffix), echoes)
        if spec["rows"]:
            write_rows(os.path.join(folder, "rows_%s.txt" % suffix), result)
        summary.append("frames_%s = %d" % (suffix, frames))
        summary.append("link_loss_%s = %s" % (suffix, " ".join(str(f) for f in losses) or "none"))
        summary.append("lines_%s = %s" % (suffix, " ".join(str(len(result.lines[s])) for s in range(SUBSWATHS))))

    if not links_of:
        writes = register_writes(geometry, grid, replicas, spec["shifts"], spec["offsets"])
        with open(os.path.join(folder, "registers.txt"), "w") as stream:
            stream.write("".join("%06x %08x\n" % (address, data) for address, data in writes))
    with open(os.path.join(folder, "case.txt"), "w") as stream:
        stream.write("\n".join(["case = %s" % name, "frame_stride = 0x%x" % FRAME_STRIDE,
                                 "frame_words = %d" % link.FRAME_WORDS] + summary) + "\n")
    return folder


def main(arguments):
    parser = argparse.ArgumentParser(description="write a chain test case")
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--folder", help="output folder, tests/cases/chain/NAME by default")
    options = parser.parse_args(arguments)
    print(write_case(options.case, options.folder))


if __name__ == "__main__":
    main(sys.argv[1:])
