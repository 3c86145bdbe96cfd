"""Inverse map, row planner, bilinear, seam blend and flags of one design row."""
from dataclasses import dataclass

import numpy as np

from .params import BEAMLETS, knot_pitch, knot_reciprocal

ROW_PIXELS = 3840
HALF_PIXELS = 1920
QUADS = ROW_PIXELS // 4
MAX_SPAN = 26
FAR = 1 << 40


@dataclass
class LineStore:
    """Buffer pixels and line status of both groups, indexed by line period."""
    first_index: int
    pixels: np.ndarray      # [beamlet, period, column] 9-bit buffer pixels
    readable: np.ndarray    # [beamlet, period]
    stage: np.ndarray       # [group, period]

    @property
    def periods(self):
        return self.pixels.shape[1]

    def group_readable(self, group, line):
        """Line readable for at least one beamlet of the group (our reading of the stage rule)."""
        period = line - self.first_index
        if not 0 <= period < self.periods:
            return False
        return bool(self.readable[8 * group:8 * group + 8, period].any())


class Columns:
    """Per-column constants that depend only on K."""

    def __init__(self, knots):
        self.knots = knots
        self.pitch = knot_pitch(knots)
        self.reciprocal = knot_reciprocal(knots)
        k = np.arange(ROW_PIXELS, dtype=np.int64)
        self.k = k
        self.j = k // self.pitch
        m = k - self.j * self.pitch
        self.w = (m * self.reciprocal) >> 8

        # beamlet selection
        xn = k + 8
        q = xn // 240
        s = xn - 240 * q
        inner = (q >= 1) & (q <= 15)
        self.seam = inner & (s >= 4) & (s < 12)
        alone = np.where(inner & (s < 4), q - 1, np.minimum(q, 15))
        self.beamlet = [np.where(self.seam, q - 1, alone), np.where(self.seam, q, 0)]
        self.weight_right = np.where(self.seam, 4 * (s - 4) + 2, 0)
        self.seam_quad = self.seam.reshape(QUADS, 4)[:, 0]


def stripe_setup(stripe):
    g = stripe.geometry
    THETA, PITCH = stripe.THETA, stripe.PITCH
    t2 = (THETA * THETA) >> 24
    t3 = (t2 * THETA) >> 24
    COS = (1 << 24) - (t2 >> 1)
    SIN = THETA - ((t3 * 2796203) >> 24)
    PC = (PITCH * COS) >> 24
    PS = (PITCH * SIN) >> 24
    return dict(
        COS=COS, SIN=SIN, PC=PC, PS=PS,
        CXC=(g.A11 * PC + g.A12 * PS) >> 24,
        CXR=(g.A12 * PC - g.A11 * PS) >> 24,
        CYC=(g.A21 * PC + g.A22 * PS) >> 24,
        CYR=(g.A22 * PC - g.A21 * PS) >> 24,
        CX0=((g.A11 * stripe.OX + g.A12 * stripe.OY) >> 24) + g.TX,
        CY0=((g.A21 * stripe.OX + g.A22 * stripe.OY) >> 24) + g.TY,
    )


def row_setup(stripe, setup, r):
    g = stripe.geometry
    K, PY = g.knots, stripe.PY
    C0 = stripe.CBASE + ((r * setup["SIN"] + (1 << 23)) >> 24)
    BX = setup["CX0"] + setup["CXR"] * r + setup["CXC"] * C0
    BY = setup["CY0"] + setup["CYR"] * r + setup["CYC"] * C0

    i = r >> PY
    f = r - (i << PY)
    if i >= K - 1:
        DX = list(g.KX[K - 1])
        DY = list(g.KY[K - 1])
    else:
        DX = [g.KX[i][j] + (((g.KX[i + 1][j] - g.KX[i][j]) * f) >> PY) for j in range(K)]
        DY = [g.KY[i][j] + (((g.KY[i + 1][j] - g.KY[i][j]) * f) >> PY) for j in range(K)]
    return C0, BX, BY, DX, DY


