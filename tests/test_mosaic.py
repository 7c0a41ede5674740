# ============================================================================
# test_mosaic.py : mosaic RTL against the bit-exact model
# ============================================================================

import os
import re
import shutil
import subprocess

import numpy as np
import pytest

from model.azimuth import BurstUpdate
from model.fixed import usat
from model.geometry import (Geometry, Grid, Subswath, TIME_ONE, RANGE_BINS, SUBSWATHS,
                            burst_centre, envelope_problems, line_time, window_lines)
from model.mosaic import SubswathMosaic, pack_header

import sim_coverage

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD     = os.path.join(ROOT, "build", "mosaic")

# TW_MOSAIC_SOURCE points the test at another copy of the tree, so that a
# deliberately broken copy can be shown to fail.
SOURCE    = os.environ.get("TW_MOSAIC_SOURCE", ROOT)
SIMULATOR = os.path.join(BUILD, "sim" if SOURCE == ROOT else "sim_other", "Vtw_mosaic_tb")
SOURCES   = ["rtl/common/tw_pkg.sv", "rtl/mosaic/tw_mosaic_line_out.sv", "rtl/mosaic/tw_mosaic.sv",
             "tb/mosaic/tw_mosaic_tb.sv"]

POLARIZATION   = 1
MAXIMUM_ITEMS  = 262144
MAXIMUM_LINES  = 1024
MASK_32        = (1 << 32) - 1
MASK_48        = (1 << 48) - 1


# ---------------------------------------------------------------- geometry
def make_geometry(pitch, half_window, origin_echoes=0):
    """Four 64-echo bursts per 256-echo cycle, windows of +-half_window echoes."""
    subswaths = [Subswath(echoes=64, burst_offset=64 * s, walk=0, reference_echo=0, centroid=0,
                          rate=1, near_range=1, bin_spacing=1,
                          window_low=-half_window * TIME_ONE, window_high=half_window * TIME_ONE)
                 for s in range(SUBSWATHS)]
    geometry = Geometry(prf=1000, cycle=256, schedule_origin=1000, subswaths=subswaths, version=9)
    grid = Grid(origin=origin_echoes * TIME_ONE, pitch=pitch * TIME_ONE)
    assert envelope_problems(geometry, grid) == []
    return geometry, grid


# ---------------------------------------------------------------- stimulus
def burst_updates(generator, lines, columns, repeat, distance, tail=0):
    """Updates of one burst in column order, with repeated words mixed in.

    tail adds that many last updates to the low columns of every line, which
    the readout reaches first.
    """
    chosen = np.sort(generator.choice(RANGE_BINS, size=columns, replace=False))
    base = []
    for column in chosen:
        for line in lines:
            if generator.random() < 0.05:
                power = int(generator.integers(1 << 35, 1 << 36))
            else:
                power = int(generator.integers(0, 1 << 28))
            base.append((line, int(column), power))

    result, pending = [], []
    for update in base:
        result.append(update)
        if generator.random() < repeat:
            power = int(generator.integers(0, 1 << 30))
            pending.append((len(result) + int(generator.integers(0, distance + 1)),
                            (update[0], update[1], power)))
        for entry in [p for p in pending if p[0] <= len(result)]:
            result.append(entry[1])
            pending.remove(entry)
    result.extend(entry for _, entry in pending)
    for column in range(tail):
        for line in lines:
            result.append((line, column, int(generator.integers(1, 1 << 30))))
    return result


def update_item(subswath, line, column, power):
    return (1 << 188) | (subswath << 184) | ((line & MASK_32) << 152) | (column << 140) | (power << 104)


def event_item(missing, subswath, first, last, close, time, replaced, version):
    return ((2 << 188) | (int(missing) << 187) | (subswath << 184) | ((first & MASK_32) << 152)
            | ((last & MASK_32) << 120) | ((close & MASK_32) << 88) | ((time & MASK_48) << 40)
            | (replaced << 24) | (version << 16))


