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

from asmodel import capture, checks  # noqa: E402
from asmodel.detector import GroupFaults, GroupTraffic, buffer_pixels  # noqa: E402
from asmodel.link import (FLAG_FLAGGED, FLAG_GROUP_A_OUT, FLAG_GROUP_B_OUT,  # noqa: E402
                          FLAG_INVALID, FLAG_SPAN, FLAG_STRIPE_END)
from asmodel.mapping import Columns, LineStore, evaluate_row, row_setup, plan_row, stripe_setup  # noqa: E402
from asmodel.params import (ONE, BEAMLETS, REG_ARM, REG_L0, REG_NL, REG_NR, REG_PY, REG_SID,  # noqa: E402
                            Geometry, Levels, Stripe, level_writes, stripe_writes)
from asmodel.run import Case, closed_packets, run  # noqa: E402
from asmodel import statistics  # noqa: E402
from asmodel.statistics import ClockLoss  # noqa: E402
from asmodel.schedule import ENDING_CUT_BYTES, row_cycles, schedule  # noqa: E402
import capture_cases  # noqa: E402
from capture_cases import CaptureSetup  # noqa: E402
import register_cases  # noqa: E402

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


def predict_schedule(case, result):
    """Rows that the scheduling model sends INVALID or skips at the send limit.

    A row decided within a few cycles of a limit may go either way. If it may still be valid, it
    is expected valid with its INVALID packet allowed, and near the send limit it is expected
    INVALID and may be missing. Returns True when rows must be evaluated again.
    """
    rows = {(row.sid, row.row): row for row in result.rows}
    invalid = [0, 0]
    skipped = [0, 0]
    for timing in schedule(case, result):
        key = (timing.sid, timing.row)
        if rows[key].empty or timing.outcome == "unmodelled" or timing.outcome == "valid" and timing.certain:
            continue
        if timing.outcome == "skipped" and timing.certain:
            for link in range(2):
                case.not_sent.add((link,) + key)
            skipped = [skipped[0] + 1, skipped[1] + 1]
            continue
        if timing.may_be_valid:
            case.may_be_invalid.add(key)
            invalid[1] += 1
        else:
            case.force_invalid.add(key)
            invalid = [invalid[0] + 1, invalid[1] + 1]
        if timing.near_send_limit:
            for link in "ab":
                case.rows_allowed_missing.append({"link": link, "sid": timing.sid, "first": timing.row,
                                                  "last": timing.row})
            skipped[1] += 1
    for name, (low, high) in (("rows_invalid", invalid), ("rows_skipped", skipped)):
        if high and name in case.counters:
            case.counters[name] = [case.counters[name][0] + low, case.counters[name][1] + high]
    if skipped[1] and "rows_skipped" not in case.counters:
        case.counters["rows_skipped"] = skipped
    return bool(case.force_invalid or skipped[1])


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
              trigger_ns=6500, ppm=None, events=None, periods=None, lead_bytes=(64, 104), skew_periods=None):
    """One case. skew_periods, if given, starts group B's lines that many trigger periods after A's."""
    periods = periods or periods_needed(stripes)
    if skew_periods is not None:
        lead_bytes = (lead_bytes[0], lead_bytes[0] + round(skew_periods * trigger_ns / 25))
    case = Case(name=name, description=description, knots=knots, trigger_ns=trigger_ns,
                ppm=dict(ppm or DRIFT), lead_bytes=lead_bytes, levels=levels, stripes=stripes,
                traffic=traffic(rng, periods, noise, faults), events=list(events or []))
    return case


# Cases

def identity(knots):
    rng = np.random.default_rng(17 + knots)
    stripe = Stripe(L0=FIRST_INDEX + LEAD_LINES, NL=24, NR=23, SID=0x0011, geometry=Geometry(knots), PY=1)
    case = make_case(f"identity{'_k21' if knots == 21 else ''}",
                     "Nominal calibration with unit gain. Every pixel is the raw pixel k + 8 - 240 b "
                     "of line L0 + r, and no pixel is flagged.",
                     knots, [stripe], Levels(), rng)

    # The netlist smoke test runs this case at either knot count: PLLs locked, SDRAM initialized,
    # receive clock seen
    case.end_reads = [{"addr": REG_SYS_STATUS, "mask": 0x1F, "rdata": 0x1F}]
    return case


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
    case = make_case(f"rotation{suffix}", description,
                     knots, [stripe], varied_levels(rng), rng, noise=3)
    if full:
        case.origin_walks = [{"sid": stripe.SID, "direction": "up", "steps": 17}]
    return case


def rotation_reverse(knots, rows=96):
    rng = np.random.default_rng(23 + knots + rows)
    geometry = Geometry(knots)
    geometry.KX, geometry.KY = knot_field(rng, knots, 1.5, 0.2)
    py = max(1, math.ceil(math.log2(rows / (knots - 1))))

    # With the sign turned, a row's lines fall by 23 from its left end to its right, so OY starts 23
    # lines down to keep row r on lines r to r + 24 as in the forward case
    stripe = Stripe(L0=FIRST_INDEX + LEAD_LINES, NL=rows + 24, NR=rows, SID=0x0022, geometry=geometry,
                    OX=lines(8), OY=lines(23.5), THETA=-100_663, CBASE=0, PY=py)
    full = rows > 2_000
    name = ("rotation_full_reverse" if full else "rotation_reverse") + ("_k21" if knots == 21 else "")
    walk = "from 0 down to -17" if full else "from 0 to -1 at row 84"
    case = make_case(name,
                     f"Design grid rotated by -6 mrad over {rows} rows, so that the column origin walks "
                     f"{walk}, against the direction of the rotation cases, with knot distortion and "
                     "varied gains.",
                     knots, [stripe], varied_levels(rng), rng, noise=3)
    case.origin_walks = [{"sid": stripe.SID, "direction": "down", "steps": 17 if full else 1}]
    return case


def column_origin(knots):
    """Two stripes at 3.9 mrad whose column origin steps on a rounding tie, up across 0 and down below -3."""
    rng = np.random.default_rng(25 + knots)
    rows = 130
    py = max(1, math.ceil(math.log2(rows / (knots - 1))))

    # SIN is 2^16 units for THETA 65,536 and -2^16 for -65,537, so r * SIN lies exactly half way
    # between two columns at row 128, and the origin rounds up there: 0.5 to 1 and -3.5 to -3
    stripes = []
    l0 = FIRST_INDEX + LEAD_LINES
    for sid, theta, cbase, oy_lines in ((0x0024, 65_536, 0, 0.5), (0x0025, -65_537, -3, 15.5)):
        geometry = Geometry(knots)
        geometry.KX, geometry.KY = knot_field(rng, knots, 1.5, 0.2)
        stripe = Stripe(L0=l0, NL=rows + 18, NR=rows, SID=sid, geometry=geometry, OX=lines(8 - cbase),
                        OY=lines(oy_lines), THETA=theta, CBASE=cbase, PY=py)
        stripes.append(stripe)
        l0 += stripe.NL
    case = make_case("column_origin" + ("_k21" if knots == 21 else ""),
                     "Two stripes of 130 rows at 3.9 mrad. In the first the column origin walks up from 0 "
                     "and steps to +1 at row 128, where the row's origin lies exactly half way at 0.5. In the "
                     "second it starts at -3 and walks down, row 128 lies half way at -3.5 and rounds up "
                     "to -3, and row 129 takes -4. Knot distortion and varied gains.",
                     knots, stripes, varied_levels(rng), rng, noise=3)
    case.origin_walks = [{"sid": 0x0024, "direction": "up", "steps": 1},
                         {"sid": 0x0025, "direction": "down", "steps": 1}]
    return case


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
                     "with nine clipped rows, of which the last four leave INVALID, and two empty "
                     "rows.",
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
                     ppm={"det_a": 100, "det_b": -100, "osc": -50}, skew_periods=0.9)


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


# Resets and relocks
#
# These cases run at a 12 us trigger period, so that the row engine is idle for a few microseconds
# after each row and a reset can be placed either between rows or in the middle of one. An event
# acts offset_ns after the end of group A's line period - 1. Group B's lines start 1 us after A's.

# A row costs at least its 480 quads, and the specification allows 560 cycles inside the
# calibration limits
WORST_ROW_BOUND = [480, 560]

RESET_TRIGGER_NS = 12_000
BETWEEN_ROWS_NS = 2_500      # both groups between lines, no row in production
MID_ROW_NS = 10_000          # 6 us into line period, the row whose LAST is period - 1 in production
ON_WIRE_NS = 4_000           # the packet of the row whose LAST is period - 2 on the wire
STOP_BYTES = 100             # a clock stop 2.5 us into the gap, also between rows

REG_ID = 0x0000
REG_RESET = 0x0002
REG_STATUS = 0x0010
REG_LINE = (0x0011, 0x0012)
REG_LAST_SEQUENCE = 0x0903
REG_FRAMES_RECEIVED = 0x0904
REG_SYS_STATUS = 0x0906
REG_DELAY = 0x0140
REG_DELAY_F = 0x0150
ID_VALUE = 0x41534D31
RESET_BITS = {"core": 0, "det_a": 1, "det_b": 2, "link_a": 3, "link_b": 4, "sys": 5, "sdram_rd": 6,
              "eth_rx": 7, "osc": 8}


def row_lasts(stripe):
    """Period of each row's LAST."""
    setup = stripe_setup(stripe)
    lasts = []
    for r in range(stripe.NR):
        _, _, BY, _, DY = row_setup(stripe, setup, r)
        lasts.append(plan_row(stripe, setup, BY, DY)[1] - FIRST_INDEX)
    return lasts


def quiet_counters(**changes):
    """Statistics of a case without group loss, link resets or invalid rows."""
    counters = {"down": [[0, 0], [0, 0]], "relocks": [[1, 1], [1, 1]], "left_out": [[0, 0], [0, 0]],
                "rows_not_sent": [[0, 0], [0, 0]], "rows_invalid": [0, 0], "rows_skipped": [0, 0]}
    counters.update(changes)
    return counters


def plain_stripe(knots, rows, sid):
    return Stripe(L0=FIRST_INDEX + LEAD_LINES, NL=rows + 2, NR=rows, SID=sid, geometry=Geometry(knots), PY=1)


def reset_det(group, knots=17):
    """Reset of one detector domain between rows, held for four line periods."""
    rng = np.random.default_rng(201 + group)
    domain = "det_" + "ab"[group]
    stripe = plain_stripe(knots, 24, 0x0211 + group)
    down, up = LEAD_LINES + 9, LEAD_LINES + 13
    faults = GroupFaults(receiver_resets=[(down, up - 1)])
    other = 1 - group
    events = [
        {"period": down, "kind": "domain_reset_assert", "domain": domain, "offset_ns": BETWEEN_ROWS_NS,
         "during": {"addr": REG_STATUS, "mask": 1 << other, "rdata": 1 << other}},
        {"period": up, "kind": "domain_reset_release", "domain": domain, "offset_ns": BETWEEN_ROWS_NS,
         "after": {"addr": REG_STATUS, "mask": 1 << other, "rdata": 1 << other}},
    ]
    case = make_case(f"reset_{domain}",
                     f"Reset of {domain} alone in the gap before line period {down}, held for four "
                     f"periods. The receiver misses those lines and the header that ends the line "
                     f"before, relocks on the next two headers and writes from the line after them. "
                     f"Rows that become ready meanwhile leave the group out, and the row whose LAST "
                     f"is the second relock header may either leave it out or include it with its "
                     f"pixels flagged.",
                     knots, [stripe], varied_levels(rng), rng, noise=2,
                     faults=(faults, None) if group == 0 else (None, faults), trigger_ns=RESET_TRIGGER_NS,
                     events=events)
    out = 0
    for r, last in enumerate(row_lasts(stripe)):
        included = [True, True]
        if down - 1 <= last <= up + 1:
            included[group] = False
            out += 1
        if last == up + 1:
            case.other_inclusions[(stripe.SID, r)] = [(True, True)]
        case.inclusion[(stripe.SID, r)] = tuple(included)
    left_out = [[0, 0], [0, 0]]
    left_out[group] = [out - 1, out]
    down_count = [[0, 0], [0, 0]]
    down_count[group] = [1, 1]
    relocks = [[1, 1], [1, 1]]
    relocks[group] = [2, 2]
    case.counters = quiet_counters(down=down_count, relocks=relocks, left_out=left_out)

    # Taps below 36 keep the testbench's centred sampling inside the bit, and the testbench
    # compares every delay line with its register at the end
    taps = rng.integers(3, 36, size=18)
    case.setup_writes = [(REG_DELAY + lane, int(taps[lane])) for lane in range(16)]
    case.setup_writes += [(REG_DELAY_F, int(taps[16])), (REG_DELAY_F + 1, int(taps[17]))]
    return case


def link_reset_midrow(knots=17):
    """Each link reset alone in the middle of a row, held for two line periods."""
    rng = np.random.default_rng(221)
    stripe = plain_stripe(knots, 26, 0x0221)
    resets = {"a": LEAD_LINES + 8, "b": LEAD_LINES + 16}
    events = []
    for link, period in resets.items():
        index = "ab".index(link)
        ready = 0b1111 & ~(1 << (2 + index))
        events += [
            {"period": period, "kind": "link_reset_assert", "link": link, "offset_ns": MID_ROW_NS,
             "during": {"addr": REG_STATUS, "mask": 0xF, "rdata": ready}},
            {"period": period + 2, "kind": "link_reset_release", "link": link, "offset_ns": MID_ROW_NS,
             "after": {"addr": REG_STATUS, "mask": 0x3, "rdata": 0x3}},
        ]
    case = make_case("link_reset_midrow",
                     "Link A reset in the middle of a row and held for two line periods, later link B "
                     "the same way. The row in production and the two rows whose production starts "
                     "during the reset are not sent on that link, the other link sends every row, and "
                     "the link resumes with the next whole row.",
                     knots, [stripe], varied_levels(rng), rng, noise=2, trigger_ns=RESET_TRIGGER_NS,
                     events=events)
    lasts = row_lasts(stripe)
    for link, period in resets.items():
        lost = [r for r, last in enumerate(lasts) if period - 1 <= last <= period + 1]
        case.rows_allowed_missing.append({"link": link, "sid": stripe.SID, "first": lost[0], "last": lost[-1]})
    case.counters = quiet_counters(rows_not_sent=[[3, 3], [3, 3]])
    return case


def link_reset_on_wire(knots=17):
    """Each link reset alone while a packet is on the wire, held for two line periods."""
    rng = np.random.default_rng(225)
    stripe = plain_stripe(knots, 26, 0x0225)
    resets = {"a": LEAD_LINES + 8, "b": LEAD_LINES + 16}
    events = []
    for link, period in resets.items():
        index = "ab".index(link)
        ready = 0b1111 & ~(1 << (2 + index))
        events += [
            {"period": period, "kind": "link_reset_assert", "link": link, "offset_ns": ON_WIRE_NS,
             "during": {"addr": REG_STATUS, "mask": 0xF, "rdata": ready}},
            {"period": period + 2, "kind": "link_reset_release", "link": link, "offset_ns": ON_WIRE_NS,
             "after": {"addr": REG_STATUS, "mask": 0x3, "rdata": 0x3}},
        ]
    case = make_case("link_reset_on_wire",
                     "Link A reset while the packet of the row whose LAST is two lines back is on the "
                     "wire, held for two line periods, later link B the same way. The cut packet, the "
                     "row in production and the row whose production starts during the reset are not "
                     "sent on that link and each counts once as not sent.",
                     knots, [stripe], varied_levels(rng), rng, noise=2, trigger_ns=RESET_TRIGGER_NS,
                     events=events)
    lasts = row_lasts(stripe)
    for link, period in resets.items():
        lost = [r for r, last in enumerate(lasts) if period - 2 <= last <= period]
        case.rows_allowed_missing.append({"link": link, "sid": stripe.SID, "first": lost[0], "last": lost[-1]})
    case.counters = quiet_counters(rows_not_sent=[[3, 3], [3, 3]])
    return case


def reset_core(knots=17):
    """Core reset in the middle of a row, then a new stripe from the register reset values."""
    rng = np.random.default_rng(231)
    geometry = Geometry(knots)
    geometry.KX, geometry.KY = knot_field(rng, knots, 1.5, 0.2)
    first = Stripe(L0=FIRST_INDEX + LEAD_LINES, NL=18, NR=16, SID=0x0231, geometry=geometry,
                   THETA=8_389, PY=1)
    down = LEAD_LINES + 8
    second = Stripe(L0=FIRST_INDEX + down + 9, NL=12, NR=10, SID=0x0232, geometry=Geometry(knots), PY=1)
    events = [
        {"period": down, "kind": "domain_reset_assert", "domain": "core", "offset_ns": MID_ROW_NS,
         "during": {"addr": REG_ID, "error": 1, "rdata": 4}},
        {"period": down + 1, "kind": "domain_reset_release", "domain": "core", "offset_ns": MID_ROW_NS,
         "after": {"addr": REG_ID, "rdata": ID_VALUE}},
    ]
    case = make_case("reset_core",
                     "Core reset in the middle of a row of a stripe with knot distortion and varied "
                     "gains. The rest of that stripe is never sent. After the reset the host writes "
                     "only L0, NL, NR, SID, PY and ARM of a second stripe, which is built from the "
                     "reset values of every other register (unit gain, zero knots) once both groups "
                     "have relocked.",
                     knots, [first, second], varied_levels(rng), rng, noise=2, trigger_ns=RESET_TRIGGER_NS,
                     events=events)
    case.level_changes = [(down + 1, Levels())]
    case.timed_writes = [(down + 2, [(REG_L0, second.L0), (REG_NL, second.NL), (REG_NR, second.NR),
                                     (REG_SID, second.SID), (REG_PY, second.PY), (REG_ARM, 1)])]
    lost = [r for r, last in enumerate(row_lasts(first)) if last >= down - 1]
    for link in range(2):
        for r in lost:
            case.not_sent.add((link, first.SID, r))
        case.rows_allowed_missing.append({"link": "ab"[link], "sid": first.SID, "first": lost[0],
                                          "last": first.NR - 1})
    case.counters = quiet_counters(rows_sent=[[second.NR, second.NR]] * 2)
    return case


