"""Per-pixel map: identity calibration, knot weights, bilinear, seam blend and rounding."""
from fractions import Fraction
import math

import numpy as np
import pytest

from asmodel import detector
from conftest import (BEAMLETS, KNOT_PITCH, ONE, line_store, model_row, nominal_stripe, scene_lines,
                      spec_row, spec_selection)

L0 = 1000


def buffer_lines(raw):
    pixels = np.zeros(raw.shape, np.int64)
    for b in range(raw.shape[0]):
        for n in range(raw.shape[1]):
            pixels[b, n] = detector.buffer_pixels(raw[b, n].astype(np.uint8), 16384, 0)[0]
    return pixels


def identity_rows(knots):
    rng = np.random.default_rng(100 + knots)
    raw = scene_lines(rng, 20)
    store = line_store(buffer_lines(raw), L0)
    stripe = nominal_stripe(knots=knots, L0=L0, NL=20, NR=19)
    rows = {r: model_row(stripe, store, r) for r in (0, 3, 7, 12, 18)}
    return raw, rows


def identity_expected(raw, r, k):
    b = spec_selection(k)[0][-1]
    return int(raw[b, r, k + 8 - 240 * b])


@pytest.mark.parametrize("knots", [17, 21])
def test_identity_calibration(knots):
    # The beamlets see one scene, so a seam blends two equal pixels.
    raw, rows = identity_rows(knots)
    for r, row in rows.items():
        assert (row.first, row.last, row.span, row.invalid) == (L0 + r, L0 + r + 1, False, False)
        assert row.column_origin == 0
        assert row.mask == (0, 0)
        got = [int(value) for value in row.pixels]
        assert got == [identity_expected(raw, r, k) for k in range(3840)], r