def build_phase(geometry, grid, cycles, missing, generator, offset, columns, repeat, distance, tail=0):
    """Item list and the model's lines, per subswath, for bursts of the given cycles."""
    mosaics = [SubswathMosaic(POLARIZATION, s) for s in range(SUBSWATHS)]
    items, lines = [], [[] for _ in range(SUBSWATHS)]
    for cycle in cycles:
        for s in range(SUBSWATHS):
            sub = geometry.subswaths[s]
            first, last = window_lines(grid, sub, burst_centre(geometry, s, cycle))
            close = window_lines(grid, sub, burst_centre(geometry, s, cycle + 1))[0]
            time = line_time(grid, first)
            if (s, cycle) in missing:
                mosaics[s].add_missing(geometry, grid, cycle)
                items.append(event_item(True, s, first, last, close, time, 0, 0))
            else:
                window = list(range(first, last + 1))
                updates = burst_updates(generator, window, columns, repeat, distance, tail)
                powers = np.zeros((len(window), RANGE_BINS), dtype=np.int64)
                for line, column, power in updates:
                    powers[line - first, column] += power
                    items.append(update_item(s, line, column, power))
                replaced = int(generator.integers(0, 6))
                version = geometry.version
                mosaics[s].add_burst(BurstUpdate(first_line=first, powers=usat(powers, 36), valid=None),
                                     replaced, version)
                items.append(event_item(False, s, first, last, close, time, replaced, version))
            lines[s].extend(mosaics[s].close(geometry, grid, cycle, offset))
    return items, lines


def write_phase(folder, index, items, lines):
    assert len(items) < MAXIMUM_ITEMS and sum(len(x) for x in lines) <= MAXIMUM_LINES
    with open(os.path.join(folder, "items_%d.hex" % index), "w") as stream:
        stream.write("".join("%048x\n" % item for item in items + [0]))
    with open(os.path.join(folder, "headers_%d.hex" % index), "w") as stream:
        stream.write("".join("%032x\n" % pack_header(line) for sub in lines for line in sub))
    with open(os.path.join(folder, "codes_%d.hex" % index), "w") as stream:
        stream.write("".join("%02x\n" % code for sub in lines for line in sub for code in line.codes))
    with open(os.path.join(folder, "counts_%d.hex" % index), "w") as stream:
        stream.write("".join("%08x\n" % len(sub) for sub in lines))


def write_case(name, phases, grid, offset):
    folder = os.path.join(BUILD, "cases", name)
    os.makedirs(folder, exist_ok=True)
    for index, (items, lines) in enumerate(phases):
        write_phase(folder, index, items, lines)
    with open(os.path.join(folder, "offset.hex"), "w") as stream:
        stream.write("%02x\n" % offset)
    with open(os.path.join(folder, "pitch.hex"), "w") as stream:
        stream.write("%08x\n" % grid.pitch)
    return folder


# ---------------------------------------------------------------- simulator
@pytest.fixture(scope="session")
def simulator():
    if shutil.which("verilator") is None:
        pytest.fail("verilator is not installed")
    os.makedirs(os.path.dirname(SIMULATOR), exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-j", "4",
               "-O3", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "tw_mosaic_tb", "-Mdir", os.path.dirname(SIMULATOR), *SOURCES]
    result = subprocess.run(sim_coverage.verilator(command), cwd=SOURCE, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-4000:]
    return SIMULATOR


PASS = re.compile(r"tw_mosaic_tb: PASS lines (\d+) codes (\d+) cycles (\d+) merges (\d+) requalified (\d+) "
                  r"blocked (\d+) drain_waits (\d+) discarded (\d+) stale (\d+) slot_stalls (\d+) "
                  r"event_waits (\d+)")
FIELDS = ["lines", "codes", "cycles", "merges", "requalified", "blocked", "drain_waits", "discarded",
          "stale", "slot_stalls", "event_waits"]


SHARE = re.compile(r"tw_mosaic_tb: contended (\d+) readout (\d+)")
FLUSH = re.compile(r"tw_mosaic_tb: flushes (\d+) reads_lost (\d+) writes_lost (\d+) confirm_waits (\d+)")