def plan_row(stripe, setup, BY, DY):
    D = stripe.geometry.D
    L0, NL = stripe.L0, stripe.NL
    ya0 = BY >> 14
    ya1 = (BY + setup["CYC"] * (ROW_PIXELS - 1)) >> 14
    YMIN = min(ya0, ya1) + min(DY) - max(D)
    YMAX = max(ya0, ya1) + max(DY) - min(D)
    first = max(L0, L0 + (YMIN >> 10))
    last = min(L0 + NL - 1, L0 + (YMAX >> 10) + 1)
    span = last - first + 1 > MAX_SPAN
    if span:
        last = first + MAX_SPAN - 1
    return first, last, span


@dataclass
class Row:
    sid: int
    row: int
    column_origin: int
    first: int
    last: int
    span: bool
    stripe_end: bool
    empty: bool
    invalid: bool
    group_out: tuple
    stage: int
    pixels: np.ndarray              # uint8 [3840]
    mask: tuple                     # sub-field mask per link
    flagged_pixels: np.ndarray      # [link, beamlet] pixels zeroed for an unusable beamlet
    third_fetch: tuple              # fetch cycles per half beyond one a quad, for a third line or word
    window_failures: tuple          # quads per half that fail the fetch window
    third_words: tuple = (0, 0)     # quads per half with a lane in the second word block


