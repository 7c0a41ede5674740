# ============================================================================
# test_review_cases.py : directed cases from the plan's second review
# ============================================================================

import numpy as np
import pytest

from model import geometry as geo
from model.azimuth import focus_burst
from model.geometry import Geometry, Grid, Subswath, envelope_problems, from_physical
from model.mosaic import SubswathMosaic
from model.azimuth import BurstUpdate

ONE = geo.TIME_ONE
PHASE_ONE = 1 << 48


def _geometry(echoes, prf, window, cycle=None):
    subswaths = [Subswath(echoes=echoes, burst_offset=echoes * s, walk=0, reference_echo=0,
                          centroid=0, rate=1, near_range=1, bin_spacing=1,
                          window_low=-(window // 2), window_high=window - window // 2)
                 for s in range(4)]
    return Geometry(prf=prf, cycle=cycle or 4 * echoes, schedule_origin=0, subswaths=subswaths)


# ---------------------------------------------------------------- case 2
# A yaw of 0.5 degree moves the centroid by 58 Hz, more than one 54.7 Hz bin
# at 14 kHz and N = 256. The burst's lines must not move with it. The window
# does not depend on N, so 64-echo bursts keep the test short.
def test_centroid_step_keeps_the_line_window():
    geometry, grid = from_physical(0.03, 100.0, 14000.0, 20000.0, 2.5, 64,
                                   line_spacing=256.0)
    subswath = geometry.subswaths[0]
    centre = geo.burst_centre(geometry, 0, 3)
    columns = np.zeros((3072, 64, 2), dtype=np.int64)
    steady = np.zeros(32, dtype=np.int64)
    yawed = np.full(32, int(-58.0 / 14000.0 * PHASE_ONE), dtype=np.int64)

    before = focus_burst(columns, subswath, grid, centre, 0, steady, 0)
    after = focus_burst(columns, subswath, grid, centre, 0, yawed, 0)

    assert before.first_line == after.first_line
    assert before.powers.shape == after.powers.shape


def test_update_to_a_closed_line_is_refused():
    mosaic = SubswathMosaic(0, 0)
    mosaic.next_line = 10
    late = BurstUpdate(first_line=9, powers=np.zeros((2, 3072), dtype=np.int64), valid=None)
    with pytest.raises(RuntimeError):
        mosaic.add_burst(late, 0, 1)


# ---------------------------------------------------------------- case 5
# The grid of the 256-echo case passes, and a commit of 64-echo bursts with
# the same grid must fail the same check.
def test_commit_with_short_bursts_fails_the_envelope():
    pitch = 128 * ONE
    window = 12 * pitch
    long_bursts = _geometry(256, 14000, window)
    short_bursts = _geometry(64, 14000, window)
    assert envelope_problems(long_bursts, Grid(0, pitch)) == []
    problems = envelope_problems(short_bursts, Grid(0, pitch))
    assert any("mosaic rate" in problem for problem in problems)


# ---------------------------------------------------------------- case 6
# 7 kHz, 256-echo bursts, four subswaths, 52 lines per burst: the access rate
# fits, the 42 line slots do not.
def test_open_lines_beyond_the_slots_are_refused():
    cycle = 4 * 256
    pitch = 20 * ONE
    window = 51 * pitch
    geometry = _geometry(256, 7000, window, cycle)
    problems = envelope_problems(geometry, Grid(0, pitch))
    assert geo.open_lines(geometry, Grid(0, pitch), 0) > 42
    assert any("open lines" in problem for problem in problems)
