"""Row scheduling: start, production and send limits, turnaround, link credits and the deadline."""
from types import SimpleNamespace

import numpy as np
import pytest

from asmodel import schedule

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