def _source(stripe, columns, store, X, Y, role, first, last, included):
    """Coordinates, usability and bilinear value of one beamlet role for every column."""
    g = stripe.geometry
    b = columns.beamlet[role]
    E = np.array(g.E, dtype=np.int64)[b]
    D = np.array(g.D, dtype=np.int64)[b]
    U = X - E
    V = Y - D
    u = U >> 10
    fx = (U >> 3) & 127
    v = V >> 10
    fy = (V >> 3) & 127
    line = stripe.L0 + v

    rule1 = (u >= 0) & (u <= 254)
    rule2 = (line >= first) & (line + 1 <= last)
    period = line - store.first_index
    inside = (period >= 0) & (period + 1 < store.periods)
    period = np.clip(period, 0, store.periods - 2)
    rule3 = inside & store.readable[b, period] & store.readable[b, period + 1]
    rule4 = np.array(included, bool)[b // 8]

    # fetch window over the pixels of each quad that pass rule 1
    ok = rule1.reshape(QUADS, 4)
    lines = line.reshape(QUADS, 4)
    line_low = np.where(ok, lines, FAR).min(axis=1)
    line_high = np.where(ok, lines + 1, -FAR).max(axis=1)
    word_low = np.where(ok, (u >> 2).reshape(QUADS, 4), FAR).min(axis=1)
    word_high = np.where(ok, ((u + 1) >> 2).reshape(QUADS, 4), -FAR).max(axis=1)
    any_ok = ok.any(axis=1)
    line_count = line_high - line_low + 1
    word_count = word_high - word_low + 1
    window = ~any_ok | ((line_count <= 3) & (word_count <= 3))
    if role == 1:
        window |= ~columns.seam_quad
    rule5 = np.repeat(window, 4)

    # Fetch cycles of the quad: one per block of two lines and two words that its lanes touch.
    # The gather sees lines relative to FIRST and columns saturated to -512..511, so a quad far
    # outside its row can cost fewer cycles than its true coordinates suggest.
    near_line = np.clip(line - first, -512, 511).reshape(QUADS, 4)
    near_column = np.clip(u, -512, 511).reshape(QUADS, 4)
    line_block = near_line - np.where(ok, near_line, FAR).min(axis=1)[:, None]
    word_block = near_column - 4 * (np.where(ok, near_column >> 2, FAR).min(axis=1)[:, None]) >= 7
    blocks = np.where(ok, 2 * line_block + word_block, -1)
    touched = sum(((blocks == n).any(axis=1)).astype(np.int64) for n in range(4))
    extra = np.where(any_ok & window, np.maximum(touched - 1, 0), 0)
    wide = any_ok & window & (ok & word_block).any(axis=1)
    if role == 1:
        extra = np.where(columns.seam_quad, extra, 0)
        wide &= columns.seam_quad

    usable = rule1 & rule2 & rule3 & rule4 & rule5
    if role == 1:
        usable |= ~columns.seam

    column = np.clip(u, 0, 254)
    q = store.pixels
    p00 = q[b, period, column]
    p01 = q[b, period, column + 1]
    p10 = q[b, period + 1, column]
    p11 = q[b, period + 1, column + 1]
    top = (p00 << 7) + (p01 - p00) * fx
    bottom = (p10 << 7) + (p11 - p10) * fx
    value = ((top << 7) + (bottom - top) * fy) >> 6
    return usable, value, extra, ~window, wide


def evaluate_row(stripe, setup, columns, store, r, included=(True, True), force_invalid=False):
    g = stripe.geometry
    assert g.knots == columns.knots
    C0, BX, BY, DX, DY = row_setup(stripe, setup, r)
    first, last, span = plan_row(stripe, setup, BY, DY)
    empty = first > last
    invalid = empty or force_invalid
    group_out = (not included[0], not included[1])

    # A row without source lines reads no line, so we give it stage 0 rather than depend on
    # whether line LAST is still held when the row leaves.
    stage = 0
    if not empty:
        if included[0] and store.group_readable(0, last):
            stage = int(store.stage[0, last - store.first_index])
        elif included[1] and store.group_readable(1, last):
            stage = int(store.stage[1, last - store.first_index])

    common = dict(sid=stripe.SID, row=r, column_origin=C0, first=first, last=last, span=span,
                  stripe_end=r == stripe.NR - 1, empty=empty, invalid=invalid,
                  group_out=group_out, stage=stage)
    if invalid:
        return Row(pixels=np.zeros(ROW_PIXELS, np.uint8), mask=(0xFFFF, 0xFFFF),
                   flagged_pixels=np.zeros((2, BEAMLETS), np.int64), third_fetch=(0, 0),
                   window_failures=(0, 0), **common)

    # Per-row values are Python ints. Within the register ranges |BX| and |BY| stay below 2^52
    # and |CXC * k| below 2^40, so the per-pixel sums fit int64.
    assert abs(BX) < 1 << 60 and abs(BY) < 1 << 60
    assert abs(setup["CXC"]) < 1 << 40 and abs(setup["CYC"]) < 1 << 40
    k, j, w = columns.k, columns.j, columns.w
    DXa = np.array(DX, dtype=np.int64)
    DYa = np.array(DY, dtype=np.int64)
    dx = DXa[j] + (((DXa[j + 1] - DXa[j]) * w) >> 16)
    dy = DYa[j] + (((DYa[j + 1] - DYa[j]) * w) >> 16)
    X = ((np.int64(BX) + np.int64(setup["CXC"]) * k) >> 14) + dx
    Y = ((np.int64(BY) + np.int64(setup["CYC"]) * k) >> 14) + dy

    usable0, value0, third0, window0, wide0 = _source(stripe, columns, store, X, Y, 0, first, last, included)
    usable1, value1, third1, window1, wide1 = _source(stripe, columns, store, X, Y, 1, first, last, included)

    # blend and rounding
    total = np.where(columns.seam, (value0 << 5) + (value1 - value0) * columns.weight_right,
                     value0 << 5)
    pixels = np.minimum(255, (total + 8192) >> 14)
    good = usable0 & usable1
    pixels = np.where(good, pixels, 0).astype(np.uint8)

    # sub-field masks and counts per link
    masks = []
    flagged = np.zeros((2, BEAMLETS), np.int64)
    for link in range(2):
        half = slice(link * HALF_PIXELS, (link + 1) * HALF_PIXELS)
        beamlets = np.concatenate([columns.beamlet[0][half][~usable0[half]],
                                   columns.beamlet[1][half][~usable1[half]]])
        flagged[link] = np.bincount(beamlets, minlength=BEAMLETS)
        mask = 0
        for b in np.nonzero(flagged[link])[0]:
            mask |= 1 << int(b)
        masks.append(mask)

    third = np.maximum(third0, third1).reshape(2, QUADS // 2).sum(axis=1)
    window = (window0 | window1).reshape(2, QUADS // 2).sum(axis=1)
    words = (wide0 | wide1).reshape(2, QUADS // 2).sum(axis=1)
    return Row(pixels=pixels, mask=tuple(masks), flagged_pixels=flagged,
               third_fetch=(int(third[0]), int(third[1])),
               window_failures=(int(window[0]), int(window[1])),
               third_words=(int(words[0]), int(words[1])), **common)
