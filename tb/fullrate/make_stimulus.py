# ============================================================================
# make_stimulus.py : full-rate link frames, registers and lines
# ============================================================================

import argparse
import json
import os
import sys
from unittest import mock

import numpy as np

from model import chain, geometry as geo, link, mosaic

PRF          = 14000.0
NEAR_RANGE   = [2000.0, 2600.0, 3200.0, 3800.0]
WAVELENGTH   = 0.03
VELOCITY     = 170.0
BIN_SPACING  = 0.5
ORIGIN       = 1000
FRAME_STRIDE = 0x2000
FRAME_LIMIT  = 4096
SHIFTS       = (4, 4)
OFFSETS      = (20, 20)

# Link frame period of the bench, 7,176 frame words and 3,538 idle words of
# four bit times at 600 Mb/s
ECHO_PERIOD_US   = (7176 + 3538) * 4 / 600.0
TRAINING_IDLE_US = 300

# Burst lengths per subswath, whole cycles sent on link B, and the loss of
# link A: the frame before which it stops and the echoes that it misses,
# None when it stays down to the end. Every run sends the first echo of the
# next cycle as well. The outage run ends instead at the first echo of
# subswath 1 in cycle 13, once every subswath has had a burst after the
# rejoin at subswath 1 of cycle 12. Every run takes the densest grid of
# dense_grid, and n64 first commits two grids that must be refused. The
# runs lost_short and outage_short lose link A in cycle 1 for good and for
# 40 echoes, end in cycle 1 after a burst that the loss touched, and are run
# by the full tier of the top-level testbench.
RUNS = {
    "n256":   dict(echoes=256, cycles=1),
    "n64":    dict(echoes=64, cycles=2, refused=True),
    "mix":    dict(echoes=(256, 64, 256, 64), cycles=1),
    "n65":    dict(echoes=65, cycles=2),
    "n129":   dict(echoes=129, cycles=1),
    "outage": dict(echoes=64, cycles=13, frames=13 * 256 + 64 + 1, loss=(292, 2800)),
    "lost":   dict(echoes=64, cycles=4, loss=(612, None)),
    "lost_short":   dict(echoes=64, cycles=2, frames=400, loss=(300, None)),
    "outage_short": dict(echoes=64, cycles=2, frames=449, loss=(300, 40)),
}


def frame_count(run, geometry):
    spec = RUNS[run]
    return spec.get("frames", spec["cycles"] * geometry.cycle + 1)


