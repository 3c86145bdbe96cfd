"""Detector groups: wire bytes of each line, faults, receiver rules and buffer pixels."""
from dataclasses import dataclass, field
from fractions import Fraction
import math

import numpy as np

from .crc import crc16, crc16_rows

SYNC = bytes([0xF6, 0xF6, 0x28, 0x28])
LINE_BYTES = 256
LANES = 8


@dataclass
class GroupFaults:
    # (lane, level, first period, last period), periods inclusive
    stuck: list = field(default_factory=list)
    # periods whose header CRC is corrupted on the wire
    header_errors: list = field(default_factory=list)
    # (first period, last period) with the forwarded clock stopped
    clock_stops: list = field(default_factory=list)
    # (first period, last period) whose lines the receiver misses while its domain is in reset;
    # the wire is unchanged
    receiver_resets: list = field(default_factory=list)
    # (period, index) from which the front end counts its line index afresh
    index_restarts: list = field(default_factory=list)
    # (period, index): one header that carries a wrong index with a good CRC
    index_errors: list = field(default_factory=list)
    # periods whose line stops after its header, when the clock stops in the middle of the line
    line_cuts: list = field(default_factory=list)

    def stopped(self, period):
        return any(first <= period <= last for first, last in self.clock_stops)

    def deaf(self, period):
        return self.stopped(period) or any(first <= period <= last for first, last in self.receiver_resets)


@dataclass
class GroupTraffic:
    first_index: int
    raw: np.ndarray                 # [period, lane, pixel] uint8, as the front end produced it
    stage: list                     # stage position latched at each line start
    faults: GroupFaults = field(default_factory=GroupFaults)

    @property
    def periods(self):
        return self.raw.shape[0]

    def index(self, period):
        """Line index that the front end sends in the given period."""
        value = self.first_index + period
        for start, restart in sorted(self.faults.index_restarts):
            if period >= start:
                value = restart + period - start
        for wrong_period, wrong in self.faults.index_errors:
            if period == wrong_period:
                value = wrong
        return value


def line_gaps(periods, trigger_ns, ppm, lead_bytes):
    """Idle bytes before each line, from the trigger times in the group's own byte clock."""
    byte_ns = Fraction(25) / (1 + Fraction(ppm, 10 ** 6))
    assert Fraction(trigger_ns) >= LINE_BYTES * byte_ns, "trigger period shorter than a line"
    starts = [lead_bytes + math.ceil(n * Fraction(trigger_ns) / byte_ns) for n in range(periods)]
    gaps = [starts[0]]
    for n in range(1, periods):
        gaps.append(starts[n] - starts[n - 1] - LINE_BYTES)
    return gaps


def frame_lane(index, stage, previous_crcs):
    header = bytearray(LINE_BYTES)
    header[0:4] = SYNC
    header[4:8] = (index & 0xFFFFFFFF).to_bytes(4, "big")
    header[8:12] = (stage & 0xFFFFFFFF).to_bytes(4, "big")
    for lane, value in enumerate(previous_crcs):
        header[14 + 2 * lane:16 + 2 * lane] = int(value).to_bytes(2, "big")
    header[30:32] = crc16(header[4:30]).to_bytes(2, "big")
    return bytes(header)


@dataclass
class WireRecord:
    sent: bool
    frame: bytes = b""
    lanes: np.ndarray = None        # [lane, pixel] uint8


def wire_records(traffic):
    """Bytes on the wire for every line period, faults applied."""
    line_crcs = crc16_rows(traffic.raw.reshape(-1, LINE_BYTES)).reshape(traffic.periods, LANES)
    records = []
    for n in range(traffic.periods):
        if traffic.faults.stopped(n):
            records.append(WireRecord(False))
            continue

        # The record before the first has no CRC block to carry.
        previous = line_crcs[n - 1] if n > 0 else [0] * LANES
        frame = bytearray(frame_lane(traffic.index(n), traffic.stage[n], previous))
        if n in traffic.faults.header_errors:
            frame[31] ^= 0x01

        lanes = traffic.raw[n].copy()
        for lane, level, first, last in traffic.faults.stuck:
            if first <= n <= last:
                lanes[lane, :] = 0xFF if level else 0x00
        records.append(WireRecord(True, bytes(frame), lanes))
    return records


