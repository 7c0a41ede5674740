# ============================================================================
# test_model_geometry.py : schedule, line window and grid envelope
# ============================================================================

from dataclasses import replace

import pytest

from model import geometry as geo
from model.geometry import (Geometry, Grid, Subswath, envelope_problems, window_lines,
                            centre_index, log2_fft, from_physical)

ONE = geo.TIME_ONE


def _geometry(echoes, prf, window, cycle=None):
    subswaths = [Subswath(echoes=echoes, burst_offset=echoes * s, walk=0, reference_echo=0,
                          centroid=0, rate=1, near_range=1, bin_spacing=1,
                          window_low=-(window // 2), window_high=window - window // 2)
                 for s in range(4)]
    return Geometry(prf=prf, cycle=cycle or 4 * echoes, schedule_origin=0, subswaths=subswaths)


def test_burst_placement():
    assert [log2_fft(n) for n in (64, 65, 128, 129, 256)] == [6, 7, 7, 8, 8]
    assert centre_index(64) == 32
    assert centre_index(65) == 64 - 31
    assert centre_index(129) == 128 - 63
    assert centre_index(256) == 128


# Fast-mosaic fault: 64-echo bursts at 14 kHz with the 32-line grid of the
# 256-echo case need 43 M accesses per second.
def test_dense_grid_refused_for_short_bursts():
    pitch = 8 * ONE
    long_bursts = _geometry(256, 14000, 31 * pitch)
    short_bursts = _geometry(64, 14000, 31 * pitch)
    assert geo.mosaic_rate(long_bursts, Grid(0, pitch), 0) > 11e6
    problems = envelope_problems(short_bursts, Grid(0, pitch))
    assert any("mosaic rate" in p for p in problems)
    assert geo.mosaic_rate(short_bursts, Grid(0, pitch), 0) > 40e6


def test_accepted_grid():
    pitch = 128 * ONE
    geometry = _geometry(256, 14000, 10 * pitch)
    assert envelope_problems(geometry, Grid(0, pitch)) == []
    assert geo.mosaic_rate(geometry, Grid(0, pitch), 0) < 11e6


def test_line_slot_boundary():
    pitch = 100 * ONE
    cycle = 1000
    limit = 42 * pitch - cycle * ONE
    inside = _geometry(256, 1000, limit - 1, cycle)
    outside = _geometry(256, 1000, limit, cycle)
    assert envelope_problems(inside, Grid(0, pitch)) == []
    assert geo.open_lines(inside, Grid(0, pitch), 0) == 42
    assert any("open lines" in p for p in envelope_problems(outside, Grid(0, pitch)))


def test_bad_values_refused():
    geometry = _geometry(256, 1000, 10 * ONE)
    assert envelope_problems(geometry, Grid(0, 0))
    short = replace(geometry, subswaths=[replace(geometry.subswaths[0], echoes=63)] + geometry.subswaths[1:])
    assert any("burst length" in p for p in envelope_problems(short, Grid(0, ONE * 100)))


def test_window_lines_inclusive():
    sub = Subswath(echoes=64, burst_offset=0, walk=0, reference_echo=0, centroid=0, rate=1,
                   near_range=1, bin_spacing=1, window_low=-20 * ONE, window_high=20 * ONE)
    grid = Grid(origin=0, pitch=10 * ONE)
    assert window_lines(grid, sub, 100) == (8, 12)
    assert window_lines(replace(grid, origin=1), sub, 100) == (8, 11)
    assert window_lines(grid, sub, 1) == (0, 2)


def test_from_physical_conversions():
    geometry, grid = from_physical(0.03, 170.0, 1000.0, 2000.0, 0.5, 64, 24,
                                   radial_velocity=2.0, centroid=[30.0, -20.0, 0.0, 0.0],
                                   schedule_origin=1000)
    sub = geometry.subswaths[0]
    assert geometry.cycle == 256 and geometry.prf == 1000
    assert [s.burst_offset for s in geometry.subswaths] == [0, 64, 128, 192]
    assert sub.walk == round(0.004 * 2 ** 28)
    assert sub.centroid == round(0.03 * 2 ** 48)
    assert geometry.subswaths[1].centroid == round(-0.02 * 2 ** 48)
    assert grid.pitch == 24 * ONE
    rate = 170.0 ** 2 / (0.03 * 1000.0 ** 2 * 2000.0)
    assert sub.window_high - sub.window_low == pytest.approx(0.8 / (2 * rate) * ONE, rel=1e-4)
    assert sub.window_low == pytest.approx((0.03 - 0.4) / (2 * rate) * ONE, rel=1e-4)


def test_register_writes():
    geometry, grid = from_physical(0.03, 170.0, 1000.0, 2000.0, 0.5, 64, 24, centroid=-5.0)
    writes = dict(geo.geometry_writes(geometry))
    assert writes[0x000100] == 64
    assert writes[0x000114] == geometry.subswaths[1].centroid & 0xFFFFFFFF
    assert writes[0x000115] == (geometry.subswaths[1].centroid >> 32) & 0xFFFF
    assert writes[0x000109] == geometry.subswaths[0].window_low & 0xFFFFFFFF
    assert writes[0x00010B] == (geometry.subswaths[0].window_low >> 32) & 0xFFFF
    assert writes[0x00010C] == (geometry.subswaths[0].window_high >> 32) & 0xFFFF
    assert writes[0x00014F] == geometry.version
    assert geo.geometry_writes(geometry)[-1][0] == 0x00014F
    assert geo.grid_writes(grid)[-1] == (0x00030F, 1)
    assert len(geo.weighting_writes(geometry)) == 1024


def test_line_window_width_limit():
    geometry, grid = from_physical(0.03, 170.0, 1000.0, 2000.0, 0.5, 64, 24, centroid=-5.0)
    grid = geo.Grid(origin=grid.origin, pitch=(1 << 32) - 1)
    sub = geometry.subswaths[2]
    sub.window_low = -(100_000 << 16)
    sub.window_high = sub.window_low + geo.WINDOW_WIDTH_MAX
    assert not geo.envelope_problems(geometry, grid)
    sub.window_high += 1
    assert geo.envelope_problems(geometry, grid) == ["subswath 2: line window of 65536 echoes above 65535"]