# ---------------------------------------------------------------- densest grid
def rate_limited_pitch(sub, prf, window):
    """Smallest pitch, 2^-16 echoes, at which the mosaic rate accepts a window."""
    numerator = geo.LINE_ACCESSES * prf * (window + geo.SUBSWATHS * geo.TIME_ONE * sub.echoes)
    denominator = geo.MOSAIC_SHARE * sub.echoes - geo.LINE_ACCESSES * prf
    return -(-numerator // denominator)


def widest_window(sub, prf, pitch):
    """Widest window, 2^-16 echoes, that the mosaic rate accepts at a pitch."""
    supply = geo.MOSAIC_SHARE * sub.echoes * pitch
    return supply // (geo.LINE_ACCESSES * prf) - pitch - geo.SUBSWATHS * geo.TIME_ONE * sub.echoes


def dense_grid(geometry):
    """Smallest pitch at which every window spans one cycle, widest windows at it.

    Every line is then inside the window of one burst of its subswath. With
    no gap between bursts the mosaic rate binds long before the line slots,
    so the slots are left where the rate puts them.
    """
    cycle = geometry.cycle * geo.TIME_ONE
    pitch = max(rate_limited_pitch(sub, geometry.prf, cycle) for sub in geometry.subswaths)
    for sub in geometry.subswaths:
        width = widest_window(sub, geometry.prf, pitch)
        sub.window_low = -(width // 2)
        sub.window_high = sub.window_low + width
    first = min(geo.burst_centre(geometry, s, 0) * geo.TIME_ONE + geometry.subswaths[s].window_low
                for s in range(geo.SUBSWATHS))
    return geo.Grid(origin=max(0, (first // pitch) * pitch), pitch=pitch)


def setup(run):
    spec = RUNS[run]
    geometry, _ = geo.from_physical(wavelength=WAVELENGTH, velocity=VELOCITY, prf=PRF,
                                    near_range=NEAR_RANGE, bin_spacing=BIN_SPACING,
                                    burst_lengths=spec["echoes"], line_spacing=128,
                                    reference_echo=ORIGIN + 256, schedule_origin=ORIGIN)
    grid = dense_grid(geometry)
    return geometry, grid


def limits(geometry, grid):
    """Share of the mosaic rate and of the line slots taken by each subswath."""
    rows = []
    for s, sub in enumerate(geometry.subswaths):
        width = sub.window_high - sub.window_low
        demand = geo.LINE_ACCESSES * geometry.prf * (width + grid.pitch + geo.SUBSWATHS * geo.TIME_ONE * sub.echoes)
        supply = geo.MOSAIC_SHARE * sub.echoes * grid.pitch
        slots = (width + geometry.cycle * geo.TIME_ONE) / (geo.LINE_SLOTS * grid.pitch)
        rows.append({"subswath": s, "echoes": sub.echoes, "window": width / geo.TIME_ONE,
                     "rate": geo.mosaic_rate(geometry, grid, s), "rate_share": demand / supply,
                     "open_lines": geo.open_lines(geometry, grid, s), "slot_share": slots})
    return rows


# ---------------------------------------------------------------- echoes
def echo_list(geometry, count, seed, loss=None):
    """Echoes of the first count frames of the schedule, noise payload.

    loss = (frame, skipped) puts a link loss before that frame and leaves out
    the skipped echoes, or every later echo when skipped is None.
    """
    generator = np.random.default_rng(seed)
    echoes = []
    for frame in range(count):
        samples = generator.integers(-512, 512, size=(3584, 2))
        if loss is not None and frame == loss[0] and loss[1] is not None:
            echoes.append(chain.LinkLoss())
        if loss is not None and frame >= loss[0] and (loss[1] is None or frame < loss[0] + loss[1]):
            continue
        cycle, offset = divmod(frame, geometry.cycle)
        subswath = max(s for s in range(geo.SUBSWATHS)
                       if geometry.subswaths[s].burst_offset <= offset)
        index = offset - geometry.subswaths[subswath].burst_offset
        echoes.append(chain.Echo(subswath=subswath,
                                 burst_number=(cycle * geo.SUBSWATHS + subswath) & 0xFFF,
                                 echo_index=index, echo_number=ORIGIN + frame, samples=samples,
                                 first=index == 0,
                                 last=index == geometry.subswaths[subswath].echoes - 1))
    if loss is not None and loss[1] is None:
        echoes.append(chain.LinkLoss())
    return echoes


def waiting_echoes(echoes):
    """Echoes that arrive after a loss ahead of the first echo of a burst,
    which the chain drops while it waits to rejoin."""
    count = 0
    waiting = False
    for echo in echoes:
        if isinstance(echo, chain.LinkLoss):
            waiting = True
        elif waiting and echo.first:
            waiting = False
        elif waiting:
            count += 1
    return count


def write_link(path, echoes):
    lines = []
    frame = 0
    for echo in echoes:
        if isinstance(echo, chain.LinkLoss):
            continue
        words = link.encode_frame(echo.header(), echo.samples)
        lines.append("@%x" % (frame * FRAME_STRIDE))
        lines.extend("%04x" % word for word in words)
        frame += 1
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return frame


# ---------------------------------------------------------------- expected lines
class _KeptMosaic(mosaic.SubswathMosaic):
    """Mosaic that closes lines after every missing burst, as the design does
    on each time-out. The model declares the bursts of a long outage at once
    when the link is back, and would hold more than 42 lines open."""
    made = []
    output_offset = 0

    def __init__(self, *arguments):
        super().__init__(*arguments)
        self.declared = None
        _KeptMosaic.made.append(self)

    def add_missing(self, geometry, grid, cycle_number):
        super().add_missing(geometry, grid, cycle_number)
        self.close(geometry, grid, cycle_number, self.output_offset)
        self.declared = cycle_number


def expected_lines(geometry, grid, replica, echoes, polarization, last_cycle):
    """Lines of the model, and for a link that stays down the lines that its
    time-outs close up to last_cycle, which the model never declares."""
    _KeptMosaic.made = []
    _KeptMosaic.output_offset = OFFSETS[polarization]
    with mock.patch.object(chain, "SubswathMosaic", _KeptMosaic):
        result = chain.focus(geometry, grid, replica, echoes, polarization,
                             SHIFTS[polarization], OFFSETS[polarization])
    if isinstance(echoes[-1], chain.LinkLoss):
        done = {}
        for descriptor in result.descriptors:
            done[descriptor.subswath] = descriptor.cycle_number
        for s, kept in enumerate(_KeptMosaic.made):
            cycles = [cycle for cycle in (done.get(s), kept.declared) if cycle is not None]
            for cycle in range(max(cycles) + 1, last_cycle + 1) if cycles else []:
                kept.add_missing(geometry, grid, cycle)
    for s, kept in enumerate(_KeptMosaic.made):
        result.lines[s] = list(kept.sent)
    return result


def sent_lines(geometry, grid, result, count):
    """Keep the lines whose last burst ends inside the frames sent, because
    the burst that the last frame opens never closes in the design."""
    for s in range(geo.SUBSWATHS):
        kept = []
        for line in result.lines[s]:
            cycle = geo.last_cycle_of_line(geometry, grid, s, line.line)
            last = geo.burst_first_echo(geometry, s, cycle) + geometry.subswaths[s].echoes - 1
            if last - ORIGIN < count - 1:
                kept.append(line)
        result.lines[s] = kept
    return result


# ---------------------------------------------------------------- refused grids
def refused_rows(geometry, grid):
    """The grid of the first envelope example and the next pitch below the
    densest, each committed and refused between a disable and an enable."""
    rows = []
    reasons = []
    for pitch in (8 * geo.TIME_ONE, grid.pitch - 1):
        dense = geo.Grid(origin=grid.origin, pitch=pitch)
        problems = geo.envelope_problems(geometry, dense)
        if not problems:
            raise SystemExit("the grid of pitch %d passes the envelope check" % pitch)
        reasons.append((pitch, problems))
        rows += [(geo.CHAIN_ENABLE, 0, 0)]
        rows += [(address, data, 1 if address == geo.GRID_COMMIT else 0)
                 for address, data in geo.grid_writes(dense)]
        rows += [(geo.CHAIN_ENABLE, 3, 0)]
    return rows, reasons


# ---------------------------------------------------------------- run
def main(arguments):
    parser = argparse.ArgumentParser(description="write the stimulus of one full-rate run")
    parser.add_argument("run", choices=sorted(RUNS))
    parser.add_argument("folder")
    options = parser.parse_args(arguments)
    os.makedirs(options.folder, exist_ok=True)
    spec = RUNS[options.run]

    geometry, grid = setup(options.run)
    problems = geo.envelope_problems(geometry, grid)
    if problems:
        raise SystemExit("run %s outside the grid envelope: %s" % (options.run, "; ".join(problems)))
    if not geo.envelope_problems(geometry, geo.Grid(origin=grid.origin, pitch=grid.pitch - 1)):
        raise SystemExit("run %s: a denser grid is accepted" % options.run)

    # register writes, replica of the short case's chirp
    scene = chain.short_case()["scenes"][0]
    replica = chain.replica_spectrum(scene)
    writes = chain.register_writes(geometry, grid, [replica, replica], SHIFTS, OFFSETS)
    with open(os.path.join(options.folder, "registers.txt"), "w") as stream:
        stream.write("".join("%06x %08x\n" % (address, data) for address, data in writes))

    refused, reasons = ([], [])
    if spec.get("refused"):
        refused, reasons = refused_rows(geometry, grid)
        with open(os.path.join(options.folder, "refused.txt"), "w") as stream:
            stream.write("".join("%06x %08x %d\n" % row for row in refused))

    # link frames and model lines, one seed per polarization
    loss = spec.get("loss")
    total = frame_count(options.run, geometry)
    counts, expected, waiting = [], [], []
    for polarization, suffix in enumerate("ab"):
        echoes = echo_list(geometry, total, polarization, loss if polarization == 0 else None)
        counts.append(write_link(os.path.join(options.folder, "link_%s.hex" % suffix), echoes))
        waiting.append(waiting_echoes(echoes))
        result = expected_lines(geometry, grid, replica, echoes, polarization, spec["cycles"] - 1)
        result = sent_lines(geometry, grid, result, total)
        chain.write_lines(os.path.join(options.folder, "lines_%s.txt" % suffix), result)
        expected.append([len(result.lines[s]) for s in range(geo.SUBSWATHS)])
    if max(counts) > FRAME_LIMIT:
        raise SystemExit("run %s needs %d frames, FRAME_LIMIT is %d" % (options.run, max(counts), FRAME_LIMIT))

    facts = {
        "run": options.run, "prf": PRF, "echoes": [s.echoes for s in geometry.subswaths],
        "cycles": spec["cycles"], "cycle": geometry.cycle, "origin": ORIGIN, "frames": counts,
        "pitch": grid.pitch, "grid_origin": grid.origin,
        "offsets": [s.burst_offset for s in geometry.subswaths],
        "window_low": [s.window_low for s in geometry.subswaths],
        "window_high": [s.window_high for s in geometry.subswaths],
        "limits": limits(geometry, grid),
        "expected": expected, "loss": loss, "waiting": waiting,
        "refused": [[pitch, problems] for pitch, problems in reasons],
    }
    with open(os.path.join(options.folder, "run.json"), "w") as stream:
        json.dump(facts, stream, indent=1)

    # harness options, the time-out leaves room for training and the settle time
    echo_ms = total / PRF * 1000.0
    plusargs = ["+full_rate", "+compare", "+keep_going", "+case=%s" % options.folder,
                "+lines_a=%s" % os.path.join(options.folder, "lines_a.txt"),
                "+lines_b=%s" % os.path.join(options.folder, "lines_b.txt"),
                "+gap=3538", "+settle_ms=60", "+timeout_ms=%d" % (echo_ms + 100),
                "+crc_fails_a=0", "+crc_fails_b=0",
                "+frames_a=%d" % counts[0], "+frames_b=%d" % counts[1],
                "+echo_log=%s" % os.path.join(options.folder, "echo.log"),
                "+line_log=%s" % os.path.join(options.folder, "line.log")]
    if loss is not None:
        plusargs.append("+loss_a=%d" % loss[0])
        outage = -1 if loss[1] is None else int(loss[1] * ECHO_PERIOD_US - TRAINING_IDLE_US)
        plusargs.append("+outage_us_a=%d" % outage)
    if refused:
        plusargs.append("+refused=%s" % os.path.join(options.folder, "refused.txt"))
    with open(os.path.join(options.folder, "plusargs.txt"), "w") as stream:
        stream.write(" ".join(plusargs) + "\n")
    print("%s: %d and %d frames, %s and %s lines in %s" % (options.run, counts[0], counts[1],
                                                         sum(expected[0]), sum(expected[1]),
                                                         options.folder))


if __name__ == "__main__":
    main(sys.argv[1:])
