"""Usability rules, flagged pixels and the sub-field masks."""
import numpy as np
import pytest

from conftest import BEAMLETS, ONE, line_store, model_row, nominal_stripe, spec_row, spec_selection

L0 = 1000
LINES = 40


def random_pixels(seed, lines=LINES):
    # No buffer pixel below 2, so that every usable pixel comes out above 0.
    return np.random.default_rng(seed).integers(2, 512, (BEAMLETS, lines, 256))


def zero_pixels(row):
    return {int(k) for k in np.nonzero(row.pixels == 0)[0]}


def uses(k, beamlets):
    return any(b in beamlets for b in spec_selection(k)[0])


def check_against_scalar(stripe, pixels, readable, r, included=(True, True)):
    row = model_row(stripe, line_store(pixels, L0, readable), r, included)
    expected = spec_row(stripe, pixels, readable, L0, r, included)
    assert np.array_equal(row.pixels, expected.pixels)
    assert row.mask == expected.mask
    flagged = {k for k, beamlets in expected.unusable.items() if beamlets}
    assert zero_pixels(row) == flagged
    return row, flagged


# Rule 1, column support

def shifted(b, offset):
    stripe = nominal_stripe(L0=L0, NL=LINES, NR=30)
    stripe.geometry.E[b] += offset
    return stripe


# Beamlet 5 serves k = 1196 to 1443 at nominal columns 4 to 251.
@pytest.mark.parametrize("offset, expected, masks", [
    (8704, range(1196, 1201), (0x0020, 0)),        # +8.5 pixels, u = nominal - 9
    (-8704, range(1439, 1444), (0x0020, 0)),       # -8.5 pixels, u = nominal + 8
    (20480, range(1196, 1212), (0x0020, 0)),       # +20 pixels
    (-20480, range(1427, 1444), (0x0020, 0)),      # -20 pixels
])
def test_column_support_of_beamlet_5(offset, expected, masks):
    pixels = random_pixels(1)
    stripe = shifted(5, offset)
    row, flagged = check_against_scalar(stripe, pixels, np.ones((BEAMLETS, LINES), bool), 4)
    assert flagged == set(expected)
    assert zero_pixels(row) == set(expected)
    assert row.mask == masks


@pytest.mark.parametrize("b", [0, 8, 15])
@pytest.mark.parametrize("offset", [8704, -8704, 20480, -20480])
def test_column_support_of_edge_beamlets(b, offset):
    pixels = random_pixels(2)
    stripe = shifted(b, offset)
    row, flagged = check_against_scalar(stripe, pixels, np.ones((BEAMLETS, LINES), bool), 4)

    # pixels of beamlet b whose column leaves 0 to 254
    nominal = {k: k + 8 - 240 * b for k in range(3840) if uses(k, {b})}
    shift = offset / 1024
    outside = {k for k, u in nominal.items() if not 0 <= int(np.floor(u - shift)) <= 254}
    assert flagged == outside
    if b == 0 and offset == 20480:
        assert outside == set(range(0, 12))
    if b == 15 and offset == -20480:
        assert outside == set(range(3827, 3840))


def test_nominal_calibration_flags_nothing():
    pixels = random_pixels(3)
    stripe = nominal_stripe(L0=L0, NL=LINES, NR=30)
    row, flagged = check_against_scalar(stripe, pixels, np.ones((BEAMLETS, LINES), bool), 4)
    assert flagged == set()
    assert row.mask == (0, 0)


# Rule 2, planned line range

def test_lines_beyond_span_are_flagged():
    # Knot column 16 at +30 lines, so the row spans 32 lines and is cut to 26.
    pixels = random_pixels(4)
    stripe = nominal_stripe(L0=L0, NL=LINES, NR=30)
    for i in range(17):
        stripe.geometry.KY[i][16] = 30720
    row, flagged = check_against_scalar(stripe, pixels, np.ones((BEAMLETS, LINES), bool), 2)
    assert (row.first, row.last, row.span) == (L0 + 2, L0 + 27, True)
    # dy reaches 25 lines at m = 200 (w = 54614), so line l + 1 passes LAST from k = 3800
    assert flagged == set(range(3800, 3840))
    assert row.mask == (0, 0x8000)


