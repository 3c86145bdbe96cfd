"""Row scheduling in core cycles: arm and ready times, the start and send limits, link credits."""
from dataclasses import dataclass
from fractions import Fraction
import math

from .detector import LINE_BYTES

# Limits and costs of the specification, in core cycles
LINE_CYCLES = 576
START_LIMIT = 2520
PRODUCTION_LIMIT = 3096
SEND_LIMIT = 3600
HALF_QUADS = 480
ROW_TURNAROUND = 44

# Latencies of the RTL in core cycles, read from the scheduler trace of make tb-trace with
# K = 17. Times in this model are those of the start decision, and a line's START is taken
# to reach the scheduler START_LATENCY cycles after the line's first byte on the wire.
START_LATENCY = 30
END_LATENCY = START_LATENCY + 63    # after the first byte of the next line, the rest of its header
ARM_LATENCY = 3
DECISION_LATENCY = 3
PLAN_LATENCY = 71                   # after a row that costs the half engines nothing, K = 17
SKIP_PLAN_LATENCY = 64
KNOT_PLAN_COST = 2                  # row setup cycles per knot column beyond 17 (two knot rows)
INVALID_COST = 12
CLOSE_COST = 10                     # production limit to the next decision
HEADER_LATENCY = 9                  # INVALID start to its header, a valid row's is its end
PACKET_LATENCY = 5.5                # header to the packet's first word
CREDIT_LATENCY = 2                  # packet end to a decision on the returned credit
CLOCK_LOSS_LATENCY = 77             # last det byte before a clock stop to a decision without the group
ENDING_CUT_BYTES = 36               # bytes of a cut line that carry its header check out of the receiver
STRIPE_TAKE = 252                   # last row done to row 0 of the next stripe, beyond K * K

LINK_WORDS = 654                    # a packet and its idle word, in link cycles
LINK_CREDITS = 4
CORE_HZ = 90e6
LINK_HZ = 120e6

# Rows decided within this many cycles of a limit may go either way in the RTL
MARGIN = 16


@dataclass
class RowTiming:
    sid: int
    row: int
    arm: float = None
    ready: float = None
    start: float = None
    packet_end: float = None        # end of the row's packet on link A
    quick: bool = True              # a valid start at the start limit would end before the production limit
    outcome: str = "valid"          # valid, invalid, closed, skipped or unmodelled
    near_start_limit: bool = False
    near_production_limit: bool = False
    near_send_limit: bool = False

    @property
    def certain(self):
        """The outcome is too far from every limit for a few cycles to change it."""
        return not (self.near_start_limit or self.near_production_limit or self.near_send_limit)

    @property
    def may_be_valid(self):
        return self.outcome == "valid" or self.near_production_limit or self.near_start_limit and self.quick


def byte_time(case, group):
    return Fraction(25) / (1 + Fraction(case.ppm["det_" + "ab"[group]], 10 ** 6))


def line_start_bytes(case, group):
    """Wire byte of a group at which each line begins, after the idle bytes of its record."""
    byte_ns = byte_time(case, group)
    lead = case.lead_bytes[group]
    return [lead + math.ceil(n * Fraction(case.trigger_ns) / byte_ns) for n in range(case.periods)]


def line_starts(case, group):
    """Time in ns of the first byte of each line of a group, as the generator schedules it."""
    byte_ns = byte_time(case, group)
    return [float(start * byte_ns) for start in line_start_bytes(case, group)]


def clock_stops(case, group):
    """First period of every clock stop of a group, none in a case made without wire traffic."""
    traffic = getattr(case, "traffic", None)
    return [first for first, _ in traffic[group].faults.clock_stops if first > 0] if traffic else []


