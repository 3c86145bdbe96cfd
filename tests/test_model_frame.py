"""Frame lane bytes of the detector groups and the receiver rules."""
import numpy as np
import pytest

from asmodel import detector
from conftest import crc16

SYNC = bytes([0xF6, 0xF6, 0x28, 0x28])


def frame(index, stage, crcs, corrupt=False):
    header = SYNC + index.to_bytes(4, "big") + stage.to_bytes(4, "big", signed=True) + bytes(2)
    header += b"".join(value.to_bytes(2, "big") for value in crcs)
    header_crc = crc16(header[4:30]) ^ (0x0001 if corrupt else 0)
    return header + header_crc.to_bytes(2, "big") + bytes(224)


def test_frame_lane_bytes():
    crcs = [0x1234, 0xABCD, 0, 1, 0xFFFF, 0x8000, 0x00FF, 0x29B1]
    data = detector.frame_lane(0x89ABCDEF, -123456, crcs)
    assert len(data) == 256
    assert data[0:4] == b"\xf6\xf6\x28\x28"
    assert data[4:8] == b"\x89\xab\xcd\xef"
    assert data[8:12] == (-123456 & 0xFFFFFFFF).to_bytes(4, "big")
    assert data[12:14] == b"\x00\x00"
    assert data[14:30] == bytes([0x12, 0x34, 0xAB, 0xCD, 0, 0, 0, 1, 0xFF, 0xFF, 0x80, 0x00,
                                 0x00, 0xFF, 0x29, 0xB1])
    assert data[30:32] == crc16(data[4:30]).to_bytes(2, "big")
    assert data[32:] == bytes(224)
    assert data == frame(0x89ABCDEF, -123456, crcs)


def test_wire_records_carry_previous_line_crcs():
    rng = np.random.default_rng(60)
    raw = rng.integers(0, 256, (6, 8, 256)).astype(np.uint8)
    stages = [10 * n - 20 for n in range(6)]
    traffic = detector.GroupTraffic(first_index=4000, raw=raw, stage=stages)
    records = detector.wire_records(traffic)
    for n in range(1, 6):
        data = records[n].frame
        assert int.from_bytes(data[4:8], "big") == 4000 + n
        assert int.from_bytes(data[8:12], "big", signed=True) == stages[n]
        for lane in range(8):
            assert data[14 + 2 * lane:16 + 2 * lane] == crc16(raw[n - 1, lane].tobytes()).to_bytes(2, "big")
        assert data[30:32] == crc16(data[4:30]).to_bytes(2, "big")
        assert np.array_equal(records[n].lanes, raw[n])


def build_records(raw, first_index, corrupt_headers=(), index_jumps=None, bad_pixels=(),
                  wrong_blocks=()):
    """Wire records written from the frame lane table, with faults placed by hand."""
    index_jumps = index_jumps or {}
    records = []
    previous = [0] * 8
    for n in range(raw.shape[0]):
        lanes = raw[n].copy()
        index = first_index + n + index_jumps.get(n, 0)
        if n in wrong_blocks:
            previous = [value ^ 0x0100 for value in previous]
        records.append(detector.WireRecord(True, frame(index, n, previous, n in corrupt_headers), lanes))
        previous = [crc16(lane.tobytes()) for lane in raw[n]]
        for period, lane in bad_pixels:
            if period == n:
                lanes[lane, 17] ^= 0x40
    return records


def reception(**faults):
    raw = np.random.default_rng(61).integers(0, 256, (16, 8, 256)).astype(np.uint8)
    return detector.receive(build_records(raw, 9000, **faults), 9000)


def test_clean_stream_is_readable_after_lock():
    result = reception()
    # the last line has no next header, so its CRC is never checked
    assert not result.readable[15].any()
    assert result.readable[4:15].all()
    assert result.line_errors.tolist() == [0] * 8


def test_receiver_writes_from_the_line_after_the_second_header():
    # The headers of lines 0 and 1 give the index, the core answers the tag clear, and the
    # receiver writes from line 2 on.
    result = reception()
    assert result.written.tolist()[:3] == [False, False, True]
    assert not result.readable[:2].any() and result.readable[2].all()


def test_pixel_error_fails_one_beamlet():
    result = reception(bad_pixels=[(7, 3)])
    expected = np.ones((16, 8), bool)
    expected[7, 3] = False
    assert np.array_equal(result.readable[4:15], expected[4:15])
    assert result.line_errors.tolist() == [0, 0, 0, 1, 0, 0, 0, 0]


def test_crc_block_fails_every_beamlet_of_its_line():
    result = reception(wrong_blocks=[9])
    assert not result.readable[8].any()
    assert result.readable[4:8].all() and result.readable[9:15].all()
    assert result.line_errors.tolist() == [1] * 8


def test_first_crc_block_after_lock_is_not_checked():
    # The header of line 2 carries the CRCs of line 1, which was never written.
    result = reception(wrong_blocks=[2])
    assert result.readable[2:15].all()
    assert result.line_errors.tolist() == [0] * 8


def test_bad_header_once_fails_two_lines():
    result = reception(corrupt_headers=[8])
    assert not result.readable[7].any() and not result.readable[8].any()
    assert result.readable[4:7].all() and result.readable[9:15].all()
    assert result.line_errors.tolist() == [2] * 8


def test_bad_header_twice_takes_the_group_down():
    result = reception(corrupt_headers=[8, 9])
    assert not result.readable[7:10].any()
    # sync from the header of line 10, index from line 11, writing from line 12
    assert not result.readable[10:12].any()
    assert result.readable[12:15].all()


def test_index_jump_takes_the_group_down():
    result = reception(index_jumps={n: 5 for n in range(8, 16)})
    assert result.readable[4:7].all()
    # the CRC block of line 7 comes with the header that breaks the sequence
    assert not result.readable[7:9].any()
