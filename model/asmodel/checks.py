"""Self-checks of the model output, run on every generated case."""
from fractions import Fraction

import numpy as np

from .crc import crc16
from .link import FLAG_FLAGGED, PACKET_WORDS, header_bytes
from .mapping import ROW_PIXELS, Columns, LineStore, evaluate_row, row_setup, plan_row, stripe_setup
from .params import BEAMLETS, Geometry, Levels, Stripe


class CheckFailed(AssertionError):
    pass


def require(condition, message):
    if not condition:
        raise CheckFailed(message)


def packet_bytes(words):
    return b"".join((w & 0xFFFFFF).to_bytes(3, "big") for w in words)


def flags_of(words):
    return packet_bytes(words)[1]


# Packet framing

def check_packet(words, row, link):
    require(len(words) == PACKET_WORDS, "packet length")
    frames = [w >> 24 for w in words]
    require(frames[0] == 0xC and frames[-1] == 0x6 and all(f == 0x4 for f in frames[1:-1]), "frame nibbles")
    body = packet_bytes(words)
    header, payload, tail = body[:36], body[36:36 + 1920], body[1956:]
    require(header == header_bytes(row, link), "header bytes")
    require(int.from_bytes(header[32:34], "big") == crc16(header[:32]), "header CRC")
    require(header[0] == 2 | link, "header byte 0")
    require(bool(header[1] & FLAG_FLAGGED) == (int.from_bytes(header[24:26], "big") != 0), "FLAGGED bit")
    require(int.from_bytes(tail[:2], "big") == crc16(payload) and tail[2] == 0, "payload CRC")
    require(payload == row.pixels[1920 * link:1920 * (link + 1)].tobytes(), "payload pixels")
    if row.invalid:
        require(not any(payload) and row.mask[link] == 0xFFFF, "invalid row content")


# Scalar map, written apart from the vectorised one

