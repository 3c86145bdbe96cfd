"""Histogram lines and bins, and the relock of a group after a clock loss."""
from types import SimpleNamespace

import numpy as np
import pytest

from asmodel import statistics
from asmodel.statistics import ClockLoss, counted_lines, histograms


def reception(written):
    return SimpleNamespace(written=np.array(written, bool))


def records(raw):
    """Wire records of one group from raw pixels [period, lane, pixel]."""
    return [SimpleNamespace(lanes=np.asarray(raw[n], np.uint8)) for n in range(len(raw))]


# Lines counted

def test_lines_from_the_start_period():
    assert counted_lines(reception([True] * 20), 5, 4) == [5, 6, 7, 8]


def test_first_line_is_the_next_written_one():
    written = [True] * 3 + [False] * 4 + [True] * 10
    assert counted_lines(reception(written), 2, 3) == [2]
    assert counted_lines(reception(written), 4, 3) == [7, 8, 9]


def test_group_down_keeps_what_it_had():
    written = [True] * 12 + [False] * 3 + [True] * 10
    assert counted_lines(reception(written), 8, 10) == [8, 9, 10, 11]


def test_line_count_limits():
    with pytest.raises(AssertionError):
        counted_lines(reception([True] * 4), 0, 0)
    with pytest.raises(AssertionError):
        counted_lines(reception([True] * 4), 0, statistics.MOST_LINES + 1)


# Bins

def test_bins_count_raw_pixels_of_each_beamlet():
    rng = np.random.default_rng(3)
    raw = [rng.integers(0, 256, (6, 8, 256)) for _ in range(2)]
    written = [reception([True] * 6), reception([True] * 3 + [False] * 3)]
    bins, counted = histograms([records(raw[0]), records(raw[1])], written, 1, 4)
    assert counted == [[1, 2, 3, 4], [1, 2]]
    for b in range(16):
        group, lane = divmod(b, 8)
        pixels = np.concatenate([raw[group][n, lane] for n in counted[group]])
        assert np.array_equal(bins[b], np.bincount(pixels, minlength=256))


def test_largest_bin_fits_18_bits():
    raw = np.full((statistics.MOST_LINES, 8, 256), 255)
    written = reception([True] * statistics.MOST_LINES)
    bins, _ = histograms([records(raw), records(raw)], [written, written], 0, statistics.MOST_LINES)
    assert bins[0, 255] == 1023 * 256
    assert bins.max() < 1 << statistics.BIN_BITS


def test_bin_addresses():
    assert statistics.bin_address(0, 0) == 0x1000
    assert statistics.bin_address(15, 255) == 0x1FFF


# Relock after a clock loss

def test_relock_on_the_first_two_headers():
    loss = ClockLoss(0, stop=16, back=21)
    assert loss.relock_headers == (21, 22)
    assert loss.first_written == 23
    assert loss.relock_lines == 4
    assert loss.faults() == ([(16, 20)], [])


def test_relock_after_a_missed_line():
    loss = ClockLoss(1, stop=16, back=23, missed=1)
    assert loss.relock_headers == (24, 25)
    assert loss.first_written == 26
    assert loss.relock_lines == 5
    assert loss.faults() == ([(16, 22)], [(23, 23)])


def test_worst_relock_within_16_lines():
    # the first line is readable by 4 T + 2.8 us after the clock is back, under 5 lines, and
    # each bad header during the search costs one more line
    assert ClockLoss(0, 10, 12, missed=1).relock_lines == 5
    assert ClockLoss(0, 10, 12, missed=12).relock_lines == 16


def test_rows_that_leave_the_group_out():
    loss = ClockLoss(0, stop=16, back=21)
    outcomes = {last: loss.inclusion(last) for last in range(13, 25)}
    assert outcomes[14] == (True, False)
    assert all(outcomes[last] == (False, False) for last in range(15, 22))
    assert outcomes[22] == (False, True)
    assert outcomes[23] == (True, False)
