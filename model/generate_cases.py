#!/usr/bin/env python3
"""Write the top-level test cases from the reference model (format in tests/cases/FORMAT.md)."""
import argparse
import json
import math
import os
import re
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from asmodel import checks  # noqa: E402
from asmodel.detector import GroupFaults, GroupTraffic  # noqa: E402
from asmodel.link import (FLAG_FLAGGED, FLAG_GROUP_A_OUT, FLAG_GROUP_B_OUT,  # noqa: E402
                          FLAG_INVALID, FLAG_SPAN, FLAG_STRIPE_END)
from asmodel.mapping import row_setup, plan_row, stripe_setup  # noqa: E402
from asmodel.params import (ONE, BEAMLETS, Geometry, Levels, Stripe,  # noqa: E402
                            level_writes, stripe_writes)
from asmodel.run import Case, closed_packets, run  # noqa: E402

GENERATOR = "model/generate_cases.py"
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMMITTED = os.path.join(REPOSITORY, "tests", "cases")

FIRST_INDEX = 40_000
LEAD_LINES = 4
SCENE_WIDTH = 240 * 15 + 256
STAGE_START = -1_500_000
STAGE_STEP = 4_096

# ppm of every clock in the CI cases, trigger period leaves margin for the slow front end
DRIFT = {"det_a": 50, "det_b": -70, "osc": 20}


# Scene and traffic