def clock_stop_bytes(case, group, period):
    """Wire byte at which a group's clock stops for the records from period on.

    The clock stops after the last byte of line period - 1, or some idle bytes later, or within
    that line when the case cuts it, as the testbench drives it.
    """
    starts = line_start_bytes(case, group)
    previous = starts[period - 1]
    for event in case.events:
        if event["kind"] != "clock_stop" or event["group"] != "ab"[group] or event["period"] != period:
            continue
        if event.get("line_bytes"):
            return previous + event["line_bytes"]
        gap = starts[period] - previous - LINE_BYTES
        return previous + LINE_BYTES + min(event.get("offset_bytes", 0), gap - 1)
    return previous + LINE_BYTES


def first_unended(case, group, period):
    """First line period that a clock stop from period on leaves unended.

    Every stop leaves line period - 1 unended. A cut in that line before ENDING_CUT_BYTES leaves the
    line before unended too, because only the check of the cut line's header ends it, and that
    check leaves the receiver four bytes after the 32 of the header.
    """
    for event in case.events:
        if (event["kind"] == "clock_stop" and event["group"] == "ab"[group] and event["period"] == period
                and 0 < event.get("line_bytes", 0) < ENDING_CUT_BYTES):
            return period - 2
    return period - 1


class Timeline:
    """Arrival of every START and END in the scheduler, per group and line period, in core cycles."""

    def __init__(self, case, receptions):
        self.cycle_ns = 1e9 / (CORE_HZ * (1 + case.ppm["osc"] * 1e-6))
        self.first_index = case.first_index
        self.start = [dict(), dict()]
        self.end = [dict(), dict()]
        self.losses = [[], []]
        for group in range(2):
            times = [t / self.cycle_ns for t in line_starts(case, group)]
            reception = receptions[group]
            for n in range(case.periods):
                if reception.written[n]:
                    self.start[group][n] = times[n] + START_LATENCY
                if reception.written[n] and reception.judged[n] and n + 1 < case.periods:
                    self.end[group][n] = times[n + 1] + END_LATENCY
            for first in clock_stops(case, group):
                stop = clock_stop_bytes(case, group, first) * byte_time(case, group)
                self.losses[group].append((first_unended(case, group, first),
                                           float(stop) / self.cycle_ns + CLOCK_LOSS_LATENCY))

    def arm(self, last):
        """Arm time of a row from the first START of its LAST in a group that wrote the line."""
        period = last - self.first_index
        starts = [self.start[g][period] for g in range(2) if period in self.start[g]]
        return min(starts) + LINE_CYCLES + ARM_LATENCY if starts else None

    def ended(self, last, group):
        return self.end[group].get(last - self.first_index)

    def lost(self, last, group):
        """Decision time at which the toggle monitor has taken the group down, after the clock
        stop that keeps it from ending LAST, None without such a stop."""
        period = last - self.first_index
        stops = [time for unended, time in self.losses[group] if unended <= period]
        return max(stops) if stops else None


class Link:
    """Row credits of one link. A packet begins after its header and after the packet before."""

    def __init__(self):
        self.slot = LINK_WORDS * CORE_HZ / LINK_HZ
        self.ends = []

    def credit_time(self, t):
        """Earliest decision time from t on at which the link has a free credit."""
        pending = sorted(end + CREDIT_LATENCY for end in self.ends if end + CREDIT_LATENCY > t)
        if len(pending) < LINK_CREDITS:
            return t
        return pending[len(pending) - LINK_CREDITS]

    def send(self, header):
        begin = max(header + PACKET_LATENCY, self.ends[-1] if self.ends else 0.0)
        self.ends.append(begin + self.slot)


def row_cycles(row):
    """First fetch of a row to the first fetch of a next row that is waiting."""
    return HALF_QUADS + max(row.third_fetch) + ROW_TURNAROUND