def scalar_pixel(stripe, store, r, k, included):
    """Output value and unusable beamlets of pixel k of row r."""
    g = stripe.geometry
    setup = stripe_setup(stripe)
    C0, BX, BY, DX, DY = row_setup(stripe, setup, r)
    first, last, _ = plan_row(stripe, setup, BY, DY)
    P = 3840 // (g.knots - 1)
    R = -(-(1 << 24) // P)

    def source(k, b):
        j = k // P
        m = k - j * P
        w = (m * R) >> 8
        dx = DX[j] + (((DX[j + 1] - DX[j]) * w) >> 16)
        dy = DY[j] + (((DY[j + 1] - DY[j]) * w) >> 16)
        X = ((BX + setup["CXC"] * k) >> 14) + dx
        Y = ((BY + setup["CYC"] * k) >> 14) + dy
        U = X - g.E[b]
        V = Y - g.D[b]
        return U >> 10, (U >> 3) & 127, stripe.L0 + (V >> 10), (V >> 3) & 127

    def window(b):
        quad = [source(4 * (k // 4) + i, b) for i in range(4)]
        quad = [(u, line) for u, _, line, _ in quad if 0 <= u <= 254]
        if not quad:
            return True
        lines = max(line for _, line in quad) + 1 - min(line for _, line in quad) + 1
        words = max((u + 1) >> 2 for u, _ in quad) - min(u >> 2 for u, _ in quad) + 1
        return lines <= 3 and words <= 3

    xn = k + 8
    q, s = divmod(xn, 240)
    seam = 1 <= q <= 15 and 4 <= s < 12
    if seam:
        beamlets = [q - 1, q]
    elif 1 <= q <= 15 and s < 4:
        beamlets = [q - 1]
    else:
        beamlets = [min(q, 15)]
    values, bad = [], []
    for b in beamlets:
        u, fx, line, fy = source(k, b)
        n = line - store.first_index
        ok = 0 <= u <= 254 and first <= line and line + 1 <= last and included[b // 8] and window(b)
        ok = ok and 0 <= n and n + 1 < store.periods and store.readable[b, n] and store.readable[b, n + 1]
        if not ok:
            bad.append(b)
            values.append(0)
            continue
        p = store.pixels[b]
        p00, p01 = int(p[n, u]), int(p[n, u + 1])
        p10, p11 = int(p[n + 1, u]), int(p[n + 1, u + 1])
        top = p00 * 128 + (p01 - p00) * fx
        bottom = p10 * 128 + (p11 - p10) * fx
        values.append((top * 128 + (bottom - top) * fy) // 64)
    if bad:
        return 0, bad
    total = values[0] * 32 if not seam else values[0] * 32 + (values[1] - values[0]) * (4 * (s - 4) + 2)
    return min(255, (total + 8192) // 16384), bad


def check_scalar(case, result, samples, rng):
    """Compare sampled pixels with the scalar map, half of them among the flagged ones."""
    from .run import row_store
    by_key = {(row.sid, row.row): row for row in result.rows}
    checked = 0
    for stripe in case.stripes:
        for n in range(samples):
            r = int(rng.integers(0, stripe.NR))
            row = by_key[(stripe.SID, r)]
            if row.invalid:
                continue
            zero = np.nonzero(row.pixels == 0)[0]
            k = int(rng.choice(zero)) if n % 2 and len(zero) else int(rng.integers(0, ROW_PIXELS))
            included = case.inclusion.get((stripe.SID, r), (True, True))
            value, bad = scalar_pixel(stripe, row_store(case, result.store, (stripe.SID, r)), r, k, included)
            require(int(row.pixels[k]) == value, f"pixel ({r}, {k}) is {row.pixels[k]}, scalar {value}")
            link = k // 1920
            for b in bad:
                require(row.mask[link] >> b & 1, f"mask bit {b} of row {r}")
            checked += 1
    require(checked > 0 or not case.stripes, "no pixel sampled")
    return checked


# Nominal calibration

def is_nominal(case):
    if case.levels != Levels() or len(case.stripes) != 1:
        return False
    stripe = case.stripes[0]
    reference = Stripe(stripe.L0, stripe.NL, stripe.NR, stripe.SID, Geometry(case.knots), PY=stripe.PY)
    return stripe == reference


def check_identity(case, result):
    """Raw pixel k + 8 - 240 b of line L0 + r, with no pixel flagged."""
    stripe = case.stripes[0]
    columns = Columns(case.knots)
    for row in result.rows:
        if row.row + 1 >= stripe.NL:
            continue
        period = stripe.L0 + row.row - case.first_index
        expected = np.zeros(ROW_PIXELS, np.int64)
        for k in range(ROW_PIXELS):
            b = int(columns.beamlet[1][k] if columns.seam[k] else columns.beamlet[0][k])
            expected[k] = case.traffic[b // 8].raw[period, b % 8, k + 8 - 240 * b]
        require(np.array_equal(row.pixels.astype(np.int64), expected), f"identity row {row.row}")
        require(row.mask == (0, 0), f"identity row {row.row} mask {row.mask}")


def check_seam_weights():
    """Seam blend of two flat beamlets against exact rounding of the weighted mean."""
    knots = 17
    columns = Columns(knots)
    rng = np.random.default_rng(5)
    left_level = rng.integers(0, 256, BEAMLETS)
    store = LineStore(0, np.zeros((BEAMLETS, 4, 256), np.int64), np.ones((BEAMLETS, 4), bool),
                      np.zeros((2, 4), np.int64))
    for b in range(BEAMLETS):
        store.pixels[b] = 2 * int(left_level[b])
    stripe = Stripe(L0=0, NL=4, NR=1, SID=1, geometry=Geometry(knots))
    row = evaluate_row(stripe, stripe_setup(stripe), columns, store, 0)
    for k in np.nonzero(columns.seam)[0]:
        s = (k + 8) % 240
        q = (k + 8) // 240
        left, right = int(left_level[q - 1]), int(left_level[q])
        exact = left + Fraction((right - left) * (4 * (s - 4) + 2), 32)
        expected = min(255, int(exact + Fraction(1, 2)))
        require(int(row.pixels[k]) == expected, f"seam pixel {k}: {row.pixels[k]} against {expected}")


def check_group_exclusion():
    """Rule 4, the GROUP_x_OUT flags and the stage fallback, on a nominal row."""
    knots = 17
    columns = Columns(knots)
    store = LineStore(0, np.full((BEAMLETS, 4, 256), 300, np.int64), np.ones((BEAMLETS, 4), bool),
                      np.array([[11, 12, 13, 14], [21, 22, 23, 24]]))
    stripe = Stripe(L0=0, NL=4, NR=2, SID=1, geometry=Geometry(knots))
    setup = stripe_setup(stripe)
    row = evaluate_row(stripe, setup, columns, store, 0, included=(True, False))
    require(row.group_out == (False, True) and row.stage == 12, "group B left out")
    uses_b = (columns.beamlet[0] >= 8) | (columns.seam & (columns.beamlet[1] >= 8))
    require(not row.pixels[uses_b].any() and row.pixels[~uses_b].all(), "rule 4")
    require(row.mask == (0x0100, 0xFF00), f"rule 4 mask {row.mask}")
    row = evaluate_row(stripe, setup, columns, store, 0, included=(False, True))
    require(row.stage == 22 and row.mask[0] & 0xFF == 0xFF, "group A left out")
    store.readable[0:8, 1] = False
    row = evaluate_row(stripe, setup, columns, store, 0)
    require(row.stage == 22, "stage from group B when line LAST is unreadable in group A")


def check_stage(case, result):
    """Stage field against the front end's value for line LAST."""
    for row in result.rows:
        if row.empty or not case.inclusion.get((row.sid, row.row), (True, True))[0]:
            continue
        period = row.last - case.first_index
        if result.receptions[0].readable[period].any():
            require(row.stage == case.traffic[0].stage[period], f"stage of row {row.row}")


def check_register_map(package_path):
    """Register addresses against the RTL package, and the order of a stripe's writes."""
    import re
    from . import params
    with open(package_path) as source:
        text = source.read()
    found = dict(re.findall(r"localparam\s+logic\s*\[15:0\]\s*(REG_\w+)\s*=\s*16'h([0-9A-Fa-f]+)", text))
    names = [name for name in dir(params) if name.startswith("REG_")]
    require(names, "no register names in the model")
    for name in names:
        require(name in found, f"{name} missing from the RTL package")
        require(int(found[name], 16) == getattr(params, name), f"{name} differs from the RTL package")
    knots = int(re.search(r"localparam\s+int\s+KNOTS\s*=\s*(\d+)", text).group(1))
    require(knots in (17, 21), "KNOTS")

    stripe = Stripe(L0=5, NL=7, NR=6, SID=9, geometry=Geometry(21), OX=-(3 << 33) - 5, THETA=-7, CBASE=-2)
    stripe.geometry.KX[20][3], stripe.geometry.KY[20][3] = -2, 3
    writes = params.stripe_writes(stripe)
    table = dict(writes)
    require(writes[-1] == (params.REG_ARM, 1) and len(table) == len(writes), "stripe write order")
    ox = (table[params.REG_OX_HI] << 32) | table[params.REG_OX_LO]
    require(ox - (1 << 64) == stripe.OX, "OX split")
    require(table[params.REG_THETA] == 0xFFFFFFF9 and table[params.REG_CBASE] == 0xFFFFFFFE, "sign extension")
    require(table[params.REG_KNOT + 20 * 21 + 3] == 0x0003FFFE, "knot word")


def check_case(case, result):
    for link in range(2):
        sent = [row for row in result.rows if (link, row.sid, row.row) not in case.not_sent]
        require(len(sent) == len(result.packets[link]), "packet count")
        for row, (sid, r, words) in zip(sent, result.packets[link]):
            require((row.sid, row.row) == (sid, r), "packet order")
            check_packet(words, row, link)
    for link in range(2):
        require(len(result.alternatives[link]) == len(case.may_be_invalid), "alternative count")
        for sid, r, words in result.alternatives[link]:
            require(flags_of(words) & 1 and not any(packet_bytes(words)[36:1956]), "alternative not INVALID")
    check_scalar(case, result, 400, np.random.default_rng(len(case.name)))
    check_stage(case, result)
    if is_nominal(case):
        check_identity(case, result)
