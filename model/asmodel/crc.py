"""CRC-16/CCITT-FALSE, scalar and over a batch of equal-length messages."""
import numpy as np


def _make_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
        table.append(crc)
    return table


TABLE = _make_table()
TABLE_NP = np.array(TABLE, dtype=np.uint32)


def crc16(data):
    crc = 0xFFFF
    for byte in bytes(data):
        crc = ((crc << 8) & 0xFFFF) ^ TABLE[(crc >> 8) ^ byte]
    return crc


def crc16_rows(data):
    """CRC of every row of a 2-D uint8 array."""
    data = np.asarray(data, dtype=np.uint32)
    crc = np.full(data.shape[0], 0xFFFF, dtype=np.uint32)
    for column in range(data.shape[1]):
        crc = ((crc << 8) & 0xFFFF) ^ TABLE_NP[(crc >> 8) ^ data[:, column]]
    return crc.astype(np.int64)
