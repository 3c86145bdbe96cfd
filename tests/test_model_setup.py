"""Per-stripe and per-row setup: rotation series, affine coefficients, column origin and knot rows."""
import math
from fractions import Fraction

import numpy as np
import pytest

from asmodel import mapping, params
from conftest import ONE, nominal_stripe, spec_row_setup, spec_stripe_setup


def setup_of(stripe):
    return mapping.stripe_setup(stripe)


def test_setup_without_rotation():
    stripe = nominal_stripe()
    stripe.PITCH = 3 * ONE // 2
    stripe.geometry.A11 = ONE + 1000
    stripe.geometry.A22 = ONE - 1000
    setup = setup_of(stripe)
    assert setup["COS"] == ONE and setup["SIN"] == 0
    assert setup["PC"] == 3 * ONE // 2 and setup["PS"] == 0
    assert setup["CXC"] == ((ONE + 1000) * 3 * ONE // 2) >> 24 == 25167324
    assert setup["CXR"] == 0 and setup["CYC"] == 0
    assert setup["CYR"] == ((ONE - 1000) * 3 * ONE // 2) >> 24 == 25164324
    assert setup["CX0"] == ((ONE + 1000) * 8 * ONE) >> 24 == 8 * ONE + 8000
    assert setup["CY0"] == 0


@pytest.mark.parametrize("theta, cos, sin", [
    (1 << 18, 16775168, 262134),        # t2 = 4096, t3 = 64, 64 * 2796203 >> 24 = 10
    (-(1 << 18), 16775168, -262133),    # t3 = -64, and the floor gives -11
    (100663, 16776915, 100663),         # t2 = 603, t3 = 3, correction 0
    (-100663, 16776915, -100662),       # t3 = -4, correction -1
    (1, ONE, 1),
    (-1, ONE, -1),
])
def test_rotation_by_hand(theta, cos, sin):
    stripe = nominal_stripe()
    stripe.THETA = theta
    setup = setup_of(stripe)
    assert (setup["COS"], setup["SIN"]) == (cos, sin)


def test_rotated_affine_setup_by_hand():
    stripe = nominal_stripe()
    g = stripe.geometry
    stripe.THETA = 1 << 18
    stripe.PITCH = 1 << 23
    g.A12 = 1 << 22
    g.A21 = -(1 << 22)
    stripe.OY = 3 * ONE - 5
    g.TX = -1000
    g.TY = 7
    setup = setup_of(stripe)
    assert setup["PC"] == 8387584          # 16775168 / 2
    assert setup["PS"] == 131067           # 262134 / 2
    assert setup["CXC"] == 8420350         # 8387584 + floor(131067 / 4)
    assert setup["CXR"] == 1965829         # 8387584 / 4 - 131067
    assert setup["CYC"] == -1965829
    assert setup["CYR"] == 8420350
    assert setup["CX0"] == 146799638       # 8 * 2^24 + floor((3 * 2^24 - 5) / 4) - 1000
    assert setup["CY0"] == 16777218        # -2^25 + 3 * 2^24 - 5 + 7


def test_random_setup_against_formula():
    rng = np.random.default_rng(21)
    for _ in range(200):
        stripe = nominal_stripe()
        g = stripe.geometry
        stripe.THETA = int(rng.integers(-(1 << 18), (1 << 18) + 1))
        stripe.PITCH = int(rng.integers(1, 1 << 25))
        stripe.OX = int(rng.integers(-(1 << 37) + 1, 1 << 37))
        stripe.OY = int(rng.integers(-(1 << 37) + 1, 1 << 37))
        g.A11, g.A12, g.A21, g.A22 = (int(v) for v in rng.integers(-(1 << 25) + 1, 1 << 25, 4))
        g.TX, g.TY = (int(v) for v in rng.integers(-(1 << 37) + 1, 1 << 37, 2))
        stripe.check()
        assert setup_of(stripe) == spec_stripe_setup(stripe)


def test_series_meets_documented_bound():
    for T in range(-(1 << 18), (1 << 18) + 1, 1021):
        theta = Fraction(T, ONE)
        assert abs(float(theta - theta ** 3 / 6) - math.sin(T / ONE)) < 2.0 ** -36
        assert abs(float(1 - theta ** 2 / 2) - math.cos(T / ONE)) < 2.0 ** -28


def test_sin_cos_against_math():
    # Each shift floors once more than the series, so the integers stay within 1.2 units of
    # 2^-24 of the exact values (1 for the floors, 1/6 of t3's floor, and the series terms).
    stripe = nominal_stripe()
    thetas = list(range(-(1 << 18), (1 << 18) + 1, 37)) + [1 << 18, -(1 << 18), 0]
    worst_sin = worst_cos = 0.0
    for T in thetas:
        stripe.THETA = T
        setup = setup_of(stripe)
        error_sin = setup["SIN"] - ONE * math.sin(T / ONE)
        error_cos = setup["COS"] - ONE * math.cos(T / ONE)
        worst_sin = max(worst_sin, abs(error_sin))
        worst_cos = max(worst_cos, abs(error_cos))
    assert worst_sin < 1.2
    assert worst_cos < 1.05


def round_half_up(value):
    return math.floor(value + Fraction(1, 2))


@pytest.mark.parametrize("theta, cbase, sin", [(100663, -5, 100663), (-100663, 40, -100662)])
def test_column_origin_walks_with_rotation(theta, cbase, sin):
    stripe = nominal_stripe(NR=4000)
    stripe.THETA = theta
    stripe.CBASE = cbase
    setup = setup_of(stripe)
    assert setup["SIN"] == sin
    origins = []
    for r in range(0, 3001):
        C0 = mapping.row_setup(stripe, setup, r)[0]
        assert C0 == cbase + round_half_up(Fraction(r * sin, ONE)), r
        origins.append(C0)
    assert abs(origins[-1] - origins[0]) == 18 > 16
    assert all(abs(b - a) <= 1 for a, b in zip(origins, origins[1:]))

    # r * |SIN| / 2^24 is 16.0017 or more at row 2667, 16.4998 at 2750 and 16.5058 at 2751
    step = 1 if theta > 0 else -1
    assert mapping.row_setup(stripe, setup, 2667)[0] == cbase + 16 * step
    assert mapping.row_setup(stripe, setup, 2750)[0] == cbase + 16 * step
    assert mapping.row_setup(stripe, setup, 2751)[0] == cbase + 17 * step


def test_row_origin_by_hand():
    stripe = nominal_stripe()
    g = stripe.geometry
    stripe.THETA = 1 << 18
    stripe.CBASE = 3
    g.TX = 5
    g.TY = -9
    setup = setup_of(stripe)
    r = 100
    # C0 = 3 + round(100 * 262134 / 2^24) = 3 + round(1.5624)
    C0, BX, BY, DX, DY = mapping.row_setup(stripe, setup, r)
    assert C0 == 5
    assert BX == (8 * ONE + 5) + (-262134) * 100 + 16775168 * 5         # CX0 + CXR r + CXC C0
    assert BY == -9 + 16775168 * 100 + 262134 * 5                       # CY0 + CYR r + CYC C0


def test_knot_rows_by_hand():
    stripe = nominal_stripe()
    g = stripe.geometry
    stripe.PY = 2
    K = g.knots
    for i in range(K):
        for j in range(K):
            g.KX[i][j] = 100 * i - 7 * j
            g.KY[i][j] = -3 * i * i + j
    setup = setup_of(stripe)

    # row 5: i = 1, f = 1
    DX, DY = mapping.row_setup(stripe, setup, 5)[3:]
    assert DX[0] == 100 + ((100 * 1) >> 2) == 125
    assert DY[0] == -3 + ((-9 * 1) >> 2) == -6                # floor of -2.25
    assert DY[4] == 1 + ((-9 * 1) >> 2) == -2

    # row 63: i = 15, f = 3
    DX, DY = mapping.row_setup(stripe, setup, 63)[3:]
    assert DX[2] == 1486 + ((100 * 3) >> 2) == 1561
    assert DY[0] == -675 + ((-93 * 3) >> 2) == -745           # floor of -69.75

    # rows 64 and beyond hold the last knot row
    for r in (64, 65, 1000):
        DX, DY = mapping.row_setup(stripe, setup, r)[3:]
        assert DX == g.KX[K - 1] and DY == g.KY[K - 1]

    # row 4 sits on knot row 1
    DX, DY = mapping.row_setup(stripe, setup, 4)[3:]
    assert DX == g.KX[1] and DY == g.KY[1]


@pytest.mark.parametrize("knots", [17, 21])
def test_random_rows_against_formula(knots):
    rng = np.random.default_rng(knots)
    for _ in range(40):
        stripe = nominal_stripe(knots=knots, NR=1 << 20)
        g = stripe.geometry
        stripe.THETA = int(rng.integers(-(1 << 18), (1 << 18) + 1))
        stripe.PY = int(rng.integers(0, 16))
        stripe.CBASE = int(rng.integers(-(1 << 23), 1 << 23))
        g.A12, g.A21 = (int(v) for v in rng.integers(-(1 << 20), 1 << 20, 2))
        g.KX = rng.integers(-(1 << 15), 1 << 15, (knots, knots)).tolist()
        g.KY = rng.integers(-(1 << 15), 1 << 15, (knots, knots)).tolist()
        setup = setup_of(stripe)
        for r in rng.integers(0, 1 << 20, 5).tolist() + [0, (knots - 1) << stripe.PY]:
            assert mapping.row_setup(stripe, setup, r) == spec_row_setup(stripe, spec_stripe_setup(stripe), r)


def test_knot_constants():
    assert params.knot_pitch(17) == 240 and params.knot_pitch(21) == 192
    assert params.knot_reciprocal(17) == 69906 == math.ceil(Fraction(1 << 24, 240))
    assert params.knot_reciprocal(21) == 87382 == math.ceil(Fraction(1 << 24, 192))