def run(simulator, folder, seed, **options):
    command = [simulator, "+vectors=" + folder, "+verilator+seed+%d" % seed, "+verilator+rand+reset+2"]
    command += ["+%s=%d" % (key, value) for key, value in options.items()]
    result = subprocess.run(command, cwd=SOURCE, capture_output=True, text=True, timeout=1800)
    output = result.stdout + result.stderr
    passed = PASS.search(output)
    assert result.returncode == 0 and passed, output[-3000:]
    figures = dict(zip(FIELDS, (int(value) for value in passed.groups())))
    flush = FLUSH.search(output)
    figures.update(zip(["flushes", "reads_lost", "writes_lost", "confirm_waits"],
                       (int(value) for value in flush.groups())))
    share = SHARE.search(output)
    figures.update(zip(["contended", "readout_contended"], (int(value) for value in share.groups())))
    return figures


# ---------------------------------------------------------------- tests
def test_merges_with_variable_latency(simulator):
    geometry, grid = make_geometry(pitch=64, half_window=100)
    generator = np.random.default_rng(101)
    phase = build_phase(geometry, grid, range(3), {(2, 1)}, generator, offset=150,
                        columns=120, repeat=0.5, distance=24)
    folder = write_case("merges", [phase], grid, 150)
    figures = run(simulator, folder, seed=1, gap=20, stall=30, ready=70, serve=60, latency=40)
    assert figures["lines"] == sum(len(sub) for sub in phase[1])
    assert figures["merges"] > 0 and figures["confirm_waits"] > 0


def test_write_back_races(simulator):
    # Repeats one to eight updates apart meet the head entry as its response
    # returns, which is where an update can be lost.
    geometry, grid = make_geometry(pitch=64, half_window=100)
    generator = np.random.default_rng(202)
    phase = build_phase(geometry, grid, range(2), set(), generator, offset=150,
                        columns=200, repeat=0.9, distance=8)
    folder = write_case("races", [phase], grid, 150)
    figures = run(simulator, folder, seed=2, gap=10, stall=10, ready=90, serve=80, latency=6)
    assert figures["requalified"] > 0 and figures["blocked"] > 0


def test_readout_waits_for_the_last_updates(simulator):
    # The last updates of every burst go to columns 0 to 3 with slow
    # responses, so a readout that did not wait would read those words first.
    # The event waits for their write-backs to be confirmed, which leaves
    # the drain mark reached when the event ends.
    geometry, grid = make_geometry(pitch=64, half_window=100)
    generator = np.random.default_rng(606)
    phase = build_phase(geometry, grid, range(3), set(), generator, offset=150,
                        columns=40, repeat=0.2, distance=8, tail=4)
    folder = write_case("drain", [phase], grid, 150)
    figures = run(simulator, folder, seed=6, ready=90, serve=40, latency=80)
    assert figures["confirm_waits"] > 0


def test_back_to_back_without_stalls(simulator):
    geometry, grid = make_geometry(pitch=64, half_window=100)
    generator = np.random.default_rng(303)
    phase = build_phase(geometry, grid, range(2), set(), generator, offset=0,
                        columns=300, repeat=0.3, distance=0)
    folder = write_case("dense", [phase], grid, 0)
    figures = run(simulator, folder, seed=3)
    assert figures["merges"] > 0


def test_readout_keeps_half_of_the_port(simulator):
    # Back-to-back updates keep table requests waiting through every readout,
    # and readout must still take half of the requests, which the line
    # latency budget assumes.
    geometry, grid = make_geometry(pitch=64, half_window=100)
    generator = np.random.default_rng(303)
    phase = build_phase(geometry, grid, range(2), set(), generator, offset=0,
                        columns=300, repeat=0.3, distance=0)
    folder = write_case("share", [phase], grid, 0)
    figures = run(simulator, folder, seed=3)
    assert figures["contended"] > 10000
    assert figures["readout_contended"] >= 0.49 * figures["contended"]