def side_domain_reset(domain, knots=17, host="sys"):
    """Reset of sys, osc, sdram_rd or eth_rx during traffic, which the rows must not notice."""
    rng = np.random.default_rng(241 + RESET_BITS[domain])
    stripe = plain_stripe(knots, 20, 0x0240 + RESET_BITS[domain])
    start = LEAD_LINES + 6
    held = 1 << RESET_BITS["sdram_rd"]
    if domain == "sys":
        description = ("With sdram_rd held in reset, a sys reset by register. The reset register reads "
                       "0 in the first sys cycle after it, because a sys reset releases held domain "
                       "resets. The rows do not notice.")
        events = [
            {"period": start, "kind": "domain_reset_assert", "domain": "sdram_rd",
             "during": {"addr": REG_RESET, "rdata": held}},
            {"period": start + 2, "kind": "domain_reset_assert", "domain": "sys",
             "after": {"addr": REG_RESET, "rdata": 0}},
        ]
    elif domain == "osc":
        requested = held | 1 << RESET_BITS["eth_rx"]
        description = ("With sdram_rd held in reset, an osc reset by register, and during it a write "
                       "that also asks for the one-shot eth_rx reset. The held reset stays, the new one "
                       "waits until the osc reset has ended and then acts, and its bit reads 0. The rows "
                       "do not notice.")
        events = [
            {"period": start, "kind": "domain_reset_assert", "domain": "sdram_rd"},
            {"period": start + 2, "kind": "domain_reset_assert", "domain": "osc",
             "during": {"write": 1, "addr": REG_RESET, "data": requested},
             "after": {"addr": REG_RESET, "rdata": held}, "reset_follows": "eth_rx"},
            {"period": start + 4, "kind": "domain_reset_release", "domain": "sdram_rd"},
        ]
    elif domain == "eth_rx" and host == "ethernet":
        description = ("A write of the eth_rx bit over Ethernet during traffic. Its reply leaves "
                       "normally, the receive front end is reset once, the bit reads 0 afterwards, and "
                       "every later command, the statistics at the end included, reaches the board. The "
                       "rows do not notice.")
        events = [
            {"period": start, "kind": "domain_reset_assert", "domain": domain,
             "after": {"addr": REG_RESET, "rdata": 0}},
        ]
    elif domain == "eth_rx":
        description = ("Reset of eth_rx alone by its one-shot bit. The register read during it is "
                       "served, RESET reads 0 in the first sys cycle after it, and the rows do not "
                       "notice.")
        events = [
            {"period": start, "kind": "domain_reset_assert", "domain": domain,
             "during": {"addr": REG_FRAMES_RECEIVED, "mask": 0xFFFFFFFF, "rdata": 0},
             "after": {"addr": REG_RESET, "rdata": 0}},
        ]
    else:
        register, value, mask = ((REG_SYS_STATUS, 0x7, 0x7) if domain == "sdram_rd" else
                                 (REG_FRAMES_RECEIVED, 0, 0xFFFFFFFF))
        description = (f"Reset of {domain} alone, held for two line periods. The register reads "
                       f"during it and in the first sys cycle after it are served, and the rows do "
                       f"not notice.")
        events = [
            {"period": start, "kind": "domain_reset_assert", "domain": domain,
             "during": {"addr": register, "mask": mask, "rdata": value}},
            {"period": start + 2, "kind": "domain_reset_release", "domain": domain,
             "after": {"addr": register, "mask": mask, "rdata": value}},
        ]
    name = f"reset_{domain}"
    if host == "ethernet" and domain == "eth_rx":
        name += "_ethernet"
    elif host == "ethernet":
        name += "_ethernet"
        description = (f"Reset of {domain} alone by writes over Ethernet, held for two line periods. The "
                       f"register reads during it and once it has ended go out as commands and are served, "
                       f"and the rows do not notice. The read in the first sys cycle after the reset is made "
                       f"by {name[:-9]}.")
    case = make_case(name, description, knots, [stripe], varied_levels(rng), rng, noise=2, events=events)
    case.counters = quiet_counters()
    if domain == "eth_rx" and host == "ethernet":
        case.resets = {"eth_rx": 1}
    return case


def reset_with_osc(domain, host="sys"):
    """One write of the osc bit together with the one-shot bit of sys or eth_rx during traffic."""
    bit = RESET_BITS[domain]
    rng = np.random.default_rng(261 + bit + (host == "ethernet"))
    stripe = plain_stripe(17, 20, 0x0260 + bit + (host == "ethernet"))
    start = LEAD_LINES + 6
    held = 1 << RESET_BITS["sdram_rd"]
    joint = {"period": start + 2, "kind": "domain_reset_assert", "domain": domain, "with": ["osc"],
             "preceded_by": "osc"}
    if domain == "sys":
        joint["after"] = {"addr": REG_RESET, "rdata": 0}
        events = [{"period": start, "kind": "domain_reset_assert", "domain": "sdram_rd",
                   "during": {"addr": REG_RESET, "rdata": held}}, joint]
        description = ("With sdram_rd held in reset, one write of RESET with the sys and osc bits. The osc "
                       "reset acts at once, and sys is reset once, after the reply and only when the osc "
                       "reset has ended. RESET reads 0 in the first sys cycle after the sys reset, because "
                       "it releases held domain resets. The rows do not notice.")
    else:
        joint["after"] = {"addr": REG_RESET, "rdata": held}
        events = [{"period": start, "kind": "domain_reset_assert", "domain": "sdram_rd"}, joint,
                  {"period": start + 4, "kind": "domain_reset_release", "domain": "sdram_rd"}]
        description = ("With sdram_rd held in reset, one write of RESET with the eth_rx and osc bits over "
                       "Ethernet. Its reply leaves normally, the osc reset acts at once, and the receive "
                       "front end is reset once, only when the osc reset has ended. The held reset stays, "
                       "and the next command reads RESET with only its bit set. The rows do not notice.")
    name = f"reset_{domain}_osc"
    if host == "ethernet" and domain == "sys":
        name += "_ethernet"
        joint["after"] = {"addr": REG_ID, "rdata": ID_VALUE}
        description = ("One write of RESET with the sys and osc bits over Ethernet during traffic, with "
                       "sdram_rd held in reset. The reply arrives before sys is reset, sys is reset once "
                       "and only when the osc reset has ended, and the next command is answered. The read "
                       "in the first sys cycle after the resets is made by reset_sys_osc.")
    case = make_case(name, description, 17, [stripe], varied_levels(rng), rng, noise=2, events=events)
    case.counters = quiet_counters()
    case.resets = {"osc": 1, domain: 1}
    return case


def both_groups_down(knots=17):
    """Both clocks stop together. B is back after three lines, A after 36."""
    rng = np.random.default_rng(251)
    stop = LEAD_LINES + 8
    b_back, a_back = stop + 3, stop + 36
    stripe = plain_stripe(knots, a_back + 6 - LEAD_LINES, 0x0251)
    faults = (GroupFaults(clock_stops=[(stop, a_back - 1)]), GroupFaults(clock_stops=[(stop, b_back - 1)]))
    events = [{"period": stop, "kind": "clock_stop", "group": "a", "offset_bytes": STOP_BYTES},
              {"period": stop, "kind": "clock_stop", "group": "b", "offset_bytes": STOP_BYTES},
              {"period": b_back, "kind": "clock_restart", "group": "b"},
              {"period": a_back, "kind": "clock_restart", "group": "a"}]
    case = make_case("both_groups_down",
                     "Both detector clocks stop after the same line. The row armed on that line has "
                     "no group left and leaves with both groups out. B comes back after three lines "
                     "and, with A still down, is accepted whatever its index, so the rows whose LAST "
                     "lies before B's first written line are skipped. A comes back 36 lines after "
                     "the stop, longer than the window, and is accepted against B.",
                     knots, [stripe], varied_levels(rng), rng, noise=2, faults=faults,
                     trigger_ns=RESET_TRIGGER_NS, events=events)
    first_b = b_back + 2                 # B locks on two headers and writes the line after them
    out = [0, 0]
    skipped = 0
    for r, last in enumerate(row_lasts(stripe)):
        key = (stripe.SID, r)
        if last == stop - 1:
            included = (False, False)
        elif stop <= last < first_b:
            skipped += 1
            for link in range(2):
                case.not_sent.add((link, stripe.SID, r))
            continue
        elif first_b <= last <= a_back + 1:
            included = (False, True)
            if last == a_back + 1:
                case.other_inclusions[key] = [(True, True)]
        else:
            included = (True, True)
        case.inclusion[key] = included
        for group in range(2):
            out[group] += not included[group]
    case.counters = quiet_counters(down=[[1, 1], [1, 1]], relocks=[[2, 2], [2, 2]],
                                   left_out=[[out[0] - 1, out[0]], [out[1], out[1]]],
                                   rows_skipped=[skipped, skipped])
    return case


def relock_restart_count(knots=17):
    """Group B's front end restarts its line count at 0 after a short clock loss."""
    rng = np.random.default_rng(261)
    stop = LEAD_LINES + 8
    back = stop + 3
    stripe = plain_stripe(knots, 24, 0x0261)
    periods = periods_needed([stripe])
    faults = GroupFaults(clock_stops=[(stop, back - 1)], index_restarts=[(back, 0)],
                         receiver_resets=[(back, periods - 1)])
    events = [{"period": stop, "kind": "clock_stop", "group": "b", "offset_bytes": STOP_BYTES},
              {"period": back, "kind": "clock_restart", "group": "b"}]
    case = make_case("relock_restart_count",
                     "Group B's clock stops for three lines and comes back with its line count "
                     "restarted at 0. Its relocked index is far outside the skew allowance of group A, "
                     "so B stays down, and every later row leaves on time with B left out.",
                     knots, [stripe], varied_levels(rng), rng, noise=2, faults=(None, faults),
                     trigger_ns=RESET_TRIGGER_NS, events=events, periods=periods)
    out = 0
    for r, last in enumerate(row_lasts(stripe)):
        included = last < stop - 1
        case.inclusion[(stripe.SID, r)] = (True, included)
        out += not included
    case.counters = quiet_counters(down=[[0, 0], [1, 1]], left_out=[[0, 0], [out, out]])
    return case


def header_errors(knots=17):
    """Two bad headers in a row in group A: a sync loss, and a relock on the next two headers."""
    rng = np.random.default_rng(281)
    first_bad = LEAD_LINES + 9
    stripe = plain_stripe(knots, 24, 0x0281)
    faults = GroupFaults(header_errors=[first_bad, first_bad + 1])
    case = make_case("header_errors",
                     "Two consecutive corrupted header CRCs in group A. The first marks two lines "
                     "failed, the second is a sync loss that takes the group down, and the group "
                     "relocks on the next two good headers. Rows that become ready meanwhile leave "
                     "group A out.",
                     knots, [stripe], varied_levels(rng), rng, noise=2, faults=(faults, None),
                     trigger_ns=RESET_TRIGGER_NS)
    relocked = first_bad + 3             # second good header, the index the group relocks on
    out = 0
    for r, last in enumerate(row_lasts(stripe)):
        included = not first_bad <= last <= relocked
        if last == relocked:
            case.other_inclusions[(stripe.SID, r)] = [(True, True)]
        case.inclusion[(stripe.SID, r)] = (included, True)
        out += not included
    case.counters = quiet_counters(down=[[1, 1], [0, 0]], relocks=[[2, 2], [1, 1]],
                                   left_out=[[out - 1, out], [0, 0]])
    return case


def skew_beyond(knots=17):
    """Group B two and a half line periods behind group A on the common trigger."""
    rng = np.random.default_rng(291)
    stripe = plain_stripe(knots, 20, 0x0291)
    case = make_case("skew_beyond",
                     "Group B starts each line two and a half line periods after group A. Its relock "
                     "index is within the allowance of A's newest line start, but whenever A has ended "
                     "a row's LAST, B is three lines behind, so every row leaves B out and flags its "
                     "beamlets.",
                     knots, [stripe], varied_levels(rng), rng, noise=2, skew_periods=2.5)
    for r in range(stripe.NR):
        case.inclusion[(stripe.SID, r)] = (True, False)
    case.counters = quiet_counters(left_out=[[0, 0], [stripe.NR, stripe.NR]])
    return case


def slow_trigger(knots=17):
    """A 40 us trigger period, so that LAST is not yet checked at the start limit."""
    rng = np.random.default_rng(301)
    stripe = plain_stripe(knots, 8, 0x0301)
    case = make_case("slow_trigger",
                     "Trigger period of 40 us. A line's CRC result arrives with the next header, "
                     "after the start limit of the rows that end on it, so every row starts at its "
                     "start limit with both groups left out and leaves on time.",
                     knots, [stripe], varied_levels(rng), rng, noise=2, trigger_ns=40_000)
    for r in range(stripe.NR):
        case.inclusion[(stripe.SID, r)] = (False, False)
    case.counters = quiet_counters(left_out=[[stripe.NR, stripe.NR]] * 2)
    return case


# Capture
#
# The capture is armed before traffic and started by the trigger pin in the middle of a line. Every
# record is compared with the model, headers included, and the rows of the stripe beside it must
# still match. The SDRAM initializes 200 us after the sys reset, which in the testbench is about
# line period 22, and nothing holds a capture back until then, so the trigger comes at period 30
# and the stripe starts just before it.

CAPTURE_LINES = 20
CAPTURE_TRIGGER = 30


def with_capture(case, setup):
    case.host = "ethernet"
    case.capture = setup
    case.setup_writes = setup.writes()
    case.events.append(setup.event())
    return case


def capture_two_groups(knots=17):
    rng = np.random.default_rng(311)
    setup = CaptureSetup([3, 12], CAPTURE_LINES, CAPTURE_TRIGGER, 3_000)
    bad_header = CAPTURE_TRIGGER + 9
    stripe = Stripe(L0=FIRST_INDEX + CAPTURE_TRIGGER - 2, NL=24, NR=22, SID=0x0311, geometry=Geometry(knots),
                    THETA=-8_389, OY=lines(1.0), PY=1)
    periods = max(periods_needed([stripe]), setup.trigger_period + setup.lines + 5)
    case = make_case("capture_two_groups",
                     "Capture of beamlets 3 (group A) and 12 (group B), 20 lines each, started by the "
                     "trigger pin in the middle of a line. One corrupted header in group B sets the "
                     "index-assumed flag of its line and clears the CRC-matched flag of the line before.",
                     knots, [stripe], varied_levels(rng), rng, noise=2,
                     faults=(None, GroupFaults(header_errors=[bad_header])), periods=periods)
    return with_capture(case, setup)


def capture_one_group(knots=17):
    rng = np.random.default_rng(321)
    setup = CaptureSetup([5, 6], CAPTURE_LINES, CAPTURE_TRIGGER, 3_500)
    first, last = CAPTURE_TRIGGER + 7, CAPTURE_TRIGGER + 9
    stripe = Stripe(L0=FIRST_INDEX + CAPTURE_TRIGGER - 2, NL=24, NR=22, SID=0x0321, geometry=Geometry(knots),
                    THETA=16_777, OY=lines(-1.5), PY=1)
    periods = max(periods_needed([stripe]), setup.trigger_period + setup.lines + 5)
    events = [{"period": first, "kind": "stuck_pair", "group": "a", "lane": 6, "level": 1, "last_period": last}]
    case = make_case("capture_one_group",
                     "Capture of beamlets 5 and 6, both in group A and so sharing its record FIFO, 20 "
                     "lines each, started by the trigger pin. The data pair of beamlet 6 is held high "
                     "for three lines, whose records hold 0xFF pixels, the CRC sent by the front end "
                     "and a cleared CRC-matched flag.",
                     knots, [stripe], varied_levels(rng), rng, noise=2,
                     faults=(GroupFaults(stuck=[(6, 1, first, last)]), None), events=events,
                     periods=periods)
    return with_capture(case, setup)


def capture_relock(knots=17):
    """Group B's clock stops for three lines in the middle of a capture.

    The clock comes back in the gap before line `back`, whose header passes while the edge clock
    restarts and the det domain is held in reset. B locks on the headers of back + 1 and back + 2
    and writes from back + 3. Line stop - 1 never gets the header that ends it, so its record has
    pixels and no header and must be dropped by the writer.
    """
    rng = np.random.default_rng(331)
    setup = CaptureSetup([2, 9], 24, CAPTURE_TRIGGER, 3_000)
    stop = CAPTURE_TRIGGER + 8
    back = stop + 3
    stripe = plain_stripe(knots, 36, 0x0331)
    stripe.L0 = FIRST_INDEX + CAPTURE_TRIGGER - 2
    periods = max(periods_needed([stripe]), setup.trigger_period + setup.lines + (back + 3 - stop) + 6)
    faults = GroupFaults(clock_stops=[(stop, back - 1)], receiver_resets=[(back, back)])
    events = [{"period": stop, "kind": "clock_stop", "group": "b"},
              {"period": back, "kind": "clock_restart", "group": "b"}]
    case = make_case("capture_relock",
                     "Capture of beamlets 2 (group A) and 9 (group B), 24 lines each. Group B's clock "
                     f"stops after line period {stop - 1} and comes back three periods later, and B relocks. "
                     "Slot 1 misses exactly the lines from the one cut by the stop to the first line "
                     "written after the relock, every other record is whole, and slot 0 has no gap.",
                     knots, [stripe], varied_levels(rng), rng, noise=2, faults=(None, faults),
                     events=events, periods=periods)
    first_written = back + 3
    out = 0
    for r, last in enumerate(row_lasts(stripe)):
        included = (True, not stop - 1 <= last < first_written)
        if last == first_written - 1:
            case.other_inclusions[(stripe.SID, r)] = [(True, True)]
        case.inclusion[(stripe.SID, r)] = included
        out += not included[1]
    case.counters = quiet_counters(down=[[0, 0], [1, 1]], relocks=[[1, 1], [2, 2]],
                                   left_out=[[0, 0], [out - 1, out]])
    return with_capture(case, setup)


def capture_slow_trigger(knots=17):
    """A capture at a 12 us line period, where the header that ends a line comes 5.6 us after its last pixel."""
    rng = np.random.default_rng(341)
    setup = CaptureSetup([0, 15], 8, 10, 3_000)
    stripe = plain_stripe(knots, 12, 0x0341)
    stripe.L0 = FIRST_INDEX + setup.trigger_period - 2
    periods = max(periods_needed([stripe]), setup.trigger_period + setup.lines + 5)
    case = make_case("capture_slow_trigger",
                     "Capture of beamlets 0 and 15, 8 lines each, at a 12 us trigger period. The line "
                     "CRCs of a line arrive with the next header 5.6 us after its last pixel, and every "
                     "record must still be written whole.",
                     knots, [stripe], varied_levels(rng), rng, noise=2, trigger_ns=RESET_TRIGGER_NS,
                     periods=periods)
    return with_capture(case, setup)