@pytest.mark.parametrize("knots", [17, 21])
def test_knot_weights_and_interval_boundaries(knots):
    P = KNOT_PITCH[knots]
    raw = np.zeros((BEAMLETS, 25, 256), np.int64)
    for n in range(25):
        raw[:, n, :] = min(255, 10 * n + 3)
    store = line_store(2 * raw, L0)
    stripe = nominal_stripe(knots=knots, L0=L0, NL=25, NR=4)
    for i in range(knots):
        stripe.geometry.KY[i] = [1024 * j for j in range(knots)]

    for r in (0, 1):
        row = model_row(stripe, store, r)
        assert (row.first, row.last, row.span) == (L0 + r, L0 + r + knots, False)

        def line_value(j):
            return 10 * (r + j) + 3

        for j in range(knots - 1):
            # m = 0 gives w = 0, so dy is knot j exactly
            assert int(row.pixels[P * j]) == line_value(j), (r, j)
            # m = P / 2 gives w = 32768, half a line, exactly between two lines
            assert int(row.pixels[P * j + P // 2]) == line_value(j) + 5, (r, j)
            # m = P - 1 gives w = 65263 (P = 240) or 65195 (P = 192), so fy = 127
            assert int(row.pixels[P * j + P - 1]) == line_value(j) + 10, (r, j)
        assert P * (knots - 1) - 1 == 3839

        expected = spec_row(stripe, 2 * raw, np.ones((BEAMLETS, 25), bool), L0, r)
        assert np.array_equal(row.pixels, expected.pixels)


def fraction_stripe(fx, fy):
    stripe = nominal_stripe(L0=L0, NL=10, NR=8)
    stripe.OX = 8 * ONE + fx * (1 << 17)
    stripe.OY = fy * (1 << 17)
    return stripe


BILINEAR_BY_HAND = {
    # (fx, fy): output for p00 = 100, p01 = 300, p10 = 50, p11 = 511
    (0, 0): 50, (0, 64): 38, (0, 127): 25,
    (64, 0): 100, (64, 64): 120, (64, 127): 140,
    (127, 0): 149, (127, 64): 201, (127, 127): 253,
}


@pytest.mark.parametrize("fx, fy", sorted(BILINEAR_BY_HAND))
def test_bilinear_by_hand(fx, fy):
    rng = np.random.default_rng(fx * 1000 + fy)
    pixels = rng.integers(0, 512, (BEAMLETS, 10, 256))
    r = 2
    # k = 1300 is x = 1308, column 108 of beamlet 5 alone
    pixels[5, r, 108:110] = (100, 300)
    pixels[5, r + 1, 108:110] = (50, 511)
    stripe = fraction_stripe(fx, fy)
    row = model_row(stripe, line_store(pixels, L0), r)
    assert int(row.pixels[1300]) == BILINEAR_BY_HAND[(fx, fy)]

    expected = spec_row(stripe, pixels, np.ones((BEAMLETS, 10), bool), L0, r)
    assert expected.pixels[1300] == BILINEAR_BY_HAND[(fx, fy)]
    assert np.array_equal(row.pixels, expected.pixels)
    assert row.mask == expected.mask


def constant_store(values, lines=10):
    pixels = np.zeros((BEAMLETS, lines, 256), np.int64)
    for b, value in values.items():
        pixels[b] = value
    return line_store(pixels, L0)


def seam_stripe():
    return nominal_stripe(L0=L0, NL=10, NR=8)


def test_seam_weights():
    # Seam 4 covers k = 956 to 963 (s = 4 to 11) between beamlets 3 and 4.
    row = model_row(seam_stripe(), constant_store({3: 200, 4: 300}), 0)
    overlap = [int(row.pixels[952 + s]) for s in range(16)]

    # s = 4 gives WR = 2 and s = 11 gives WR = 30 out of 32
    assert overlap[4] == 103      # (200 * 30 + 300 * 2) / 64 = 103.13
    assert overlap[7] == 122      # (200 * 18 + 300 * 14) / 64 = 121.88
    assert overlap[11] == 147     # (200 * 2 + 300 * 30) / 64 = 146.88
    for s in range(4, 12):
        weight = 4 * (s - 4) + 2
        exact = Fraction(200 * (32 - weight) + 300 * weight, 64)
        assert overlap[s] == math.floor(exact + Fraction(1, 2)), s

    # the margins of the overlap take one beamlet
    assert overlap[:4] == [100] * 4 and overlap[12:] == [150] * 4
    assert int(row.pixels[951]) == 100 and int(row.pixels[968]) == 150


def test_seam_pixel_by_hand():
    # fx = 64 on both sides of seam 4, left column 245 and right column 5 at s = 5
    ramp = np.arange(256)
    pixels = np.zeros((BEAMLETS, 10, 256), np.int64)
    pixels[3, :, :] = 2 * ramp
    pixels[4, :, :] = np.minimum(511, 2 * ramp + 40)
    stripe = seam_stripe()
    stripe.OX = 8 * ONE + (1 << 23)
    row = model_row(stripe, line_store(pixels, L0), 0)
    # valL = 125696, valR = 13056, WR = 6, S = 125696 * 32 - 112640 * 6 = 3346432
    assert int(row.pixels[957]) == 204
    expected = spec_row(stripe, pixels, np.ones((BEAMLETS, 10), bool), L0, 0)
    assert np.array_equal(row.pixels, expected.pixels)


def test_rounding_ties_go_up():
    # Left 100 and right 116 put S at 8192 (100 + WR / 2), an odd multiple of 8192, for every s.
    row = model_row(seam_stripe(), constant_store({11: 100, 12: 116, 5: 101, 6: 99}), 0)
    assert [int(row.pixels[2876 + s]) for s in range(8)] == [51 + s for s in range(8)]

    # a single beamlet at an odd buffer pixel is half a grey level
    assert int(row.pixels[1300]) == 51
    assert int(row.pixels[1500]) == 50


def test_clamp_at_255():
    row = model_row(seam_stripe(), constant_store({6: 511, 7: 510, 9: 511, 10: 0}), 0)
    assert int(row.pixels[1500]) == 255        # 256 before the clamp
    assert int(row.pixels[1750]) == 255        # 255 exactly
    assert int(row.pixels[2396]) == 240        # 511 * 30 / 64 = 239.53, seam s = 4
    assert int(row.pixels[2403]) == 16         # 511 * 2 / 64 = 15.97, seam s = 11


def test_seam_selection():
    k = np.arange(3840)
    seams = [kk for kk in range(3840) if len(spec_selection(kk)[0]) == 2]
    assert seams == [240 * q - 4 + s for q in range(1, 16) for s in range(8)]
    assert all(kk % 4 == 0 for kk in seams[::8])
    for q in range(1, 16):
        assert spec_selection(240 * q - 8) == ([q - 1], None)
        assert spec_selection(240 * q + 4) == ([q], None)
    left_half = {b for kk in k[:1920] for b in spec_selection(int(kk))[0]}
    right_half = {b for kk in k[1920:] for b in spec_selection(int(kk))[0]}
    assert left_half == set(range(0, 9)) and right_half == set(range(7, 16))


@pytest.mark.parametrize("knots", [17, 21])
def test_random_calibrations_against_scalar(knots):
    rng = np.random.default_rng(300 + knots)
    lines = 60
    pixels = rng.integers(0, 512, (BEAMLETS, lines, 256))
    readable = rng.random((BEAMLETS, lines)) > 0.02
    for trial in range(3):
        stripe = nominal_stripe(knots=knots, L0=L0 + 5, NL=50, NR=40)
        g = stripe.geometry
        limit = 100663 if trial < 2 else 1 << 18
        stripe.THETA = int(rng.integers(-limit, limit + 1))
        stripe.OX = 8 * ONE + int(rng.integers(-(1 << 24), 1 << 24))
        stripe.OY = int(rng.integers(0, 10 * ONE))
        stripe.PITCH = ONE + int(rng.integers(-(1 << 14), 1 << 14))
        stripe.PY = int(rng.integers(0, 4))
        g.A11 = ONE + int(rng.integers(-(1 << 12), 1 << 12))
        g.A22 = ONE + int(rng.integers(-(1 << 12), 1 << 12))
        g.A12, g.A21 = (int(v) for v in rng.integers(-(1 << 12), 1 << 12, 2))
        g.E = [240 * b * 1024 + int(rng.integers(-3000, 3000)) for b in range(BEAMLETS)]
        g.D = [int(v) for v in rng.integers(-3000, 3000, BEAMLETS)]
        g.KX = rng.integers(-4000, 4000, (knots, knots)).tolist()
        g.KY = rng.integers(-4000, 4000, (knots, knots)).tolist()
        store = line_store(pixels, L0, readable)
        for r in rng.integers(0, 40, 2).tolist():
            row = model_row(stripe, store, r)
            expected = spec_row(stripe, pixels, readable, L0, r)
            assert (row.first, row.last, row.span, row.column_origin) == \
                (expected.first, expected.last, expected.span, expected.column_origin)
            assert np.array_equal(row.pixels, expected.pixels), (trial, r)
            assert row.mask == expected.mask, (trial, r)
