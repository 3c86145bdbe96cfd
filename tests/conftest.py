"""Shared set-up for the model tests and a scalar datapath written from the formats document."""
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from asmodel import mapping, params  # noqa: E402

ONE = 1 << 24
BEAMLETS = 16
ROW_PIXELS = 3840
HALF_PIXELS = 1920
KNOT_PITCH = {17: 240, 21: 192}
KNOT_RECIPROCAL = {17: 69906, 21: 87382}


def crc16(data):
    crc = 0xFFFF
    for byte in bytes(data):
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc


def nominal_stripe(knots=17, L0=1000, NL=40, NR=32, SID=7):
    return params.Stripe(L0=L0, NL=NL, NR=NR, SID=SID, geometry=params.Geometry(knots=knots))


def scene_lines(rng, lines, low=0, high=255):
    """Raw lines of all beamlets cut from one wide scene, so that overlaps agree."""
    scene = rng.integers(low, high + 1, size=(lines, 240 * 15 + 256))
    raw = np.zeros((BEAMLETS, lines, 256), np.int64)
    for b in range(BEAMLETS):
        raw[b] = scene[:, 240 * b:240 * b + 256]
    return raw


def line_store(pixels, first_index, readable=None, stage=None):
    pixels = np.asarray(pixels, np.int64)
    periods = pixels.shape[1]
    if readable is None:
        readable = np.ones((BEAMLETS, periods), bool)
    if stage is None:
        stage = np.zeros((2, periods), np.int64)
    return mapping.LineStore(first_index, pixels, np.asarray(readable, bool), np.asarray(stage, np.int64))


def model_row(stripe, store, r, included=(True, True), force_invalid=False):
    setup = mapping.stripe_setup(stripe)
    columns = mapping.Columns(stripe.geometry.knots)
    return mapping.evaluate_row(stripe, setup, columns, store, r, included, force_invalid)


# Scalar datapath

def spec_stripe_setup(stripe):
    g = stripe.geometry
    T = stripe.THETA
    t2 = (T * T) >> 24
    t3 = (t2 * T) >> 24
    COS = ONE - (t2 >> 1)
    SIN = T - ((t3 * 2796203) >> 24)
    PC = (stripe.PITCH * COS) >> 24
    PS = (stripe.PITCH * SIN) >> 24
    return dict(COS=COS, SIN=SIN, PC=PC, PS=PS,
                CXC=(g.A11 * PC + g.A12 * PS) >> 24,
                CXR=(g.A12 * PC - g.A11 * PS) >> 24,
                CYC=(g.A21 * PC + g.A22 * PS) >> 24,
                CYR=(g.A22 * PC - g.A21 * PS) >> 24,
                CX0=((g.A11 * stripe.OX + g.A12 * stripe.OY) >> 24) + g.TX,
                CY0=((g.A21 * stripe.OX + g.A22 * stripe.OY) >> 24) + g.TY)


def spec_row_setup(stripe, setup, r):
    g = stripe.geometry
    K, PY = g.knots, stripe.PY
    C0 = stripe.CBASE + ((r * setup["SIN"] + (1 << 23)) >> 24)
    BX = setup["CX0"] + setup["CXR"] * r + setup["CXC"] * C0
    BY = setup["CY0"] + setup["CYR"] * r + setup["CYC"] * C0
    i = r >> PY
    f = r - (i << PY)
    if i >= K - 1:
        return C0, BX, BY, list(g.KX[K - 1]), list(g.KY[K - 1])
    DX = [g.KX[i][j] + (((g.KX[i + 1][j] - g.KX[i][j]) * f) >> PY) for j in range(K)]
    DY = [g.KY[i][j] + (((g.KY[i + 1][j] - g.KY[i][j]) * f) >> PY) for j in range(K)]
    return C0, BX, BY, DX, DY


def spec_bounds(stripe, setup, BY, DY):
    """Unclipped line bounds of a row, then FIRST, LAST and SPAN."""
    D = stripe.geometry.D
    ya0 = BY >> 14
    ya1 = (BY + setup["CYC"] * 3839) >> 14
    YMIN = min(ya0, ya1) + min(DY) - max(D)
    YMAX = max(ya0, ya1) + max(DY) - min(D)
    low = stripe.L0 + (YMIN >> 10)
    high = stripe.L0 + (YMAX >> 10) + 1
    first = max(stripe.L0, low)
    last = min(stripe.L0 + stripe.NL - 1, high)
    span = last - first + 1 > 26
    if span:
        last = first + 25
    return low, high, first, last, span


