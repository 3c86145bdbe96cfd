"""Row scheduling: start, production and send limits, turnaround, link credits and the deadline."""
from types import SimpleNamespace

import numpy as np
import pytest

from asmodel import schedule
from conftest import BEAMLETS, ONE, line_store, model_row, nominal_stripe, spec_row, spec_row_setup, spec_stripe_setup

FIRST_INDEX = 1000
PERIODS = 40


def reception():
    return SimpleNamespace(written=np.ones(PERIODS, bool), judged=np.ones(PERIODS, bool))


def scene(lasts, trigger_ns=6400, skew_bytes=0, splits=36, ppm=None, empty=()):
    """Rows with the given LAST periods, each with the same number of split fetches per half."""
    case = SimpleNamespace(ppm=ppm or {"det_a": 0, "det_b": 0, "osc": 0}, lead_bytes=(64, 64 + skew_bytes),
                           trigger_ns=trigger_ns, periods=PERIODS, first_index=FIRST_INDEX, knots=17,
                           inclusion={}, not_sent=set())
    rows = [SimpleNamespace(sid=1, row=r, last=FIRST_INDEX + last, empty=r in empty,
                            third_fetch=(splits, splits - 1)) for r, last in enumerate(lasts)]
    return case, SimpleNamespace(rows=rows, receptions=[reception(), reception()])


def last_pixel(case, period):
    """Core cycle of the last pixel of a line in the group that sent it first."""
    cycle_ns = 1e9 / (schedule.CORE_HZ * (1 + case.ppm["osc"] * 1e-6))
    first = min(schedule.line_starts(case, g)[period] for g in range(2))
    return (first + 256 * 25 / (1 + max(case.ppm["det_a"], case.ppm["det_b"]) * 1e-6)) / cycle_ns


def test_waiting_rows_start_a_row_time_apart():
    case, result = scene([10] * 3, splits=12)
    timings = schedule.schedule(case, result)
    assert schedule.row_cycles(result.rows[0]) == 480 + 12 + 44
    gaps = [b.start - a.start for a, b in zip(timings, timings[1:])]
    assert gaps == [536, 536]


def test_clipped_rows_at_the_stripe_end():
    # A row in progress, then twelve rows of 560 cycles that share one LAST
    case, result = scene([9] + [10] * 12)
    timings = schedule.schedule(case, result)[1:]
    outcomes = [t.outcome for t in timings]
    assert outcomes[:4] == ["valid"] * 4
    assert "invalid" in outcomes and outcomes[-1] == "skipped"
    assert outcomes == sorted(outcomes, key=["valid", "invalid", "skipped"].index)
    for t in timings:
        age = t.start - t.arm
        if t.outcome == "valid":
            assert age <= schedule.START_LIMIT
        elif t.outcome == "invalid":
            assert schedule.START_LIMIT < age <= schedule.SEND_LIMIT
        else:
            assert age >= schedule.SEND_LIMIT and t.packet_end is None


def test_skew_delays_the_clipped_rows():
    # Group B one and a half line periods behind group A
    even, _ = scene([10] * 8)
    case, result = scene([10] * 8, skew_bytes=384)
    near = schedule.schedule(even, result)
    far = schedule.schedule(case, result)
    assert far[0].arm == pytest.approx(near[0].arm, abs=1)
    assert far[0].start - near[0].start == pytest.approx(1.5 * schedule.LINE_CYCLES, abs=2)
    assert sum(t.outcome == "valid" for t in far) < sum(t.outcome == "valid" for t in near)


