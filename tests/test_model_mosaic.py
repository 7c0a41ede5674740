# ============================================================================
# test_model_mosaic.py : look summation, line closing and codes
# ============================================================================

import numpy as np
import pytest

from model.azimuth import BurstUpdate
from model.geometry import Geometry, Grid, Subswath, TIME_ONE
from model.mosaic import (SubswathMosaic, ImageLine, log_code, pack_header, unpack_header,
                          word_address)


def _geometry(window):
    subswaths = [Subswath(echoes=64, burst_offset=64 * s, walk=0, reference_echo=0, centroid=0,
                          rate=1, near_range=1, bin_spacing=1, window_low=window[0] * TIME_ONE,
                          window_high=window[1] * TIME_ONE) for s in range(4)]
    return Geometry(prf=1000, cycle=256, schedule_origin=0, subswaths=subswaths)


def test_log_code():
    powers = np.array([0, 1, 2, 3, 8, 15, 16, 2 ** 35, 2 ** 36 - 1])
    assert list(log_code(powers, 0)) == [0, 0, 8, 12, 24, 31, 32, 255, 255]
    assert list(log_code(powers, 10)) == [0, 0, 0, 2, 14, 21, 22, 255, 255]
    assert list(log_code(np.array([2 ** 35, 2 ** 35 + 2 ** 34]), 40)) == [240, 244]


def test_header_round_trip():
    line = ImageLine(polarization=1, subswath=2, line=123456, looks=3, missing=1, replaced=2,
                     version=7, line_echo=0xDEADBEEF, power=None, codes=None)
    fields = unpack_header(pack_header(line))
    assert fields == {"line": 123456, "subswath": 2, "polarization": 1, "looks": 3, "missing": 1,
                      "replaced": 2, "version": 7, "line_echo": 0xDEADBEEF}


def test_slot_address():
    assert word_address(0, 0, 0) == 1_572_864
    assert word_address(3, 43, 5) == 1_572_864 + 3 * 131_072 + 3_072 + 5


def test_saturating_sum_and_closing_order():
    geometry = _geometry((-40, 40))
    grid = Grid(origin=0, pitch=20 * TIME_ONE)
    mosaic = SubswathMosaic(0, 0)

    # Cycle 0 has centre echo 32 and lines 0 to 3, and no later burst reaches
    # lines 0 to 12, so they all close at once.
    powers = np.zeros((4, 3072), dtype=np.int64)
    powers[1, 10] = 2 ** 36 - 5
    mosaic.add_burst(BurstUpdate(first_line=0, powers=powers, valid=None), 0, 1)
    closed = mosaic.close(geometry, grid, 0, 0)
    assert [line.line for line in closed] == list(range(0, 13))
    assert closed[1].power[10] == 2 ** 36 - 5 and closed[1].looks == 1
    assert closed[5].looks == 0 and not closed[5].power.any()

    # Cycle 1 has centre echo 288 and lines 13 to 16
    powers = np.zeros((4, 3072), dtype=np.int64)
    mosaic.add_burst(BurstUpdate(first_line=13, powers=powers, valid=None), 2, 1)
    assert mosaic.close(geometry, grid, 0, 0) == []

    powers[0, 10] = 100
    mosaic.add_burst(BurstUpdate(first_line=13, powers=powers, valid=None), 0, 1)
    mosaic.lines[13].power[10] = 2 ** 36 - 50
    mosaic.add_burst(BurstUpdate(first_line=13, powers=powers, valid=None), 0, 1)
    assert mosaic.lines[13].power[10] == 2 ** 36 - 1


def test_missing_burst_is_counted_and_closes_lines():
    geometry = _geometry((-200, 200))
    grid = Grid(origin=0, pitch=20 * TIME_ONE)
    mosaic = SubswathMosaic(0, 0)
    powers = np.zeros((11, 3072), dtype=np.int64)
    mosaic.add_burst(BurstUpdate(first_line=0, powers=powers, valid=None), 0, 1)
    mosaic.add_missing(geometry, grid, 1)
    closed = mosaic.close(geometry, grid, 1, 0)
    assert [line.line for line in closed] == list(range(0, 18))
    assert [line.missing for line in closed] == [0] * 5 + [1] * 13


def test_missing_first_burst_starts_the_subswath():
    # 64-echo bursts every 64 echoes with a window of +-64 echoes and a pitch
    # of 64 echoes: burst k holds lines k and k + 1 and closes line k
    subswath = Subswath(echoes=64, burst_offset=0, walk=0, reference_echo=0, centroid=0, rate=1,
                        near_range=1, bin_spacing=1, window_low=-64 * TIME_ONE,
                        window_high=64 * TIME_ONE)
    geometry = Geometry(prf=1000, cycle=64, schedule_origin=0, subswaths=[subswath] * 4)
    grid = Grid(origin=0, pitch=64 * TIME_ONE)
    mosaic = SubswathMosaic(0, 0)

    mosaic.add_missing(geometry, grid, 1293)
    closed = mosaic.close(geometry, grid, 1293, 0)
    powers = np.full((2, 3072), 5, dtype=np.int64)
    mosaic.add_burst(BurstUpdate(first_line=1294, powers=powers, valid=None), 0, 1)
    closed += mosaic.close(geometry, grid, 1294, 0)
    assert [(line.line, line.looks, line.missing) for line in closed] == [(1293, 0, 1), (1294, 1, 1)]
    assert closed[1].power[0] == 5 and not closed[0].power.any()


def test_late_update_is_an_error():
    mosaic = SubswathMosaic(0, 0)
    mosaic.next_line = 5
    with pytest.raises(RuntimeError):
        mosaic.add_burst(BurstUpdate(first_line=4, powers=np.zeros((1, 3072)), valid=None), 0, 1)
