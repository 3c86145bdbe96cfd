"""Map arithmetic of the datapath document, written out on plain integers."""
import numpy as np

ONE = 1 << 24
ROW_PIXELS = 3840
HALF_QUADS = 480

REG_BEAMLET = 0x0100
REG_KNOT = 0x0400


def nominal(knots, **changes):
    cal = dict(K=knots, L0=1000, NL=400, NR=20, SID=1, OX=8 * ONE, OY=0, PITCH=ONE, THETA=0,
               CBASE=0, PY=1, A11=ONE, A12=0, A21=0, A22=ONE, TX=0, TY=0,
               E=[240 * 1024 * b for b in range(16)], D=[0] * 16,
               KX=[[0] * knots for _ in range(knots)], KY=[[0] * knots for _ in range(knots)])
    cal.update(changes)
    return cal


def register_writes(cal):
    """Shadow writes of one calibration, ARM not included."""
    word = lambda v: v & 0xFFFFFFFF
    writes = []
    for b in range(16):
        writes.append((REG_BEAMLET + 4 * b + 2, word(cal["E"][b])))
        writes.append((REG_BEAMLET + 4 * b + 3, word(cal["D"][b])))
    for name, address in (("L0", 0x200), ("NL", 0x201), ("NR", 0x202), ("SID", 0x203),
                          ("PITCH", 0x208), ("THETA", 0x209), ("CBASE", 0x20A), ("PY", 0x20B),
                          ("A11", 0x210), ("A12", 0x211), ("A21", 0x212), ("A22", 0x213)):
        writes.append((address, word(cal[name])))
    for name, address in (("OX", 0x204), ("OY", 0x206), ("TX", 0x214), ("TY", 0x216)):
        writes.append((address, word(cal[name])))
        writes.append((address + 1, word(cal[name] >> 32)))
    k = cal["K"]
    for i in range(k):
        for j in range(k):
            writes.append((REG_KNOT + i * k + j,
                           ((cal["KY"][i][j] & 0xFFFF) << 16) | (cal["KX"][i][j] & 0xFFFF)))
    return writes


def stripe_constants(cal):
    theta, pitch = cal["THETA"], cal["PITCH"]
    t2 = (theta * theta) >> 24
    t3 = (t2 * theta) >> 24
    cos = ONE - (t2 >> 1)
    sin = theta - ((t3 * 2796203) >> 24)
    pc = (pitch * cos) >> 24
    ps = (pitch * sin) >> 24
    a11, a12, a21, a22 = cal["A11"], cal["A12"], cal["A21"], cal["A22"]
    return dict(
        SIN=sin,
        CXC=(a11 * pc + a12 * ps) >> 24,
        CXR=(a12 * pc - a11 * ps) >> 24,
        CYC=(a21 * pc + a22 * ps) >> 24,
        CYR=(a22 * pc - a21 * ps) >> 24,
        CX0=((a11 * cal["OX"] + a12 * cal["OY"]) >> 24) + cal["TX"],
        CY0=((a21 * cal["OX"] + a22 * cal["OY"]) >> 24) + cal["TY"])


def row_values(cal, s, r):
    k, py = cal["K"], cal["PY"]
    c0 = cal["CBASE"] + ((r * s["SIN"] + (1 << 23)) >> 24)
    bx = s["CX0"] + s["CXR"] * r + s["CXC"] * c0
    by = s["CY0"] + s["CYR"] * r + s["CYC"] * c0
    i = r >> py
    f = r - (i << py)
    dx, dy = [], []
    for j in range(k):
        if i >= k - 1:
            dx.append(cal["KX"][k - 1][j])
            dy.append(cal["KY"][k - 1][j])
        else:
            dx.append(cal["KX"][i][j] + (((cal["KX"][i + 1][j] - cal["KX"][i][j]) * f) >> py))
            dy.append(cal["KY"][i][j] + (((cal["KY"][i + 1][j] - cal["KY"][i][j]) * f) >> py))
    return c0, bx, by, dx, dy


def row_plan(cal, s, r):
    c0, bx, by, dx, dy = row_values(cal, s, r)
    l0, nl = cal["L0"], cal["NL"]
    ya0 = by >> 14
    ya1 = (by + s["CYC"] * 3839) >> 14
    ymin = min(ya0, ya1) + min(dy) - max(cal["D"])
    ymax = max(ya0, ya1) + max(dy) - min(cal["D"])
    first = max(l0, l0 + (ymin >> 10))
    last = min(l0 + nl - 1, l0 + (ymax >> 10) + 1)
    span = last - first + 1 > 26
    if span:
        last = first + 25
    return dict(row=r, sid=cal["SID"], c0=c0, first=first, last=last, span=span,
                stripe_end=r == cal["NR"] - 1, empty=first > last)


def saturate(value):
    return np.clip(value, -512, 511)


def row_quads(cal, s, r):
    """Quad records of both halves of row r, as the map engine emits them."""
    c0, bx, by, dx_knots, dy_knots = row_values(cal, s, r)
    plan = row_plan(cal, s, r)
    pitch = ROW_PIXELS // (cal["K"] - 1)
    recip = -(-ONE // pitch)
    k = np.arange(ROW_PIXELS, dtype=np.int64)
    j = k // pitch
    m = k - j * pitch
    w = (m * recip) >> 8
    kx = np.array(dx_knots, dtype=np.int64)
    ky = np.array(dy_knots, dtype=np.int64)
    dx = kx[j] + (((kx[j + 1] - kx[j]) * w) >> 16)
    dy = ky[j] + (((ky[j + 1] - ky[j]) * w) >> 16)
    x = ((np.int64(bx) + np.int64(s["CXC"]) * k) >> 14) + dx
    y = ((np.int64(by) + np.int64(s["CYC"]) * k) >> 14) + dy

    xn = k + 8
    q = xn // 240
    sp = xn - 240 * q
    inner = (q >= 1) & (q <= 15)
    seam = inner & (sp >= 4) & (sp < 12)
    left = np.where(seam | (inner & (sp < 4)), q - 1, np.minimum(q, 15))
    right = np.where(seam, q, 0)
    weight = np.where(seam, 4 * (sp - 4) + 2, 0)

    e = np.array(cal["E"], dtype=np.int64)
    d = np.array(cal["D"], dtype=np.int64)
    fields = []
    for beamlet in (left, right):
        u_full = x - e[beamlet]
        v_full = y - d[beamlet]
        column = saturate(u_full >> 10)
        fx = (u_full >> 3) & 127
        line = saturate(cal["L0"] + (v_full >> 10) - plan["first"])
        fy = (v_full >> 3) & 127
        fields.append([column, fx, line, fy])
    for f in fields[1]:
        f[~seam] = 0

    halves = []
    for h in range(2):
        records = []
        for n in range(HALF_QUADS):
            base = 1920 * h + 4 * n
            lanes = []
            for lane in range(4):
                p = base + lane
                lanes.append((int(weight[p]),) + tuple(int(f[p]) for f in fields[0])
                             + tuple(int(f[p]) for f in fields[1]))
            records.append((n, int(seam[base]), int(left[base])) + tuple(lanes))
        halves.append(records)
    return halves