def capture_settings_running(knots=17):
    """Capture settings and commands written while a capture runs.

    The writes come about six records into the capture. A line count below the records already
    written, or one above them, would leave the writer's registered slot full comparison behind
    if it were taken, so both are refused, as are new beamlets, a start and an arm. A line count
    written once the capture is done is taken, for the next capture.
    """
    rng = np.random.default_rng(351)
    setup = CaptureSetup([4, 11], CAPTURE_LINES, CAPTURE_TRIGGER, 3_000)
    setting = capture.beamlets_word(setup.beamlets)
    during = CAPTURE_TRIGGER + 7
    after = setup.trigger_period + setup.lines + 4
    stripe = Stripe(L0=FIRST_INDEX + CAPTURE_TRIGGER - 2, NL=24, NR=22, SID=0x0351, geometry=Geometry(knots),
                    THETA=4_194, OY=lines(0.5), PY=1)
    periods = max(periods_needed([stripe]), after + 4)
    case = make_case("capture_settings_running",
                     "Capture of beamlets 4 (group A) and 11 (group B), 20 lines each, started by the "
                     "trigger pin. About six records in, CAPTURE_LINES is written with 2 and with 8, "
                     "CAPTURE_BEAMLETS with other beamlets and CAPTURE_COMMAND with a start and an arm. "
                     "Each is refused, the settings read back unchanged, and the capture ends done with "
                     "20 whole records per slot. CAPTURE_LINES written after the capture is taken.",
                     knots, [stripe], varied_levels(rng), rng, noise=2, periods=periods)
    case = with_capture(case, setup)

    def refused_write(address, value):
        return {"period": during, "opcode": OPCODE_WRITE, "address": address, "data": [value],
                "reply": {"status": register_cases.REFUSED, "count": 0}}

    def state_read(period, state):
        return {"period": period, "opcode": OPCODE_READ, "address": register_cases.REG_CAPTURE_STATUS,
                "reply": {"status": STATUS_OK, "count": 1, "words": [state], "mask": 0b1111}}

    case.host_commands = [
        state_read(during, 2),
        refused_write(register_cases.REG_CAPTURE_LINES, 2),
        refused_write(register_cases.REG_CAPTURE_LINES, 8),
        refused_write(register_cases.REG_CAPTURE_BEAMLETS, capture.beamlets_word([5, 10])),
        refused_write(register_cases.REG_CAPTURE_COMMAND, 2),
        refused_write(register_cases.REG_CAPTURE_COMMAND, 1),
        read_register(during, register_cases.REG_CAPTURE_LINES, setup.lines),
        read_register(during, register_cases.REG_CAPTURE_BEAMLETS, setting),
        state_read(during, 2),
        {"period": after, "opcode": OPCODE_WRITE, "address": register_cases.REG_CAPTURE_LINES, "data": [5],
         "reply": {"status": STATUS_OK, "count": 1}},
        read_register(after, register_cases.REG_CAPTURE_LINES, 5),
        read_register(after, register_cases.REG_CAPTURE_COUNT[0], setup.lines),
        state_read(after, 3),
    ]
    return case


# Full-depth capture beside a stripe
#
# One stripe of one row per line period runs from two lines before the trigger to past the last
# captured line, so both links carry rows for the whole capture. The rotation of 0.28 mrad walks
# the column origin from -17 to 0 over the full depth, the range that the long cases run, and
# the knot rows are spread over the stripe by PY.

CAPTURE_SPREAD_STEP = 1_000
CAPTURE_SPREAD_ENDS = 5


def capture_spread(depth):
    """Readout of the first and last records of each slot and of every 1,000th record between."""
    ranges = []
    for slot in range(2):
        ranges.append({"slot": slot, "first": 0, "count": CAPTURE_SPREAD_ENDS})
        ranges += [{"slot": slot, "first": n, "count": 1}
                   for n in range(CAPTURE_SPREAD_STEP, depth - CAPTURE_SPREAD_ENDS, CAPTURE_SPREAD_STEP)]
        ranges.append({"slot": slot, "first": depth - CAPTURE_SPREAD_ENDS, "count": CAPTURE_SPREAD_ENDS})
    return ranges


def capture_full_stripe(directory, depth, knots):
    if depth < 2 * CAPTURE_SPREAD_ENDS:
        raise ValueError(f"capture_full_stripe needs at least {2 * CAPTURE_SPREAD_ENDS} lines per slot")
    rng = np.random.default_rng(401 + knots)
    setup = CaptureSetup([3, 12], depth, CAPTURE_TRIGGER, 3_000)
    rows = depth + 8
    geometry = Geometry(knots)
    geometry.KX, geometry.KY = knot_field(rng, knots, 1.5, 0.2)
    theta = 4_624
    stripe = Stripe(L0=FIRST_INDEX + CAPTURE_TRIGGER - 2, NL=rows + 24, NR=rows, SID=0x0401, geometry=geometry,
                    OX=lines(8 + 17 * math.cos(theta / ONE)), OY=lines(0.5), THETA=theta, CBASE=-17,
                    PY=math.ceil(math.log2(rows / (knots - 1))))
    periods = max(periods_needed([stripe]), setup.trigger_period + setup.lines + 5)
    name = os.path.basename(os.path.normpath(directory))
    case = make_case(name,
                     f"Capture of beamlets 3 and 12 over {depth} lines each at the 6.4 us line period, "
                     f"started by the trigger pin, beside a stripe of {rows} rows with knot distortion, "
                     "varied gains and a rotation that walks the column origin from -17 towards 0. "
                     "Every row must leave both links bit for bit and on time, every record must reach "
                     "the SDRAM in place, and the first and last five records of each slot and every "
                     "1,000th between are read over Ethernet.",
                     knots, [stripe], varied_levels(rng), rng, noise=3, trigger_ns=6400,
                     ppm={"det_a": 100, "det_b": 20, "osc": 20}, periods=periods)
    with_capture(case, setup)
    case.worst_row = WORST_ROW_BOUND
    result = run(case)
    if predict_schedule(case, result):
        result = run(case)
    capture_cases.expect(case.capture, result.records, result.receptions, result.gaps, case.ppm)
    result.alternatives = closed_packets(case, result)
    checks.check_case(case, result)
    setup.readout = capture_spread(depth)
    write_case(case, result, directory)
    return case.periods


def clipped_rows_skipped(knots=17):
    """Rows half a line apart, nearly all clipped to the stripe's last line, then a plain stripe."""
    rng = np.random.default_rng(311)
    geometry = Geometry(knots)
    geometry.A22 = lines(0.5)
    dense = Stripe(L0=FIRST_INDEX + LEAD_LINES, NL=24, NR=32, SID=0x0311, geometry=geometry,
                   THETA=180_000, OY=lines(2.0), PY=1)

    # The next stripe is taken only once the last row has been skipped, about nine lines after
    # the dense stripe's last line, so it starts 12 lines on to keep its own rows in time
    plain = Stripe(L0=dense.L0 + dense.NL + 12, NL=10, NR=8, SID=0x0312, geometry=Geometry(knots), PY=1)
    case = make_case("clipped_rows_skipped",
                     "32 rows half a line apart (A22 of 0.5) on a stripe of 24 lines, each reaching "
                     "over about 21 lines at a rotation of 10.7 mrad, so that rows 1 to 31 share the "
                     "stripe's last line, far beyond the three clipped rows the host keeps to. Rows 0 "
                     "to 5 leave valid, rows 6 to 9 leave INVALID on time, and rows 10 to 31 are "
                     "skipped at their send limit, row 31 with its STRIPE_END. Neither link sends a "
                     "skipped row, ROWS_SKIPPED counts 22, and the next stripe follows whole under "
                     "its own SID.",
                     knots, [dense, plain], varied_levels(rng), rng, noise=2)
    case.counters = quiet_counters()
    return case


def stripe_taken_late(knots=17):
    """A stripe whose first lines have passed when it is taken."""
    rng = np.random.default_rng(331)
    first = plain_stripe(knots, 16, 0x0331)
    late = Stripe(L0=first.L0 + 4, NL=18, NR=16, SID=0x0332, geometry=Geometry(knots), PY=1)
    case = make_case("stripe_taken_late",
                     "A plain stripe of 16 rows, then a stripe that starts four lines into the first "
                     "one and is taken only when the first ends. Rows 0 to 7 of the second stripe "
                     "are planned 4,000 to 7,700 cycles after their arm time, past their send limit, "
                     "and are skipped, rows 8 and 9 leave INVALID, and rows 10 to 15 start valid.",
                     knots, [first, late], varied_levels(rng), rng, noise=2)
    case.counters = quiet_counters()
    return case


def skew_allowance(knots=17):
    """Group B 1.95 line periods behind A, with rows clipped at the stripe end."""
    rng = np.random.default_rng(321)
    stripe = Stripe(L0=FIRST_INDEX + LEAD_LINES, NL=20, NR=20, SID=0x0321, geometry=Geometry(knots),
                    THETA=25_166, PY=1)
    case = make_case("skew_allowance",
                     "Group B starts each line 1.95 line periods after group A, just inside the skew "
                     "allowance, and is included in every row. Rows 13 to 19 share the stripe's last "
                     "line, wait for B to end it and are ready about 1,210 cycles after arming. Rows "
                     "13 to 15 start valid, and rows 16 to 19 leave INVALID because they cannot start "
                     "by the start limit. The estimate of 40 cycles of turnaround without skew "
                     "expected row 16 valid, and left rows 17 to 19 open.",
                     knots, [stripe], varied_levels(rng), rng, noise=2, skew_periods=1.95)
    case.counters = quiet_counters()
    return case


def worst_row(knots=17):
    """Rows at the 6.4 us line period at full rotation, none of them queued."""
    rng = np.random.default_rng(271)
    rows = 24
    stripe = rotation_stripe(rng, knots, rows, 0.5, 1)
    stripe.SID = 0x0271
    stripe.NL = rows + 24
    case = make_case("worst_row",
                     "Full rotation with knot distortion at the 6.4 us line period, so that every row "
                     "is done before the next one is ready. WORST_ROW must hold the longest row, "
                     "counted to the first fetch that a waiting next row would make, and stay within "
                     "560 cycles.",
                     knots, [stripe], varied_levels(rng), rng, noise=3, trigger_ns=6400,
                     ppm={"det_a": 100, "det_b": 20, "osc": 20})
    case.worst_row = WORST_ROW_BOUND
    return case


# 21-knot schedule and knot gradients

def late_stripe_k21(name, lines_in, description):
    """stripe_taken_late at 21 knots, with the second stripe lines_in lines into the first."""
    rng = np.random.default_rng(331)
    first = plain_stripe(21, 16, 0x0331)
    late = Stripe(L0=first.L0 + lines_in, NL=18, NR=16, SID=0x0332, geometry=Geometry(21), PY=1)
    case = make_case(name, description, 21, [first, late], varied_levels(rng), rng, noise=2)
    case.counters = quiet_counters()
    return case


def stripe_taken_late_k21():
    return late_stripe_k21(
        "stripe_taken_late_k21", 4,
        "stripe_taken_late at 21 knots. The second stripe starts four lines into the first and is taken "
        "when the first ends. Its rows 0 to 8 are planned 3,700 to 7,800 cycles after their arm time and "
        "are skipped, rows 9 and 10 leave INVALID, and rows 11 to 15 start valid.")


def stripe_taken_late_six_k21():
    return late_stripe_k21(
        "stripe_taken_late_six_k21", 6,
        "stripe_taken_late at 21 knots with the second stripe six lines into the first. Rows 0 to 5 of "
        "the second stripe are skipped and rows 6 to 8 leave INVALID. Row 8 is planned 2,558 cycles "
        "after its arm time, past its start limit, and would be planned 72 cycles earlier, and leave "
        "valid, with the plan latencies of the 17-knot row setup. Rows 9 to 15 start valid.")


def clipped_rows_skipped_k21():
    case = clipped_rows_skipped(21)
    case.name = "clipped_rows_skipped_k21"
    case.description = ("clipped_rows_skipped at 21 knots. Rows 1 to 31 of the dense stripe share its last "
                        "line. Rows 0 to 5 leave valid, rows 6 to 9 INVALID on time, and rows 10 to 31 are "
                        "skipped at their send limit, 72 cycles apart instead of 64, row 31 with its "
                        "STRIPE_END. The next stripe follows whole under its own SID.")
    return case


