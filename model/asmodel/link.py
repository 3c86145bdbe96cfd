"""Row headers and the 653-word packets of the comparator links."""
import numpy as np

from .crc import crc16
from .mapping import HALF_PIXELS

HEADER_VERSION = 1
PACKET_WORDS = 653

FLAG_INVALID = 1 << 0
FLAG_GROUP_A_OUT = 1 << 1
FLAG_GROUP_B_OUT = 1 << 2
FLAG_SPAN = 1 << 3
FLAG_STRIPE_END = 1 << 4
FLAG_FLAGGED = 1 << 5

FRAME_FIRST = 0xC
FRAME_BODY = 0x4
FRAME_LAST = 0x6


def row_flags(row, link):
    mask = row.mask[link]
    flags = 0
    flags |= FLAG_INVALID if row.invalid else 0
    flags |= FLAG_GROUP_A_OUT if row.group_out[0] else 0
    flags |= FLAG_GROUP_B_OUT if row.group_out[1] else 0
    flags |= FLAG_SPAN if row.span else 0
    flags |= FLAG_STRIPE_END if row.stripe_end else 0
    flags |= FLAG_FLAGGED if mask else 0
    return flags


def header_bytes(row, link):
    header = bytearray(36)
    header[0] = (HEADER_VERSION << 1) | link
    header[1] = row_flags(row, link)
    header[2:4] = row.sid.to_bytes(2, "big")
    header[4:8] = (row.row & 0xFFFFFFFF).to_bytes(4, "big")
    header[8:12] = (row.column_origin & 0xFFFFFFFF).to_bytes(4, "big")
    header[12:16] = (row.first & 0xFFFFFFFF).to_bytes(4, "big")
    header[16:20] = (row.last & 0xFFFFFFFF).to_bytes(4, "big")
    header[20:24] = (row.stage & 0xFFFFFFFF).to_bytes(4, "big")
    header[24:26] = row.mask[link].to_bytes(2, "big")
    header[32:34] = crc16(header[0:32]).to_bytes(2, "big")
    return bytes(header)


def packet_words(row, link):
    """Frame nibble in bits 27 to 24 and the 24-bit data word, per link cycle."""
    payload = row.pixels[link * HALF_PIXELS:(link + 1) * HALF_PIXELS].tobytes()
    crc = crc16(payload)
    body = header_bytes(row, link) + payload + bytes([crc >> 8, crc & 0xFF, 0])
    triples = np.frombuffer(body, np.uint8).reshape(PACKET_WORDS, 3).astype(np.int64)
    words = (FRAME_BODY << 24) | (triples[:, 0] << 16) | (triples[:, 1] << 8) | triples[:, 2]
    words[0] += (FRAME_FIRST - FRAME_BODY) << 24
    words[-1] += (FRAME_LAST - FRAME_BODY) << 24
    return words.tolist()