def test_slot_reuse_under_line_stalls(simulator):
    geometry, grid = make_geometry(pitch=16, half_window=80)
    generator = np.random.default_rng(404)
    phase = build_phase(geometry, grid, range(5), {(1, 1), (3, 0)}, generator, offset=100,
                        columns=20, repeat=0.2, distance=12)
    folder = write_case("slots", [phase], grid, 100)
    figures = run(simulator, folder, seed=4, ready=80, serve=70, latency=20, pause=3000)
    assert figures["slot_stalls"] + figures["event_waits"] > 0


def test_missing_first_burst(simulator):
    # A missing first burst starts its subswath like a focused one. With a
    # pitch of one cycle, burst k of subswaths 0 and 3 holds lines k and
    # k + 1 and closes line k. Every window of subswath 1 is empty, and
    # subswath 2 starts with two missing bursts.
    windows = [(-256, 256), (-80, -16), (-400, 400), (-256, 256)]
    subswaths = [Subswath(echoes=64, burst_offset=64 * s, walk=0, reference_echo=0, centroid=0,
                          rate=1, near_range=1, bin_spacing=1, window_low=low * TIME_ONE,
                          window_high=high * TIME_ONE)
                 for s, (low, high) in enumerate(windows)]
    geometry = Geometry(prf=1000, cycle=256, schedule_origin=0, subswaths=subswaths, version=9)
    grid = Grid(origin=0, pitch=256 * TIME_ONE)
    assert envelope_problems(geometry, grid) == []
    generator = np.random.default_rng(808)
    missing = {(0, 1293), (1, 1293), (2, 1293), (2, 1294), (3, 1295)}
    phase = build_phase(geometry, grid, range(1293, 1298), missing, generator, offset=150,
                        columns=60, repeat=0.3, distance=12)
    first = [(line.line, line.looks, line.missing) for line in phase[1][0][:2]]
    assert first == [(1293, 0, 1), (1294, 1, 1)]
    assert phase[1][1][0].line == 1294
    folder = write_case("first_missing", [phase], grid, 150)
    figures = run(simulator, folder, seed=9, gap=20, stall=30, ready=70, serve=60, latency=40)
    assert figures["lines"] == sum(len(sub) for sub in phase[1])


def test_reset_in_mid_traffic(simulator):
    geometry, grid = make_geometry(pitch=64, half_window=100)
    generator = np.random.default_rng(505)
    before = build_phase(geometry, grid, range(3), set(), generator, offset=150,
                         columns=120, repeat=0.5, distance=24)
    after = build_phase(geometry, grid, range(5, 8), {(0, 5)}, generator, offset=150,
                        columns=120, repeat=0.5, distance=24)
    folder = write_case("reset", [before, after], grid, 150)
    figures = run(simulator, folder, seed=5, gap=20, stall=30, ready=70, serve=60, latency=40,
                  reset_after=len(before[0]) // 2, reset_delay=3)
    assert figures["stale"] > 0 and figures["discarded"] > 0
    assert figures["lines"] >= sum(len(sub) for sub in after[1])



# A ring flush lands while the readout has reads in flight. The queue model
# performs part of its queue and loses the rest with every response, and the
# lines must still match the model. Every word of a window gets a look, so
# a lost read of a word that was zeroed shows as a wrong code.
@pytest.mark.parametrize("seed", [7, 8])
def test_flush_with_readout_in_flight(simulator, seed):
    geometry, grid = make_geometry(pitch=64, half_window=100)
    generator = np.random.default_rng(700 + seed)
    phase = build_phase(geometry, grid, range(3), set(), generator, offset=150,
                        columns=RANGE_BINS, repeat=0.05, distance=12)
    events = [index for index, item in enumerate(phase[0]) if item >> 188 == 2]
    folder = write_case("flush_%d" % seed, [phase], grid, 150)
    figures = run(simulator, folder, seed=seed, ready=80, serve=70, latency=30,
                  flush_after=events[5] + 1)
    assert figures["lines"] == sum(len(sub) for sub in phase[1])
    assert figures["flushes"] == 1 and figures["reads_lost"] > 0