def alternating_ky(knots, step):
    """KY of -step / 2 and +step / 2 in alternate knot columns, alike in every knot row."""
    return [[step // 2 if j % 2 else -(step // 2) for j in range(knots)] for _ in range(knots)]


def knot_gradient(name, description, step, theta, oy_lines, rows):
    rng = np.random.default_rng(421)
    geometry = Geometry(21)
    geometry.KY = alternating_ky(21, step)
    stripe = Stripe(L0=FIRST_INDEX + LEAD_LINES, NL=rows + 30, NR=rows, SID=0x0421, geometry=geometry,
                    OY=lines(oy_lines), THETA=theta, PY=1)
    case = make_case(name, description, 21, [stripe], varied_levels(rng), rng, noise=3, trigger_ns=6400,
                     ppm={"det_a": 100, "det_b": 20, "osc": 20})
    case.counters = quiet_counters()
    return case


# Steepest KY step between neighbouring knot columns that the calibration limits allow
KNOT_STEP_BOUND = 2_048


def knot_gradient_k21():
    # 4 mrad at a line phase of 0.25 gives the longest row of this step that stays clear of SPAN
    case = knot_gradient(
        "knot_gradient_k21",
        "KY alternates between -1 and +1 line from one knot column to the next, the 2-line step of the "
        "calibration limits, at a rotation of 4 mrad and the 6.4 us line period. Every row takes 544 "
        "cycles in the model, and WORST_ROW must stay within 560.",
        KNOT_STEP_BOUND, 67_109, 1.25, 24)
    case.worst_row = WORST_ROW_BOUND
    return case


def knot_gradient_steep_k21():
    # The rows lose only 23 cycles each on the lines, so it takes 126 rows to pass a start limit by
    # more than 16 cycles
    case = knot_gradient(
        "knot_gradient_steep_k21",
        "KY alternates between -4.125 and +4.125 lines from one knot column to the next, four times the "
        "step of the calibration limits, without rotation at the 6.4 us line period. Every row takes "
        "599 cycles, more than the 576 of a line period, so the rows fall behind the lines. Rows 103, 126 "
        "and 149 leave INVALID at their start limit, and rows 102, 124, 125, 147 and 148, within 16 cycles "
        "of a limit, may leave either way. WORST_ROW must read 599.",
        4 * KNOT_STEP_BOUND + 256, 0, 5.0, 150)
    case.worst_row = [599, 599]
    return case


def knot_gradient_beyond_k21():
    case = knot_gradient(
        "knot_gradient_beyond_k21",
        "KY alternates between -2.125 and +2.125 lines from one knot column to the next, a step of 4.25 "
        "lines beyond the calibration limits, without rotation at the 6.4 us line period. Every row takes "
        "569 cycles, past the 560 of the row engine budget but within the 576 of a line period, so the "
        "rows keep up with the lines, none leaves INVALID, and WORST_ROW must read 569.",
        2 * KNOT_STEP_BOUND + 256, 0, 5.0, 24)
    case.worst_row = [569, 569]
    return case


# Horizontal scale at the calibration limits. The x step CXC may differ from 2^24 by 1/160, and a
# 2-line KY step leaves 22 of the 24 lines of the displacement limit to the rotation.
SCALE_ERROR = 104_857
ROTATION_BESIDE_KNOTS = 95_630              # 5.7 mrad


def a11_for_step(stripe, step):
    """A11 that gives the stripe the x step CXC = step, with A12 = 0."""
    stripe.geometry.A11 = -(-(step << 24) // stripe_setup(stripe)["PC"])
    assert stripe_setup(stripe)["CXC"] == step


def longest_row(stripe):
    """Longest row of a stripe in the model, with every line readable."""
    periods = LEAD_LINES + stripe.NL + 2
    store = LineStore(FIRST_INDEX, np.zeros((BEAMLETS, periods, 256), np.int64),
                      np.ones((BEAMLETS, periods), bool), np.zeros((2, periods), np.int64))
    setup = stripe_setup(stripe)
    columns = Columns(stripe.geometry.knots)
    return max(row_cycles(evaluate_row(stripe, setup, columns, store, r)) for r in range(stripe.NR))


def scale_case(name, description, error, rows_apart=1.0):
    """Full rotation on the 2-line KY grid, with the x step CXC at 2^24 + error and rows_apart lines
    between rows.

    The beamlet origins follow the scale, each with a sub-pixel offset of its own. Of sixteen draws
    of offsets and line phase, the one with the longest row in the model is taken.
    """
    rng = np.random.default_rng(431)
    rows = 24
    step = ONE + error
    best = None
    for _ in range(16):
        geometry = Geometry(21)
        geometry.KY = alternating_ky(21, KNOT_STEP_BOUND)
        geometry.A22 = lines(rows_apart)
        geometry.E = [int(round(1024 * (240 * b * step / ONE + rng.uniform(-0.5, 0.5)))) for b in range(BEAMLETS)]
        stripe = Stripe(L0=FIRST_INDEX + LEAD_LINES, NL=rows + 30, NR=rows, SID=0x0431, geometry=geometry,
                        OY=lines(1 + rng.uniform()), THETA=ROTATION_BESIDE_KNOTS, PY=1)
        a11_for_step(stripe, step)
        cycles = longest_row(stripe)
        if best is None or cycles > best[0]:
            best = (cycles, stripe)
    cycles, stripe = best
    case = make_case(name, description, 21, [stripe], varied_levels(rng), rng, noise=3, trigger_ns=6400,
                     ppm={"det_a": 100, "det_b": 20, "osc": 20})
    case.counters = quiet_counters()
    case.worst_row = [cycles, cycles]
    return case


def scale_largest_k21():
    return scale_case(
        "scale_largest_k21",
        "The x step CXC at 2^24 + 104,857, the largest horizontal scale of the calibration limits (1 + 1/160), "
        "with the beamlet origins following it. KY alternates between -1 and +1 line, the 2-line step of the "
        "limits, at 5.7 mrad, the rotation that the displacement limit leaves beside it, and the 6.4 us line "
        "period. Some quads need a third word, which costs a fetch cycle like a third line, and WORST_ROW "
        "must equal the model's longest row, within 560 cycles.",
        SCALE_ERROR)


def scale_queued_k21():
    return scale_case(
        "scale_queued_k21",
        "scale_largest_k21 with rows 0.9 lines apart, so that from row 8 on every row waits for the one "
        "before it and starts one row time later. The row trace then compares the length of each of "
        "these rows, third words included, with the model's, and WORST_ROW must equal the model's "
        "longest row, within 560 cycles.",
        SCALE_ERROR, rows_apart=0.9)


def scale_smallest_k21():
    return scale_case(
        "scale_smallest_k21",
        "The x step CXC at 2^24 - 104,857, the smallest horizontal scale of the calibration limits (1 - 1/160), "
        "with the beamlet origins following it, on the 2-line KY grid at 5.7 mrad and the 6.4 us line period. "
        "No quad needs a third word, and WORST_ROW must equal the model's longest row, within 560 cycles.",
        -SCALE_ERROR)


def stripe_outcomes(sid, skipped, invalid):
    """Expectation that the rows of one stripe are skipped and sent INVALID as listed, none left open."""
    def check(case, result):
        found_skipped = [row.row for row in rows_of(result, sid)
                         if all((link, row.sid, row.row) in case.not_sent for link in range(2))]
        found_invalid = sorted(r for s, r in case.force_invalid if s == sid)
        checks.require(found_skipped == skipped and found_invalid == invalid,
                       f"skipped {found_skipped}, INVALID {found_invalid}")
        checks.require(not case.may_be_invalid and not case.rows_allowed_missing, "open rows")
    return check


def knot_step_rows(cycles, invalid, open_rows):
    """Expectation of a knot gradient case: time of every row built, INVALID rows, rows left open."""
    def check(case, result):
        built = [row for row in result.rows if not row.invalid]
        times = sorted({row_cycles(row) for row in built})
        found_invalid = sorted(r for _, r in case.force_invalid)
        found_open = sorted({r for _, r in case.may_be_invalid}
                            | {entry["first"] for entry in case.rows_allowed_missing})
        checks.require(times == [cycles], f"row times {times}")
        checks.require(found_invalid == invalid and found_open == open_rows,
                       f"INVALID {found_invalid}, open {found_open}")
        checks.require(not any(row.span or row.mask != (0, 0) for row in built), "a row flagged")
    return check


def scale_rows(words):
    """Expectation of a scale case: every row valid and clean, the longest at WORST_ROW, third words or none."""
    def check(case, result):
        longest = max(row_cycles(row) for row in result.rows)
        found = sum(sum(row.third_words) for row in result.rows)
        checks.require(not any(row.invalid for row in result.rows) and not case.force_invalid
                       and not case.may_be_invalid, "a row INVALID or open")
        checks.require(case.worst_row == [longest, longest] and longest <= WORST_ROW_BOUND[1],
                       f"longest row {longest}, WORST_ROW {case.worst_row}")
        checks.require((found > 0) == words, f"{found} quads with a third word")
        checks.require(not any(row.span or row.mask != (0, 0) for row in result.rows), "a row flagged")
    return check


# Statistics and relock

HIST_START = LEAD_LINES + 4
HIST_LINES = 10
RELOCK_LIMIT_LINES = 16


def access(period, address, status=statistics.OK, write=False, data=None, rdata=None, mask=None, offset_ns=None):
    entry = {"period": period, "addr": address, "status": status}
    if offset_ns is not None:
        entry["offset_ns"] = offset_ns
    if write:
        entry["write"] = 1
        entry["data"] = data
    if rdata is not None:
        entry["rdata"] = rdata
    if mask is not None:
        entry["mask"] = mask
    return entry


def histogram(knots=17):
    """Histograms over ten lines while group B loses its clock, read back with the counters."""
    rng = np.random.default_rng(281)
    stripe = plain_stripe(knots, 24, 0x0281)
    loss = ClockLoss(1, HIST_START + 4, HIST_START + 7)
    stuck_first, stuck_last = HIST_START + 1, HIST_START + 2
    bad_header = HIST_START + HIST_LINES + 2
    faults_a = GroupFaults(stuck=[(5, 1, stuck_first, stuck_last)], header_errors=[bad_header])
    faults_b = GroupFaults(clock_stops=loss.faults()[0])
    events = [{"period": stuck_first, "kind": "stuck_pair", "group": "a", "lane": 5, "level": 1,
               "last_period": stuck_last},
              {"period": loss.stop, "kind": "clock_stop", "group": "b", "offset_bytes": STOP_BYTES},
              {"period": loss.back, "kind": "clock_restart", "group": "b"}]
    case = make_case("histogram",
                     f"A histogram accumulation of {HIST_LINES} lines started by the host in the gap "
                     f"before line period {HIST_START}. Beamlet 5 is stuck high for two of its lines. "
                     f"During the accumulation a bin read and a second start are refused, and group "
                     f"B loses its clock after four lines, so its histograms keep those four while "
                     f"group A counts all ten. Afterwards every bin, the saturation counts and the "
                     f"line and header error counts are read and compared with the model.",
                     knots, [stripe], varied_levels(rng), rng, noise=2, faults=(faults_a, faults_b),
                     trigger_ns=RESET_TRIGGER_NS, events=events)
    case.check_saturation = True
    case.histogram = {"start_period": HIST_START, "lines": HIST_LINES}
    control = statistics.HIST_START | HIST_LINES
    running, done = statistics.STATUS_HIST_RUNNING, statistics.STATUS_HIST_DONE
    case.accesses = [
        access(HIST_START, statistics.REG_HIST_CONTROL, write=True, data=control),
        access(HIST_START + 2, statistics.bin_address(3, 0x80), status=statistics.REFUSED),
        access(HIST_START + 2, statistics.REG_HIST_CONTROL, status=statistics.REFUSED, write=True,
               data=control),
        access(HIST_START + 2, statistics.REG_STATUS, rdata=running, mask=running | done),
        access("end", statistics.REG_STATUS, rdata=done, mask=running | done),
        access("end", statistics.REG_HIST_CONTROL, rdata=HIST_LINES, mask=0x3FF),
    ]
    out = 0
    for r, last in enumerate(row_lasts(stripe)):
        included, either = loss.inclusion(last)
        case.inclusion[(stripe.SID, r)] = (True, included)
        if either:
            case.other_inclusions[(stripe.SID, r)] = [(True, True)]
        out += not included
    case.counters = quiet_counters(down=[[0, 0], [1, 1]], relocks=[[1, 1], [2, 2]],
                                   left_out=[[0, 0], [out - 1, out]])
    return case


def relock(group, knots=17):
    """A cable pull on one group in the middle of a stripe, between rows."""
    rng = np.random.default_rng(291 + group)
    name = "ab"[group]
    stripe = plain_stripe(knots, 30, 0x0291 + group)
    stop = LEAD_LINES + 12
    if group == 0:
        loss = ClockLoss(0, stop, stop + 5)
        restart = {"period": loss.back, "kind": "clock_restart", "group": name}
        when = "at the start of a gap, early enough for the receiver to lock on the line after it"
    else:
        # The clock comes back 1 us before the line starts, so the line's header passes while the
        # edge clock restart holds the receiver in reset.
        loss = ClockLoss(1, stop, stop + 7, missed=1)
        restart = {"period": loss.back, "kind": "clock_restart", "group": name,
                   "offset_bytes": (RESET_TRIGGER_NS - 6_400) // 25 - 40}
        when = ("1 us before a line starts, so the edge clock restart misses that line and the "
                "receiver locks on the two after it")
    stops, deaf = loss.faults()
    faults = GroupFaults(clock_stops=stops, receiver_resets=deaf)
    events = [{"period": stop, "kind": "clock_stop", "group": name, "offset_bytes": STOP_BYTES}, restart]
    case = make_case(f"relock_{name}",
                     f"The cable of group {name.upper()} is pulled in the middle of a stripe. Its "
                     f"clock, frame and data stop 2.5 us after line period {stop - 1} has ended, between "
                     f"rows, and come back {loss.back - stop} line periods later, {when}. The group relocks through the "
                     f"clock monitor and the edge clock restart, and the testbench reports the line "
                     f"starts from the clock's return to its first readable line. The other group "
                     f"and both links send every row on time.",
                     knots, [stripe], varied_levels(rng), rng, noise=2,
                     faults=(faults, None) if group == 0 else (None, faults), trigger_ns=RESET_TRIGGER_NS,
                     events=events)
    case.check_saturation = True
    case.relock = loss
    out = 0
    for r, last in enumerate(row_lasts(stripe)):
        included, either = loss.inclusion(last)
        both = [True, True]
        both[group] = included
        case.inclusion[(stripe.SID, r)] = tuple(both)
        if either:
            case.other_inclusions[(stripe.SID, r)] = [(True, True)]
        out += not included
    left_out = [[0, 0], [0, 0]]
    left_out[group] = [out - 1, out]
    down = [[0, 0], [0, 0]]
    down[group] = [1, 1]
    relocks = [[1, 1], [1, 1]]
    relocks[group] = [2, 2]
    case.counters = quiet_counters(down=down, relocks=relocks, left_out=left_out)
    return case
LINE_RATE_NS = 6_400
LINE_RATE_PPM = {"det_a": 100, "det_b": 20, "osc": 20}
CUT_BYTES = 128              # a clock stop 3.2 us into a line, after its header


def relock_line_rate(group, knots=17, rotated=False):
    """A cable pull in the middle of a line at the 6.4 us line period, while a row is produced."""
    rng = np.random.default_rng(295 + group + 2 * rotated)
    name = "ab"[group]
    if rotated:
        stripe = rotation_stripe(rng, knots, 40, 0.5, 1)
        stripe.SID = 0x0297
        stripe.NL = 40 + 24
    else:
        stripe = plain_stripe(knots, 30, 0x0295 + group)
    stop = LEAD_LINES + (30 if rotated else 12)

    # At the line rate the gaps are a byte at most, so the clock comes back as line back starts
    # and the edge clock restart misses that line's header
    loss = ClockLoss(group, stop, stop + 5, missed=1, cut=True)
    stops, deaf = loss.faults()
    faults = GroupFaults(clock_stops=stops, receiver_resets=deaf, line_cuts=loss.cuts())
    events = [{"period": stop, "kind": "clock_stop", "group": name, "line_bytes": CUT_BYTES},
              {"period": loss.back, "kind": "clock_restart", "group": name}]
    case = make_case(f"relock_{name}_line_rate" + ("_rotated" if rotated else ""),
                     ("At full rotation with knot distortion, the " if rotated else "The ") +
                     f"cable of group {name.upper()} is pulled at the 6.4 us line period, "
                     f"{CUT_BYTES} bytes into line period {stop - 1}, while the row whose LAST is the "
                     f"line before is produced. That row keeps every pixel of the model except those "
                     f"of the group's beamlets from the first fetch after the loss on in each half "
                     f"row, which are flagged. The clock comes back as line period {loss.back} starts, "
                     f"the edge clock restart misses that line, and the group relocks on the two after "
                     f"it. The other group and both links send every row on time." +
                     (" Rows made after the loss flag the group's beamlets wherever they need its "
                      "lines from before it." if rotated else ""),
                     knots, [stripe], varied_levels(rng), rng, noise=2,
                     faults=(faults, None) if group == 0 else (None, faults), trigger_ns=LINE_RATE_NS,
                     ppm=LINE_RATE_PPM, events=events)
    case.relock = loss
    relock_inclusions(case, stripe, loss)
    return case


def relock_bad_headers(knots=17):
    """Headers spoilt while the receiver searches for two good consecutive ones after a relock."""
    rng = np.random.default_rng(299)
    stripe = plain_stripe(knots, 32, 0x0299)
    stop = LEAD_LINES + 12
    back = stop + 5
    wrong_index = FIRST_INDEX + back + 2 + 16

    # The bad CRC at back costs one line. The wrong index at back + 2 breaks the pair that back + 1
    # began and cannot begin one itself, so the pair is back + 3 and back + 4.
    loss = ClockLoss(0, stop, back, search_lines=3)
    stops, deaf = loss.faults()
    faults = GroupFaults(clock_stops=stops, receiver_resets=deaf, header_errors=[back],
                         index_errors=[(back + 2, wrong_index)])
    events = [{"period": stop, "kind": "clock_stop", "group": "a", "offset_bytes": STOP_BYTES},
              {"period": back, "kind": "clock_restart", "group": "a"}]
    case = make_case("relock_bad_headers",
                     f"The cable of group A is pulled between rows and comes back at the start of the "
                     f"gap before line period {back}. While the receiver looks for two good consecutive "
                     f"headers, the header of period {back} has a bad CRC and that of period {back + 2} "
                     f"a good CRC over a wrong index ({wrong_index}). The receiver locks on periods "
                     f"{back + 3} and {back + 4}, three lines later than without them, and group B and "
                     f"both links send every row on time.",
                     knots, [stripe], varied_levels(rng), rng, noise=2, faults=(faults, None),
                     trigger_ns=RESET_TRIGGER_NS, events=events)
    case.check_saturation = True
    case.relock = loss
    relock_inclusions(case, stripe, loss)
    return case


class HeaderCut(ClockLoss):
    """A clock stop inside the header of line stop - 1, which therefore never ends line stop - 2.

    The row of stop - 3 is the one in production at the loss, and the rows from stop - 2 on leave
    the group out until it relocks.
    """

    @property
    def production_last(self):
        return self.stop - 3

    def cuts(self):
        return []

    def inclusion(self, last):
        out = self.stop - 2 <= last < self.first_written
        return not out, last == self.first_written - 1


# The receiver counts a pixel once the eight frame bytes after its own have arrived, so a clock stop
# keeps the pixels of the last eight bytes before it from the saturation counts. The cases keep
# the end of the line before and the start of the returning line quiet, and their copies saturate
# them. 0x64 in any rotation of its bits stays below saturation at the gains of varied_levels.
HELD_BYTES = 8
RETURN_PIXELS = 64
SATURATING = 255
QUIET_PIXEL = 0x64


def relock_header_cut(group, knots, cut_bytes, name=None, lagging=False, saturated=()):
    """A cable pull inside a line header at the 6.4 us line period.

    saturated may name "line_before" (its last 8 pixels) and "returning" (the first 64 pixels of the
    line that comes back with the clock) to put at 255.
    """
    checks.require(cut_bytes < ENDING_CUT_BYTES, "a cut this late ends the line before")
    rng = np.random.default_rng(301 + group + knots)
    letter = "ab"[group]
    stripe = plain_stripe(knots, 30, 0x0301 + group)
    stop = LEAD_LINES + 12
    loss = HeaderCut(group, stop, stop + 5, missed=1, cut=True)
    stops, deaf = loss.faults()
    faults = GroupFaults(clock_stops=stops, receiver_resets=[(stop - 1, stop - 1)] + deaf)
    events = [{"period": stop, "kind": "clock_stop", "group": letter, "line_bytes": cut_bytes},
              {"period": loss.back, "kind": "clock_restart", "group": letter}]

    # The pulled group leads by 1 us, so that the row of stop - 2 waits for the other group's end,
    # or lags by 1 us, so that it waits for the toggle monitor
    leading = (64, 104) if group == 0 else (104, 64)
    lead_bytes = leading[::-1] if lagging else leading
    counted = max(0, cut_bytes - HELD_BYTES)
    where = ("inside its sync word, so that none of its pixels is counted" if cut_bytes < 4 else
             "after the sync word, so that none of its pixels is counted" if counted == 0 else
             f"after the sync word, so that its pixels 0 to {counted - 1} are counted")
    order = "1 us behind" if lagging else "1 us ahead of"
    extra = {"line_before": " The last 8 pixels of the line before are saturated.",
             "returning": f" The first {RETURN_PIXELS} pixels of the returning line are saturated."}
    # No negative offset in the pulled group, so that an idle byte taken as a pixel does not saturate
    levels = varied_levels(rng)
    for b in range(8 * group, 8 * group + 8):
        levels.offset[b] = abs(levels.offset[b])
    case = make_case(name or f"relock_{letter}_header_cut" + ("_k21" if knots == 21 else ""),
                     f"The cable of group {letter.upper()} is pulled at the 6.4 us line period {cut_bytes} bytes "
                     f"into the header of line period {stop - 1}, {where}, with group {letter.upper()} "
                     f"{order} the other group. Line period {stop - 2} is "
                     f"written but never ended, so its row leaves the group out, and the row of period "
                     f"{stop - 3} is in production at the loss and keeps the fetch boundary rule in both "
                     f"halves. The clock comes back as line period {loss.back} starts, the edge clock "
                     f"restart misses that line, and the group relocks on the two after it. The "
                     f"saturation counts leave out the pixels of the last {HELD_BYTES} bytes before the "
                     f"cut and every returning byte, and the other group and both links send every row "
                     f"on time." + "".join(extra[key] for key in saturated),
                     knots, [stripe], levels, rng, noise=2,
                     faults=(faults, None) if group == 0 else (None, faults), trigger_ns=LINE_RATE_NS,
                     ppm=LINE_RATE_PPM, events=events, lead_bytes=lead_bytes)

    raw = case.traffic[group].raw
    raw[stop - 1, :, :cut_bytes] = SATURATING
    raw[stop - 2, :, -8:] = SATURATING if "line_before" in saturated else QUIET_PIXEL
    raw[loss.back, :, :RETURN_PIXELS] = SATURATING if "returning" in saturated else QUIET_PIXEL
    case.cut_pixels = (group, stop - 1, cut_bytes)
    case.check_saturation = True
    case.relock = loss
    relock_inclusions(case, stripe, loss)
    return case


def relock_inclusions(case, stripe, loss):
    """Rows that leave the pulled group out, the row in production at the loss, and the counters."""
    group = loss.group
    out = 0
    for r, last in enumerate(row_lasts(stripe)):
        included, either = loss.inclusion(last)
        both = [True, True]
        both[group] = included
        case.inclusion[(stripe.SID, r)] = tuple(both)
        if either:
            case.other_inclusions[(stripe.SID, r)] = [(True, True)]
        if last == loss.production_last:
            case.loss_rows[(stripe.SID, r)] = group
        if last >= loss.stop - 1:
            case.forgotten[(stripe.SID, r)] = (group, loss.first_written)
        out += not included
    case.restart_handshakes = {"ab"[g]: int(g == group) for g in range(2)}
    left_out = [[0, 0], [0, 0]]
    left_out[group] = [out - 1, out]
    down = [[0, 0], [0, 0]]
    down[group] = [1, 1]
    relocks = [[1, 1], [1, 1]]
    relocks[group] = [2, 2]
    case.counters = quiet_counters(down=down, relocks=relocks, left_out=left_out)


def row_counts_link_reset(knots=17):
    """Rows left out, INVALID and with SPAN while link A is in reset, all counted."""
    rng = np.random.default_rng(341)
    geometry = Geometry(knots)
    geometry.D = [int(round((b - 7.5) / 7.5 * 13 * 1024)) for b in range(BEAMLETS)]
    stripe = Stripe(L0=FIRST_INDEX + LEAD_LINES, NL=40, NR=22, SID=0x0341, geometry=geometry,
                    OY=lines(13.5), PY=1)
    lasts = row_lasts(stripe)
    reset, release = lasts[1] + 1, lasts[-1] + 6
    loss = ClockLoss(1, lasts[4] + 1, lasts[4] + 4)
    stops, deaf = loss.faults()
    faults = GroupFaults(clock_stops=stops, receiver_resets=deaf)
    ready = 0b1111 & ~(1 << 2)
    events = [
        {"period": reset, "kind": "link_reset_assert", "link": "a", "offset_ns": MID_ROW_NS,
         "during": {"addr": REG_STATUS, "mask": 0xC, "rdata": ready & 0xC}},
        {"period": loss.stop, "kind": "clock_stop", "group": "b", "offset_bytes": STOP_BYTES},
        {"period": loss.back, "kind": "clock_restart", "group": "b"},
        {"period": release, "kind": "link_reset_release", "link": "a", "offset_ns": MID_ROW_NS,
         "after": {"addr": REG_STATUS, "mask": 0xC, "rdata": 0xC}},
    ]
    case = make_case("row_counts_link_reset",
                     f"Link A is held in reset from the middle of row 1 until after the stripe's last "
                     f"row. Meanwhile every row up to row 13 carries SPAN (beamlet lines displaced by "
                     f"-13 to +13 lines), group B's clock stops for three lines so that rows leave it "
                     f"out, and rows 14 to 21 share the stripe's last line, of which the later ones "
                     f"leave INVALID. Once B is back, its beamlets are flagged wherever a row needs one of "
                     f"its lines from before the loss, whose tags the loss cleared. LEFT_OUT, ROWS_INVALID "
                     f"and SPAN_ROWS count every row that the core made, whether link A was ready or not.",
                     knots, [stripe], varied_levels(rng), rng, noise=2, faults=(None, faults),
                     trigger_ns=RESET_TRIGGER_NS, events=events, periods=release + 3)

    # Rows made after the loss read none of B's earlier lines, whose tags the loss cleared. Every
    # row spans 26 lines, so the first rows that include B again flag its beamlets.
    out = 0
    for r, last in enumerate(lasts):
        included, either = loss.inclusion(last)
        case.inclusion[(stripe.SID, r)] = (True, included)
        if either:
            case.other_inclusions[(stripe.SID, r)] = [(True, True)]
        if last >= loss.stop - 1:
            case.forgotten[(stripe.SID, r)] = (1, loss.first_written)
        out += not included
    case.rows_allowed_missing.append({"link": "a", "sid": stripe.SID, "first": 1, "last": stripe.NR - 1})
    setup = stripe_setup(stripe)
    span = 0
    for r in range(stripe.NR):
        _, _, BY, _, DY = row_setup(stripe, setup, r)
        span += plan_row(stripe, setup, BY, DY)[2]
    case.counters = quiet_counters(down=[[0, 0], [1, 1]], relocks=[[1, 1], [2, 2]],
                                   left_out=[[0, 0], [out - 1, out]], rows_not_sent=[[stripe.NR - 1] * 2, [0, 0]],
                                   span_rows=[span, span])
    return case


# Histograms across a cut. Every line that an accumulation counts is saturated and every other line
# is quiet, so the bins of each beamlet must sum to its SATURATED and all sit in bin 255.
SATURATING_GAP_BYTES = 400
SATURATING_TRIGGER_NS = 25 * (256 + SATURATING_GAP_BYTES)
SATURATING_START = LEAD_LINES + 4
SATURATING_LINES = 6
SATURATING_CUT_LINE = 2              # counted line of group A that is cut, from 0
STAT_CLEAR_NS = 2_500                # both groups in their gap, B's line ends 1 us after A's
HIST_START_NS = 3_000                # 7 us before the next line of either group
RESET_LINE_BYTES = 128
REG_STAT_CLEAR = 0x0330


def saturating_case(name, description, knots, faults, events, periods, counted):
    """A case without stripes whose groups saturate exactly the periods in counted, one list per group."""
    rng = np.random.default_rng(351 + sum(map(ord, name)))
    case = make_case(name, description, knots, [], Levels(), rng, faults=faults, trigger_ns=SATURATING_TRIGGER_NS,
                     events=events, periods=periods)
    for group in range(2):
        raw = case.traffic[group].raw
        raw[:] = QUIET_PIXEL
        raw[list(counted[group])] = SATURATING
    start = SATURATING_START
    case.histogram = {"start_period": start, "lines": SATURATING_LINES}
    case.saturating_histogram = True
    case.check_saturation = True
    case.accesses = [
        access(start, REG_STAT_CLEAR, write=True, data=0, offset_ns=STAT_CLEAR_NS),
        access(start, statistics.REG_HIST_CONTROL, write=True, data=statistics.HIST_START | SATURATING_LINES,
               offset_ns=HIST_START_NS),
        access("end", statistics.REG_STATUS, rdata=statistics.STATUS_HIST_DONE,
               mask=statistics.STATUS_HIST_RUNNING | statistics.STATUS_HIST_DONE),
    ]
    return case


def histogram_cut(cut_bytes, knots=17):
    """A running histogram while group A's cable is pulled cut_bytes into its third counted line."""
    start = SATURATING_START
    cut_period = start + SATURATING_CUT_LINE
    stop = cut_period + 1
    periods = start + SATURATING_LINES + 2

    # A cut that ends no line leaves the line before unended, which the model gets by not receiving
    # the cut line at all
    if cut_bytes < ENDING_CUT_BYTES:
        faults = GroupFaults(clock_stops=[(stop, periods - 1)], receiver_resets=[(cut_period, cut_period)])
    else:
        faults = GroupFaults(clock_stops=[(stop, periods - 1)], line_cuts=[cut_period])
    counted = max(0, cut_bytes - HELD_BYTES)
    where = "inside its sync word" if cut_bytes < 4 else "inside its header" if cut_bytes < 32 else "after its header"
    outcome = (f"pixels 0 to {counted - 1} of that line count in SATURATED and in the bins, and the line counts "
               f"as one of the six" if counted else "none of that line's pixels counts")
    case = saturating_case(
        f"histogram_cut_{cut_bytes}" + ("_k21" if knots == 21 else ""),
        f"Every pixel is 255 in the lines that an accumulation of {SATURATING_LINES} lines counts, with "
        f"{SATURATING_GAP_BYTES} idle bytes between lines and unit gain. The host clears the statistics and "
        f"starts the accumulation in the gap before line period {start}, and group A's clock stops "
        f"{cut_bytes} bytes into line period {cut_period}, {where}, and stays stopped. "
        f"By the rule for a cut line, {outcome}. B counts its six lines and ends the accumulation. "
        f"SATURATED and the bins are read with A still stopped, and every beamlet's bins must sum to its "
        f"SATURATED, all in bin 255.",
        knots, (faults, None), [{"period": stop, "kind": "clock_stop", "group": "a", "line_bytes": cut_bytes}],
        periods, [range(start, cut_period + 1), range(start, start + SATURATING_LINES)])
    case.histogram_cut = (0, cut_period, counted)
    case.cut_pixels = (0, cut_period, cut_bytes)
    case.counters = quiet_counters(down=[[1, 1], [0, 0]], relocks=[[0, 0], [0, 0]])
    return case


def histogram_det_reset(knots=17):
    """A running histogram while det_a is held in reset from the middle of a counted line."""
    start = SATURATING_START
    reset_period = start + SATURATING_CUT_LINE
    release = reset_period + 2
    periods = start + SATURATING_LINES + 4
    faults = GroupFaults(receiver_resets=[(reset_period, release - 1)])
    events = [
        {"period": reset_period, "kind": "domain_reset_assert", "domain": "det_a",
         "offset_ns": 25 * (SATURATING_GAP_BYTES + RESET_LINE_BYTES)},
        {"period": release, "kind": "domain_reset_release", "domain": "det_a", "offset_ns": BETWEEN_ROWS_NS},
    ]
    case = saturating_case(
        "histogram_det_reset" + ("_k21" if knots == 21 else ""),
        f"Every pixel is 255 in the lines that an accumulation of {SATURATING_LINES} lines counts, with "
        f"{SATURATING_GAP_BYTES} idle bytes between lines and unit gain. The host clears the statistics and "
        f"starts the accumulation in the gap before line period {start}, and about {RESET_LINE_BYTES} bytes "
        f"into line period {reset_period} writes RESET bit 1, which holds det_a in reset for two line periods. "
        f"Group A's histograms keep the pixels of that line that left the gain stage before the reset, which "
        f"the testbench finds from the time det_a entered reset by the rule for a cut line, and B ends the "
        f"accumulation. A relocks on quiet lines, and every beamlet's bins must sum to its SATURATED, all in "
        f"bin 255.",
        knots, (faults, None), events, periods, [range(start, reset_period + 1), range(start, start + SATURATING_LINES)])
    case.reset_line = (0, reset_period)
    case.counters = quiet_counters(down=[[1, 1], [0, 0]], relocks=[[1, 1], [0, 0]])
    return case


def histogram_cut_counts(case, result):
    """A's counted lines end at the cut, B counts six, and SATURATED takes the cut line's pixels."""
    group, period, cut = case.cut_pixels
    bins, counted = case_histograms(case, result)
    checks.require(counted[1] == list(range(SATURATING_START, SATURATING_START + SATURATING_LINES)), "B's lines")
    checks.require(counted[0][-1] == (period if cut > HELD_BYTES else period - 1), f"A's lines {counted[0]}")
    cut_line_saturation(case, result, group, period, cut)
    checks.require((result.saturated == bins[:, SATURATING]).all() and (bins.sum(axis=1) == result.saturated).all(),
                   "bins and SATURATED")


def histogram_reset_counts(case, result):
    bins, counted = case_histograms(case, result)
    group, period = case.reset_line
    checks.require(counted[group][-1] == period - 1, f"A's lines {counted[group]}")
    checks.require((result.saturated == bins[:, SATURATING]).all(), "bins and SATURATED of the whole lines")


# Status LEDs, stepped through the states of the LED table with the sys register master
LED_STATUS_MASK = 0x3FF
LED_UP = 0x1F0F                      # groups up, links ready, PLLs locked, SDRAM initialized, receive clock
LED_GROUP_A, LED_LINK_A, LED_ACTIVE, LED_ARMED, LED_DOWN = 1 << 0, 1 << 2, 1 << 4, 1 << 5, 1 << 15
STATUS_UP = 0x30F
STATUS_ACTIVE, STATUS_ARMED = 1 << 4, 1 << 5
HEARTBEAT_BIT = 1 << 26
HEARTBEAT_EDGES = 500
CORE_MHZ, SYS_MHZ = 90.0, 125.0


def led_step(name, period, offset_ns, value, status=None, mask=0xFFFF):
    step = {"name": name, "period": period, "offset_ns": offset_ns}
    if status is not None:
        step.update(status=status, status_mask=LED_STATUS_MASK)
    step.update(value=value, mask=mask)
    return step


def heartbeat_load(name, counter, led, mhz, period, offset_ns, toggle):
    """The counter loaded HEARTBEAT_EDGES counts before bit 26 rises (toggle 1) or falls (toggle 0)."""
    preload = (toggle * HEARTBEAT_BIT if toggle else 2 * HEARTBEAT_BIT) - HEARTBEAT_EDGES
    return {"name": name, "counter": counter, "period": period, "offset_ns": offset_ns, "preload": preload,
            "led": led, "clock_mhz": mhz, "cycles": HEARTBEAT_EDGES}


def status_leds(knots=17):
    """Every LED of the table in the states that set it, and all dark in power-on reset."""
    rng = np.random.default_rng(361)
    up = LEAD_LINES + 16             # after the SDRAM's 200 us initialization
    link_reset = up + 2
    stop = link_reset + 4
    loss = ClockLoss(0, stop, stop + 5)
    armed = stop + 14
    first = Stripe(L0=FIRST_INDEX + armed + 2, NL=6, NR=4, SID=0x0361, geometry=Geometry(knots), PY=1)
    second = Stripe(L0=first.L0 + 8, NL=6, NR=4, SID=0x0362, geometry=Geometry(knots), PY=1)
    idle = second.L0 + second.NL - FIRST_INDEX + 3
    heartbeat = idle + 1
    power = heartbeat + 2
    stops, deaf = loss.faults()
    events = [
        {"period": link_reset, "kind": "link_reset_assert", "link": "a", "offset_ns": BETWEEN_ROWS_NS},
        {"period": link_reset + 1, "kind": "link_reset_release", "link": "a", "offset_ns": BETWEEN_ROWS_NS},
        {"period": stop, "kind": "clock_stop", "group": "a", "offset_bytes": STOP_BYTES},
        {"period": loss.back, "kind": "clock_restart", "group": "a"},
        {"period": power, "kind": "power_cycle", "offset_ns": BETWEEN_ROWS_NS, "off_ns": 20_000},
    ]
    case = make_case(
        "status_leds" + ("_k21" if knots == 21 else ""),
        "status_led against the LED table of the interface at each state that sets an LED: all dark at "
        "configuration and with reset_n low, groups up, links ready, PLLs locked, SDRAM initialized and "
        "receive clock present after start-up, link A held in reset by RESET = 0x8, group A's clock "
        "stopped, a stripe taken from L0 and ARM, a second stripe armed while the first runs, both stripes "
        "done, and all dark again while reset_n is held low. The heartbeat counters of core and sys are "
        "loaded over VPI 500 counts before bit 26 rises and before it falls, and LEDs 13 and 14 must "
        "change 500 clock edges later.",
        knots, [first, second], Levels(), rng, noise=2,
        faults=(GroupFaults(clock_stops=stops, receiver_resets=deaf), None), trigger_ns=RESET_TRIGGER_NS,
        events=events, periods=power + 12)
    case.timed_writes = [(armed, [(REG_L0, first.L0), (REG_NL, first.NL), (REG_NR, first.NR),
                                  (REG_SID, first.SID), (REG_PY, first.PY), (REG_ARM, 1)]),
                         (armed + 1, [(REG_L0, second.L0), (REG_NL, second.NL), (REG_NR, second.NR),
                                      (REG_SID, second.SID), (REG_ARM, 1)])]
    steps = [
        {"name": "configuration", "at_ns": 0, "value": 0, "mask": 0xFFFF},
        {"name": "reset_n low", "at_ns": 450, "value": 0, "mask": 0xFFFF},
        led_step("up", up, BETWEEN_ROWS_NS, LED_UP, STATUS_UP),
        led_step("link A in reset", link_reset, BETWEEN_ROWS_NS + 4_000, LED_UP & ~LED_LINK_A | LED_DOWN,
                 STATUS_UP & ~LED_LINK_A),
        led_step("group A clock stopped", stop, 25 * STOP_BYTES + 5_000, LED_UP & ~LED_GROUP_A | LED_DOWN,
                 STATUS_UP & ~0x101),
        led_step("stripe taken", armed, 8_000, LED_UP | LED_ACTIVE, STATUS_UP | STATUS_ACTIVE),
        led_step("second stripe armed", armed + 1, 8_000, LED_UP | LED_ACTIVE | LED_ARMED,
                 STATUS_UP | STATUS_ACTIVE | STATUS_ARMED),
        led_step("stripes done", idle, BETWEEN_ROWS_NS, LED_UP, STATUS_UP),
        led_step("reset_n low again", power, BETWEEN_ROWS_NS + 10_000, 0),
    ]
    heartbeats = [
        heartbeat_load("core heartbeat rising", "u_core.heartbeat", 13, CORE_MHZ, heartbeat, 1_000, 1),
        heartbeat_load("core heartbeat falling", "u_core.heartbeat", 13, CORE_MHZ, heartbeat, 7_000, 0),
        heartbeat_load("sys heartbeat rising", "sys_heartbeat", 14, SYS_MHZ, heartbeat + 1, 1_000, 1),
        heartbeat_load("sys heartbeat falling", "sys_heartbeat", 14, SYS_MHZ, heartbeat + 1, 7_000, 0),
    ]
    case.leds = {"steps": steps, "heartbeats": heartbeats}

    for stripe in (first, second):
        for r in range(stripe.NR):
            case.inclusion[(stripe.SID, r)] = (True, True)
    case.counters = quiet_counters(rows_sent=[[0, 0], [0, 0]])
    return case


# Host port over Ethernet
#
# These cases send their commands through the RGMII host port. A command with copies is sent again
# with the same sequence number after each reply, as a host does when it thinks a reply was lost.

REG_CAPTURE_BEAMLETS = 0x0800
REG_CAPTURE_COMMAND = 0x0802
REG_CAPTURE_STATUS = 0x0803
REG_CAPTURE_COUNT = (0x0804, 0x0805)
REG_SESSION = 0x0907
OPCODE_READ = 0x01
OPCODE_WRITE = 0x02
OPCODE_OPEN_SESSION = 0x04
CAPTURE_START = 2
CAPTURE_DONE = 3
STATUS_OK = 0
STATUS_SESSION = 9
MASK_64 = (1 << 64) - 1


def open_numbers(seed):
    """Open numbers of the testbench hosts in the order their opens go out (splitmix64, high half)."""
    state = seed
    while True:
        state = (state + 0x9E3779B97F4A7C15) & MASK_64
        z = state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK_64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK_64
        yield (z ^ (z >> 31)) >> 32


def first_session(open_number):
    return open_number & 0xFFFF or 1


def following_session(session):
    return session % 0xFFFF + 1


def host_case(name, description, seed, commands, **keys):
    rng = np.random.default_rng(seed)
    stripe = plain_stripe(17, 16, seed)
    case = make_case(name, description, 17, [stripe], varied_levels(rng), rng, noise=2,
                     periods=keys.get("periods"), events=keys.get("events"))
    case.host_commands = commands
    case.resets = keys.get("resets", {})
    case.end_reads = keys.get("end_reads", [])
    case.host_seed = keys.get("host_seed")
    case.counters = keys.get("counters", quiet_counters())
    return case


def reset_register_write(period, domain, **keys):
    return dict({"period": period, "opcode": OPCODE_WRITE, "address": REG_RESET,
                 "data": [1 << RESET_BITS[domain]], "reply": {"status": 0, "count": 1}}, **keys)


def repeat_reset():
    return host_case("repeat_reset",
                     "An osc reset by a write over Ethernet, sent again with the same sequence number "
                     "after its reply. The port runs it once and answers both copies alike, and the "
                     "rows do not notice.",
                     0x0401, [reset_register_write(LEAD_LINES + 6, "osc", copies=2)], resets={"osc": 1})


def repeat_capture_start():
    lines_captured = 6
    start = LEAD_LINES + 4
    return host_case("repeat_capture_start",
                     "A capture start at once over Ethernet, sent again with the same sequence number "
                     "while the capture runs. Only one capture runs, both copies get the reply of the "
                     "first, and the capture status shows one capture of the lines asked for.",
                     0x0402,
                     [{"period": start, "opcode": OPCODE_WRITE, "address": REG_CAPTURE_BEAMLETS,
                       "data": [0x13, lines_captured], "reply": {"status": 0, "count": 2}},
                      {"period": start + 1, "opcode": OPCODE_WRITE, "address": REG_CAPTURE_COMMAND,
                       "data": [CAPTURE_START], "copies": 2, "reply": {"status": 0, "count": 1}}],
                     end_reads=[{"addr": REG_CAPTURE_STATUS, "mask": 0xF, "rdata": CAPTURE_DONE},
                                {"addr": REG_CAPTURE_COUNT[0], "rdata": lines_captured},
                                {"addr": REG_CAPTURE_COUNT[1], "rdata": 0}])


def sys_reset():
    start = LEAD_LINES + 4
    return host_case("sys_reset",
                     "A write of the sys bit of RESET over Ethernet, sent again with the same sequence "
                     "number 40 us after its reply. The reply leaves before sys is reset, sys is reset "
                     "once, the copy gets the stored reply, the port answers the next command, and the "
                     "rows do not notice.",
                     0x0403,
                     [reset_register_write(start, "sys", copies=2, gap_ns=40_000, before_reset="sys"),
                      {"period": start + 12, "opcode": OPCODE_READ, "address": REG_ID,
                       "reply": {"status": 0, "count": 1, "words": [ID_VALUE]}}],
                     resets={"sys": 1})


def read_id(period, **keys):
    return dict({"period": period, "opcode": OPCODE_READ, "address": REG_ID,
                 "reply": {"status": STATUS_OK, "count": 1, "words": [ID_VALUE]}}, **keys)


def read_register(period, address, value, **keys):
    return dict({"period": period, "opcode": OPCODE_READ, "address": address,
                 "reply": {"status": STATUS_OK, "count": 1, "words": [value]}}, **keys)


def open_session(period, session, opens, **keys):
    return dict({"period": period, "opcode": OPCODE_OPEN_SESSION,
                 "reply": {"status": STATUS_OK, "session": session, "opens": opens}}, **keys)


def refused(command, session):
    return dict(command, reply={"status": STATUS_SESSION, "session": session})


def host_restart():
    seed = 0x0404
    start = LEAD_LINES + 2
    session = first_session(next(open_numbers(seed)))
    return host_case("host_restart",
                     "The port has run command 5,000 when the host program restarts and numbers from 1. "
                     "Its first command is older than 5,000 and is dropped. The host then opens a "
                     "session, which as the first open since power-on takes the low half of the open's "
                     "number, and its commands are served again.",
                     seed,
                     [read_id(start, sequence=5000),
                      {"period": start + 2, "opcode": OPCODE_READ, "address": REG_ID, "restart": 1,
                       "timeout_us": 40, "reply": None},
                      open_session(start + 4, session, 1),
                      read_id(start + 6)],
                     host_seed=seed)


def session_restart():
    seed = 0x0405
    start = LEAD_LINES + 2
    opens = open_numbers(seed)
    old = first_session(next(opens))
    new = following_session(old)
    return host_case("session_restart",
                     f"The host opens session {old} and runs command 5,000 in it, then its program "
                     f"restarts and numbers from 1. Its open names session 0 and gets SESSION, and the "
                     f"same open naming session {old} makes session {new}. The first command of the new "
                     f"session reads LAST_SEQUENCE as 0, and the third reads it as 2.",
                     seed,
                     [open_session(start, old, 1),
                      read_id(start + 1, sequence=5000, session=old),
                      open_session(start + 3, new, 2, restart=1),
                      read_register(start + 5, REG_LAST_SEQUENCE, 0),
                      read_id(start + 6),
                      read_register(start + 7, REG_LAST_SEQUENCE, 2),
                      read_register(start + 8, REG_SESSION, new)],
                     host_seed=seed)


def session_repeated_open():
    seed = 0x0406
    start = LEAD_LINES + 2
    lines_captured = 4
    session = first_session(next(open_numbers(seed)))
    return host_case("session_repeated_open",
                     f"The host's open makes session {session}, its reply is lost, and the open sent "
                     f"again with its number gets OK and the same session. A third copy from the "
                     f"network gets the same reply. A capture start whose reply is lost is sent again "
                     f"with its number, gets the stored reply, and runs once.",
                     seed,
                     [open_session(start, session, 1, lost_replies=1, timeout_us=20, copies=2),
                      {"period": start + 4, "opcode": OPCODE_WRITE, "address": REG_CAPTURE_BEAMLETS,
                       "data": [0x13, lines_captured], "reply": {"status": STATUS_OK, "count": 2}},
                      {"period": start + 5, "opcode": OPCODE_WRITE, "address": REG_CAPTURE_COMMAND,
                       "data": [CAPTURE_START], "lost_replies": 1, "timeout_us": 20,
                       "reply": {"status": STATUS_OK, "count": 1}}],
                     host_seed=seed,
                     end_reads=[{"addr": REG_CAPTURE_STATUS, "mask": 0xF, "rdata": CAPTURE_DONE},
                                {"addr": REG_CAPTURE_COUNT[0], "rdata": lines_captured},
                                {"addr": REG_CAPTURE_COUNT[1], "rdata": 0},
                                {"addr": REG_SESSION, "rdata": session}])


def session_stale_command():
    seed = 0x0407
    start = LEAD_LINES + 2
    opens = open_numbers(seed)
    old = first_session(next(opens))
    new = following_session(old)
    capture_start = {"period": start + 4, "opcode": OPCODE_WRITE, "address": REG_CAPTURE_COMMAND,
                     "data": [CAPTURE_START], "sequence": 1, "session": old}
    return host_case("session_stale_command",
                     f"The host sets up a capture in session {old} and restarts, and its open makes "
                     f"session {new}. A capture start of session {old} that arrives afterwards with the "
                     f"number of the last command run, an unknown opcode and a read of count 0 of that "
                     f"session are answered SESSION, neither run nor recorded nor given the stored "
                     f"reply, so no capture starts and LAST_SEQUENCE counts only the commands of "
                     f"session {new}.",
                     seed,
                     [open_session(start, old, 1),
                      {"period": start + 1, "opcode": OPCODE_WRITE, "address": REG_CAPTURE_BEAMLETS,
                       "data": [0x13, 4], "reply": {"status": STATUS_OK, "count": 2}},
                      open_session(start + 2, new, 2, restart=1),
                      read_register(start + 3, REG_LAST_SEQUENCE, 0),
                      refused(capture_start, old),
                      refused({"period": start + 5, "opcode": 0x07, "sequence": 4, "session": old}, old),
                      refused({"period": start + 5, "opcode": OPCODE_READ, "address": REG_ID, "count": 0,
                               "sequence": 5, "session": old}, old),
                      read_register(start + 6, REG_CAPTURE_STATUS, 0, mask=0xF),
                      read_register(start + 7, REG_LAST_SEQUENCE, 2)],
                     host_seed=seed,
                     end_reads=[{"addr": REG_CAPTURE_STATUS, "mask": 0xF, "rdata": 0},
                                {"addr": REG_CAPTURE_COUNT[0], "rdata": 0}])


def session_power_cycle():
    seed = 0x0409
    start = LEAD_LINES + 2
    power_off = 26
    back = power_off + 18
    opens = open_numbers(seed)
    before = first_session(next(opens))
    after = first_session(next(opens))
    capture_start = {"period": back + 3, "opcode": OPCODE_WRITE, "address": REG_CAPTURE_COMMAND,
                     "data": [CAPTURE_START], "sequence": 5000, "session": before}
    return host_case("session_power_cycle",
                     f"The host works in session {before} when the board is switched off and on after "
                     f"the stripe, by reset_n held low for 20 us. Its next command of session {before} "
                     f"is answered SESSION, a new run of the host opens session {after} from the low half "
                     f"of its open number, and a delayed capture start of session {before} is answered "
                     f"SESSION and does not run.",
                     seed,
                     [open_session(start, before, 1),
                      {"period": start + 1, "opcode": OPCODE_WRITE, "address": REG_CAPTURE_BEAMLETS,
                       "data": [0x13, 4], "reply": {"status": STATUS_OK, "count": 2}},
                      refused(read_id(back), before),
                      open_session(back + 1, after, 1, restart=1),
                      refused(capture_start, before),
                      read_register(back + 4, REG_LAST_SEQUENCE, 0),
                      read_register(back + 5, REG_CAPTURE_STATUS, 0, mask=0xF)],
                     host_seed=seed, periods=back + 8,
                     events=[{"period": power_off, "kind": "power_cycle", "offset_ns": BETWEEN_ROWS_NS,
                              "off_ns": 20_000}],
                     counters=quiet_counters(rows_sent=[[0, 0], [0, 0]]),
                     end_reads=[{"addr": REG_CAPTURE_STATUS, "mask": 0xF, "rdata": 0},
                                {"addr": REG_CAPTURE_COUNT[0], "rdata": 0},
                                {"addr": REG_SESSION, "rdata": after}])


def session_takeover():
    seed = 0x0408
    start = LEAD_LINES + 2
    first = first_session(next(open_numbers(seed)))
    second = following_session(first)
    third = following_session(second)
    return host_case("session_takeover",
                     f"The host works in session {first} when a second host, with its own MAC, IP "
                     f"address and UDP port, opens session {second}. The first host's next command is "
                     f"answered SESSION, and it opens session {third} with a new open number, after "
                     f"which the second host's commands are refused in turn.",
                     seed,
                     [open_session(start, first, 1),
                      read_id(start + 1),
                      open_session(start + 2, second, 2, second_host=True),
                      refused(read_id(start + 3), first),
                      read_id(start + 4, second_host=True),
                      open_session(start + 5, third, 2),
                      read_register(start + 6, REG_SESSION, third),
                      refused(read_id(start + 7, second_host=True), second)],
                     host_seed=seed)


def session_open_during_command():
    seed = 0x040A
    start = LEAD_LINES + 2
    first = first_session(next(open_numbers(seed)))
    taken = following_session(first)
    third = following_session(taken)
    knots = 17 * 17
    table = [(0x00010003 * k + 0x00200040) & 0xFFFFFFFF for k in range(knots)]
    marker = 0x5A5A0001
    long_write = {"period": start + 2, "opcode": OPCODE_WRITE, "address": register_cases.REG_KNOT,
                  "data": table}
    served = start + 12

    # The second host knows the session and names it, so that its open runs at once
    def from_second_host(period, sequence, command):
        return dict(command, period=period, sequence=sequence, session=taken, second_host=True)

    return host_case("session_open_during_command",
                     f"The host writes the {knots} knots of the shadow table in one command of session "
                     f"{first}, and a second host's open naming that session reaches the port while the "
                     f"write runs. The write finishes and is answered in session {first}, and only then "
                     f"is the open answered with session {taken}. The open forgot the write, so "
                     f"LAST_SEQUENCE reads 0 in the new session, and a repeat of the write names the old "
                     f"session and gets SESSION without running, which the knot that the second host "
                     f"wrote in between shows. The first host then opens session {third}.",
                     seed,
                     [open_session(start, first, 1),
                      dict(long_write, reply={"status": STATUS_OK, "count": knots, "session": first}),
                      {"period": start + 2, "opcode": OPCODE_OPEN_SESSION, "sequence": 0x7E5A0B01,
                       "session": first, "second_host": True, "concurrent": True,
                       "reply": {"status": STATUS_OK, "session": taken}},
                      from_second_host(served, 1, read_register(0, REG_LAST_SEQUENCE, 0)),
                      from_second_host(served + 1, 2, {"opcode": OPCODE_WRITE, "address": register_cases.REG_KNOT,
                                                       "data": [marker], "reply": {"status": STATUS_OK, "count": 1}}),
                      refused(dict(long_write, period=served + 2, sequence=1, session=first), first),
                      from_second_host(served + 3, 3, read_register(0, register_cases.REG_KNOT, marker)),
                      from_second_host(served + 4, 4, read_register(0, register_cases.REG_KNOT + knots - 1,
                                                                    table[-1])),
                      from_second_host(served + 5, 5, read_register(0, REG_LAST_SEQUENCE, 4)),
                      open_session(served + 6, third, 2)],
                     host_seed=seed, periods=served + 10,
                     end_reads=[{"addr": REG_SESSION, "rdata": third}])


# Case expectations

# Register paths and capture

def armed_pair(rng, knots, sid):
    """Two stripes written before traffic, so that the second stays armed while the first runs."""
    first = plain_stripe(knots, 10, sid)
    geometry = Geometry(knots)
    geometry.KX, geometry.KY = knot_field(rng, knots, 1.0, 0.3)
    geometry.D = [int(rng.integers(-300, 300)) for _ in range(BEAMLETS)]
    second = Stripe(L0=first.L0 + first.NL, NL=12, NR=10, SID=sid + 1, geometry=geometry,
                    THETA=-16_777, OX=lines(8 - 2.5), OY=lines(-0.5), CBASE=-2, PY=1)
    return first, second


def register_paths(knots=17):
    rng = np.random.default_rng(301)
    first, second = armed_pair(rng, knots, 0x0301)
    levels = varied_levels(rng)
    case = make_case("register_paths",
                     "Register slaves through the sys master: reset values, read-back of the armed "
                     "shadow set with its negative fields, refused writes and unknown addresses of the "
                     "status, statistics, capture and host port slaves, DELAYF taps moved and returned, the "
                     "host port addresses, and STAT_CLEAR after the statistics are read.",
                     knots, [first, second], levels, rng, noise=2)
    sent = [first.NR + second.NR] * 2
    case.checked_accesses = register_cases.register_accesses(first, second, levels, sent)
    case.counters = quiet_counters(rows_sent=[[sent[0], sent[0]], [sent[1], sent[1]]])
    return case


def core_error_codes(knots=17):
    rng = np.random.default_rng(321)
    first, second = armed_pair(rng, knots, 0x0321)
    case = make_case("core_error_codes",
                     "Refused writes and unknown addresses of the core register block, with the second "
                     "of two stripes armed: ARM and shadow writes while armed, writes to ID, VERSION, "
                     "STATUS and STRIPE_STAT, and three addresses without a register. Each must end "
                     "with its code, 1 for refused and 2 for no register.",
                     knots, [first, second], Levels(), rng)
    case.checked_accesses = register_cases.core_error_accesses(first, second)
    return case


REFRESH_CAPTURE_START = 40
REFRESH_CAPTURE_LINES = 12
REFRESH_CAPTURE_ARM = REFRESH_CAPTURE_START + REFRESH_CAPTURE_LINES + 4
REFRESH_CAPTURE_STOP = REFRESH_CAPTURE_ARM + 3


def capture_refresh(knots=17):
    """A capture started by register, which writes to the SDRAM across refreshes."""
    rng = np.random.default_rng(311)
    stripe = plain_stripe(knots, 20, 0x0311)
    case = make_case("capture_refresh",
                     "Beamlets 3 and 12 captured for 12 lines, started by register once the SDRAM is "
                     "initialized. The records are written over several refresh intervals while the "
                     "rows leave on both links, and the capture ends done with 12 records per slot. "
                     "A second capture is then armed, starts on the trigger and is stopped.",
                     knots, [stripe], Levels(), rng, periods=REFRESH_CAPTURE_STOP + 4)
    case.checked_accesses = register_cases.capture_accesses(REFRESH_CAPTURE_START, (3, 12), REFRESH_CAPTURE_LINES,
                                                    REFRESH_CAPTURE_ARM, REFRESH_CAPTURE_STOP)
    case.events = [{"period": REFRESH_CAPTURE_ARM + 1, "kind": "capture_trigger", "offset_ns": 1_000}]
    return case


FOUR_STATE_OFFSET_NS = 3_000


def four_state_traffic_k21():
    """Every domain reset once over Ethernet in mid-traffic, short enough for the four-state replay.

    The sys reset comes first because the SDRAM waits 200 us after it before a capture can start.
    The core reset cuts a short first stripe, and the detector resets follow while no stripe is
    active, so that only the relock counters see them. The long second stripe carries both link
    resets and the capture. Every register access goes over Ethernet, so the reset writes act a few
    microseconds after their period, and the rows they may cut are allowed missing.
    """
    knots = 21
    rng = np.random.default_rng(281)
    core_down = LEAD_LINES + 4
    det_down = {"det_a": core_down + 4, "det_b": core_down + 6}
    first = plain_stripe(knots, 6, 0x0281)
    second = plain_stripe(knots, 26, 0x0282)
    second.L0 = FIRST_INDEX + det_down["det_b"] + 6
    links = {"link_a": second.L0 - FIRST_INDEX + 6, "link_b": second.L0 - FIRST_INDEX + 12}
    setup = CaptureSetup([3, 12], 3, second.L0 - FIRST_INDEX + 16, FOUR_STATE_OFFSET_NS)
    sdram_rd_down = setup.trigger_period + setup.lines + 2

    def held(domain, down, up, **keys):
        return [dict({"period": down, "kind": "domain_reset_assert", "domain": domain,
                      "offset_ns": FOUR_STATE_OFFSET_NS}, **keys),
                {"period": up, "kind": "domain_reset_release", "domain": domain, "offset_ns": FOUR_STATE_OFFSET_NS}]

    def one_shot(domain, period, **keys):
        return [dict({"period": period, "kind": "domain_reset_assert", "domain": domain,
                      "offset_ns": FOUR_STATE_OFFSET_NS}, **keys)]

    events = one_shot("sys", 1, after={"addr": REG_RESET, "rdata": 0})
    events += held("core", core_down, core_down + 1, after={"addr": REG_ID, "rdata": ID_VALUE})
    events += one_shot("eth_rx", core_down + 2)
    for domain, down in det_down.items():
        events += held(domain, down, down + 1)
    events += one_shot("osc", second.L0 - FIRST_INDEX + 3)
    for domain, down in links.items():
        events += held(domain, down, down + 2, after={"addr": REG_STATUS, "mask": 0x3, "rdata": 0x3})
    events += held("sdram_rd", sdram_rd_down, sdram_rd_down + 2)
    events.append(setup.event())

    faults = {domain: GroupFaults(receiver_resets=[(down, down + 1)]) for domain, down in det_down.items()}
    periods = periods_needed([second])
    case = make_case("four_state_traffic_k21",
                     "A reset of every domain over Ethernet during detector traffic, for the four-state "
                     "replay: sys first, then core in the middle of a short first stripe, eth_rx, each "
                     "detector group while no stripe is active, osc, both links in the middle of a second "
                     "stripe of 26 rows, a capture of three lines of beamlets 3 and 12 on the trigger pin, "
                     "and sdram_rd, with the records read back over Ethernet at the end.",
                     knots, [first, second], varied_levels(rng), rng, noise=2,
                     faults=(faults["det_a"], faults["det_b"]), events=events, periods=periods)
    case.level_changes = [(core_down + 1, Levels())]

    def short_set(stripe):
        return [(REG_L0, stripe.L0), (REG_NL, stripe.NL), (REG_NR, stripe.NR), (REG_SID, stripe.SID),
                (REG_PY, stripe.PY), (REG_ARM, 1)]

    # Capture armed after the sys reset, which would disarm it
    case.timed_writes = [(0, short_set(first)), (3, setup.writes()), (det_down["det_b"] + 2, short_set(second))]

    # The core reset acts about 1 us after its write and cuts the packet of the row whose LAST is
    # two lines back, so that row and every later one of the first stripe are never sent
    lost = [r for r, last in enumerate(row_lasts(first)) if last >= core_down - 2]
    for link in range(2):
        for r in lost:
            case.not_sent.add((link, first.SID, r))
        case.rows_allowed_missing.append({"link": "ab"[link], "sid": first.SID, "first": lost[0],
                                          "last": first.NR - 1})
    for domain, down in links.items():
        lost = [r for r, last in enumerate(row_lasts(second)) if down - 3 <= last <= down + 3]
        case.rows_allowed_missing.append({"link": domain[-1], "sid": second.SID, "first": lost[0], "last": lost[-1]})

    # Statistics count from the core reset
    case.counters = quiet_counters(down=[[1, 1], [1, 1]], relocks=[[2, 2], [2, 2]],
                                   rows_sent=[[second.NR - 5, second.NR - 3]] * 2,
                                   rows_not_sent=[[3, 5], [3, 5]])
    case.resets = {"core": 1, "det_a": 1, "det_b": 1, "link_a": 2, "link_b": 2, "sys": 1, "sdram_rd": 2,
                   "eth_rx": 2, "osc": 1}
    case.end_reads = [{"addr": REG_SYS_STATUS, "mask": 0x1F, "rdata": 0x1F}]
    case.host = "ethernet"
    case.capture = setup
    return case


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


def two_stripes(case, result, clipped_counts=(4, 9), empty_rows=2):
    for stripe in case.stripes:
        rows = [row for row in result.rows if row.sid == stripe.SID]
        checks.require(len(rows) == stripe.NR, "rows per stripe")
        for row in rows:
            checks.require(row.empty or stripe.L0 <= row.first <= row.last <= stripe.L0 + stripe.NL - 1,
                           f"row {row.row} of stripe {stripe.SID:#x} leaves its lines")
    first_rows = [row for row in result.rows if row.sid == case.stripes[0].SID]
    second_rows = [row for row in result.rows if row.sid == case.stripes[1].SID]
    for rows, count in zip((first_rows, second_rows), clipped_counts):
        sid = rows[0].sid
        clipped = [row.row for row in rows if not row.empty and row.last == case_last(case, sid)]
        doubtful = sorted(r for s, r in case.may_be_invalid | case.force_invalid if s == sid)
        checks.require(len(clipped) == count and set(doubtful) <= set(clipped[4:]),
                       f"clipped {clipped}, INVALID or near the start limit {doubtful}")
    checks.require(any(sid == case.stripes[1].SID for sid, _ in case.force_invalid), "no INVALID row")
    checks.require([row.empty for row in second_rows[-empty_rows - 1:]] == [False] + [True] * empty_rows,
                   "empty rows")
    checks.require(first_rows[-1].stripe_end and second_rows[-1].stripe_end, "STRIPE_END")


def rows_of(result, sid):
    return [row for row in result.rows if row.sid == sid]


def skipped_rows(case, result):
    dense, plain = case.stripes
    rows = rows_of(result, dense.SID)
    shared = [row.row for row in rows if row.last == case_last(case, dense.SID)]
    skipped = [row.row for row in rows
               if (0, row.sid, row.row) in case.not_sent and (1, row.sid, row.row) in case.not_sent]
    invalid = sorted(r for sid, r in case.force_invalid if sid == dense.SID)
    checks.require(shared == list(range(1, 32)), f"rows on the last line {shared}")
    checks.require(invalid == list(range(6, 10)) and skipped == list(range(10, 32)),
                   f"INVALID {invalid}, skipped {skipped}")
    checks.require(rows[-1].stripe_end and not case.may_be_invalid and not case.rows_allowed_missing,
                   "last row or open rows")
    checks.require(case.counters["rows_skipped"] == [22, 22], f"ROWS_SKIPPED {case.counters['rows_skipped']}")
    for row in rows_of(result, plain.SID):
        key = (row.sid, row.row)
        checks.require(key not in case.force_invalid and (0,) + key not in case.not_sent,
                       f"row {key} of the next stripe")


def late_stripe_rows(case, result):
    first, late = case.stripes
    skipped = [row.row for row in rows_of(result, late.SID) if (0, row.sid, row.row) in case.not_sent]
    invalid = sorted(r for sid, r in case.force_invalid if sid == late.SID)
    checks.require(skipped == list(range(8)) and invalid == [8, 9], f"skipped {skipped}, INVALID {invalid}")
    checks.require(not case.may_be_invalid and not case.rows_allowed_missing, "open rows")
    checks.require(all((0, row.sid, row.row) not in case.not_sent for row in rows_of(result, first.SID)),
                   "first stripe not sent whole")


def rows_at_skew_allowance(case, result):
    sid = case.stripes[0].SID
    shared = [row.row for row in rows_of(result, sid) if row.last == case_last(case, sid)]
    invalid = sorted(r for s, r in case.force_invalid if s == sid)
    checks.require(shared == list(range(13, 20)), f"rows on the last line {shared}")
    checks.require(invalid == [16, 17, 18, 19] and not case.may_be_invalid and not case.not_sent,
                   f"INVALID {invalid}, open {sorted(case.may_be_invalid)}")
    checks.require(not any(any(row.group_out) for row in result.rows), "a group left out")


def origin_walk(case, result):
    """The column origin of every stripe the case names steps one column at a time in the direction
    the case states, never the other way, and at least as often as it states."""
    walks = getattr(case, "origin_walks", None)
    checks.require(walks, "the case states no column origin walk")
    for walk in walks:
        sign = {"up": 1, "down": -1}[walk["direction"]]
        origins = [row.column_origin for row in result.rows if row.sid == walk["sid"]]
        steps = [after - before for before, after in zip(origins, origins[1:]) if after != before]
        checks.require(steps and set(steps) == {sign},
                       f"stripe {walk['sid']:#x} column origin steps {sorted(set(steps))}, walk {walk['direction']}")
        checks.require(len(steps) >= walk["steps"],
                       f"stripe {walk['sid']:#x} column origin moves by {len(steps)}, fewer than {walk['steps']}")


def origin_ties(case, result):
    """Each stripe has a row whose origin lies exactly half way between two columns and rounds up,
    the second stripe at a negative origin."""
    origin_walk(case, result)
    for index, stripe in enumerate(case.stripes):
        sine = stripe_setup(stripe)["SIN"]
        origins = {row.row: row.column_origin for row in result.rows if row.sid == stripe.SID}
        ties = [r for r in range(stripe.NR) if (r * sine) & 0xFFFFFF == 0x800000]
        checks.require(ties, f"stripe {stripe.SID:#x} has no row on a rounding tie")
        for r in ties:
            checks.require((origins[r] << 24) == (stripe.CBASE << 24) + r * sine + (1 << 23),
                           f"row {r} of stripe {stripe.SID:#x} does not round its tie up")
            checks.require(index == 0 or origins[r] < 0, f"row {r} of stripe {stripe.SID:#x} is not negative")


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


def case_histograms(case, result):
    return statistics.histograms(result.records, result.receptions, cut=case.histogram_cut, **case.histogram)


def histogram_counts(case, result):
    bins, counted = case_histograms(case, result)
    lines = case.histogram["lines"]
    checks.require([len(periods) for periods in counted] == [lines, 4], f"lines counted {counted}")
    checks.require(counted[0][0] == case.histogram["start_period"], "first line counted")
    checks.require((bins.sum(axis=1) == [256 * len(counted[b // 8]) for b in range(BEAMLETS)]).all(),
                   "bin totals")
    checks.require(bins[5, 255] >= 512, "stuck beamlet 5 not in bin 255")
    checks.require(result.saturated.min() > 0, "a beamlet without saturated pixels")


def other_group_clean(case, result):
    """The group that keeps running is never flagged, and every row is sent."""
    other = 1 - case.relock.group
    bits = 0xFF << (8 * other)
    for row in result.rows:
        checks.require(not (row.mask[0] | row.mask[1]) & bits, f"row {row.row} flags group {other}")
        checks.require(not row.group_out[other] and not row.invalid, f"row {row.row} leaves group {other} out")
    checks.require(not case.not_sent and not case.may_be_invalid, "rows not sent or late")
    checks.require(any(row.group_out[case.relock.group] for row in result.rows), "the pulled group is never out")


def loss_row_flagged(case, result):
    """The row in production at the loss is flagged only where the pulled group's beamlets are used."""
    other_group_clean(case, result)
    group = case.relock.group
    (key, lost), = case.loss_rows.items()
    checks.require(lost == group, "loss row of the other group")
    row = next(row for row in result.rows if (row.sid, row.row) == key)
    checks.require(row.mask == (0, 0) and not any(row.group_out), f"row {row.row} flagged before the loss")
    gone = next(r for r in result.rows if (r.sid, r.row) == (key[0], key[1] + 1))
    checks.require(gone.group_out[group], f"row {gone.row} after the loss keeps the group")


def relock_receptions(case, result):
    """The relocked group writes from the line the case's relock figures name."""
    loss = case.relock
    written = np.nonzero(result.receptions[loss.group].written)[0]
    after = [int(n) for n in written if n >= loss.back]
    checks.require(after and after[0] == loss.first_written, f"first written period {after[:1]}, "
                   f"case says {loss.first_written}")
    down = loss.stop - 1 if loss.cut else loss.stop
    checks.require(not any(down <= n < loss.back for n in written), "lines written while down")


def relock_with_bad_headers(case, result):
    other_group_clean(case, result)
    relock_receptions(case, result)
    checks.require(result.receptions[0].header_errors == 1, "header errors of group A")
    checks.require(case.relock.relock_lines <= RELOCK_LIMIT_LINES, "relock beyond the limit")


def relock_at_line_rate(case, result):
    loss_row_flagged(case, result)
    relock_receptions(case, result)


def header_cut_counts(case, result):
    """The loss row and relock of a header cut, and its saturation counts. The model counts every
    pixel of the written line before the cut and none of the cut line, which is never written. The
    receiver counts the pixels of both lines whose frame byte came HELD_BYTES bytes or more before
    the cut, so the cut line adds its first cut - HELD_BYTES pixels and the line before loses the
    last HELD_BYTES - cut - gap, where the gap is the idle bytes between the two lines."""
    relock_at_line_rate(case, result)
    group, period, cut = case.cut_pixels
    checks.require(not result.receptions[group].written[period] and result.receptions[group].written[period - 1]
                   and not result.receptions[group].judged[period - 1], "line before the cut not left unended")
    cut_line_saturation(case, result, group, period, cut)


def cut_line_saturation(case, result, group, period, cut):
    """Saturated pixels of a line cut after its first cut bytes and of the line before, by the
    specification's rule, added to the model's count of written lines."""
    counted = max(0, cut - HELD_BYTES)
    held = max(0, HELD_BYTES - cut - result.gaps[group][period])
    for n, pixels, sign in ((period, slice(0, counted), 1), (period - 1, slice(256 - held, 256), -1)):
        levels = case.levels_at(n)
        for lane in range(8):
            b = 8 * group + lane
            _, flags = buffer_pixels(case.traffic[group].raw[n, lane, pixels], levels.gain[b], levels.offset[b])
            result.saturated[b] += sign * int(flags.sum())


def counts_across_link_reset(case, result):
    """Rows left out, INVALID and with SPAN all fall in link A's gap, and none is skipped."""
    gap = case.rows_allowed_missing[0]
    rows = [row for row in result.rows if gap["first"] <= row.row <= gap["last"]]
    checks.require(any(row.span for row in rows), "no SPAN row in the gap")
    checks.require(any(row.group_out[1] for row in rows), "no row leaves group B out in the gap")
    checks.require(case.force_invalid and all(gap["first"] <= r <= gap["last"] for _, r in case.force_invalid),
                   f"INVALID rows {sorted(case.force_invalid)}")
    checks.require(not any((1, row.sid, row.row) in case.not_sent for row in result.rows), "a row skipped")
    checks.require(case.counters["rows_invalid"][1] > 0, "ROWS_INVALID of 0")


EXPECTATIONS = {
    "histogram": histogram_counts,
    "relock_a_line_rate": relock_at_line_rate,
    "relock_b_line_rate": relock_at_line_rate,
    "relock_a_line_rate_rotated": relock_at_line_rate,
    "relock_a_line_rate_k21": relock_at_line_rate,
    "relock_bad_headers": relock_with_bad_headers,
    "relock_a_header_cut": header_cut_counts,
    "relock_b_header_cut": header_cut_counts,
    "relock_b_header_cut_lagging_k21": header_cut_counts,
    "relock_a_header_cut_2_line_before": header_cut_counts,
    "relock_a_header_cut_4_returning": header_cut_counts,
    "relock_a_header_cut_20_returning": header_cut_counts,
    "relock_b_header_cut_12_returning_k21": header_cut_counts,
    "row_counts_link_reset": counts_across_link_reset,
    "histogram_cut_2": histogram_cut_counts,
    "histogram_cut_12": histogram_cut_counts,
    "histogram_cut_57": histogram_cut_counts,
    "histogram_cut_250": histogram_cut_counts,
    "histogram_det_reset": histogram_reset_counts,
    "relock_a": other_group_clean,
    "relock_b": other_group_clean,
    "span": span_rows,
    "skew_drift": no_flags,
    "header_error": header_lines,
    "fetch_window": window_rule,
    "displacement": no_flags,
    "offsets": offset_flags,
    "stuck_pair": stuck_lines,
    "stripe_boundary": two_stripes,
    "stripe_boundary_k21": lambda case, result: two_stripes(case, result, (4, 10), 1),
    "rotation_full": origin_walk,
    "rotation_reverse": origin_walk,
    "rotation_full_reverse": origin_walk,
    "column_origin": origin_ties,
    "clipped_rows_skipped": skipped_rows,
    "skew_allowance": rows_at_skew_allowance,
    "stripe_taken_late": late_stripe_rows,
    "stripe_taken_late_k21": stripe_outcomes(0x0332, list(range(9)), [9, 10]),
    "stripe_taken_late_six_k21": stripe_outcomes(0x0332, list(range(6)), [6, 7, 8]),
    "clipped_rows_skipped_k21": skipped_rows,
    "knot_gradient_k21": knot_step_rows(544, [], []),
    "knot_gradient_steep_k21": knot_step_rows(599, [103, 126, 149], [102, 124, 125, 147, 148]),
    "knot_gradient_beyond_k21": knot_step_rows(569, [], []),
    "scale_largest_k21": scale_rows(True),
    "scale_smallest_k21": scale_rows(False),
    "scale_queued_k21": scale_rows(True),
}


def at_21_knots(build, description=None):
    """A 17-knot case built for the 21-knot image, under its name with _k21."""
    case = build(21)
    case.name += "_k21"
    if description:
        case.description = description
    return case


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
    "reset_det_a": lambda: reset_det(0),
    "reset_det_b": lambda: reset_det(1),
    "link_reset_midrow": link_reset_midrow,
    "link_reset_on_wire": link_reset_on_wire,
    "reset_core": reset_core,
    "reset_sys": lambda: side_domain_reset("sys"),
    "reset_osc": lambda: side_domain_reset("osc"),
    "reset_sdram_rd": lambda: side_domain_reset("sdram_rd"),
    "reset_eth_rx": lambda: side_domain_reset("eth_rx"),
    "both_groups_down": both_groups_down,
    "relock_restart_count": relock_restart_count,
    "worst_row": worst_row,
    "header_errors": header_errors,
    "skew_beyond": skew_beyond,
    "slow_trigger": slow_trigger,
    "clipped_rows_skipped": clipped_rows_skipped,
    "skew_allowance": skew_allowance,
    "stripe_taken_late": stripe_taken_late,
    "histogram": histogram,
    "relock_a": lambda: relock(0),
    "relock_b": lambda: relock(1),
    "relock_a_line_rate": lambda: relock_line_rate(0),
    "relock_b_line_rate": lambda: relock_line_rate(1),
    "relock_a_line_rate_rotated": lambda: relock_line_rate(0, rotated=True),
    "relock_bad_headers": relock_bad_headers,
    "relock_a_header_cut": lambda: relock_header_cut(0, 17, 2),
    "relock_b_header_cut": lambda: relock_header_cut(1, 17, 12),
    "relock_b_header_cut_k21": lambda: relock_header_cut(1, 21, 12),
    "relock_b_header_cut_lagging_k21": lambda: relock_header_cut(1, 21, 12, "relock_b_header_cut_lagging_k21",
                                                                 lagging=True),
    "relock_a_header_cut_2_line_before": lambda: relock_header_cut(0, 17, 2, "relock_a_header_cut_2_line_before",
                                                                   saturated=("line_before",)),
    "relock_a_header_cut_4_returning": lambda: relock_header_cut(0, 17, 4, "relock_a_header_cut_4_returning",
                                                                 saturated=("returning",)),
    "relock_a_header_cut_20_returning": lambda: relock_header_cut(0, 17, 20, "relock_a_header_cut_20_returning",
                                                                  saturated=("returning",)),
    "relock_b_header_cut_12_returning_k21": lambda: relock_header_cut(1, 21, 12,
                                                                      "relock_b_header_cut_12_returning_k21",
                                                                      saturated=("returning",)),
    "row_counts_link_reset": row_counts_link_reset,
    "histogram_cut_2": lambda: histogram_cut(2),
    "histogram_cut_12": lambda: histogram_cut(12),
    "histogram_cut_57": lambda: histogram_cut(57),
    "histogram_cut_250": lambda: histogram_cut(250),
    "histogram_det_reset": histogram_det_reset,
    "status_leds": status_leds,
    "reset_sdram_rd_ethernet": lambda: side_domain_reset("sdram_rd", host="ethernet"),
    "reset_eth_rx_ethernet": lambda: side_domain_reset("eth_rx", host="ethernet"),
    "reset_sys_osc": lambda: reset_with_osc("sys"),
    "reset_sys_osc_ethernet": lambda: reset_with_osc("sys", host="ethernet"),
    "reset_eth_rx_osc": lambda: reset_with_osc("eth_rx", host="ethernet"),
    "repeat_reset": repeat_reset,
    "repeat_capture_start": repeat_capture_start,
    "sys_reset": sys_reset,
    "host_restart": host_restart,
    "capture_two_groups": capture_two_groups,
    "capture_one_group": capture_one_group,
    "capture_relock": capture_relock,
    "capture_slow_trigger": capture_slow_trigger,
    "capture_settings_running": capture_settings_running,
    "register_paths": register_paths,
    "core_error_codes": core_error_codes,
    "capture_refresh": capture_refresh,
    "session_restart": session_restart,
    "session_repeated_open": session_repeated_open,
    "session_stale_command": session_stale_command,
    "session_takeover": session_takeover,
    "session_power_cycle": session_power_cycle,
    "session_open_during_command": session_open_during_command,
    "stripe_taken_late_k21": stripe_taken_late_k21,
    "stripe_taken_late_six_k21": stripe_taken_late_six_k21,
    "clipped_rows_skipped_k21": clipped_rows_skipped_k21,
    "knot_gradient_k21": knot_gradient_k21,
    "knot_gradient_steep_k21": knot_gradient_steep_k21,
    "knot_gradient_beyond_k21": knot_gradient_beyond_k21,
    "scale_largest_k21": scale_largest_k21,
    "scale_smallest_k21": scale_smallest_k21,
    "scale_queued_k21": scale_queued_k21,
    "rotation_reverse": lambda: rotation_reverse(17),
    "rotation_reverse_k21": lambda: rotation_reverse(21),
    "column_origin": lambda: column_origin(17),
    "column_origin_k21": lambda: column_origin(21),

    # The 21-knot image on the cases whose rows depend on the map, and one relock and one reset
    "displacement_k21": lambda: at_21_knots(displacement),
    "offsets_k21": lambda: at_21_knots(offsets),
    "stuck_pair_k21": lambda: at_21_knots(stuck_pair),
    "stripe_boundary_k21": lambda: at_21_knots(
        stripe_boundary, "Two stripes back to back. The first ends with four rows clipped at its last line, "
        "the limit. The second starts with rows clipped at its first line and, on the 21-knot grid, ends "
        "with ten clipped rows, of which rows 12 to 15 leave INVALID, and one empty row."),
    "header_error_k21": lambda: at_21_knots(header_error),
    "fetch_window_k21": lambda: at_21_knots(fetch_window),
    "skew_drift_k21": lambda: at_21_knots(skew_drift),
    "span_k21": lambda: at_21_knots(span),
    "worst_row_k21": lambda: at_21_knots(worst_row),
    "skew_allowance_k21": lambda: at_21_knots(skew_allowance),
    "register_paths_k21": lambda: at_21_knots(register_paths),
    "core_error_codes_k21": lambda: at_21_knots(core_error_codes),
    "relock_a_k21": lambda: at_21_knots(lambda knots: relock(0, knots)),
    "relock_a_line_rate_k21": lambda: at_21_knots(lambda knots: relock_line_rate(0, knots)),
    "reset_core_k21": lambda: at_21_knots(reset_core),

    # Knot-independent cases on the 21-knot image, for its own line coverage
    "reset_det_a_k21": lambda: at_21_knots(lambda knots: reset_det(0, knots)),
    "reset_sys_k21": lambda: at_21_knots(lambda knots: side_domain_reset("sys", knots)),
    "link_reset_on_wire_k21": lambda: at_21_knots(link_reset_on_wire),
    "both_groups_down_k21": lambda: at_21_knots(both_groups_down),
    "histogram_k21": lambda: at_21_knots(histogram),
    "capture_two_groups_k21": lambda: at_21_knots(capture_two_groups),
    "capture_relock_k21": lambda: at_21_knots(capture_relock),
    "capture_refresh_k21": lambda: at_21_knots(capture_refresh),
    "histogram_cut_12_k21": lambda: histogram_cut(12, 21),
    "histogram_cut_57_k21": lambda: histogram_cut(57, 21),
    "histogram_cut_250_k21": lambda: histogram_cut(250, 21),
    "histogram_det_reset_k21": lambda: histogram_det_reset(21),
    "status_leds_k21": lambda: status_leds(21),

    # Pin recording for the four-state replay of the 21-knot image
    "four_state_traffic_k21": four_state_traffic_k21,
}

# Cases inside the calibration limits whose WORST_ROW is checked. The others within the limits
# can take the bound too once every row is counted.
WORST_ROW_CASES = {"displacement", "stuck_pair", "header_error", "stripe_boundary", "worst_row",
                   "rotation_full", "line_rate", "line_rate_k21", "rotation_reverse", "rotation_full_reverse",
                   "column_origin"}

# Cases whose register traffic goes through the RGMII host port instead of the forced sys master
ETHERNET_CASES = {"identity", "rotation", "reset_sdram_rd_ethernet", "reset_eth_rx_ethernet", "repeat_reset",
                  "repeat_capture_start", "sys_reset", "host_restart", "histogram", "relock_a", "relock_b",
                  "relock_a_line_rate", "relock_b_line_rate", "relock_a_line_rate_rotated",
                  "relock_bad_headers", "relock_a_header_cut", "relock_b_header_cut", "session_restart",
                  "session_repeated_open", "session_stale_command",
                  "session_takeover", "session_power_cycle", "reset_sys_osc_ethernet", "reset_eth_rx_osc",
                  "session_open_during_command"}
ETHERNET_CASES |= {name + "_k21" for name in ETHERNET_CASES if name + "_k21" in COMMITTED_CASES}
ETHERNET_CASES |= {name for name in COMMITTED_CASES if name.startswith(("relock_a_header_cut_", "relock_b_header_cut_"))}

BUILD_CASES = {
    "rotation_full": lambda: rotation(17, rows=2_800, full=True),
    "line_rate": lambda: line_rate(17),
    "line_rate_k21": lambda: line_rate(21),
    "rotation_full_k21": lambda: rotation(21, rows=2_800, full=True),
    "rotation_full_reverse": lambda: rotation_reverse(17, rows=2_800),
    "rotation_full_reverse_k21": lambda: rotation_reverse(21, rows=2_800),
}


# Written to a build directory with the depth of --capture-lines. The capture_full cases leave out
# the main-path model, which would hold every buffer pixel of the run, and capture_full_stripe
# runs it beside the capture.
STANDALONE_CASES = {
    "capture_full": lambda directory, lines: capture_cases.full_depth(directory, lines, header_line()),
    "capture_full_k21": lambda directory, lines: capture_cases.full_depth(directory, lines, header_line(),
                                                                          knots=21),
    "capture_full_stripe": lambda directory, lines: capture_full_stripe(directory, lines, 17),
    "capture_full_stripe_k21": lambda directory, lines: capture_full_stripe(directory, lines, 21),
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
            if any(stripe.SID == (dict(writes).get(REG_SID)) for _, writes in case.timed_writes):
                continue
            for address, data in stripe_writes(stripe):
                out.write(f"W {address:04x} {data:08x}\n")
        for address, data in case.setup_writes:
            out.write(f"W {address:04x} {data:08x}\n")
        for block, line in case.checked_accesses:
            if block is None:
                out.write(line + "\n")

        blocks = {}
        for period, writes in case.timed_writes:
            blocks.setdefault(period, []).extend(f"W {address:04x} {data:08x}" for address, data in writes)
        for block, line in case.checked_accesses:
            if isinstance(block, int):
                blocks.setdefault(block, []).append(line)
        for period in sorted(blocks):
            out.write(f"@ {period}\n")
            out.write("".join(line + "\n" for line in blocks[period]))

        end = [line for block, line in case.checked_accesses if block == "end"]
        if end:
            out.write("@ end\n")
            out.write("".join(line + "\n" for line in end))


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


def quad_extra_cycles(case, result, key):
    """Fetch cycles beyond one of every quad of a row, per half, as (quad, cycles) pairs."""
    from asmodel.mapping import QUADS, Columns, _source
    stripe = next(stripe for stripe in case.stripes if stripe.SID == key[0])
    setup = stripe_setup(stripe)
    columns = Columns(case.knots)
    _, BX, BY, DX, DY = row_setup(stripe, setup, key[1])
    first, last, _ = plan_row(stripe, setup, BY, DY)
    k, j, w = columns.k, columns.j, columns.w
    DXa, DYa = np.array(DX, dtype=np.int64), np.array(DY, dtype=np.int64)
    X = ((np.int64(BX) + np.int64(setup["CXC"]) * k) >> 14) + DXa[j] + (((DXa[j + 1] - DXa[j]) * w) >> 16)
    Y = ((np.int64(BY) + np.int64(setup["CYC"]) * k) >> 14) + DYa[j] + (((DYa[j + 1] - DYa[j]) * w) >> 16)
    extra = np.maximum(*(_source(stripe, columns, result.store, X, Y, role, first, last, (True, True))[2]
                         for role in range(2))).reshape(2, QUADS // 2)
    row = next(row for row in result.rows if (row.sid, row.row) == key)
    checks.require(tuple(int(v) for v in extra.sum(axis=1)) == row.third_fetch, f"extra cycles of row {key}")
    return {"ab"[h]: [[int(q), int(extra[h, q])] for q in np.nonzero(extra[h])[0]] for h in range(2)}


def write_case_json(path, case, result):
    line_errors = np.concatenate([r.line_errors for r in result.receptions]).tolist()
    document = {
        "generator": GENERATOR,
        "name": case.name,
        "description": case.description,
        **({"host": case.host} if case.host != "sys" else {}),
        **({"host_seed": case.host_seed} if case.host_seed is not None else {}),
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
    if case.counters:
        document["counters"] = case.counters
    if case.restart_handshakes is not None:
        document["restart_handshakes"] = case.restart_handshakes
    if case.loss_rows:
        document["loss_rows"] = [{"sid": sid, "row": r, "group": "ab"[group],
                                  "extra_cycles": quad_extra_cycles(case, result, (sid, r))}
                                 for (sid, r), group in sorted(case.loss_rows.items())]
    for key in ("host_commands", "resets", "end_reads"):
        if getattr(case, key):
            document[key] = getattr(case, key)
    document["worst_row"] = case.worst_row
    if getattr(case, "origin_walks", None):
        document["column_origin_walks"] = case.origin_walks
    if case.check_saturation:
        document["saturated"] = [int(v) for v in result.saturated]
    if case.histogram:
        _, counted = case_histograms(case, result)
        document["histogram"] = dict(case.histogram, file="histogram.txt",
                                     counted=[[periods[0], periods[-1]] for periods in counted])
        if case.saturating_histogram:
            document["histogram"]["saturating"] = True
    if case.reset_line:
        group, period = case.reset_line
        document["reset_line"] = {"group": "ab"[group], "period": period, "held_bytes": HELD_BYTES}
    if case.leds:
        document["leds"] = case.leds
    if case.accesses:
        document["accesses"] = case.accesses
    if case.relock:
        loss = case.relock
        document["relock"] = {"group": "ab"[loss.group], "clock_return_period": loss.back,
                              "first_readable_period": loss.first_written,
                              "relock_lines": loss.relock_lines, "limit_lines": RELOCK_LIMIT_LINES}
    if case.capture is not None:
        document["capture"] = capture_cases.document(case.capture, case.first_index,
                                                     getattr(case.capture, "readout", None))
    text = json.dumps(document, indent=1)
    text = re.sub(r"\[\s*(-?\d+(?:,\s*-?\d+)*)\s*\]", lambda m: "[" + re.sub(r",\s*", ", ", m.group(1)) + "]", text)
    with open(path, "w") as out:
        out.write(text + "\n")


def write_histogram(path, case, result):
    bins, _ = case_histograms(case, result)
    with open(path, "w") as out:
        out.write(header_line())
        for b in range(BEAMLETS):
            out.write(f"{b} " + " ".join(f"{int(v):x}" for v in bins[b]) + "\n")


def write_summary(path, case, result):
    rows = result.rows
    flagged = sum((row.flagged_pixels for row in rows), np.zeros((2, BEAMLETS), np.int64))
    third = np.array([row.third_fetch for row in rows]).reshape(-1, 2)
    window = np.array([row.window_failures for row in rows]).reshape(-1, 2)
    worst = third.max(axis=0, initial=0)
    worst_rows = [rows[int(third[:, h].argmax())].row for h in range(2)] if rows else [0, 0]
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
    if rows:
        text.append("fetch cycles for a third line or word: mean %.2f / %.2f per half row, worst %d (row %d) / "
                    "%d (row %d), so worst half row %d / %d quad cycles" % (
                        third[:, 0].mean(), third[:, 1].mean(), worst[0], worst_rows[0], worst[1],
                        worst_rows[1], 480 + worst[0], 480 + worst[1]))
        text.append("quads failing the fetch window: %d / %d" % (window[:, 0].sum(), window[:, 1].sum()))
    if case.histogram:
        _, counted = case_histograms(case, result)
        text.append("histogram lines counted: " + ", ".join(
            f"group {'AB'[g]} periods {periods[0]} to {periods[-1]}" for g, periods in enumerate(counted)))
    if case.relock:
        loss = case.relock
        text.append(f"relock of group {'AB'[loss.group]}: clock back for period {loss.back}, relock headers "
                    f"{loss.relock_headers[0]} and {loss.relock_headers[1]}, first readable line period "
                    f"{loss.first_written}, {loss.relock_lines} line starts from the clock's return")
    with open(path, "w") as out:
        out.write("\n".join(text) + "\n")


def write_case(case, result, directory):
    os.makedirs(directory, exist_ok=True)
    write_regs(os.path.join(directory, "regs.txt"), case)
    for index, group in enumerate("ab"):
        write_detector(os.path.join(directory, f"det_{group}.txt"), result.records[index], result.gaps[index])
        write_expect(os.path.join(directory, f"expect_{group}.txt"), result.packets[index])
        write_expect(os.path.join(directory, f"invalid_{group}.txt"), result.alternatives[index])
        other = os.path.join(directory, f"alternative_{group}.txt")
        if result.others[index]:
            write_expect(other, result.others[index])
        elif os.path.exists(other):
            os.remove(other)
        loss = os.path.join(directory, f"loss_{group}.txt")
        if result.losses[index]:
            write_expect(loss, result.losses[index])
        elif os.path.exists(loss):
            os.remove(loss)
    if case.capture is not None:
        capture_cases.write_records(directory, case.capture, header_line())
    histogram_path = os.path.join(directory, "histogram.txt")
    if case.histogram:
        write_histogram(histogram_path, case, result)
    elif os.path.exists(histogram_path):
        os.remove(histogram_path)
    write_case_json(os.path.join(directory, "case.json"), case, result)
    write_summary(os.path.join(directory, "summary.txt"), case, result)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names (default: all committed cases)")
    parser.add_argument("--out", help="directory for the cases (default: tests/cases for committed ones)")
    parser.add_argument("--build", action="store_true", help="also write the long cases (needs --out)")
    parser.add_argument("--list", action="store_true", help="list the case names")
    parser.add_argument("--capture-lines", type=int, default=capture.MAX_LINES,
                        help="lines per slot of capture_full and capture_full_stripe (default %(default)s)")
    args = parser.parse_args()

    every = dict(COMMITTED_CASES, **BUILD_CASES)
    if args.list:
        for name in COMMITTED_CASES:
            print(name)
        for name in list(BUILD_CASES) + list(STANDALONE_CASES):
            print(name, "(build only)")
        return 0

    for name in [name for name in args.cases if name in STANDALONE_CASES]:
        if not args.out:
            parser.error(f"{name} is large and goes to a build directory, give --out")
        start = time.time()
        directory = os.path.join(args.out, name)
        periods = STANDALONE_CASES[name](directory, args.capture_lines)
        print(f"{name}: {periods} line periods, {time.time() - start:.1f} s -> {directory}")
        args.cases.remove(name)
    if not args.cases and any(name in STANDALONE_CASES for name in sys.argv[1:]):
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
        # A 21-knot variant keeps the checks of its 17-knot case
        base = name.removesuffix("_k21") if name.removesuffix("_k21") in every else name
        if base in WORST_ROW_CASES:
            case.worst_row = WORST_ROW_BOUND
        if name in ETHERNET_CASES:
            case.host = "ethernet"
        result = run(case)
        if predict_schedule(case, result):
            result = run(case)
        if case.capture is not None:
            capture_cases.expect(case.capture, result.records, result.receptions, result.gaps, case.ppm)
        result.alternatives = closed_packets(case, result)
        checks.check_case(case, result)
        expectation = EXPECTATIONS.get(name, EXPECTATIONS.get(base))
        if expectation:
            expectation(case, result)
        directory = os.path.join(args.out or COMMITTED, name)
        write_case(case, result, directory)
        print(f"{name}: {len(result.rows)} rows, {case.periods} line periods, "
              f"{time.time() - start:.1f} s -> {directory}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
