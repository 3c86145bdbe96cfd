"""Row planner: line bounds, clipping to the stripe and to the span, empty rows."""
import numpy as np
import pytest

from asmodel import link, mapping
from conftest import (BEAMLETS, ONE, line_store, model_row, nominal_stripe, spec_bounds, spec_map,
                      spec_row_setup, spec_selection, spec_stripe_setup)

L0 = 5000


def random_calibration(rng, knots, scale):
    """Random calibration, scale 1 within the window's limits and larger ones beyond."""
    stripe = nominal_stripe(knots=knots, L0=L0, NL=1 << 20, NR=1 << 20)
    g = stripe.geometry
    stripe.THETA = int(rng.integers(-(1 << 15), (1 << 15) + 1)) * scale
    stripe.PITCH = ONE + int(rng.integers(-(1 << 16), 1 << 16))
    stripe.OX = 8 * ONE + int(rng.integers(-(8 << 24), 8 << 24))
    stripe.OY = int(rng.integers(0, 40 * ONE))
    stripe.CBASE = int(rng.integers(-50, 50))
    stripe.PY = int(rng.integers(0, 6))
    g.A11 = ONE + int(rng.integers(-(1 << 16), 1 << 16))
    g.A22 = ONE + int(rng.integers(-(1 << 16), 1 << 16))
    g.A12, g.A21 = (int(v) * scale for v in rng.integers(-(1 << 12), 1 << 12, 2))
    g.TY = int(rng.integers(-(4 << 24), 4 << 24))
    g.E = [240 * b * 1024 + int(rng.integers(-6000, 6000)) for b in range(BEAMLETS)]
    g.D = [int(v) * scale for v in rng.integers(-2 * 1024, 2 * 1024, BEAMLETS)]
    g.KX = rng.integers(-6 * 1024, 6 * 1024, (knots, knots)).tolist()
    g.KY = (rng.integers(-3 * 1024, 3 * 1024, (knots, knots)) * scale).tolist()
    return stripe


@pytest.mark.parametrize("knots", [17, 21])
def test_bounds_contain_every_pixel(knots):
    rng = np.random.default_rng(500 + knots)
    spans = 0
    for trial in range(30):
        stripe = random_calibration(rng, knots, 1 if trial % 3 else 4)
        setup = mapping.stripe_setup(stripe)
        spec = spec_stripe_setup(stripe)
        for r in rng.integers(0, 4000, 3).tolist():
            C0, BX, BY, DX, DY = spec_row_setup(stripe, spec, r)
            low, high, first, last, span = spec_bounds(stripe, spec, BY, DY)
            assert mapping.plan_row(stripe, setup, BY, DY) == (first, last, span)

            lines = set()
            for k in range(0, 3840, 1 if trial < 3 else 7):
                X, Y = spec_map(stripe, spec, C0, BX, BY, DX, DY, k)
                for b in spec_selection(k)[0]:
                    line = L0 + ((Y - stripe.geometry.D[b]) >> 10)
                    lines |= {line, line + 1}
            assert low <= min(lines) and max(lines) <= high, (trial, r)
            if not span:
                assert first <= min(lines) and max(lines) <= last, (trial, r)
            spans += span
    assert 0 < spans < 45


def planned(stripe, r, lines=60, first_index=L0 - 10):
    pixels = np.full((BEAMLETS, lines, 256), 100, np.int64)
    return model_row(stripe, line_store(pixels, first_index), r)


@pytest.mark.parametrize("r, first, last, empty", [
    (0, L0, L0 - 2, True),
    (1, L0, L0 - 1, True),
    (2, L0, L0, False),
    (3, L0, L0 + 1, False),
])
def test_clipping_at_stripe_start(r, first, last, empty):
    # OY of -2.5 lines puts row r on lines L0 + r - 3 and L0 + r - 2.
    stripe = nominal_stripe(L0=L0, NL=20, NR=20)
    stripe.OY = -5 * (1 << 23)
    row = planned(stripe, r)
    assert (row.first, row.last, row.empty, row.invalid) == (first, last, empty, empty)
    if r == 2:
        assert not row.pixels.any()
    if r == 3:
        assert row.pixels[100] == 50


@pytest.mark.parametrize("r, first, last, empty", [
    (8, L0 + 8, L0 + 9, False),
    (9, L0 + 9, L0 + 9, False),
    (10, L0 + 10, L0 + 9, True),
    (15, L0 + 15, L0 + 9, True),
])
def test_clipping_at_stripe_end(r, first, last, empty):
    stripe = nominal_stripe(L0=L0, NL=10, NR=16)
    row = planned(stripe, r)
    assert (row.first, row.last, row.empty, row.invalid) == (first, last, empty, empty)
    if r == 9:
        assert not row.pixels.any()


@pytest.mark.parametrize("top, last, span", [
    (24 * 1024, L0 + 4 + 25, False),      # 26 lines exactly
    (25 * 1024, L0 + 4 + 25, True),       # 27 lines, cut to 26
    (30 * 1024, L0 + 4 + 25, True),
])
def test_span_limit(top, last, span):
    stripe = nominal_stripe(L0=L0, NL=100, NR=50)
    for i in range(17):
        stripe.geometry.KY[i][16] = top
    row = planned(stripe, 4)
    assert (row.first, row.last, row.span) == (L0 + 4, last, span)
    header = link.header_bytes(row, 1)
    assert bool(header[1] & 0x08) == span


def test_span_uses_beamlet_offsets():
    stripe = nominal_stripe(L0=L0, NL=100, NR=50)
    stripe.geometry.D[3] = 12 * 1024
    stripe.geometry.D[12] = -12 * 1024 - 1
    row = planned(stripe, 20)
    # YMIN is 8 lines and YMAX 32 lines and 1/1024, so the row needs 26 lines
    assert (row.first, row.last, row.span) == (L0 + 8, L0 + 33, False)
    stripe.geometry.D[12] = -13 * 1024
    row = planned(stripe, 20)
    assert (row.first, row.last, row.span) == (L0 + 8, L0 + 33, True)


@pytest.mark.parametrize("r", [0, 37, 38])
def test_empty_rows_go_out_invalid(r):
    # OY of -40 lines: row r ends at line L0 + r - 39, before the stripe for r < 39
    stripe = nominal_stripe(L0=L0, NL=100, NR=50)
    stripe.OY = -40 * ONE
    row = planned(stripe, r)
    assert row.empty and row.invalid
    assert (row.first, row.last) == (L0, L0 + r - 39)
    assert not row.pixels.any()
    assert row.mask == (0xFFFF, 0xFFFF)
    for side in (0, 1):
        header = link.header_bytes(row, side)
        assert header[1] & 0x01 and header[1] & 0x20
        assert header[24:26] == b"\xff\xff"


def test_first_row_with_a_line_is_not_empty():
    stripe = nominal_stripe(L0=L0, NL=100, NR=50)
    stripe.OY = -40 * ONE
    row = planned(stripe, 39)
    assert (row.first, row.last, row.empty, row.invalid) == (L0, L0, False, False)
    assert not row.pixels.any()
