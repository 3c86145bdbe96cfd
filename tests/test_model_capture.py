"""Capture records of the model against the record layout and the receiver rules."""
import numpy as np

from asmodel import capture
from asmodel.crc import crc16
from asmodel.detector import GroupFaults, GroupTraffic, receive, wire_records

FIRST = 5_000


def group(periods=12, faults=None, seed=3):
    rng = np.random.default_rng(seed)
    raw = rng.integers(0, 256, size=(periods, 8, 256), dtype=np.uint8)
    stage = [-7 + 100 * n for n in range(periods)]
    traffic = GroupTraffic(FIRST, raw, stage, faults or GroupFaults())
    records = wire_records(traffic)
    return traffic, records, receive(records, FIRST, traffic.faults)


def test_sizes_and_addresses():
    assert capture.RECORD_BYTES == 272 and capture.RECORD_WORDS == 136
    assert capture.SLOT_RECORDS == 61_680 >= 60_000
    assert 2 * capture.SLOT_RECORDS == (1 << 24) // 136 - 1
    assert capture.SLOT_RECORDS * capture.RECORD_BYTES == 16_776_960
    assert capture.word_address(1, 0) == 1 << 23
    assert capture.word_address(0, 3) == 408
    # consecutive pages fall in different banks
    assert capture.sdram_location(512)[0] != capture.sdram_location(0)[0]
    assert capture.sdram_location((1 << 23) + 5) == (0, 4096, 5)


def test_beamlets_word():
    assert capture.beamlets_word([3, 12]) == 0x1C13
    assert capture.beamlets_word([None, 6]) == 0x1600


def test_record_layout():
    traffic, records, reception = group()
    slot = capture.slot_records(records, reception, 11, 1, 4, 3)
    assert [r.period for r in slot] == [4, 5, 6]
    first = slot[0].data
    assert first[0:2] == b"RC" and first[2] == 11
    assert first[3] == capture.FLAG_CRC_MATCHED | capture.FLAG_FIRST
    assert int.from_bytes(first[4:8], "big") == FIRST + 4
    assert int.from_bytes(first[8:12], "big", signed=True) == traffic.stage[4]
    assert int.from_bytes(first[12:14], "big") == crc16(traffic.raw[4, 3].tobytes())
    assert int.from_bytes(first[14:16], "big") == crc16(first[0:14])
    assert first[16:] == traffic.raw[4, 3].tobytes()
    assert slot[1].data[3] == capture.FLAG_CRC_MATCHED


def test_first_lines_after_lock_are_not_recorded():
    # lock on the headers of periods 0 and 1, write from period 2
    _, records, reception = group()
    slot = capture.slot_records(records, reception, 0, 0, 0, 4)
    assert [r.period for r in slot] == [2, 3, 4, 5]


def test_bad_header_flags():
    _, records, reception = group(faults=GroupFaults(header_errors=[6]))
    slot = capture.slot_records(records, reception, 2, 0, 4, 4)
    flags = {r.period: r.flags for r in slot}
    # line 5 is ended by the bad header, line 6 is its own bad header's line
    assert flags[5] == 0
    assert flags[6] == capture.FLAG_CRC_MATCHED | capture.FLAG_INDEX_ASSUMED
    assert slot[2].index == FIRST + 6


def test_stuck_pair_keeps_the_sent_crc():
    traffic, records, reception = group(faults=GroupFaults(stuck=[(1, 1, 5, 5)]))
    slot = capture.slot_records(records, reception, 1, 0, 5, 1)
    data = slot[0].data
    assert data[3] & capture.FLAG_CRC_MATCHED == 0
    assert int.from_bytes(data[12:14], "big") == crc16(traffic.raw[5, 1].tobytes())
    assert data[16:] == b"\xff" * 256


def test_clock_stop_gap():
    # clock stopped for periods 6 to 8, line 5 never ended, lock on 9 and 10, writes from 11
    faults = GroupFaults(clock_stops=[(6, 8)])
    _, records, reception = group(periods=16, faults=faults)
    slot = capture.slot_records(records, reception, 4, 0, 2, 6)
    assert [r.period for r in slot] == [2, 3, 4, 11, 12, 13]
    assert capture.missing_periods(slot, 2, 13) == [5, 6, 7, 8, 9, 10]
