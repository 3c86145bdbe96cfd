"""One test case through the whole model: wire bytes, receivers, line buffers, rows and packets."""
from dataclasses import dataclass, field

import numpy as np

from .detector import LANES, buffer_pixels, line_gaps, receive, wire_records
from .link import packet_words
from .mapping import Columns, LineStore, evaluate_row, stripe_setup
from .params import BEAMLETS, Levels


@dataclass
class Case:
    name: str
    description: str
    knots: int
    trigger_ns: int
    ppm: dict
    lead_bytes: tuple               # idle bytes before record 0, group A and B
    levels: Levels
    stripes: list
    traffic: tuple                  # GroupTraffic of group A and B
    # (sid, row) -> (group A included, group B included)
    inclusion: dict = field(default_factory=dict)
    # (sid, row) of rows that go out INVALID on the deadline
    force_invalid: set = field(default_factory=set)
    # (link, sid, row) of rows that are not sent
    not_sent: set = field(default_factory=set)
    # (sid, row) of rows that may also leave INVALID on the start limit
    may_be_invalid: set = field(default_factory=set)
    events: list = field(default_factory=list)
    rows_allowed_missing: list = field(default_factory=list)
    # (period, Levels): lines from that period on are corrected with these levels
    level_changes: list = field(default_factory=list)
    # (sid, row) -> list of (group A included, group B included) that the row may also be built with
    other_inclusions: dict = field(default_factory=dict)
    # (period, [(address, data)]): register writes issued during traffic
    timed_writes: list = field(default_factory=list)
    # (block, line): checked regs.txt lines issued before traffic (None), at a period, or "end" after the read-back
    checked_accesses: list = field(default_factory=list)
    # expected statistics counters, written to case.json as given
    counters: dict = field(default_factory=dict)
    # [low, high] of WORST_ROW in core cycles, None where the case does not bound it
    worst_row: list = None
    # SATURATED of every beamlet checked at the end of the case
    check_saturation: bool = False
    # histogram accumulation started by the host: {"start_period": n, "lines": count}
    histogram: dict = None
    # register accesses of the host during traffic and at the end, with their outcome
    accesses: list = field(default_factory=list)
    # statistics.ClockLoss of the group whose relock is timed
    relock: object = None
    # register path of the testbench: the forced sys master, or "ethernet" through the host port
    host: str = "sys"
    # commands the host sends at line periods, with their replies, written to case.json as given
    host_commands: list = field(default_factory=list)
    # seed of the testbench hosts' open numbers, for the cases that open sessions
    host_seed: int = None
    # domain -> times it must enter reset after the register load
    resets: dict = field(default_factory=dict)
    # registers read over Ethernet at the end of the case, with their values
    end_reads: list = field(default_factory=list)
    # [(address, data)]: register writes after the stripes, before traffic (delay taps, capture)
    setup_writes: list = field(default_factory=list)
    # capture setup and its expected records (capture_cases.CaptureSetup), None without a capture
    capture: object = None
    # (sid, row) -> group that goes down while the row is produced
    loss_rows: dict = field(default_factory=dict)
    # group name -> edge clock restarts that must run through all four phases of their handshake
    restart_handshakes: dict = None
    # (sid, row) -> (group, period): the group's lines before that period were written before the
    # group went down, and the core cleared their tags before the row was produced
    forgotten: dict = field(default_factory=dict)
    # (group, period, pixels): a line cut by a clock stop, whose first pixels the histograms count
    histogram_cut: tuple = None
    # (group, period): a line cut by a reset of its det domain, whose counted pixels the testbench
    # finds from the time of the reset
    reset_line: tuple = None
    # every pixel that the histograms count saturates, and no other pixel does
    saturating_histogram: bool = False
    # status_led steps and heartbeat loads, written to case.json as given
    leds: dict = None

    def levels_at(self, period):
        levels = self.levels
        for start, changed in sorted(self.level_changes, key=lambda change: change[0]):
            if period >= start:
                levels = changed
        return levels

    @property
    def first_index(self):
        return self.traffic[0].first_index

    @property
    def periods(self):
        return self.traffic[0].periods


@dataclass
class Result:
    records: list                   # wire records per group
    gaps: list                      # idle bytes before each record, per group
    receptions: list
    store: LineStore
    saturated: np.ndarray           # saturated pixels of written lines, per beamlet
    rows: list
    packets: list                   # per link: list of (sid, row, words)
    alternatives: list              # per link: INVALID packets of the rows that may be closed
    others: list = field(default_factory=lambda: [[], []])  # per link: packets of other inclusions
    losses: list = field(default_factory=lambda: [[], []])  # per link: loss rows built without their group