@pytest.mark.parametrize("r", [0, LINES - 1])
def test_lines_outside_stripe_are_flagged(r):
    # The store holds lines before and after the stripe, so only rule 2 can flag them.
    pixels = random_pixels(5, LINES + 10)
    readable = np.ones((BEAMLETS, LINES + 10), bool)
    stripe = nominal_stripe(L0=L0 + 5, NL=LINES, NR=LINES)
    if r == 0:
        stripe.OY = -(1 << 23)          # half a line before L0, so l = L0 - 1
    row = model_row(stripe, line_store(pixels, L0, readable), r)
    expected = spec_row(stripe, pixels, readable, L0, r)
    assert (row.first, row.last) == (expected.first, expected.last) == (L0 + 5 + r, L0 + 5 + r)
    assert not row.invalid
    assert not row.pixels.any()
    assert row.mask == expected.mask == (0x01FF, 0xFF80)


# Rule 3, unreadable lines

def test_failed_line_flags_its_beamlet():
    pixels = random_pixels(6)
    readable = np.ones((BEAMLETS, LINES), bool)
    readable[3, 5] = False
    stripe = nominal_stripe(L0=L0, NL=LINES, NR=30)
    beamlet_3 = set(range(716, 964))
    for r, expected in ((3, set()), (4, beamlet_3), (5, beamlet_3), (6, set())):
        row, flagged = check_against_scalar(stripe, pixels, readable, r)
        assert flagged == expected, r


@pytest.mark.parametrize("b, masks", [
    (2, (0x0004, 0x0000)),
    (7, (0x0080, 0x0080)),      # seam 8 puts beamlet 7 on both links
    (8, (0x0100, 0x0100)),      # and beamlet 8 too
    (15, (0x0000, 0x8000)),
])
def test_mask_bits_per_link(b, masks):
    pixels = random_pixels(7)
    readable = np.ones((BEAMLETS, LINES), bool)
    readable[b, 10] = False
    stripe = nominal_stripe(L0=L0, NL=LINES, NR=30)
    row, flagged = check_against_scalar(stripe, pixels, readable, 10)
    assert row.mask == masks
    assert flagged == {k for k in range(3840) if uses(k, {b})}


# Rule 4, groups left out

@pytest.mark.parametrize("included, first_flagged, last_flagged, masks", [
    ((True, False), 1916, 3839, (0x0100, 0xFF00)),
    ((False, True), 0, 1923, (0x00FF, 0x0080)),
])
def test_group_left_out(included, first_flagged, last_flagged, masks):
    pixels = random_pixels(8)
    stripe = nominal_stripe(L0=L0, NL=LINES, NR=30)
    row, flagged = check_against_scalar(stripe, pixels, np.ones((BEAMLETS, LINES), bool), 4, included)
    assert flagged == set(range(first_flagged, last_flagged + 1))
    assert row.mask == masks
    assert row.group_out == (not included[0], not included[1])


# Rule 5, fetch window

def test_quad_needing_four_lines():
    # Y rises 0.625 lines a column from line L0 + r. Even quads need three lines and odd quads
    # four, for example k = 4 to 7 sit on lines 2, 3, 3 and 4 and need lines 2 to 5.
    pixels = random_pixels(9)
    stripe = nominal_stripe(L0=L0, NL=LINES, NR=10)
    stripe.geometry.A21 = 5 << 21
    stripe.geometry.TY = -5 * ONE
    r = 3
    row, flagged = check_against_scalar(stripe, pixels, np.ones((BEAMLETS, LINES), bool), r)
    assert (row.first, row.last, row.span) == (L0 + r, L0 + r + 25, True)

    # Lines up to L0 + r + 25 hold for k <= 39, where only the fetch window flags.
    assert {k for k in flagged if k < 40} == {k for k in range(40) if (k // 4) % 2 == 1}
    assert set(range(40, 3840)) <= flagged


def test_quad_needing_four_words():
    # X advances 2.8125 columns per output position, so a quad's columns spread over up to
    # ten columns, which is four words for some phases.
    pixels = random_pixels(10)
    stripe = nominal_stripe(L0=L0, NL=LINES, NR=10)
    stripe.PITCH = 15 * ONE // 8
    stripe.geometry.A11 = 3 * ONE // 2
    stripe.geometry.TX = -12 * ONE
    row, flagged = check_against_scalar(stripe, pixels, np.ones((BEAMLETS, LINES), bool), 3)

    # Quad n starts at x = 11.25 n. Quad 0 needs columns 0 to 9 (words 0 to 2), quad 1
    # columns 11 to 20 (words 2 to 5), quad 6 columns 67 to 76 and quad 7 columns 78 to 88.
    failing = {1, 6, 7}
    assert {k for k in flagged if k < 36} == {k for k in range(36) if k // 4 in failing}
