# ============================================================================
# test_model_fixed.py : rounding, saturation and product operators
# ============================================================================

import numpy as np

from model.fixed import rnd, sat, usat, wrap, signed, cmul


def test_rnd_rounds_half_up():
    values = np.array([-6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 5, 6])
    assert list(rnd(values, 1)) == [-3, -2, -2, -1, -1, 0, 0, 1, 1, 2, 3, 3]
    assert list(rnd(np.array([-3, 7]), 0)) == [-3, 7]


def test_saturation_limits():
    assert list(sat(np.array([-200000, -131072, 131071, 131072]), 18)) == [-131072, -131072, 131071, 131071]
    assert list(usat(np.array([-1, 0, 2**36, 2**36 - 1]), 36)) == [0, 0, 2**36 - 1, 2**36 - 1]


def test_wrap_and_signed():
    assert int(wrap(-1, 12)) == 4095
    assert int(wrap(4096 + 5, 12)) == 5
    assert int(signed(4095, 12)) == -1
    assert int(signed(2047, 12)) == 2047


def test_cmul_single_rounding():
    a = np.array([3, -4])
    b = np.array([2, 5])
    assert list(cmul(a, b, 1, 18)) == [rnd(6 + 20, 1), rnd(15 - 8, 1)]
    big = np.array([131071, 131071])
    assert list(cmul(big, big, 0, 18)) == [0, 131071]
