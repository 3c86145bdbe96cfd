#!/usr/bin/env python3
"""Cases for the row engine testbench, and the check of its link output.

``gen`` writes the line data, line status, row plans and quad coordinates of a
case for gather_row_tb.sv. ``check`` reads what the testbench saw on both links
and compares every pixel, header field and flag with the formulas of
*Datapath formats and arithmetic*, computed here, and each row also with the
reference model (model/asmodel).
"""
import argparse
import json
import os
import sys

import numpy as np

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
ONE = 1 << 24
ROW_PIXELS = 3840
HALF_QUADS = 480
KNOTS = 17
LEAD_LINES = 20
TAIL_LINES = 44

FLAG_INVALID, FLAG_GROUP_A_OUT, FLAG_GROUP_B_OUT = 1, 2, 4
FLAG_SPAN, FLAG_STRIPE_END, FLAG_FLAGGED = 8, 16, 32


# Cases

def base_case(name, rows=12, seed=1):
    return dict(
        name=name, seed=seed, rows=rows, L0=5000, SID=0x2A5, PITCH=ONE, THETA=0,
        OX=8 * ONE, OY=0, CBASE=0, PY=3, A11=ONE, A12=0, A21=0, A22=ONE, TX=0, TY=0,
        E=[240 * b * 1024 for b in range(16)], D=[0] * 16, knot_scale=(0, 0),
        line_cycles=576, end_delay=90, skew_b=40, crc_fail=0.0,
        group_a_down=None, group_b_down=None, link_down=[], skip_rows=[], map_stall=None, expect_invalid=False, gap_percent=5,
        expect_conflict=False, send_limit=False)