@dataclass
class GroupReception:
    written: np.ndarray             # [period] line pixels went to the buffer
    judged: np.ndarray              # [period] the line's CRC verdict is known
    failed: np.ndarray              # [period, lane]
    stage: np.ndarray               # [period] stage field of the accepted header
    line_errors: np.ndarray         # [lane]
    header_errors: int              # sent headers with a bad CRC
    index: np.ndarray = None        # [period] line index taken, assumed after a bad header
    assumed: np.ndarray = None      # [period] the line's own header was bad
    ended_by: np.ndarray = None     # [period] period of the header that ended the line, -1 if none

    @property
    def readable(self):
        return self.written[:, None] & self.judged[:, None] & ~self.failed


def receive(records, first_index, faults=None):
    """Receiver rules of one group, applied to the wire records in order.

    After reset or a group down, two good consecutive headers give the line index, and the
    receiver writes from the line after the second one. The core's acceptance of the index is not
    modelled, so both groups are taken to lock on the same lines.
    """
    periods = len(records)
    written = np.zeros(periods, bool)
    judged = np.zeros(periods, bool)
    failed = np.zeros((periods, LANES), bool)
    stage = np.zeros(periods, np.int64)
    taken = np.full(periods, -1, np.int64)
    assumed = np.zeros(periods, bool)
    ended_by = np.full(periods, -1, np.int64)

    sent = [n for n, record in enumerate(records) if record.sent]
    computed = np.zeros((periods, LANES), np.int64)
    if sent:
        lanes = np.stack([records[n].lanes for n in sent]).reshape(-1, LINE_BYTES)
        computed[sent] = crc16_rows(lanes).reshape(len(sent), LANES)

    locked = False
    candidate = None
    previous = None
    previous_index = None
    bad_run = 0
    for n, record in enumerate(records):
        if not record.sent or (faults is not None and faults.deaf(n)):
            locked = False
            candidate = None
            continue

        frame = record.frame
        good = frame[0:4] == SYNC and crc16(frame[4:30]) == int.from_bytes(frame[30:32], "big")
        index = int.from_bytes(frame[4:8], "big")

        if not locked:
            if good and candidate is not None and candidate == (n - 1, index - 1):
                locked = True
                previous, previous_index, bad_run = n, index, 0
            candidate = (n, index) if good else None
            continue

        if good and index == previous_index + 1:
            if written[previous]:
                ended_by[previous] = n
            if written[previous] and not judged[previous]:
                for lane in range(LANES):
                    sent_crc = int.from_bytes(frame[14 + 2 * lane:16 + 2 * lane], "big")
                    failed[previous, lane] |= sent_crc != computed[previous, lane]
                judged[previous] = True
            written[n] = True
            stage[n] = int.from_bytes(frame[8:12], "big", signed=True)
            taken[n] = index
            previous, previous_index, bad_run = n, index, 0
        elif good:
            # sequence loss
            locked = False
            candidate = (n, index)
        elif bad_run == 0:
            if written[previous]:
                ended_by[previous] = n
            taken[n] = previous_index + 1
            assumed[n] = True
            failed[n, :] = True
            failed[previous, :] = written[previous]
            judged[n] = True
            judged[previous] |= written[previous]
            written[n] = True
            previous, previous_index, bad_run = n, previous_index + 1, 1
        else:
            # sync loss
            locked = False
            candidate = None

        # A cut line has ended the line before it with its header, and is itself never written
        if faults is not None and n in faults.line_cuts:
            written[n] = judged[n] = False
            failed[n, :] = False
            locked = False
            candidate = None

    line_errors = (failed & (written & judged)[:, None]).sum(axis=0)
    header_errors = sum(1 for r in records
                        if r.sent and crc16(r.frame[4:30]) != int.from_bytes(r.frame[30:32], "big"))
    return GroupReception(written, judged, failed, stage, line_errors, header_errors, taken, assumed, ended_by)


def buffer_pixels(pixels, gain, offset):
    """9-bit buffer pixels and saturation flags for raw pixels of one beamlet."""
    value = ((pixels.astype(np.int64) * gain + 4096) >> 13) + offset
    saturated = (value > 511) | (value < 0) | (pixels == 255)
    return np.clip(value, 0, 511).astype(np.int64), saturated
