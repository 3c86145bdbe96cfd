"""Row header bytes and the 653-word packets of the comparator links."""
from dataclasses import replace

import numpy as np
import pytest

from asmodel import link
from conftest import BEAMLETS, crc16, line_store, model_row, nominal_stripe

L0 = 200


def some_row(r=3, **changes):
    rng = np.random.default_rng(40 + r)
    pixels = rng.integers(2, 512, (BEAMLETS, 20, 256))
    stripe = nominal_stripe(L0=L0, NL=20, NR=10, SID=0xBEEF)
    row = model_row(stripe, line_store(pixels, L0), r)
    return replace(row, **changes)


def words_of(row, side):
    words = link.packet_words(row, side)
    nibbles = [(word >> 24) & 0xF for word in words]
    data = b"".join((word & 0xFFFFFF).to_bytes(3, "big") for word in words)
    assert all(word >> 28 == 0 for word in words)
    return nibbles, data


def test_header_fields():
    row = some_row(row=0x12345678, column_origin=-3, first=0x01020304, last=0xA0B0C0D0, stage=-2,
                   span=True, stripe_end=False, invalid=False, group_out=(False, True),
                   mask=(0x0000, 0x8001))
    expected_b = bytes([0x03, 0x2C, 0xBE, 0xEF, 0x12, 0x34, 0x56, 0x78, 0xFF, 0xFF, 0xFF, 0xFD,
                        0x01, 0x02, 0x03, 0x04, 0xA0, 0xB0, 0xC0, 0xD0, 0xFF, 0xFF, 0xFF, 0xFE,
                        0x80, 0x01]) + bytes(6)
    header = link.header_bytes(row, 1)
    assert len(header) == 36
    assert header[:32] == expected_b
    assert header[32:34] == crc16(expected_b).to_bytes(2, "big")
    assert header[34:36] == bytes(2)

    # link A, mask zero: no FLAGGED
    header = link.header_bytes(row, 0)
    assert header[0] == 0x02 and header[1] == 0x0C
    assert header[24:26] == bytes(2)
    assert header[32:34] == crc16(header[:32]).to_bytes(2, "big")


@pytest.mark.parametrize("flags, fields", [
    (0x01 | 0x20, dict(invalid=True, mask=(0xFFFF, 0xFFFF))),
    (0x02, dict(group_out=(True, False))),
    (0x04, dict(group_out=(False, True))),
    (0x08, dict(span=True)),
    (0x10, dict(stripe_end=True)),
    (0x20, dict(mask=(0x0010, 0x0010))),
    (0x00, dict()),
])
def test_header_flag_bits(flags, fields):
    base = dict(invalid=False, group_out=(False, False), span=False, stripe_end=False, mask=(0, 0))
    base.update(fields)
    row = some_row(**base)
    for side in (0, 1):
        assert link.header_bytes(row, side)[1] == flags


def test_stripe_end_on_last_row():
    rng = np.random.default_rng(3)
    store = line_store(rng.integers(2, 512, (BEAMLETS, 20, 256)), L0)
    stripe = nominal_stripe(L0=L0, NL=20, NR=10)
    assert model_row(stripe, store, 9).stripe_end
    assert not model_row(stripe, store, 8).stripe_end


@pytest.mark.parametrize("side", [0, 1])
def test_packet_layout(side):
    row = some_row()
    nibbles, data = words_of(row, side)
    assert len(nibbles) == 653 and len(data) == 653 * 3
    assert nibbles == [0xC] + [0x4] * 651 + [0x6]

    pixels = row.pixels[1920 * side:1920 * (side + 1)].astype(np.uint8).tobytes()
    assert data[:36] == link.header_bytes(row, side)
    assert data[36:36 + 1920] == pixels
    assert data[1956:1959] == crc16(pixels).to_bytes(2, "big") + b"\x00"

    # first pixel of each word in bits 23 to 16
    word = link.packet_words(row, side)[12]
    assert (word >> 16) & 0xFF == row.pixels[1920 * side]
    assert word & 0xFF == row.pixels[1920 * side + 2]