def schedule(case, result):
    """Start time and outcome of every row under the start rule, the limits and the link credits.

    Group inclusion is taken from the case, and a link takes every row that the case does not
    list as not sent on it. A row that no group started its LAST for, or that the case sends on
    neither link, is left to the case and marked unmodelled.
    """
    timeline = Timeline(case, result.receptions)
    links = [Link(), Link()]
    knots = case.knots
    plan_latency = PLAN_LATENCY + KNOT_PLAN_COST * (knots - 17)
    skip_plan_latency = SKIP_PLAN_LATENCY + KNOT_PLAN_COST * (knots - 17)
    engine_free = plan_time = done = 0.0
    sid = None
    timings = []
    for row in result.rows:
        timing = RowTiming(row.sid, row.row)
        timings.append(timing)
        if row.sid != sid:
            if sid is not None:
                plan_time = max(plan_time, done + knots * knots + STRIPE_TAKE + KNOT_PLAN_COST * (knots - 17))
            sid = row.sid
        included = case.inclusion.get((row.sid, row.row), (True, True))

        # Arm and ready times. Rows without source lines have no deadline.
        arm = None if row.empty else timeline.arm(row.last)
        lost = all((link, row.sid, row.row) in case.not_sent for link in range(2))
        if lost or arm is None and not row.empty:
            timing.outcome = "unmodelled"
            continue
        if arm is not None:
            # A row that leaves out every group still waits for the groups that are up, until
            # its start limit. With both groups going down, the wait is theirs to end.
            waited = [g for g in range(2) if included[g]] or [g for g in range(2) if timeline.ended(row.last, g)]
            if not waited:
                timing.outcome = "unmodelled"
                continue
            ends = [timeline.ended(row.last, g) for g in waited]
            ready = arm + START_LIMIT if None in ends else max(ends)
            ready = min(ready, arm + START_LIMIT) + DECISION_LATENCY

            # A group that is left out because its clock stops stays included until the toggle
            # monitor takes it down, so the row waits for that unless the group has ended LAST
            for g in range(2):
                lost = None if g in waited else timeline.lost(row.last, g)
                if lost is not None:
                    ended = timeline.ended(row.last, g)
                    if ended is not None:
                        lost = min(lost, ended + DECISION_LATENCY)
                    ready = max(ready, min(lost, arm + START_LIMIT + DECISION_LATENCY))
            timing.arm = arm
            timing.ready = ready

        # Engine, plan and a credit on both links
        available = max(engine_free, plan_time, arm or 0.0)
        available = max(links[0].credit_time(available), links[1].credit_time(available))

        if row.empty or available <= arm + START_LIMIT:
            outcome = "invalid" if row.empty else "valid"
        elif available <= arm + SEND_LIMIT:
            outcome = "invalid"
        else:
            outcome = "skipped"
        if arm is not None:
            timing.near_start_limit = abs(available - arm - START_LIMIT) <= MARGIN
            timing.near_send_limit = abs(available - arm - SEND_LIMIT) <= MARGIN
            timing.quick = START_LIMIT + row_cycles(row) - 3 <= PRODUCTION_LIMIT + MARGIN
        timing.outcome = outcome

        if outcome == "valid":
            start = max(available, timing.ready)
            done = start + row_cycles(row) - 3
            engine_free = start + row_cycles(row)
            plan_time = max(plan_time, start + plan_latency)
            closing = arm + PRODUCTION_LIMIT
            timing.near_production_limit = abs(done - closing) <= MARGIN
            if done > closing:
                timing.outcome = "closed"
                done = closing + 2
                engine_free = closing + CLOSE_COST
        elif outcome == "invalid":
            start = available
            done = start + HEADER_LATENCY
            engine_free = start + INVALID_COST
            plan_time = start + plan_latency
        else:
            start = max(engine_free, plan_time, arm + SEND_LIMIT)
            done = start + 2
            engine_free = start + 3
            plan_time = start + skip_plan_latency
        timing.start = start
        if timing.outcome != "skipped":
            for index, link in enumerate(links):
                if (index, row.sid, row.row) not in case.not_sent:
                    link.send(done)
            timing.packet_end = links[0].ends[-1]
    return timings
