# ============================================================================
# acceptance.py : point-target acceptance of the fixed-point chain
# ============================================================================
"""Run the fixed-point chain and the reference on point-target scenes.

python3 -m model.acceptance --all              every scene, writes runs/model_scenes.md
python3 -m model.acceptance squint midway      named scenes, table on stdout
"""

import argparse
import contextlib
import math
import os
import sys
import time
from dataclasses import dataclass, field

import numpy as np

from model import azimuth, chain, phasegen, range_compress, scenes
from model.fixed import rnd, wrap
from model.reference import ReferenceImage

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RECORD = os.path.join(ROOT, "runs", "model_scenes.md")
OUTPUT = os.path.join(ROOT, "build", "reference")

LINE_LIMIT     = 1
COLUMN_LIMIT   = 1
POWER_LIMIT    = 0.5
MODEL_LINES    = 4
MODEL_COLUMNS  = 24
BLOCK_BINS     = 96


@dataclass
class TargetResult:
    name: str
    subswath: int
    reference_line: int
    reference_column: int
    reference_power: float
    reference_looks: int
    model_line: int = None
    model_column: int = None
    model_power: float = 0.0
    model_looks: int = 0
    bin_fractions: list = field(default_factory=list)
    problem: str = ""

    @property
    def line_offset(self):
        return None if self.model_line is None else self.model_line - self.reference_line

    @property
    def column_offset(self):
        return None if self.model_column is None else self.model_column - self.reference_column

    @property
    def power_difference(self):
        if self.model_power <= 0.0 or self.reference_power <= 0.0:
            return None
        return 10.0 * math.log10(self.model_power / self.reference_power)

    @property
    def passed(self):
        if self.problem or self.power_difference is None:
            return False
        return (abs(self.line_offset) <= LINE_LIMIT and abs(self.column_offset) <= COLUMN_LIMIT
                and abs(self.power_difference) <= POWER_LIMIT)


@dataclass
class SceneResult:
    scene: object
    targets: list
    bursts: int
    echoes: int
    seconds: float
    output: object = None

    @property
    def passed(self):
        return bool(self.targets) and all(t.passed for t in self.targets)


# ---------------------------------------------------------------- running a scene
def scene_bursts(scene, subswaths=None):
    bursts = []
    for subswath in range(scenes.SUBSWATHS):
        if subswaths is None or subswath in subswaths:
            bursts.extend(scene.bursts_for(subswath))
    return sorted(bursts, key=lambda b: b.first_echo)


def echo_stream(scene, bursts, image):
    """Chain echoes burst by burst; the reference takes each burst on the way."""
    for burst in bursts:
        burst.samples = scenes.burst_echoes(scene, burst)
        image.add_burst(burst)
        for header, samples in scenes.link_frames(burst):
            yield chain.Echo(subswath=header["subswath"], burst_number=header["burst_number"],
                             echo_index=header["echo_index"], echo_number=header["echo_number"],
                             samples=samples, first=header["first"], last=header["last"])
        burst.samples = None


def run_scene(scene, subswaths=None, model=None):
    """Model and reference peaks of every target of a scene.

    model replaces chain.focus, so that a broken chain can be fed to the
    check.
    """
    started = time.time()
    focus = model or chain.focus
    geometry, grid = scenes.registers(scene)
    replica = scenes.replica(scene.radar)
    image = ReferenceImage(scene)
    bursts = scene_bursts(scene, subswaths)
    result = focus(geometry, grid, replica, echo_stream(scene, bursts, image),
                   detection_shift=scene.detect_shift)

    lines = {s: {line.line: line for line in result.lines[s]} for s in result.lines}
    targets = []
    for patch in image.patches:
        if subswaths is not None and patch["target"].subswath not in subswaths:
            continue
        entry = compare(patch, lines.get(patch["target"].subswath, {}))
        entry.bin_fractions = look_fractions(geometry, grid, result, entry)
        targets.append(entry)
    return SceneResult(scene, targets, len(bursts), sum(b.echoes for b in bursts),
                       time.time() - started, result)


def compare(patch, model_lines):
    """Peaks of one target in the reference patch and in the model lines."""
    target = patch["target"]
    power = patch["power"]
    row, column = np.unravel_index(np.argmax(power), power.shape)
    entry = TargetResult(name=target.name, subswath=target.subswath,
                         reference_line=int(patch["lines"][row]),
                         reference_column=int(patch["columns"][column]),
                         reference_power=float(power[row, column]),
                         reference_looks=int(patch["looks"][row]))
    if row in (0, power.shape[0] - 1) or column in (0, power.shape[1] - 1):
        entry.problem = "reference peak on the edge of its patch"
    if entry.reference_power <= 0.0:
        entry.problem = "no reference power"

    # Model peak over a wider search area
    best = None
    low_column = max(entry.reference_column - MODEL_COLUMNS, 0)
    high_column = min(entry.reference_column + MODEL_COLUMNS + 1, scenes.RANGE_BINS)
    for line in range(entry.reference_line - MODEL_LINES, entry.reference_line + MODEL_LINES + 1):
        if line not in model_lines:
            continue
        values = model_lines[line].power[low_column:high_column]
        index = int(np.argmax(values))
        if best is None or values[index] > best[0]:
            best = (int(values[index]), line, low_column + index, model_lines[line].looks)
    if best is None:
        entry.problem = entry.problem or "no model line near the target"
        return entry
    entry.model_power, entry.model_line, entry.model_column, entry.model_looks = best
    if entry.reference_line not in model_lines:
        entry.problem = entry.problem or "model has no line at the reference peak"
    return entry