def test_invalid_row_packet():
    stripe = nominal_stripe(L0=L0, NL=20, NR=10, SID=0x0102)
    rng = np.random.default_rng(4)
    store = line_store(rng.integers(2, 512, (BEAMLETS, 20, 256)), L0)
    row = model_row(stripe, store, 5, force_invalid=True)
    assert row.invalid and not row.pixels.any()
    assert row.mask == (0xFFFF, 0xFFFF)
    zeros = bytes(1920)
    for side in (0, 1):
        nibbles, data = words_of(row, side)
        assert nibbles == [0xC] + [0x4] * 651 + [0x6]
        assert data[0] == 0x02 | side
        assert data[1] & 0x21 == 0x21
        assert data[2:4] == b"\x01\x02"
        assert data[4:8] == (5).to_bytes(4, "big")
        assert data[24:26] == b"\xff\xff"
        assert data[36:1956] == zeros
        assert data[1956:1959] == crc16(zeros).to_bytes(2, "big") + b"\x00"


def test_column_origin_and_stage_in_header():
    stripe = nominal_stripe(L0=L0, NL=20, NR=10)
    stripe.CBASE = -7
    stripe.THETA = 1 << 18
    rng = np.random.default_rng(5)
    stage = np.array([np.arange(20) * 1000 - 5000, np.arange(20) * 1000 + 77])
    store = line_store(rng.integers(2, 512, (BEAMLETS, 20, 256)), L0, stage=stage)
    row = model_row(stripe, store, 6)
    # C0 = -7 + round(6 * 262134 / 2^24) = -7
    header = link.header_bytes(row, 0)
    assert header[8:12] == (-7 & 0xFFFFFFFF).to_bytes(4, "big")
    assert int.from_bytes(header[12:16], "big") == row.first
    assert int.from_bytes(header[16:20], "big") == row.last
    # stage of line LAST from group A
    assert int.from_bytes(header[20:24], "big", signed=True) == stage[0, row.last - L0]


@pytest.mark.parametrize("readable_a, readable_b, expected", [
    (True, True, -5000 + 7000),
    (False, True, 7077),
    (False, False, 0),
])
def test_stage_falls_back_to_group_b(readable_a, readable_b, expected):
    stripe = nominal_stripe(L0=L0, NL=20, NR=10)
    rng = np.random.default_rng(6)
    stage = np.array([np.arange(20) * 1000 - 5000, np.arange(20) * 1000 + 77])
    readable = np.ones((BEAMLETS, 20), bool)
    readable[0:8, 7] = readable_a
    readable[8:16, 7] = readable_b
    store = line_store(rng.integers(2, 512, (BEAMLETS, 20, 256)), L0, readable, stage)
    row = model_row(stripe, store, 6)
    assert row.last == L0 + 7
    assert int.from_bytes(link.header_bytes(row, 1)[20:24], "big", signed=True) == expected


def test_stage_skips_a_group_left_out():
    stripe = nominal_stripe(L0=L0, NL=20, NR=10)
    rng = np.random.default_rng(7)
    stage = np.array([np.arange(20) * 1000 - 5000, np.arange(20) * 1000 + 77])
    store = line_store(rng.integers(2, 512, (BEAMLETS, 20, 256)), L0, stage=stage)
    row = model_row(stripe, store, 6, included=(False, True))
    assert int.from_bytes(link.header_bytes(row, 0)[20:24], "big", signed=True) == 7077
    row = model_row(stripe, store, 6, included=(False, False))
    assert int.from_bytes(link.header_bytes(row, 0)[20:24], "big", signed=True) == 0


def test_stage_of_row_without_lines_is_zero():
    stripe = nominal_stripe(L0=L0, NL=20, NR=30)
    stage = np.array([np.arange(20) * 1000 + 5, np.arange(20) * 1000 + 77])
    store = line_store(np.full((BEAMLETS, 20, 256), 9), L0, stage=stage)
    row = model_row(stripe, store, 25)
    assert row.invalid and row.first > row.last
    assert link.header_bytes(row, 0)[20:24] == bytes(4)
