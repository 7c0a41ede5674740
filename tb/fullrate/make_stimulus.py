# ============================================================================
# make_stimulus.py : full-rate link frames and register writes
# ============================================================================

import argparse
import json
import os
import sys

import numpy as np

from model import chain, geometry as geo, link

PRF          = 14000.0
NEAR_RANGE   = [2000.0, 2600.0, 3200.0, 3800.0]
WAVELENGTH   = 0.03
VELOCITY     = 170.0
BIN_SPACING  = 0.5
ORIGIN       = 1000
FRAME_STRIDE = 0x2000

# Burst length, grid pitch and line window in pitches, from the examples of
# the grid envelope. The refused run commits the first example's grid on top
# of an accepted one, which must stay active.
RUNS = {
    "n256":    dict(echoes=256, pitch=128, window=10, cycles=1),
    "n129":    dict(echoes=129, pitch=128, window=6, cycles=2),
    "refused": dict(echoes=64, pitch=128, window=31 * 8 / 128, cycles=4, refused_pitch=8),
}


def setup(run):
    """Geometry and grid whose line window spans the requested pitches."""
    spec = RUNS[run]
    span = spec["window"] * spec["pitch"]
    rates = [VELOCITY ** 2 / (WAVELENGTH * PRF ** 2 * r) for r in NEAR_RANGE]
    band = [span * 2 * rate for rate in rates]
    return geo.from_physical(wavelength=WAVELENGTH, velocity=VELOCITY, prf=PRF,
                             near_range=NEAR_RANGE, bin_spacing=BIN_SPACING,
                             burst_lengths=spec["echoes"], line_spacing=spec["pitch"],
                             processed_band=band, reference_echo=ORIGIN + spec["echoes"],
                             schedule_origin=ORIGIN)


def write_link(path, geometry, cycles, seed):
    """Frames of whole cycles plus the first echo of the next, noise payload."""
    generator = np.random.default_rng(seed)
    count = cycles * geometry.cycle + 1
    lines = []
    for frame in range(count):
        number = ORIGIN + frame
        cycle, offset = divmod(frame, geometry.cycle)
        subswath = max(s for s in range(geo.SUBSWATHS)
                       if geometry.subswaths[s].burst_offset <= offset)
        index = offset - geometry.subswaths[subswath].burst_offset
        echoes = geometry.subswaths[subswath].echoes
        header = {"subswath": subswath, "first": index == 0, "last": index == echoes - 1,
                  "burst_number": (cycle * geo.SUBSWATHS + subswath) & 0xFFF,
                  "echo_index": index, "echo_number": number}
        samples = generator.integers(-512, 512, size=(3584, 2))
        words = link.encode_frame(header, samples)
        lines.append("@%x" % (frame * FRAME_STRIDE))
        lines.extend("%04x" % word for word in words)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return count


def due_lines(geometry, grid, cycles):
    """Lines of one polarization whose every burst lies in the sent cycles."""
    count = 0
    for subswath in range(geo.SUBSWATHS):
        centre = geo.burst_centre(geometry, subswath, 0)
        line, _ = geo.window_lines(grid, geometry.subswaths[subswath], centre)
        while geo.last_cycle_of_line(geometry, grid, subswath, line) < cycles:
            count += 1
            line += 1
    return count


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

    # register writes, replica of the short case's chirp
    scene = chain.short_case()["scenes"][0]
    replica = chain.replica_spectrum(scene)
    writes = chain.register_writes(geometry, grid, [replica, replica], (4, 4), (20, 20))
    with open(os.path.join(options.folder, "registers.txt"), "w") as stream:
        stream.write("".join("%06x %08x\n" % (address, data) for address, data in writes))

    # refused grid, expected status in the third column
    refused = []
    if "refused_pitch" in spec:
        dense = geo.Grid(origin=grid.origin, pitch=spec["refused_pitch"] * geo.TIME_ONE)
        reasons = geo.envelope_problems(geometry, dense)
        if not reasons:
            raise SystemExit("the refused grid passes the envelope check")
        refused = [(geo.CHAIN_ENABLE, 0, 0)]
        refused += [(address, data, 1 if address == geo.GRID_COMMIT else 0)
                    for address, data in geo.grid_writes(dense)]
        refused += [(geo.CHAIN_ENABLE, 3, 0)]
        with open(os.path.join(options.folder, "refused.txt"), "w") as stream:
            stream.write("".join("%06x %08x %d\n" % row for row in refused))

    # link frames, one seed per polarization
    counts = [write_link(os.path.join(options.folder, "link_%s.hex" % suffix), geometry,
                         spec["cycles"], seed) for seed, suffix in enumerate("ab")]

    facts = {
        "run": options.run, "prf": PRF, "echoes": spec["echoes"], "cycles": spec["cycles"],
        "cycle": geometry.cycle, "origin": ORIGIN, "frames": counts,
        "pitch": grid.pitch, "grid_origin": grid.origin,
        "offsets": [s.burst_offset for s in geometry.subswaths],
        "window_low": [s.window_low for s in geometry.subswaths],
        "window_high": [s.window_high for s in geometry.subswaths],
        "mosaic_rate": [geo.mosaic_rate(geometry, grid, s) for s in range(geo.SUBSWATHS)],
        "open_lines": [geo.open_lines(geometry, grid, s) for s in range(geo.SUBSWATHS)],
        "refused_reasons": geo.envelope_problems(
            geometry, geo.Grid(origin=grid.origin, pitch=spec["refused_pitch"] * geo.TIME_ONE))
        if "refused_pitch" in spec else [],
    }
    with open(os.path.join(options.folder, "run.json"), "w") as stream:
        json.dump(facts, stream, indent=1)

    # harness options, the time-out leaves room for training and the settle time
    echo_ms = max(counts) / PRF * 1000.0
    due = due_lines(geometry, grid, spec["cycles"])
    plusargs = ["+full_rate", "+case=%s" % options.folder, "+gap=3538", "+settle_ms=60",
                "+timeout_ms=%d" % (echo_ms + 100), "+crc_fails_a=0", "+crc_fails_b=0",
                "+frames_a=%d" % counts[0], "+frames_b=%d" % counts[1], "+due_lines=%d" % due,
                "+echo_log=%s" % os.path.join(options.folder, "echo.log"),
                "+line_log=%s" % os.path.join(options.folder, "line.log")]
    if refused:
        plusargs.append("+refused=%s" % os.path.join(options.folder, "refused.txt"))
    with open(os.path.join(options.folder, "plusargs.txt"), "w") as stream:
        stream.write(" ".join(plusargs) + "\n")
    print("%s: %d and %d frames in %s" % (options.run, counts[0], counts[1], options.folder))


if __name__ == "__main__":
    main(sys.argv[1:])