def cases():
    result = {}
    result["nominal"] = base_case("nominal")

    c = base_case("rotated", rows=24, seed=2)
    c.update(THETA=-100663, PITCH=ONE + ONE // 64, knot_scale=(600, 300), OY=5 << 24)
    result["rotated"] = c

    # beyond the calibration limits: clipped spans, and rows that pile up on
    # one last line and leave invalid
    c = base_case("span", rows=16, seed=10)
    c.update(THETA=100663, OY=-3 << 24, D=[(-12 + (b * 13) % 25) * 512 for b in range(16)],
             expect_invalid=None)
    result["span"] = c

    c = base_case("offsets", seed=3)
    c["E"] = list(c["E"])
    c["E"][0] += 8 * 1024 + 512          # column 0 maps to x = -0.5
    c["E"][5] -= 20 * 1024
    c["E"][11] += 20 * 1024
    c["E"][15] -= 8 * 1024 + 512
    result["offsets"] = c

    c = base_case("crc", seed=4)
    c.update(crc_fail=0.02)
    result["crc"] = c

    c = base_case("group_down", rows=16, seed=5)
    c.update(group_b_down=(5004, 5009))
    result["group_down"] = c

    # both groups down, A back first: rows whose last line lies below A's
    # first line are skipped, B stays out until it is back within the allowance
    c = base_case("relock", rows=16, seed=12)
    c.update(group_a_down=(5003, 5008), group_b_down=(5003, 5010), skip_rows=[2, 3, 4, 5, 6])
    result["relock"] = c

    c = base_case("link_reset", rows=12, seed=6)
    c.update(link_down=[(0, 14000, 14700), (1, 16300, 16303)])
    result["link_reset"] = c

    c = base_case("deadline", rows=8, seed=7)
    c.update(map_stall=(0, 3, 200, 5200), expect_invalid=True)
    result["deadline"] = c

    # sixteen rows on one last line: the first ones valid, then INVALID as
    # the link credits free up, and the rest skipped at their send limit
    c = base_case("send_limit", rows=16, seed=14)
    c.update(PITCH=ONE // 32, expect_invalid=True, send_limit=True)
    result["send_limit"] = c

    # half B starts a row late, so that both halves reach beamlets 7 and 8
    # together and the arbiter has to hold one
    c = base_case("arbiter", rows=6, seed=13)
    c.update(map_stall=(1, 2, 0, 430), gap_percent=0, expect_conflict=True)
    result["arbiter"] = c

    c = base_case("full_rotation", rows=40, seed=8)
    c.update(THETA=100663, knot_scale=(300, 300))
    result["full_rotation"] = c

    # lines faster than rows, so that every row waits for the one before and
    # the row time (first fetch to first fetch) can be measured
    c = base_case("budget", rows=40, seed=11)
    c.update(THETA=100663, knot_scale=(300, 300), line_cycles=520, expect_invalid=None,
             gap_percent=0)
    result["budget"] = c

    c = base_case("scale", rows=10, seed=9)
    c.update(PITCH=ONE + ONE // 8, A11=ONE + ONE // 16, knot_scale=(2000, 400))
    result["scale"] = c
    return result


# Arithmetic of the datapath document

def stripe_setup(c):
    theta, pitch = c["THETA"], c["PITCH"]
    t2 = (theta * theta) >> 24
    t3 = (t2 * theta) >> 24
    cos = ONE - (t2 >> 1)
    sin = theta - ((t3 * 2796203) >> 24)
    pc = (pitch * cos) >> 24
    ps = (pitch * sin) >> 24
    a11, a12, a21, a22 = c["A11"], c["A12"], c["A21"], c["A22"]
    return dict(
        SIN=sin,
        CXC=(a11 * pc + a12 * ps) >> 24, CXR=(a12 * pc - a11 * ps) >> 24,
        CYC=(a21 * pc + a22 * ps) >> 24, CYR=(a22 * pc - a21 * ps) >> 24,
        CX0=((a11 * c["OX"] + a12 * c["OY"]) >> 24) + c["TX"],
        CY0=((a21 * c["OX"] + a22 * c["OY"]) >> 24) + c["TY"])


def knots(c):
    rng = np.random.default_rng(1000 + c["seed"])
    sx, sy = c["knot_scale"]
    kx = rng.integers(-sx, sx + 1, size=(KNOTS, KNOTS)) if sx else np.zeros((KNOTS, KNOTS), int)
    ky = rng.integers(-sy, sy + 1, size=(KNOTS, KNOTS)) if sy else np.zeros((KNOTS, KNOTS), int)
    return [[int(v) for v in row] for row in kx], [[int(v) for v in row] for row in ky]


def row_values(c, s, r):
    """Column origin, plan and per-pixel X, Y (2^-10) of row r."""
    kx, ky = knots(c)
    py = c["PY"]
    c0 = c["CBASE"] + ((r * s["SIN"] + (1 << 23)) >> 24)
    bx = s["CX0"] + s["CXR"] * r + s["CXC"] * c0
    by = s["CY0"] + s["CYR"] * r + s["CYC"] * c0
    i = r >> py
    f = r - (i << py)
    if i >= KNOTS - 1:
        dxs, dys = list(kx[KNOTS - 1]), list(ky[KNOTS - 1])
    else:
        dxs = [kx[i][j] + (((kx[i + 1][j] - kx[i][j]) * f) >> py) for j in range(KNOTS)]
        dys = [ky[i][j] + (((ky[i + 1][j] - ky[i][j]) * f) >> py) for j in range(KNOTS)]

    # planner
    ya0 = by >> 14
    ya1 = (by + s["CYC"] * 3839) >> 14
    ymin = min(ya0, ya1) + min(dys) - max(c["D"])
    ymax = max(ya0, ya1) + max(dys) - min(c["D"])
    l0, nl = c["L0"], c["rows"] + 30
    first = max(l0, l0 + (ymin >> 10))
    last = min(l0 + nl - 1, l0 + (ymax >> 10) + 1)
    span = last - first + 1 > 26
    if span:
        last = first + 25

    # per pixel
    pitch = ROW_PIXELS // (KNOTS - 1)
    recip = -(-(1 << 24) // pitch)
    k = np.arange(ROW_PIXELS, dtype=np.int64)
    j = k // pitch
    m = k - j * pitch
    w = (m * recip) >> 8
    dxa = np.array(dxs + [dxs[-1]], dtype=np.int64)
    dya = np.array(dys + [dys[-1]], dtype=np.int64)
    dx = dxa[j] + (((dxa[j + 1] - dxa[j]) * w) >> 16)
    dy = dya[j] + (((dya[j + 1] - dya[j]) * w) >> 16)
    x = ((np.int64(bx) + np.int64(s["CXC"]) * k) >> 14) + dx
    y = ((np.int64(by) + np.int64(s["CYC"]) * k) >> 14) + dy
    return dict(c0=c0, first=first, last=last, span=span, empty=first > last, x=x, y=y)


def selection():
    k = np.arange(ROW_PIXELS)
    xn = k + 8
    q = xn // 240
    s = xn - 240 * q
    seam = (q >= 1) & (q <= 15) & (s >= 4) & (s < 12)
    early = (q >= 1) & (q <= 15) & (s < 4)
    left = np.where(seam | early, q - 1, np.minimum(q, 15))
    weight = np.where(seam, 4 * (s - 4) + 2, 0)
    return seam, left, weight


def source(c, rv, b):
    e = np.array(c["E"], dtype=np.int64)[b]
    d = np.array(c["D"], dtype=np.int64)[b]
    u_full = rv["x"] - e
    v_full = rv["y"] - d
    return dict(u=u_full >> 10, fx=(u_full >> 3) & 127, line=c["L0"] + (v_full >> 10),
                fy=(v_full >> 3) & 127)


def expected_row(c, data, r, included, invalid):
    """Pixels, masks, flags and fetch cycles of row r as the document defines them."""
    s = stripe_setup(c)
    rv = row_values(c, s, r)
    seam, left, weight = selection()
    pixels = np.zeros(ROW_PIXELS, np.int64)
    masks = [0, 0]
    steps = [0, 0]
    if rv["empty"] or invalid:
        return rv, pixels, [0xFFFF, 0xFFFF], steps
    usable_all = np.ones(ROW_PIXELS, bool)
    values = []
    blocks = []
    for role in range(2):
        b = np.where(role == 0, left, np.where(seam, left + 1, 0))
        src = source(c, rv, b)
        u, line = src["u"], src["line"]
        rule1 = (u >= 0) & (u <= 254)
        rule2 = (line >= rv["first"]) & (line + 1 <= rv["last"])
        period = line - data["first_line"]
        inside = (period >= 0) & (period + 1 < data["readable"].shape[1])
        pc = np.clip(period, 0, data["readable"].shape[1] - 2)
        rule3 = inside & data["readable"][b, pc] & data["readable"][b, pc + 1]
        rule4 = np.array(included)[b // 8]

        # fetch window per quad
        ok = rule1.reshape(-1, 4)
        lines = line.reshape(-1, 4)
        uq = u.reshape(-1, 4)
        far = 1 << 40
        line_low = np.where(ok, lines, far).min(axis=1)
        line_high = np.where(ok, lines + 1, -far).max(axis=1)
        word_low = np.where(ok, uq >> 2, far).min(axis=1)
        word_high = np.where(ok, (uq + 1) >> 2, -far).max(axis=1)
        any_ok = ok.any(axis=1)
        window = ~any_ok | ((line_high - line_low <= 2) & (word_high - word_low <= 2))
        active = np.ones(ROW_PIXELS // 4, bool) if role == 0 else seam.reshape(-1, 4)[:, 0]
        rule5 = np.repeat(window, 4)

        # blocks of the gather: line offset and word offset of each lane
        column = uq - 4 * np.where(any_ok, word_low, 0)[:, None]
        block = (lines - np.where(any_ok, line_low, 0)[:, None]) * 2 + (column >= 7)
        quad_blocks = [set(int(x) for x, o in zip(bl, okl) if o) if a and wd and act else set()
                       for bl, okl, a, wd, act in zip(block, ok, any_ok, window, active)]
        blocks.append(quad_blocks)

        usable = rule1 & rule2 & rule3 & rule4 & rule5
        if role == 1:
            usable |= ~seam
        usable_all &= usable

        col = np.clip(u, 0, 254)
        q = data["pixels"]
        p00 = q[b, pc, col]
        p01 = q[b, pc, col + 1]
        p10 = q[b, pc + 1, col]
        p11 = q[b, pc + 1, col + 1]
        fx, fy = src["fx"], src["fy"]
        top = (p00 << 7) + (p01 - p00) * fx
        bot = (p10 << 7) + (p11 - p10) * fx
        values.append(((top << 7) + (bot - top) * fy) >> 6)

        for link in range(2):
            half = slice(link * 1920, (link + 1) * 1920)
            bad = ~usable[half]
            for beamlet in np.unique(b[half][bad]):
                masks[link] |= 1 << int(beamlet)

    total = np.where(seam, (values[0] << 5) + (values[1] - values[0]) * weight, values[0] << 5)
    pixels = np.where(usable_all, np.minimum(255, (total + 8192) >> 14), 0)
    for n in range(ROW_PIXELS // 4):
        steps[n // HALF_QUADS] += max(1, len(blocks[0][n]), len(blocks[1][n]))
    return rv, pixels, masks, steps


# Line data and status

def line_data(c):
    rng = np.random.default_rng(c["seed"])
    first_line = c["L0"] - LEAD_LINES
    count = c["rows"] + LEAD_LINES + TAIL_LINES
    pixels = rng.integers(0, 512, size=(16, count, 256))
    pixels[rng.random(pixels.shape) < 0.02] = 0
    pixels[rng.random(pixels.shape) < 0.02] = 511
    readable = rng.random((16, count)) >= c["crc_fail"]
    for group, down in enumerate([c["group_a_down"], c["group_b_down"]]):
        if down:
            lo, hi = down
            readable[8 * group:8 * group + 8, lo - first_line:hi - first_line] = False
    stage = (np.arange(count)[None, :] * 4096 - 1_500_000 + np.array([[0], [7]])).astype(np.int64)
    return dict(first_line=first_line, pixels=pixels, readable=readable, stage=stage)


def saturate(values):
    return np.clip(values, -512, 511)


def write_case(c, out):
    os.makedirs(out, exist_ok=True)
    data = line_data(c)
    count = data["pixels"].shape[1]

    # line buffer words, [line][beamlet][word]
    with open(os.path.join(out, "lines.hex"), "w") as handle:
        for n in range(count):
            for b in range(16):
                px = data["pixels"][b, n]
                for word in range(64):
                    value = 0
                    for i in range(4):
                        value |= int(px[4 * word + i]) << (9 * i)
                    handle.write(f"{value:09x}\n")
    with open(os.path.join(out, "status.hex"), "w") as handle:
        for n in range(count):
            mask = 0
            for b in range(16):
                mask |= int(data["readable"][b, n]) << b
            handle.write(f"{mask:04x}{data['stage'][0, n] & 0xFFFFFFFF:08x}"
                         f"{data['stage'][1, n] & 0xFFFFFFFF:08x}\n")

    s = stripe_setup(c)
    seam, left, weight = selection()
    with open(os.path.join(out, "plans.hex"), "w") as plans, \
            open(os.path.join(out, "quads.hex"), "w") as quads:
        for r in range(c["rows"]):
            rv = row_values(c, s, r)
            plan = (c["SID"] << 131) | ((r & 0xFFFFFFFF) << 99) | ((rv["c0"] & 0xFFFFFFFF) << 67)
            plan |= ((rv["first"] & 0xFFFFFFFF) << 35) | ((rv["last"] & 0xFFFFFFFF) << 3)
            plan |= (int(rv["span"]) << 2) | (int(r == c["rows"] - 1) << 1) | int(rv["empty"])
            plans.write(f"{plan:037x}\n")
            roles = []
            for role in range(2):
                b = np.where(role == 0, left, np.where(seam, left + 1, 0))
                src = source(c, rv, b)
                fields = dict(column=saturate(src["u"]), fx=src["fx"],
                              line=saturate(src["line"] - rv["first"]), fy=src["fy"])
                if role == 1:
                    fields = {key: np.where(seam, value, 0) for key, value in fields.items()}
                roles.append(fields)
            for n in range(ROW_PIXELS // 4):
                k0 = 4 * n
                word = ((n % HALF_QUADS) << 297) | (int(seam[k0]) << 296) | (int(left[k0]) << 292)
                for lane in range(4):
                    k = k0 + lane
                    lane_word = int(weight[k]) << 68
                    for role in range(2):
                        f = roles[role]
                        src_word = ((int(f["column"][k]) & 0x3FF) << 24) | (int(f["fx"][k]) << 17)
                        src_word |= ((int(f["line"][k]) & 0x3FF) << 7) | int(f["fy"][k])
                        lane_word |= src_word << (34 * role)
                    word |= lane_word << (73 * lane)
                quads.write(f"{word:077x}\n")

    with open(os.path.join(out, "case.json"), "w") as handle:
        json.dump(c, handle)
    with open(os.path.join(out, "args.txt"), "w") as handle:
        args = [f"+rows={c['rows']}", f"+lines={count}", f"+first_line={data['first_line']}",
                f"+line_cycles={c['line_cycles']}", f"+end_delay={c['end_delay']}",
                f"+skew_b={c['skew_b']}", f"+gap_percent={c['gap_percent']}"]
        for name, key in (("a", "group_a_down"), ("b", "group_b_down")):
            if c[key]:
                args += [f"+down_{name}_from={c[key][0]}", f"+down_{name}_to={c[key][1]}"]
        for n, (link, start, stop) in enumerate(c["link_down"]):
            args += [f"+link_down{n}={link},{start},{stop}"]
        if c["map_stall"]:
            half, row, quad, cycles = c["map_stall"]
            args += [f"+stall_half={half}", f"+stall_row={row}", f"+stall_quad={quad}",
                     f"+stall_cycles={cycles}"]
        handle.write(" ".join(args) + "\n")


# Check

def read_output(path):
    quads = [[], []]
    headers = [[], []]
    cycles = []
    conflicts = None
    lost = None
    skipped = None
    with open(path) as handle:
        for line in handle:
            part = line.split()
            if part[0] == "Q":
                quads[int(part[1])].append((int(part[2], 16), int(part[3])))
            elif part[0] == "H":
                fields = dict(zip(["flags", "sid", "row", "c0", "first", "last", "stage", "mask",
                                   "written"], [int(x, 16) for x in part[2:]]))
                headers[int(part[1])].append(fields)
            elif part[0] == "C":
                cycles.append(int(part[1]))
            elif part[0] == "A":
                conflicts = int(part[1])
            elif part[0] == "L":
                lost = [int(part[1]), int(part[2])]
            elif part[0] == "S":
                skipped = int(part[1])
    return quads, headers, cycles, conflicts, lost, skipped


def model_row(c, data, r, included, invalid):
    """The reference model's row, or None where it cannot be imported."""
    sys.path.insert(0, os.path.join(REPOSITORY, "model"))
    try:
        from asmodel import mapping, params
    except ImportError:
        return None
    kx, ky = knots(c)
    geometry = params.Geometry(knots=KNOTS, E=list(c["E"]), D=list(c["D"]), A11=c["A11"],
                               A12=c["A12"], A21=c["A21"], A22=c["A22"], TX=c["TX"],
                               TY=c["TY"], KX=kx, KY=ky)
    stripe = params.Stripe(L0=c["L0"], NL=c["rows"] + 30, NR=c["rows"], SID=c["SID"],
                           geometry=geometry, OX=c["OX"], OY=c["OY"], PITCH=c["PITCH"],
                           THETA=c["THETA"], CBASE=c["CBASE"], PY=c["PY"])
    store = mapping.LineStore(first_index=data["first_line"], pixels=data["pixels"],
                              readable=data["readable"], stage=data["stage"])
    setup = mapping.stripe_setup(stripe)
    columns = mapping.Columns(KNOTS)
    return mapping.evaluate_row(stripe, setup, columns, store, r, included=included,
                                force_invalid=invalid)


def check(case_dir, output, report, corrupt=None):
    with open(os.path.join(case_dir, "case.json")) as handle:
        c = json.load(handle)
    data = line_data(c)
    quads, headers, cycles, conflicts, lost, skipped = read_output(output)
    if corrupt == "pixel":
        value, start = quads[1][len(quads[1]) // 2]
        quads[1][len(quads[1]) // 2] = (value ^ 0x00010000, start)
    elif corrupt == "mask":
        headers[0][len(headers[0]) // 2]["mask"] ^= 1 << 3
    errors = []
    model_rows = 0
    rows_seen = [dict(), dict()]
    for link in range(2):
        position = 0
        for h in headers[link]:
            r = h["row"]
            rows_seen[link][r] = h
            written = h["written"]
            row_quads = quads[link][position:position + written]
            position += written
            if row_quads and row_quads[0][1] != 1:
                errors.append(f"link {link} row {r}: first quad has no start marker")
            if any(start for _, start in row_quads[1:]):
                errors.append(f"link {link} row {r}: start marker inside the row")
    for link in range(2):
        if len(quads[link]) != sum(h["written"] for h in headers[link]):
            errors.append(f"link {link}: {len(quads[link])} quads for headers counting "
                          f"{sum(h['written'] for h in headers[link])}")

    for link in range(2):
        position = 0
        for h in headers[link]:
            r = h["row"]
            included = (not h["flags"] & FLAG_GROUP_A_OUT, not h["flags"] & FLAG_GROUP_B_OUT)
            invalid = bool(h["flags"] & FLAG_INVALID)
            rv, pixels, masks, _ = expected_row(c, data, r, included, invalid)
            got_quads = quads[link][position:position + h["written"]]
            position += h["written"]
            half = pixels[link * 1920:(link + 1) * 1920]
            if not invalid and h["written"] != HALF_QUADS:
                errors.append(f"link {link} row {r}: {h['written']} quads in a valid row")
            wrong = []
            for n, (value, _) in enumerate(got_quads):
                if invalid:
                    break
                want = 0
                for i in range(4):
                    want = (want << 8) | int(half[4 * n + i])
                if value != want:
                    wrong.append(f"quad {n}: {value:08x}, expected {want:08x}")
            if wrong:
                errors.append(f"link {link} row {r}: {len(wrong)} quads wrong, " + ", ".join(wrong[:3]))
            flags = FLAG_INVALID if invalid else 0
            flags |= 0 if included[0] else FLAG_GROUP_A_OUT
            flags |= 0 if included[1] else FLAG_GROUP_B_OUT
            flags |= FLAG_SPAN if rv["span"] else 0
            flags |= FLAG_STRIPE_END if r == c["rows"] - 1 else 0
            flags |= FLAG_FLAGGED if masks[link] else 0
            stage = 0
            if not rv["empty"]:
                for g in range(2):
                    n = rv["last"] - data["first_line"]
                    if included[g] and 0 <= n < data["readable"].shape[1] \
                            and data["readable"][8 * g:8 * g + 8, n].any():
                        stage = int(data["stage"][g, n]) & 0xFFFFFFFF
                        break
            want = dict(flags=flags, sid=c["SID"], row=r, c0=rv["c0"] & 0xFFFFFFFF,
                        first=rv["first"] & 0xFFFFFFFF, last=rv["last"] & 0xFFFFFFFF,
                        stage=stage, mask=masks[link])
            for key, value in want.items():
                if h[key] != value:
                    errors.append(f"link {link} row {r}: header {key} {h[key]:x}, expected {value:x}")

            # the reference model
            row = model_row(c, data, r, included, invalid)
            if row is not None:
                model_rows += 1
                if not np.array_equal(row.pixels.astype(np.int64), pixels):
                    errors.append(f"row {r}: the reference model's pixels differ from this check's")
                if tuple(row.mask) != tuple(masks) or row.stage & 0xFFFFFFFF != stage:
                    errors.append(f"row {r}: the reference model's mask or stage differ")

    # every row on a link that was ready, except the skipped ones
    for link in range(2):
        missing = [r for r in range(c["rows"]) if r not in rows_seen[link]]
        if any(d[0] == link for d in c["link_down"]):
            if not missing:
                errors.append(f"link {link}: no row lost to its reset")
            if lost is None or lost[link] != len(missing):
                errors.append(f"link {link}: {lost} rows reported lost, {len(missing)} missing")
            continue
        if c["send_limit"]:
            # the rows past their send limit are the last ones, and each is counted
            if not missing or missing != list(range(missing[0], c["rows"])) or skipped != len(missing):
                errors.append(f"link {link}: rows {missing} never sent, {skipped} counted as skipped, "
                              f"expected a run of skipped rows that ends the stripe")
        elif missing != c["skip_rows"]:
            errors.append(f"link {link}: rows {missing} never sent, expected {c['skip_rows']}")
    invalid_rows = sum(1 for link in range(2) for h in headers[link] if h["flags"] & FLAG_INVALID)
    if c["expect_invalid"] and invalid_rows == 0:
        errors.append("no INVALID row where the case expects one")
    if c["expect_invalid"] is False and invalid_rows:
        errors.append(f"{invalid_rows} INVALID rows")

    if conflicts is None:
        errors.append("the output ends early")
    elif c["expect_conflict"] and conflicts == 0:
        errors.append("the halves never met on beamlets 7 and 8")

    # cycles per row against the blocks the quads need
    steps = [expected_row(c, data, r, (True, True), False)[3] for r in range(c["rows"])]
    lines = [f"case {c['name']}: {sum(len(q) for q in quads)} quads, "
             f"{sum(len(h) for h in headers)} headers, {model_rows} rows checked against the model, "
             f"{conflicts} arbiter conflict cycles"]
    if cycles:
        lines.append(f"  row cycles min {min(cycles)} max {max(cycles)}, fetch cycles per half "
                     f"row max {max(max(s) for s in steps)}")
    with open(report, "w") as handle:
        handle.write("\n".join(lines + errors) + "\n")
    for line in lines:
        print(line)
    for e in errors[:20]:
        print("  ERROR", e)
    status = "FAIL" if errors else "PASS"
    print(f"RESULT gather {c['name']}: {status}" + (f", {len(errors)} errors" if errors else ""))
    return not errors


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    g = sub.add_parser("gen")
    g.add_argument("case")
    g.add_argument("--out", required=True)
    k = sub.add_parser("check")
    k.add_argument("case_dir")
    k.add_argument("output")
    k.add_argument("--report", required=True)
    k.add_argument("--corrupt", choices=["pixel", "mask"],
                   help="alter one output first, to see the check fail")
    sub.add_parser("list")
    args = parser.parse_args()
    if args.command == "list":
        print(" ".join(cases()))
        return 0
    if args.command == "gen":
        write_case(cases()[args.case], args.out)
        return 0
    return 0 if check(args.case_dir, args.output, args.report, args.corrupt) else 1


if __name__ == "__main__":
    sys.exit(main())
