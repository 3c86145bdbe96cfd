"""Statistics as the host reads them: histogram bins, and the relock of a group after a clock loss."""
from dataclasses import dataclass

import numpy as np

from .detector import LANES

BINS = 256
MOST_LINES = 1023
BIN_BITS = 18

# Register map, word addresses
REG_STATUS = 0x0010
REG_HIST_CONTROL = 0x0331
REG_HIST = 0x1000

STATUS_HIST_RUNNING = 1 << 6
STATUS_HIST_DONE = 1 << 7
HIST_START = 1 << 31

# Reply status of the host port
OK = 0
REFUSED = 1


def bin_address(beamlet, value):
    return REG_HIST + 256 * beamlet + value


def counted_lines(reception, start_period, lines):
    """Periods whose pixels one group's histograms count.

    Counting begins with the first line that the group writes at or after start_period, takes
    that many lines, and stops early at the first line the group does not write, because the
    group is down then and its histograms keep what they had.
    """
    assert 1 <= lines <= MOST_LINES
    periods = len(reception.written)
    first = start_period
    while first < periods and not reception.written[first]:
        first += 1
    counted = []
    for n in range(first, periods):
        if len(counted) == lines or not reception.written[n]:
            break
        counted.append(n)
    return counted


def histograms(records, receptions, start_period, lines, cut=None):
    """Bins of all 16 beamlets over their raw wire pixels, and the periods counted per group.

    cut is None or (group, period, pixels) for a line that a clock stop cut, of which only the first
    pixels count. The line is one of the accumulation's lines when it has a pixel counted and
    follows the group's counted lines.
    """
    bins = np.zeros((2 * LANES, BINS), np.int64)
    counted = []
    for group in range(2):
        periods = counted_lines(receptions[group], start_period, lines)
        partial = {}
        if cut is not None and cut[0] == group and cut[2] > 0 and len(periods) < lines:
            _, period, pixels = cut
            if periods[-1:] == [period - 1] or not periods and period >= start_period:
                periods = periods + [period]
                partial[period] = pixels
        counted.append(periods)
        for n in periods:
            lanes = records[group][n].lanes
            for lane in range(LANES):
                pixels = lanes[lane][:partial.get(n, len(lanes[lane]))]
                bins[LANES * group + lane] += np.bincount(pixels, minlength=BINS)
    assert bins.max(initial=0) < 1 << BIN_BITS
    return bins, counted


@dataclass
class ClockLoss:
    """A cable pull on one group: its clock, frame and data stop, then return some lines later.

    The clock stops in the gap before line stop and runs again in the gap before line back. The
    edge clock restart holds the receiver in reset for about 2 us after the clock is back, so when
    line back starts within that time it is missed and the receiver locks on the next two headers.
    With cut, the clock stops in the middle of line stop - 1 instead, after its header has ended the
    line before, so the row of that earlier line is in production when the group goes down.
    Headers spoilt during the sync search (a bad CRC or a wrong index) delay the two good
    consecutive headers by search_lines.
    """
    group: int
    stop: int
    back: int
    missed: int = 0
    cut: bool = False
    search_lines: int = 0

    @property
    def relock_headers(self):
        first = self.back + self.missed + self.search_lines
        return first, first + 1

    @property
    def production_last(self):
        """LAST of the row in production when the group goes down, None for a stop between rows."""
        return self.stop - 2 if self.cut else None

    @property
    def first_written(self):
        return self.relock_headers[1] + 1

    @property
    def first_readable_header(self):
        """Period of the header whose check makes the first written line readable."""
        return self.first_written + 1

    @property
    def relock_lines(self):
        """Line starts of the group from the clock's return to the first readable line."""
        return self.first_readable_header - self.back + 1

    def faults(self):
        deaf = [(self.back, self.back + self.missed - 1)] if self.missed else []
        return [(self.stop, self.back - 1)], deaf

    def cuts(self):
        return [self.stop - 1] if self.cut else []

    def inclusion(self, last):
        """Group included in a row with this LAST, and whether the other outcome is allowed too.

        The row whose LAST is the second relock header may leave the group out or include it
        with its pixels flagged, depending on when the group is up again.
        """
        out = self.stop - 1 <= last < self.first_written
        return not out, last == self.first_written - 1