def test_link_carries_one_packet_a_slot():
    # Two rows a line period are more than the links carry, so rows are skipped for good
    case, result = scene([10 + n // 2 for n in range(50)], splits=0)
    timings = schedule.schedule(case, result)
    slot = schedule.LINK_WORDS * schedule.CORE_HZ / schedule.LINK_HZ
    ends = [t.packet_end for t in timings if t.packet_end is not None]
    assert all(b - a >= slot - 1e-6 for a, b in zip(ends, ends[1:]))
    assert sum(t.outcome == "skipped" for t in timings) > 10


def test_rows_without_lines_are_never_skipped():
    case, result = scene([10] * 12 + [10, 10], empty=(12, 13))
    timings = schedule.schedule(case, result)
    assert any(t.outcome == "skipped" for t in timings[:12])
    assert [t.outcome for t in timings[12:]] == ["invalid", "invalid"]


def check_deadline(case, result):
    cycle_us = 1e6 / (schedule.CORE_HZ * (1 + case.ppm["osc"] * 1e-6))
    for timing, row in zip(schedule.schedule(case, result), result.rows):
        if timing.packet_end is not None and not row.empty:
            latency = (timing.packet_end - last_pixel(case, row.last - FIRST_INDEX)) * cycle_us
            assert latency < 64.0, f"row {row.row} {timing.outcome} ends {latency:.2f} us after its last pixel"


@pytest.mark.parametrize("splits", [0, 36])
def test_piled_rows_end_within_64_us(splits):
    check_deadline(*scene([9] + [10] * 16, splits=splits))
    check_deadline(*scene([10 + n // 2 for n in range(50)], splits=splits))


@pytest.mark.parametrize("seed", range(6))
def test_every_packet_ends_within_64_us(seed):
    rng = np.random.default_rng(seed)
    lasts = sorted(int(v) for v in rng.integers(5, 30, size=int(rng.integers(10, 60))))
    ppm = {"det_a": int(rng.integers(-100, 101)), "det_b": int(rng.integers(-100, 101)),
           "osc": int(rng.integers(-50, 51))}
    check_deadline(*scene(lasts, trigger_ns=int(rng.integers(6400, 9000)), skew_bytes=int(rng.integers(0, 2 * 256)),
                          splits=int(rng.integers(0, 60)), ppm=ppm))


# Fetch cycles of a quad, from the block rule of the fetch window

def spec_fetch(spec):
    """Per half row, cycles beyond one a quad and quads with a lane in the second word block.

    A port reads one block of two lines and two words a cycle. A lane takes the block of lines l and
    l + 1 counted from the quad's lowest line and of words w and w + 1, or w + 1 and w + 2 once its
    column is 4 w + 7 or more, w being the quad's lowest word. A quad costs as many cycles as its
    busier port needs blocks.
    """
    extra, words, longest = [0, 0], [0, 0], 0
    for quad in range(960):
        ports = {}
        for k in range(4 * quad, 4 * quad + 4):
            for b, u, fx, line, fy in spec.sources[k]:
                ports.setdefault(b, [])
                if 0 <= u <= 254:
                    ports[b].append((u, line))
        cycles, wide = 1, False
        for lanes in ports.values():
            if not lanes:
                continue
            low_line = min(line for u, line in lanes)
            low_word = min(u >> 2 for u, line in lanes)
            if max(line for u, line in lanes) - low_line > 1 or max((u + 1) >> 2 for u, line in lanes) - low_word > 2:
                continue
            blocks = {(line - low_line, u - 4 * low_word >= 7) for u, line in lanes}
            cycles = max(cycles, len(blocks))
            wide |= any(block[1] for block in blocks)
        extra[quad // 480] += cycles - 1
        words[quad // 480] += wide
        longest = max(longest, cycles)
    return tuple(extra), tuple(words), longest


def scaled_stripe(knots, step, theta=0, ky=None, a21=0, oy=3.0, offsets=None):
    """A stripe whose x step CXC is step, with the beamlet origins following the scale."""
    stripe = nominal_stripe(knots=knots, L0=1000, NL=40, NR=8)
    stripe.THETA = theta
    stripe.OY = int(oy * ONE)
    g = stripe.geometry
    g.A21 = a21
    if ky is not None:
        g.KY = [list(ky) for _ in range(knots)]
    pc = spec_stripe_setup(stripe)["PC"]
    g.A11 = -(-(step << 24) // pc)
    assert spec_stripe_setup(stripe)["CXC"] == step
    offsets = offsets or [0.0] * BEAMLETS
    g.E = [int(round(1024 * (240 * b * step / ONE + offsets[b]))) for b in range(BEAMLETS)]
    return stripe


def fetch_of(stripe, r=2, clean=True):
    pixels = np.zeros((BEAMLETS, 40, 256), np.int64)
    readable = np.ones((BEAMLETS, 40), bool)
    row = model_row(stripe, line_store(pixels, 1000, readable), r)
    spec = spec_row(stripe, pixels, readable, 1000, r)
    assert row.mask == (0, 0) or not clean
    return row, spec_fetch(spec)


def test_third_word_costs_a_fetch_cycle():
    # At an x step of 1.05 a quad spans four source columns and more, so whenever its first
    # column is the last of a word its fourth lane reaches two words on. The seams lose their
    # margin at this scale, which does not matter here.
    row, (extra, words, longest) = fetch_of(scaled_stripe(21, ONE + ONE // 20), clean=False)
    assert min(words) > 10 and longest == 2
    assert row.third_fetch == extra == words
    assert row.third_words == words
    assert schedule.row_cycles(row) == 480 + max(words) + 44


def test_no_third_word_below_unit_scale():
    # Below 1 a quad spans at most four columns, two words, so every extra cycle is a third line
    row, (extra, words, _) = fetch_of(scaled_stripe(21, ONE - 104_857, theta=95_630, ky=alternating(21, 2048)))
    assert words == row.third_words == (0, 0)
    assert row.third_fetch == extra and min(extra) > 0


def test_third_line_and_word_in_one_quad():
    # Lines rising by 1/13 a pixel and an x step of 1.05: a quad that crosses a line and reaches a
    # third word needs three blocks
    row, (extra, words, longest) = fetch_of(scaled_stripe(17, ONE + ONE // 20, a21=ONE // 13, oy=-100.0), r=0,
                                            clean=False)
    assert longest == 3
    assert row.third_fetch == extra and row.third_words == words


@pytest.mark.parametrize("seed", range(4))
def test_third_words_at_the_scale_limit(seed):
    # One third word at most for each of the nine beamlets that a half row uses
    rng = np.random.default_rng(seed)
    offsets = rng.uniform(-0.5, 0.5, BEAMLETS).tolist()
    row, (extra, words, _) = fetch_of(scaled_stripe(21, ONE + 104_857, theta=95_630, ky=alternating(21, 2048),
                                                    oy=3 + rng.uniform(), offsets=offsets))
    assert row.third_fetch == extra and row.third_words == words
    assert max(words) <= 9


# The KY step bound

def alternating(knots, step):
    return [step // 2 if j % 2 else -(step // 2) for j in range(knots)]


def crossings(rises):
    """Line boundaries that a path of knot intervals with these rises can cross, at most."""
    rises = np.asarray(rises, float)
    total = np.zeros(rises.shape[:-1])
    run = rises[..., 0].copy()
    for j in range(1, rises.shape[-1]):
        same = np.sign(rises[..., j]) == np.sign(run)
        total += np.where(same, 0, np.ceil(np.abs(run) - 1e-9))
        run = np.where(same, run + rises[..., j], rises[..., j])
    return total + np.ceil(np.abs(run) - 1e-9)


def worst_crossings(knots, step):
    """Most crossings in a half row over KY steps of -step, 0 and +step and every rotation to 6.25 mrad
    whose range, with the KY range, stays within the 24 lines of the displacement limit."""
    intervals = (knots - 1) // 2
    pitch = 3840 // (knots - 1)
    signs = np.array(np.meshgrid(*[[-1, 0, 1]] * intervals, indexing="ij")).reshape(intervals, -1).T
    ky = np.concatenate([np.zeros((len(signs), 1)), np.cumsum(signs * step, axis=1)], axis=1)
    ky_range = ky.max(axis=1) - ky.min(axis=1)
    worst = 0
    for mrad in np.arange(0, 6.25, 0.05):
        fits = ky_range <= 24 - 3.84 * mrad + 1e-9
        worst = max(worst, int(crossings(signs[fits] * step + pitch * mrad * 1e-3).max()))
    return worst


@pytest.mark.parametrize("knots, step, expected", [(17, 2, 22), (21, 2, 27), (17, 2.125, 25), (21, 2.125, 31)])
def test_knot_step_crossings(knots, step, expected):
    assert worst_crossings(knots, step) == expected


def test_knot_step_bound_fits_the_row_budget():
    # With nine third words, the 2-line step is the largest that keeps a half row within its
    # 36 split fetches at 21 knots
    budget = 560 - 480 - 44
    assert worst_crossings(21, 2) + 9 <= budget < worst_crossings(21, 2.125) + 9
    assert worst_crossings(17, 2) + 9 <= budget


def interval_rises(stripe, r):
    """Rise of the source line over each knot interval of a row, in lines."""
    setup = spec_stripe_setup(stripe)
    _, _, BY, _, DY = spec_row_setup(stripe, setup, r)
    pitch = 3840 // (stripe.geometry.knots - 1)
    slope = setup["CYC"] * pitch / ONE
    return [(DY[j + 1] - DY[j]) / 1024 + slope for j in range(stripe.geometry.knots - 1)]


@pytest.mark.parametrize("seed", range(8))
def test_split_fetches_within_the_derivation(seed):
    # Random grids within the limits: every half row takes at most its crossings and its third
    # words, and the row at most 560 cycles
    rng = np.random.default_rng(100 + seed)
    knots = (17, 21)[seed % 2]
    steps = rng.choice([-2048, 0, 2048], size=knots - 1) if seed < 4 else rng.integers(-2048, 2049, knots - 1)
    ky = np.concatenate([[0], np.cumsum(steps)])
    ky = (ky - (ky.max() + ky.min()) // 2).tolist()
    room = 24 - (max(ky) - min(ky)) / 1024
    theta = int(rng.uniform(-1, 1) * min(room / 3840, 6.2e-3) * 0.98 * ONE)
    offsets = rng.uniform(-0.5, 0.5, BEAMLETS).tolist()
    stripe = scaled_stripe(knots, ONE + int(rng.integers(-104_857, 104_858)), theta=theta, ky=ky,
                           oy=14 + rng.uniform(), offsets=offsets)
    stripe.NL = 40
    row, (extra, words, _) = fetch_of(stripe)
    assert row.third_fetch == extra
    rises = np.array(interval_rises(stripe, 2)) + np.sign(interval_rises(stripe, 2)) * 2 / 1024
    half = (knots - 1) // 2
    for h in range(2):
        assert extra[h] <= crossings(rises[h * half:(h + 1) * half]) + words[h]
    assert schedule.row_cycles(row) <= 560


@pytest.mark.parametrize("knots", [17, 21])
@pytest.mark.parametrize("mrad", [-5.7, 0, 5.7])
def test_alternating_grid_at_the_bound(knots, mrad):
    # Eight line phases of the 2-line alternating grid at the largest x step
    theta = int(mrad * 1e-3 * ONE)
    for phase in range(8):
        stripe = scaled_stripe(knots, ONE + 104_857, theta=theta, ky=alternating(knots, 2048),
                               oy=(25.0 if mrad < 0 else 2.0) + phase / 8)
        stripe.NL = 40
        row, (extra, _, _) = fetch_of(stripe)
        assert row.third_fetch == extra
        assert schedule.row_cycles(row) <= 560