def spec_selection(k):
    """Beamlets of output position k and the right seam weight (None off the seams)."""
    xn = k + 8
    q = xn // 240
    s = xn - 240 * q
    if 1 <= q <= 15 and 4 <= s < 12:
        return [q - 1, q], 4 * (s - 4) + 2
    if 1 <= q <= 15 and s < 4:
        return [q - 1], None
    return [min(q, 15)], None


def spec_map(stripe, setup, C0, BX, BY, DX, DY, k):
    K = stripe.geometry.knots
    P, R = KNOT_PITCH[K], KNOT_RECIPROCAL[K]
    j = k // P
    m = k - j * P
    w = (m * R) >> 8
    dx = DX[j] + (((DX[j + 1] - DX[j]) * w) >> 16)
    dy = DY[j] + (((DY[j + 1] - DY[j]) * w) >> 16)
    X = ((BX + setup["CXC"] * k) >> 14) + dx
    Y = ((BY + setup["CYC"] * k) >> 14) + dy
    return X, Y


@dataclass
class SpecRow:
    column_origin: int
    low: int
    high: int
    first: int
    last: int
    span: bool
    empty: bool
    pixels: np.ndarray
    mask: tuple
    unusable: dict          # k -> set of beamlets not usable for that pixel
    sources: dict           # k -> list of (b, u, fx, l, fy)


def spec_row(stripe, pixels, readable, first_index, r, included=(True, True)):
    g = stripe.geometry
    setup = spec_stripe_setup(stripe)
    C0, BX, BY, DX, DY = spec_row_setup(stripe, setup, r)
    low, high, first, last, span = spec_bounds(stripe, setup, BY, DY)
    periods = pixels.shape[1]

    def line_readable(b, line):
        n = line - first_index
        return 0 <= n < periods and bool(readable[b][n])

    if first > last:
        return SpecRow(C0, low, high, first, last, span, True, np.zeros(ROW_PIXELS, np.uint8),
                       (0xFFFF, 0xFFFF), {}, {})

    # coordinates and rules 1 to 4
    sources, weights, unusable = {}, {}, {}
    for k in range(ROW_PIXELS):
        X, Y = spec_map(stripe, setup, C0, BX, BY, DX, DY, k)
        beamlets, weights[k] = spec_selection(k)
        sources[k] = []
        unusable[k] = set()
        for b in beamlets:
            U = X - g.E[b]
            V = Y - g.D[b]
            u, fx = U >> 10, (U >> 3) & 127
            v, fy = V >> 10, (V >> 3) & 127
            line = stripe.L0 + v
            sources[k].append((b, u, fx, line, fy))
            rules = (0 <= u <= 254,
                     first <= line and line + 1 <= last,
                     line_readable(b, line) and line_readable(b, line + 1),
                     included[b // 8])
            if not all(rules):
                unusable[k].add(b)

    # fetch window
    for quad in range(ROW_PIXELS // 4):
        per_beamlet = {}
        for k in range(4 * quad, 4 * quad + 4):
            for b, u, fx, line, fy in sources[k]:
                entry = per_beamlet.setdefault(b, [])
                if 0 <= u <= 254:
                    entry.append((u, line))
        for b, entry in per_beamlet.items():
            if not entry:
                continue
            lines = [line for u, line in entry] + [line + 1 for u, line in entry]
            words = [u >> 2 for u, line in entry] + [(u + 1) >> 2 for u, line in entry]
            if max(lines) - min(lines) > 2 or max(words) - min(words) > 2:
                for k in range(4 * quad, 4 * quad + 4):
                    if any(source[0] == b for source in sources[k]):
                        unusable[k].add(b)

    # bilinear, blend and rounding
    out = np.zeros(ROW_PIXELS, np.uint8)
    masks = [0, 0]
    for k in range(ROW_PIXELS):
        for b in unusable[k]:
            masks[k // HALF_PIXELS] |= 1 << b
        if unusable[k]:
            continue
        values = []
        for b, u, fx, line, fy in sources[k]:
            n = line - first_index
            p00, p01 = int(pixels[b, n, u]), int(pixels[b, n, u + 1])
            p10, p11 = int(pixels[b, n + 1, u]), int(pixels[b, n + 1, u + 1])
            top = (p00 << 7) + (p01 - p00) * fx
            bottom = (p10 << 7) + (p11 - p10) * fx
            values.append(((top << 7) + (bottom - top) * fy) >> 6)
        if weights[k] is None:
            S = values[0] << 5
        else:
            S = (values[0] << 5) + (values[1] - values[0]) * weights[k]
        out[k] = min(255, (S + 8192) >> 14)
    return SpecRow(C0, low, high, first, last, span, False, out, tuple(masks), unusable, sources)