def look_fractions(geometry, grid, result, entry):
    """Bin fraction of the reference peak line in every model look, in 64ths."""
    if not hasattr(result, "descriptors"):
        return []
    fractions = []
    sub = geometry.subswaths[entry.subswath]
    for descriptor, (subswath, _, centroids) in zip(result.descriptors, result.centroids):
        if subswath != entry.subswath:
            continue
        offset = grid.origin + entry.reference_line * grid.pitch - descriptor.centre_echo_number * scenes.GRID_ONE
        if not sub.window_low <= offset <= sub.window_high:
            continue
        column = entry.reference_column + descriptor.walk_columns
        if not 0 <= column < scenes.RANGE_BINS:
            continue
        rate = int(phasegen.chirp_rate(sub.rate, sub.near_range, sub.bin_spacing, column))
        frequency = wrap(int(rnd(-2 * rate * offset, 16)) - int(centroids[column // BLOCK_BINS]), 48)
        position = wrap(int(rnd(int(frequency), 42 - descriptor.log2_fft)), descriptor.log2_fft + 6)
        fractions.append(int(position) & 63)
    return fractions


# ---------------------------------------------------------------- planted faults
def _walk_column_sign():
    focus = azimuth.focus_burst

    def opposite(columns, subswath, grid, centre_echo, walk_columns, *rest, **options):
        return focus(columns, subswath, grid, centre_echo, -walk_columns, *rest, **options)
    return azimuth, "focus_burst", opposite


def _unsigned_walk_bins():
    return range_compress, "signed_bins", lambda: np.arange(scenes.RANGE_POINTS, dtype=np.int64)


def _deramp_rate_sign():
    indices = azimuth.deramp_indices
    return azimuth, "deramp_indices", lambda centroids, rate, echoes: indices(centroids, -rate, echoes)


# Each fault is one that a scene exists to catch, with the scene that shows it
PLANTED = [
    ("bins written to column r + D_b", "squint", _walk_column_sign),
    ("walk rotation with unsigned bin index", "low_prf_walk", _unsigned_walk_bins),
    ("deramp rate with the wrong sign", "low_prf_high_rate", _deramp_rate_sign),
]


@contextlib.contextmanager
def planted(fault):
    """Swap one chain function for a faulty one while the block runs."""
    module, name, replacement = fault()
    original = getattr(module, name)
    setattr(module, name, replacement)
    try:
        yield
    finally:
        setattr(module, name, original)


def run_planted(results):
    """Worst target of each planted fault beside the same scene run clean."""
    clean = {r.scene.name: r for r in results}
    rows = []
    for description, name, fault in PLANTED:
        with planted(fault):
            faulty = run_scene(scenes.load(name))
        rows.append((description, clean.get(name), faulty))
    return rows


def planted_table(rows):
    def figures(result):
        if result is None:
            return "not run"
        worst = min(result.targets, key=lambda t: t.power_difference if t.power_difference is not None else -1e9)
        power = "none" if worst.power_difference is None else "%+.2f dB" % worst.power_difference
        offset = "none" if worst.model_line is None else "%+d, %+d" % (worst.line_offset, worst.column_offset)
        return "%s, %s, %s" % (offset, power, "pass" if result.passed else "miss")

    lines = ["| Planted fault | Scene | Clean chain | Faulty chain |", "|---|---|---|---|"]
    for description, clean, faulty in rows:
        lines.append("| %s | %s | %s | %s |" % (description, faulty.scene.name, figures(clean), figures(faulty)))
    return "\n".join(lines)


# ---------------------------------------------------------------- report
def table(result):
    header = ("| Target | Model line, column | Reference line, column | Offset | "
              "Power difference (dB) | Looks | Result |")
    rows = [header, "|---|---|---|---|---|---|---|"]
    for t in result.targets:
        model = "none" if t.model_line is None else "%d, %d" % (t.model_line, t.model_column)
        offset = "" if t.model_line is None else "%+d, %+d" % (t.line_offset, t.column_offset)
        power = "" if t.power_difference is None else "%+.2f" % t.power_difference
        verdict = "pass" if t.passed else "miss" + (" (%s)" % t.problem if t.problem else "")
        rows.append("| %s | %s | %d, %d | %s | %s | %d / %d | %s |" % (
            t.name, model, t.reference_line, t.reference_column, offset, power,
            t.model_looks, t.reference_looks, verdict))
    return "\n".join(rows)


def scene_summary(result):
    scene = result.scene
    radar = scene.radar
    used = sorted({t.subswath for t in result.targets}) or [0]
    span = max((scene.window[s][1] - scene.window[s][0]) / scenes.GRID_ONE / radar.prf for s in used)
    walk = max(abs(radar.walk) * scene.burst_echoes[s] for s in used)
    return ("The PRF is %.0f Hz with bursts of %s echoes, a line pitch of %.1f echoes and a "
            "radial velocity of %.1f m/s, which walks %.3f bins per burst. The line window "
            "spans %.2f s, and %d bursts of %d echoes in all were simulated."
            % (radar.prf, "/".join(str(n) for n in scene.burst_echoes),
               scene.grid_pitch / scenes.GRID_ONE, radar.radial_velocity, walk, span,
               result.bursts, result.echoes))


def fraction_note(result):
    """Offset of the peak line from its nearest bin, over the model looks."""
    notes = []
    for t in result.targets:
        if t.bin_fractions:
            offsets = [(f / 64.0 + 0.5) % 1.0 - 0.5 for f in t.bin_fractions]
            notes.append("%+.2f to %+.2f bin (%s)" % (min(offsets), max(offsets), t.name))
    return ", ".join(notes)


LIMITS = """The check compares the fixed-point model with the reference and says nothing
about the RTL. Both sides compensate only the linear range walk of the geometry
registers, so range curvature over the looks is present in both and is not
judged. The scenes are noise-free and hold one target per range block, so the
centroid estimate of a burst follows the Doppler of that target in the previous
burst. The 8-bit line codes are not compared, only the 36-bit power sums. The
test suite runs the scenes that are not marked slow, and swath_four and squint
run only under make scenes."""


def write_record(results, faults, command, path=RECORD):
    lines = [
        "<!-- " + "=" * 70 + " -->",
        "<!-- model_scenes.md : point-target acceptance, written by model.acceptance -->",
        "<!-- " + "=" * 70 + " -->",
        "",
        "# Point-target acceptance of the fixed-point model",
        "",
        "This record was written by `%s`. Each target's peak in the fixed-point chain is" % command,
        "compared with the double-precision reference. A target passes when the model peak",
        "lies within %d line and %d column of the reference peak and its power is within %.1f dB."
        % (LINE_LIMIT, COLUMN_LIMIT, POWER_LIMIT),
        "Offsets are model minus reference, and looks are given as model / reference.",
        "",
    ]
    for number, result in enumerate(results, 1):
        verdict = "pass" if result.passed else "miss"
        lines += ["## %d %s (%s)" % (number, result.scene.name, verdict), "",
                  result.scene.description + ". " + scene_summary(result), "",
                  "The peaks of the scene's targets are listed below.", "",
                  table(result), ""]
        note = fraction_note(result)
        if note:
            lines += ["Over the model looks, the reference peak line lay this far from the "
                      "nearest transform bin: %s." % note, ""]

    lines += ["## %d Planted faults" % (len(results) + 1), "",
              "Each fault below replaced one chain function for a single run of the scene "
              "that exists to catch it. The figures are those of the worst target "
              "(offset, power difference, verdict).", "",
              planted_table(faults), ""]

    missed = [r.scene.name for r in results if not r.passed]
    caught = all(not faulty.passed for _, _, faulty in faults)
    lines += ["## %d Outcome" % (len(results) + 2), ""]
    if missed:
        lines += ["The scenes %s miss the acceptance figures and stay listed as known misses."
                  % ", ".join(missed), ""]
    else:
        lines += ["Every target of every scene passed.", ""]
    if not caught:
        lines += ["At least one planted fault passed the check, so the check itself is in doubt.", ""]
    lines += [LIMITS, ""]
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def save_patches(result):
    os.makedirs(OUTPUT, exist_ok=True)
    values = {}
    for index, t in enumerate(result.targets):
        values["target%d" % index] = np.array([
            t.reference_line, t.reference_column, t.reference_power,
            -1 if t.model_line is None else t.model_line,
            -1 if t.model_column is None else t.model_column, t.model_power])
    np.savez(os.path.join(OUTPUT, result.scene.name + ".npz"), **values)


# ---------------------------------------------------------------- command line
def main(arguments):
    parser = argparse.ArgumentParser(prog="model.acceptance")
    parser.add_argument("names", nargs="*", help="scene names from tests/cases/scenes")
    parser.add_argument("--all", action="store_true", help="every scene, record in runs/")
    parser.add_argument("--subswath", type=int, action="append", help="only these subswaths")
    options = parser.parse_args(arguments)

    names = scenes.scene_names() if options.all else options.names
    if not names:
        parser.error("no scene given")
    results = []
    for name in names:
        result = run_scene(scenes.load(name), options.subswath)
        save_patches(result)
        print("%s: %s in %.0f s" % (name, "pass" if result.passed else "miss", result.seconds))
        print(scene_summary(result))
        print(table(result))
        note = fraction_note(result)
        if note:
            print("Peak line offset from the nearest bin over the looks: " + note)
        print()
        results.append(result)

    caught = True
    if options.all and options.subswath is None:
        faults = run_planted(results)
        print(planted_table(faults))
        caught = all(not faulty.passed for _, _, faulty in faults)
        write_record(results, faults, "make scenes")
    return 0 if caught and all(r.passed for r in results) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
