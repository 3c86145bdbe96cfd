"""CRC-16/CCITT-FALSE and the gain and offset stage."""
import numpy as np
import pytest

from asmodel import crc, detector
from conftest import crc16


# CRC

def test_crc_check_value():
    assert crc.crc16(b"123456789") == 0x29B1
    assert crc16(b"123456789") == 0x29B1


def test_crc_of_empty_message_is_initial_value():
    assert crc.crc16(b"") == 0xFFFF


def test_crc_against_bitwise_on_random_messages():
    rng = np.random.default_rng(11)
    for length in (1, 2, 26, 32, 256, 1920):
        data = rng.integers(0, 256, length, dtype=np.uint8).tobytes()
        assert crc.crc16(data) == crc16(data), length


def test_crc_of_a_batch_of_lines():
    rng = np.random.default_rng(12)
    lines = rng.integers(0, 256, (20, 256), dtype=np.uint8)
    expected = [crc16(line.tobytes()) for line in lines]
    assert [int(value) for value in crc.crc16_rows(lines)] == expected


# Gain and offset

def buffer_pixel(p, gain, offset):
    values, saturated = detector.buffer_pixels(np.array([p], np.uint8), gain, offset)
    return int(values[0]), bool(saturated[0])


def test_unit_gain_doubles_every_pixel():
    raw = np.arange(256, dtype=np.uint8)
    values, saturated = detector.buffer_pixels(raw, 16384, 0)
    assert values.tolist() == [2 * p for p in range(256)]
    assert saturated.tolist() == [p == 255 for p in range(256)]


@pytest.mark.parametrize("p, gain, offset, expected", [
    (1, 4096, 0, 1),            # 8192 >> 13, a tie rounds up
    (1, 4095, 0, 0),            # 8191 >> 13
    (3, 12288, 0, 5),           # 40960 >> 13, 4.5 rounds up
    (100, 16385, 0, 200),       # 1642596 >> 13
    (200, 20000, -300, 188),    # 488 - 300
    (77, 9000, 5, 90),          # (693000 + 4096) >> 13 = 85, plus 5
    (0, 65535, 17, 17),
    (254, 16384, 3, 511),       # exactly at the top, not saturated
    (10, 16384, -20, 0),        # exactly at the bottom, not saturated
])
def test_rounding_and_offset(p, gain, offset, expected):
    assert buffer_pixel(p, gain, offset) == (expected, False)


@pytest.mark.parametrize("p, gain, offset, expected", [
    (254, 16384, 4, 511),       # 512 clamps to 511
    (255, 65535, 0, 511),       # 2040 clamps to 511
    (200, 20000, 30, 511),      # 518
    (10, 16384, -21, 0),        # -1 clamps to 0
    (0, 0, -512, 0),
    (255, 16384, 0, 510),       # in range, saturated because p is 255
    (255, 8192, -100, 155),     # in range, saturated because p is 255
])
def test_saturation(p, gain, offset, expected):
    assert buffer_pixel(p, gain, offset) == (expected, True)


def test_random_levels_against_formula():
    rng = np.random.default_rng(13)
    for _ in range(50):
        gain = int(rng.integers(0, 1 << 16))
        offset = int(rng.integers(-512, 512))
        raw = rng.integers(0, 256, 256).astype(np.uint8)
        values, saturated = detector.buffer_pixels(raw, gain, offset)
        for p, value, flag in zip(raw.tolist(), values.tolist(), saturated.tolist()):
            unclamped = ((p * gain + 4096) >> 13) + offset
            assert value == min(511, max(0, unclamped))
            assert flag == (unclamped > 511 or unclamped < 0 or p == 255)