def build_store(case, records, receptions):
    periods = case.periods
    pixels = np.zeros((BEAMLETS, periods, 256), np.int64)
    readable = np.zeros((BEAMLETS, periods), bool)
    stage = np.zeros((2, periods), np.int64)
    saturated = np.zeros(BEAMLETS, np.int64)
    for group in range(2):
        reception = receptions[group]
        stage[group] = reception.stage
        readable[8 * group:8 * group + 8] = reception.readable.T
        for n in np.nonzero(reception.written)[0]:
            lanes = records[group][n].lanes
            levels = case.levels_at(n)
            for lane in range(LANES):
                b = 8 * group + lane
                value, flags = buffer_pixels(lanes[lane], levels.gain[b], levels.offset[b])
                pixels[b, n] = value
                saturated[b] += int(flags.sum())
    return LineStore(case.first_index, pixels, readable, stage), saturated


def row_store(case, store, key):
    """The line store as a row sees it, without the lines whose tags a group loss has cleared."""
    if key not in case.forgotten:
        return store
    group, period = case.forgotten[key]
    readable = store.readable.copy()
    readable[8 * group:8 * group + 8, :period] = False
    return LineStore(store.first_index, store.pixels, readable, store.stage)


def run(case):
    assert case.traffic[0].first_index == case.traffic[1].first_index
    assert case.traffic[0].periods == case.traffic[1].periods
    records = [wire_records(t) for t in case.traffic]
    gaps = [line_gaps(case.periods, case.trigger_ns, case.ppm["det_" + g], case.lead_bytes[i])
            for i, g in enumerate("ab")]
    receptions = [receive(records[g], case.first_index, case.traffic[g].faults) for g in range(2)]
    store, saturated = build_store(case, records, receptions)

    columns = Columns(case.knots)
    rows = []
    packets = [[], []]
    for stripe in case.stripes:
        assert stripe.geometry.knots == case.knots
        setup = stripe_setup(stripe)
        for r in range(stripe.NR):
            key = (stripe.SID, r)
            row = evaluate_row(stripe, setup, columns, row_store(case, store, key), r,
                               included=case.inclusion.get(key, (True, True)),
                               force_invalid=key in case.force_invalid)
            rows.append(row)
            for link in range(2):
                if (link, stripe.SID, r) not in case.not_sent:
                    packets[link].append((stripe.SID, r, packet_words(row, link)))
    result = Result(records, gaps, receptions, store, saturated, rows, packets, [[], []])
    result.alternatives = closed_packets(case, result)
    result.others = other_packets(case, result)
    result.losses = loss_packets(case, result)
    return result


def loss_packets(case, result):
    """Packets, per link, of the rows in production at a group loss, built with that group left out.

    Such a row takes the pixels of its expected packet up to the fetch at which the group went
    down and the pixels of this one from there on.
    """
    columns = Columns(case.knots)
    losses = [[], []]
    for stripe in case.stripes:
        setup = stripe_setup(stripe)
        for r in range(stripe.NR):
            key = (stripe.SID, r)
            if key not in case.loss_rows:
                continue
            included = list(case.inclusion.get(key, (True, True)))
            included[case.loss_rows[key]] = False
            row = evaluate_row(stripe, setup, columns, row_store(case, result.store, key), r,
                               included=tuple(included), force_invalid=key in case.force_invalid)
            for link in range(2):
                if (link, stripe.SID, r) not in case.not_sent:
                    losses[link].append((stripe.SID, r, packet_words(row, link)))
    return losses


def other_packets(case, result):
    """Packets, per link, of the rows built with each of their other inclusions."""
    columns = Columns(case.knots)
    others = [[], []]
    for stripe in case.stripes:
        setup = stripe_setup(stripe)
        for r in range(stripe.NR):
            key = (stripe.SID, r)
            for included in case.other_inclusions.get(key, []):
                row = evaluate_row(stripe, setup, columns, row_store(case, result.store, key), r,
                                   included=included, force_invalid=key in case.force_invalid)
                for link in range(2):
                    if (link, stripe.SID, r) not in case.not_sent:
                        others[link].append((stripe.SID, r, packet_words(row, link)))
    return others


def closed_packets(case, result):
    """INVALID packets, per link, of the rows in case.may_be_invalid."""
    columns = Columns(case.knots)
    alternatives = [[], []]
    for stripe in case.stripes:
        setup = stripe_setup(stripe)
        for r in range(stripe.NR):
            key = (stripe.SID, r)
            if key not in case.may_be_invalid:
                continue
            closed = evaluate_row(stripe, setup, columns, row_store(case, result.store, key), r,
                                  included=case.inclusion.get(key, (True, True)), force_invalid=True)
            for link in range(2):
                if (link, stripe.SID, r) not in case.not_sent:
                    alternatives[link].append((stripe.SID, r, packet_words(closed, link)))
    return alternatives