def scene(rng, periods):
    """Grey levels of the stage surface, one row per line period, one column per overlap pixel."""
    n = np.arange(periods)[:, None]
    x = np.arange(SCENE_WIDTH)[None, :]
    smooth = 110 + 70 * np.sin(2 * np.pi * x / 97.0 + n / 5.0) + 40 * np.cos(2 * np.pi * n / 11.0 + x / 53.0)
    texture = rng.integers(-24, 25, size=(periods, SCENE_WIDTH))
    image = np.clip(np.rint(smooth) + texture, 0, 255).astype(np.int64)

    # a few dark and saturated spots
    spots = rng.integers(0, image.size, size=image.size // 200)
    image.flat[spots[: len(spots) // 2]] = 255
    image.flat[spots[len(spots) // 2:]] = 0
    return image


def traffic(rng, periods, noise, faults=(None, None)):
    image = scene(rng, periods)
    groups = []
    for group in range(2):
        raw = np.zeros((periods, 8, 256), np.int64)
        for lane in range(8):
            b = 8 * group + lane
            raw[:, lane, :] = image[:, 240 * b:240 * b + 256]
        if noise:
            raw += rng.integers(-noise, noise + 1, size=raw.shape)
        raw = np.clip(raw, 0, 255).astype(np.uint8)
        stage = [STAGE_START + STAGE_STEP * n + 3 * group + int(rng.integers(0, 3)) for n in range(periods)]
        groups.append(GroupTraffic(FIRST_INDEX, raw, stage, faults[group] or GroupFaults()))
    return tuple(groups)


def periods_needed(stripes):
    """Line periods until one line past the last line that any row needs."""
    last = 0
    for stripe in stripes:
        setup = stripe_setup(stripe)
        for r in range(stripe.NR):
            _, _, BY, _, DY = row_setup(stripe, setup, r)
            first, row_last, _ = plan_row(stripe, setup, BY, DY)
            last = max(last, row_last, first)
    return last - FIRST_INDEX + 3


def late_rows(case, rows):
    """Rows that may reach the start limit behind other ready rows.

    A row is taken ready 0.8 us after its LAST ends and armed at the last pixel of LAST. It costs
    480 cycles, one more per split fetch of its slower half, and 40 cycles of turnaround. A row
    already in progress adds one more row time, as in the specification's count of clipped rows.
    """
    core_hz = 90e6 * (1 + case.ppm["osc"] * 1e-6)
    start_limit = 2520 / core_hz
    period = case.trigger_ns * 1e-9
    late = set()
    engine_free = 0.0
    sid = None
    for row in rows:
        if row.sid != sid:
            sid = row.sid
            engine_free += (case.knots * case.knots + 16) / core_hz
        if row.empty:
            continue
        row_time = (480 + max(row.third_fetch) + 40) / core_hz
        arm = (row.last - case.first_index) * period + 6.4e-6
        ready = (row.last - case.first_index + 1) * period + 0.8e-6
        start = max(ready, engine_free)
        engine_free = start + row_time
        if start + row_time - arm > start_limit:
            late.add((row.sid, row.row))
    return late


def lines(value):
    return int(round(value * ONE))


def varied_levels(rng):
    gain = [int(16384 + rng.integers(-1600, 1601)) for _ in range(BEAMLETS)]
    offset = [int(rng.integers(-24, 25)) for _ in range(BEAMLETS)]
    gain[3] = 18500
    offset[12] = 40
    return Levels(gain, offset)


def knot_field(rng, knots, amplitude_x, amplitude_y, tilt_y=0.0):
    """Smooth knot displacements in 2^-10 units."""
    i = np.arange(knots)[:, None] / (knots - 1)
    j = np.arange(knots)[None, :] / (knots - 1)
    phase = rng.uniform(0, 2 * np.pi, size=4)
    kx = amplitude_x * np.sin(2 * np.pi * j + phase[0]) * np.cos(np.pi * i + phase[1])
    ky = amplitude_y * np.cos(2 * np.pi * j + phase[2]) * np.sin(np.pi * i + phase[3]) + tilt_y * (0.5 - j)
    kx = np.rint(kx * 1024).astype(int)
    ky = np.rint(ky * 1024).astype(int)
    return kx.tolist(), ky.tolist()


def make_case(name, description, knots, stripes, levels, rng, noise=0, faults=(None, None),
              trigger_ns=6500, ppm=None, events=None, periods=None, lead_bytes=(64, 104)):
    periods = periods or periods_needed(stripes)
    case = Case(name=name, description=description, knots=knots, trigger_ns=trigger_ns,
                ppm=dict(ppm or DRIFT), lead_bytes=lead_bytes, levels=levels, stripes=stripes,
                traffic=traffic(rng, periods, noise, faults), events=list(events or []))
    return case


# Cases

def identity(knots):
    rng = np.random.default_rng(17 + knots)
    stripe = Stripe(L0=FIRST_INDEX + LEAD_LINES, NL=24, NR=23, SID=0x0011, geometry=Geometry(knots), PY=1)
    return make_case(f"identity{'_k21' if knots == 21 else ''}",
                     "Nominal calibration with unit gain. Every pixel is the raw pixel k + 8 - 240 b "
                     "of line L0 + r, and no pixel is flagged.",
                     knots, [stripe], Levels(), rng)


def rotation_stripe(rng, knots, rows, oy_lines, py):
    theta = 100_663                              # 6.0 mrad
    sine = theta / ONE
    cbase = -17
    geometry = Geometry(knots)
    geometry.KX, geometry.KY = knot_field(rng, knots, 1.5, 0.2)
    return Stripe(L0=FIRST_INDEX + LEAD_LINES, NL=rows + 27, NR=rows, SID=0x0021, geometry=geometry,
                  OX=lines(8 + 17 * math.cos(sine)), OY=lines(oy_lines), THETA=theta, CBASE=cbase, PY=py)


def rotation(knots, rows=16, full=False):
    rng = np.random.default_rng(21 + knots + rows)
    py = 1 if not full else max(1, math.ceil(math.log2(rows / (knots - 1))))
    stripe = rotation_stripe(rng, knots, rows, -4.0 if not full else 0.5, py)
    stripe.NL = rows + 24
    suffix = ("_full" if full else "") + ("_k21" if knots == 21 else "")
    if full:
        description = ("Design grid rotated by 6 mrad over enough rows for the column origin to walk "
                       "from -17 to 0, with knot distortion and varied gains.")
    else:
        description = ("Design grid rotated by 6 mrad with a column origin of -17, knot distortion and "
                       "varied gains. The first rows reach before L0 and are clipped.")
    return make_case(f"rotation{suffix}", description,
                     knots, [stripe], varied_levels(rng), rng, noise=3)


def displacement(knots=17):
    rng = np.random.default_rng(31)
    geometry = Geometry(knots)
    geometry.D = [int(round((b - 7.5) / 7.5 * 8 * 1024)) for b in range(BEAMLETS)]
    geometry.A22 = lines(0.875)
    geometry.TY = lines(12.0)
    geometry.KX, geometry.KY = knot_field(rng, knots, 0.0, 0.0, tilt_y=7.8)
    stripe = Stripe(L0=FIRST_INDEX + LEAD_LINES, NL=38, NR=12, SID=0x0031, geometry=geometry, PY=1)
    return make_case("displacement",
                     "Beamlet lines displaced from -8 to +8 lines by D and by a further +-3.9 lines "
                     "from the knot grid, rows 0.875 lines apart so that some rows queue. No pixel "
                     "is flagged.",
                     knots, [stripe], varied_levels(rng), rng, noise=3, trigger_ns=8000)


def offsets(knots=17):
    rng = np.random.default_rng(41)
    geometry = Geometry(knots)
    shifts = {0: 8.5, 3: -8.5, 5: 20.0, 10: -20.0, 15: -8.5}
    for b, shift in shifts.items():
        geometry.E[b] = int(round((240 * b + shift) * 1024))
    stripe = Stripe(L0=FIRST_INDEX + LEAD_LINES, NL=22, NR=20, SID=0x0041, geometry=geometry, PY=1)
    return make_case("offsets",
                     "Beamlets 0, 3, 5, 10 and 15 shifted by +8.5, -8.5, +20, -20 and -8.5 pixels "
                     "through E. Pixels whose support leaves a beamlet are zero and flagged.",
                     knots, [stripe], varied_levels(rng), rng, noise=2)


def stuck_pair(knots=17):
    rng = np.random.default_rng(51)
    first, last = LEAD_LINES + 8, LEAD_LINES + 12
    faults = GroupFaults(stuck=[(2, 1, first, last)])
    stripe = Stripe(L0=FIRST_INDEX + LEAD_LINES, NL=24, NR=22, SID=0x0051, geometry=Geometry(knots),
                    THETA=16_777, PY=1, OY=lines(-1.5))
    events = [{"period": first, "kind": "stuck_pair", "group": "b", "lane": 2, "level": 1,
               "last_period": last}]
    return make_case("stuck_pair",
                     "Data pair 2 of group B (beamlet 10) held high for five lines. Those lines fail "
                     "their CRC, the pixels that need them are zero and flagged, and the line error "
                     "count of beamlet 10 rises by five.",
                     knots, [stripe], varied_levels(rng), rng, noise=2, faults=(None, faults),
                     events=events)


def stripe_boundary(knots=17):
    rng = np.random.default_rng(61)
    first = Stripe(L0=FIRST_INDEX + LEAD_LINES, NL=14, NR=16, SID=0x0101, geometry=Geometry(knots),
                   THETA=-33_554, OY=lines(1.0), PY=1)
    second_geometry = Geometry(knots)
    second_geometry.KX, second_geometry.KY = knot_field(rng, knots, 2.0, 0.5)
    second_geometry.D = [int(rng.integers(-900, 900)) for _ in range(BEAMLETS)]
    second = Stripe(L0=first.L0 + first.NL, NL=14, NR=18, SID=0x0102, geometry=second_geometry,
                    THETA=25_166, OY=lines(-1.0), CBASE=3, OX=lines(8 + 3), PY=1)
    return make_case("stripe_boundary",
                     "Two stripes back to back. The first ends with four rows clipped at its last "
                     "line, the limit. The second starts with rows clipped at its first line and ends "
                     "with nine clipped rows, of which the last five may leave INVALID, and two "
                     "empty rows.",
                     knots, [first, second], varied_levels(rng), rng, noise=2)


def header_error(knots=17):
    rng = np.random.default_rng(81)
    faults = GroupFaults(header_errors=[LEAD_LINES + 9])
    stripe = Stripe(L0=FIRST_INDEX + LEAD_LINES, NL=22, NR=21, SID=0x0081, geometry=Geometry(knots),
                    THETA=-8_389, OY=lines(1.0), PY=1)
    return make_case("header_error",
                     "One corrupted header CRC in group A. That line and the one before it fail for "
                     "beamlets 0 to 7, and each of their line error counts rises by two.",
                     knots, [stripe], varied_levels(rng), rng, noise=2, faults=(faults, None))


def fetch_window(knots=17):
    rng = np.random.default_rng(91)
    wide = Geometry(knots)
    wide.A11, wide.A22 = lines(1.99), lines(0.625)
    first = Stripe(L0=FIRST_INDEX + LEAD_LINES, NL=10, NR=8, SID=0x0091, geometry=wide,
                   PITCH=lines(1.6), OX=lines(-400.0), PY=1)
    sheared = Geometry(knots)
    sheared.A21 = lines(0.45)
    second = Stripe(L0=first.L0 + first.NL, NL=12, NR=8, SID=0x0092, geometry=sheared,
                    OY=lines(-600.0), PY=1)
    return make_case("fetch_window",
                     "Calibrations far outside the limits. A horizontal scale of 3.2 makes quads "
                     "need three or four words, and a shear of 0.45 lines per column three or four "
                     "lines. Quads beyond three are zero and flagged.",
                     knots, [first, second], varied_levels(rng), rng, noise=2)


def skew_drift(knots=17):
    rng = np.random.default_rng(101)
    geometry = Geometry(knots)
    geometry.D = [int(rng.integers(-2048, 2048)) for _ in range(BEAMLETS)]
    stripe = Stripe(L0=FIRST_INDEX + LEAD_LINES, NL=34, NR=30, SID=0x00A1, geometry=geometry,
                    OY=lines(2.5), PY=1)
    return make_case("skew_drift",
                     "Front end clocks at +100 and -100 ppm on a common 6.401 us trigger, group B "
                     "starting 0.9 line periods after group A. No pixel is flagged.",
                     knots, [stripe], varied_levels(rng), rng, noise=2, trigger_ns=6401,
                     ppm={"det_a": 100, "det_b": -100, "osc": -50},
                     lead_bytes=(64, 64 + 230))


def span(knots=17):
    rng = np.random.default_rng(111)
    geometry = Geometry(knots)
    geometry.D = [int(round((b - 7.5) / 7.5 * 13 * 1024)) for b in range(BEAMLETS)]
    stripe = Stripe(L0=FIRST_INDEX + LEAD_LINES, NL=42, NR=10, SID=0x00B1, geometry=geometry,
                    OY=lines(13.5), PY=1)
    return make_case("span",
                     "Beamlet lines displaced from -13 to +13 lines, beyond the limits. Every row "
                     "needs 28 lines, gets the first 26 with the SPAN flag, and the pixels of "
                     "beamlet 0 that need the rest are zero and flagged.",
                     knots, [stripe], varied_levels(rng), rng, noise=2)


def line_rate(knots):
    rng = np.random.default_rng(71 + knots)
    rows = 2_100
    stripe = rotation_stripe(rng, knots, rows, 0.5, math.ceil(math.log2(rows / (knots - 1))))
    stripe.SID = 0x0071
    stripe.NL = rows + 24
    return make_case(f"line_rate{'_k21' if knots == 21 else ''}",
                     "Full rotation with knot distortion at the 6.4 us line period over 2,100 rows.",
                     knots, [stripe], varied_levels(rng), rng, noise=3, trigger_ns=6400,
                     ppm={"det_a": 100, "det_b": 20, "osc": 20})


# Case expectations

def no_flags(case, result):
    """No pixel is flagged, as at nominal calibration."""
    for row in result.rows:
        checks.require(not row.invalid and not row.span, f"row {row.row} invalid or SPAN")
        checks.require(row.mask == (0, 0), f"row {row.row} mask {row.mask}")
        checks.require(row.flagged_pixels.sum(axis=1).tolist() == [0, 0], f"row {row.row} flag count")


def offset_flags(case, result):
    for b in (0, 3, 5, 10, 15):
        link = 0 if b < 8 else 1
        checks.require(all(row.mask[link] >> b & 1 for row in result.rows), f"beamlet {b} not flagged")


def stuck_lines(case, result):
    errors = np.concatenate([r.line_errors for r in result.receptions]).tolist()
    checks.require(errors == [0] * 10 + [5] + [0] * 5, f"line errors {errors}")
    stripe = case.stripes[0]
    first, last = LEAD_LINES + 8, LEAD_LINES + 12
    for row in result.rows:
        touches = row.first - FIRST_INDEX <= last and row.last - FIRST_INDEX >= first
        count = row.flagged_pixels[1][10]
        checks.require(touches or count <= 2, f"row {row.row} beamlet 10 flags {count}")
    total = sum(row.flagged_pixels[1][10] for row in result.rows)
    checks.require(total > 1000, f"beamlet 10 flags {total}")
    checks.require(stripe.NR == len(result.rows), "row count")


def case_last(case, sid):
    stripe = next(stripe for stripe in case.stripes if stripe.SID == sid)
    return stripe.L0 + stripe.NL - 1


def two_stripes(case, result):
    for stripe in case.stripes:
        rows = [row for row in result.rows if row.sid == stripe.SID]
        checks.require(len(rows) == stripe.NR, "rows per stripe")
        for row in rows:
            checks.require(row.empty or stripe.L0 <= row.first <= row.last <= stripe.L0 + stripe.NL - 1,
                           f"row {row.row} of stripe {stripe.SID:#x} leaves its lines")
    first_rows = [row for row in result.rows if row.sid == case.stripes[0].SID]
    second_rows = [row for row in result.rows if row.sid == case.stripes[1].SID]
    for rows, count in ((first_rows, 4), (second_rows, 9)):
        clipped = [row.row for row in rows if not row.empty and row.last == case_last(case, row.sid)]
        late = sorted(r for sid, r in case.may_be_invalid if sid == rows[0].sid)
        checks.require(len(clipped) == count and late == clipped[4:], f"clipped {clipped}, late {late}")
    checks.require([row.empty for row in second_rows[-3:]] == [False, True, True], "empty rows")
    checks.require(first_rows[-1].stripe_end and second_rows[-1].stripe_end, "STRIPE_END")


def origin_walk(case, result):
    origins = [row.column_origin for row in result.rows]
    checks.require(max(origins) - min(origins) > 16, "column origin moves by 16 or less")


def header_lines(case, result):
    errors = np.concatenate([r.line_errors for r in result.receptions]).tolist()
    checks.require(errors == [2] * 8 + [0] * 8, f"line errors {errors}")
    checks.require(any(row.mask[0] & 0x00FF for row in result.rows), "no group A flags")


def window_rule(case, result):
    for stripe in case.stripes:
        rows = [row for row in result.rows if row.sid == stripe.SID]
        checks.require(sum(sum(row.window_failures) for row in rows) > 0, f"no window failure in {stripe.SID:#x}")
        checks.require(sum(sum(row.third_fetch) for row in rows) > 0, f"no third fetch in {stripe.SID:#x}")


def span_rows(case, result):
    for row in result.rows:
        checks.require(row.span and row.last - row.first == 25, f"row {row.row} not clipped by SPAN")
        checks.require(row.flagged_pixels[0][0] > 100, f"row {row.row} beamlet 0 not flagged")


EXPECTATIONS = {
    "span": span_rows,
    "skew_drift": no_flags,
    "header_error": header_lines,
    "fetch_window": window_rule,
    "displacement": no_flags,
    "offsets": offset_flags,
    "stuck_pair": stuck_lines,
    "stripe_boundary": two_stripes,
    "rotation_full": origin_walk,
}


COMMITTED_CASES = {
    "identity": lambda: identity(17),
    "identity_k21": lambda: identity(21),
    "rotation": lambda: rotation(17),
    "rotation_k21": lambda: rotation(21),
    "displacement": displacement,
    "offsets": offsets,
    "stuck_pair": stuck_pair,
    "stripe_boundary": stripe_boundary,
    "header_error": header_error,
    "fetch_window": fetch_window,
    "skew_drift": skew_drift,
    "span": span,
}

BUILD_CASES = {
    "rotation_full": lambda: rotation(17, rows=2_800, full=True),
    "line_rate": lambda: line_rate(17),
    "line_rate_k21": lambda: line_rate(21),
}


# Output files

def header_line():
    return f"# generated by {GENERATOR}, do not edit\n"


def write_regs(path, case):
    with open(path, "w") as out:
        out.write(header_line())
        for address, data in level_writes(case.levels):
            out.write(f"W {address:04x} {data:08x}\n")
        for stripe in case.stripes:
            for address, data in stripe_writes(stripe):
                out.write(f"W {address:04x} {data:08x}\n")


def write_detector(path, records, gaps):
    with open(path, "w") as out:
        out.write(header_line())
        for record, gap in zip(records, gaps):
            if not record.sent:
                out.write(f"{gap} -\n")
                continue
            fields = [str(gap), record.frame.hex()] + [record.lanes[lane].tobytes().hex() for lane in range(8)]
            out.write(" ".join(fields) + "\n")


def write_expect(path, packets):
    with open(path, "w") as out:
        out.write(header_line())
        for sid, row, words in packets:
            out.write(f"{sid} {row} " + " ".join(f"{w:07x}" for w in words) + "\n")


def link_summary(case, result, link):
    rows = [row for row in result.rows if (link, row.sid, row.row) not in case.not_sent]
    flags = [checks.flags_of(words) for _, _, words in result.packets[link]]
    mask_or = 0
    for row in rows:
        mask_or |= row.mask[link]
    flagged = np.zeros(BEAMLETS, np.int64)
    for row in rows:
        flagged += row.flagged_pixels[link]
    return {
        "rows": len(rows),
        "invalid": sum(bool(f & FLAG_INVALID) for f in flags),
        "flagged": sum(bool(f & FLAG_FLAGGED) for f in flags),
        "span": sum(bool(f & FLAG_SPAN) for f in flags),
        "stripe_end": sum(bool(f & FLAG_STRIPE_END) for f in flags),
        "group_a_out": sum(bool(f & FLAG_GROUP_A_OUT) for f in flags),
        "group_b_out": sum(bool(f & FLAG_GROUP_B_OUT) for f in flags),
        "mask_or": mask_or,
        "flagged_pixels": flagged.tolist(),
    }


def stripe_summary(case, result):
    entries = []
    for stripe in case.stripes:
        origins = [row.column_origin for row in result.rows if row.sid == stripe.SID]
        entries.append({"sid": stripe.SID, "l0": stripe.L0, "nl": stripe.NL, "nr": stripe.NR,
                        "column_origin_min": min(origins), "column_origin_max": max(origins)})
    return entries


def row_ranges(keys):
    ranges = []
    for sid, r in sorted(keys):
        if ranges and ranges[-1]["sid"] == sid and ranges[-1]["last"] == r - 1:
            ranges[-1]["last"] = r
        else:
            ranges.append({"sid": sid, "first": r, "last": r})
    return ranges


def write_case_json(path, case, result):
    line_errors = np.concatenate([r.line_errors for r in result.receptions]).tolist()
    document = {
        "generator": GENERATOR,
        "name": case.name,
        "description": case.description,
        "knots": case.knots,
        "line_periods": case.periods,
        "first_line_index": case.first_index,
        "trigger_period_ns": case.trigger_ns,
        "ppm": case.ppm,
        "events": case.events,
        "rows_expected": {"a": len(result.packets[0]), "b": len(result.packets[1])},
        "rows_allowed_missing": case.rows_allowed_missing,
        "rows_may_be_invalid": row_ranges(case.may_be_invalid),
        "line_errors": [int(v) for v in line_errors],
        "header_errors": [int(r.header_errors) for r in result.receptions],
        "expected": {"a": link_summary(case, result, 0), "b": link_summary(case, result, 1)},
        "stripes": stripe_summary(case, result),
    }
    text = json.dumps(document, indent=1)
    text = re.sub(r"\[\s*(-?\d+(?:,\s*-?\d+)*)\s*\]", lambda m: "[" + re.sub(r",\s*", ", ", m.group(1)) + "]", text)
    with open(path, "w") as out:
        out.write(text + "\n")


def write_summary(path, case, result):
    rows = result.rows
    flagged = sum(row.flagged_pixels for row in rows)
    third = np.array([row.third_fetch for row in rows])
    window = np.array([row.window_failures for row in rows])
    worst = third.max(axis=0)
    worst_rows = [rows[int(third[:, h].argmax())].row for h in range(2)]
    text = [
        f"generated by {GENERATOR}, do not edit",
        "",
        f"case {case.name}: {case.description}",
        f"knots {case.knots}, {case.periods} line periods from index {case.first_index}, "
        f"trigger {case.trigger_ns} ns",
    ]
    for entry in stripe_summary(case, result):
        text.append(f"stripe {entry['sid']:#06x}: L0 {entry['l0']}, NL {entry['nl']}, NR {entry['nr']}, "
                    f"column origin {entry['column_origin_min']} to {entry['column_origin_max']}")
    text.append(f"rows: {len(rows)}, packets A {len(result.packets[0])}, B {len(result.packets[1])}, "
                f"rows that may leave INVALID {len(case.may_be_invalid)}")
    text.append("rows invalid: %d, span: %d, flagged on A: %d, on B: %d" % (
        sum(r.invalid for r in rows), sum(r.span for r in rows),
        sum(r.mask[0] != 0 for r in rows), sum(r.mask[1] != 0 for r in rows)))
    text.append("flagged pixels per beamlet, link A: " + " ".join(str(int(v)) for v in flagged[0]))
    text.append("flagged pixels per beamlet, link B: " + " ".join(str(int(v)) for v in flagged[1]))
    text.append("line errors per beamlet: " + " ".join(
        str(int(v)) for v in np.concatenate([r.line_errors for r in result.receptions])))
    text.append("saturated pixels per beamlet (written lines): " + " ".join(str(int(v)) for v in result.saturated))
    text.append("quads needing a third line or word: mean %.2f / %.2f per half row, worst %d (row %d) / "
                "%d (row %d), so worst half row %d / %d quad cycles" % (
                    third[:, 0].mean(), third[:, 1].mean(), worst[0], worst_rows[0], worst[1],
                    worst_rows[1], 480 + worst[0], 480 + worst[1]))
    text.append("quads failing the fetch window: %d / %d" % (window[:, 0].sum(), window[:, 1].sum()))
    with open(path, "w") as out:
        out.write("\n".join(text) + "\n")


def write_case(case, result, directory):
    os.makedirs(directory, exist_ok=True)
    write_regs(os.path.join(directory, "regs.txt"), case)
    for index, group in enumerate("ab"):
        write_detector(os.path.join(directory, f"det_{group}.txt"), result.records[index], result.gaps[index])
        write_expect(os.path.join(directory, f"expect_{group}.txt"), result.packets[index])
        write_expect(os.path.join(directory, f"invalid_{group}.txt"), result.alternatives[index])
    write_case_json(os.path.join(directory, "case.json"), case, result)
    write_summary(os.path.join(directory, "summary.txt"), case, result)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names (default: all committed cases)")
    parser.add_argument("--out", help="directory for the cases (default: tests/cases for committed ones)")
    parser.add_argument("--build", action="store_true", help="also write the long cases (needs --out)")
    parser.add_argument("--list", action="store_true", help="list the case names")
    args = parser.parse_args()

    every = dict(COMMITTED_CASES, **BUILD_CASES)
    if args.list:
        for name in COMMITTED_CASES:
            print(name)
        for name in BUILD_CASES:
            print(name, "(build only)")
        return 0

    names = args.cases or list(COMMITTED_CASES) + (list(BUILD_CASES) if args.build else [])
    for name in names:
        if name not in every:
            parser.error(f"unknown case {name}")
        if name in BUILD_CASES and not args.out:
            parser.error(f"{name} is large and goes to a build directory, give --out")

    checks.check_seam_weights()
    checks.check_group_exclusion()
    checks.check_register_map(os.path.join(REPOSITORY, "rtl", "common", "asm_pkg.sv"))
    for name in names:
        start = time.time()
        case = every[name]()
        result = run(case)
        case.may_be_invalid = late_rows(case, result.rows)
        result.alternatives = closed_packets(case, result)
        checks.check_case(case, result)
        if name in EXPECTATIONS:
            EXPECTATIONS[name](case, result)
        directory = os.path.join(args.out or COMMITTED, name)
        write_case(case, result, directory)
        print(f"{name}: {len(result.rows)} rows, {case.periods} line periods, "
              f"{time.time() - start:.1f} s -> {directory}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
