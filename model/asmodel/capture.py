"""Raw capture records of the chosen beamlets and where they sit in the SDRAM."""
from dataclasses import dataclass

from .crc import crc16
from .detector import LANES, SYNC

MAGIC = b"\x52\x43"
HEADER_BYTES = 16
RECORD_BYTES = 272
RECORD_WORDS = RECORD_BYTES // 2
SLOT_WORDS = 1 << 23
SLOT_RECORDS = SLOT_WORDS // RECORD_WORDS
MAX_LINES = 61_680

FLAG_CRC_MATCHED = 0x01
FLAG_INDEX_ASSUMED = 0x02
FLAG_FIRST = 0x04

# CAPTURE_STATUS states
IDLE, ARMED, RUNNING, DONE = range(4)
STATUS_OVERFLOW = 0x04
STATUS_STOPPED = 0x08

REG_BEAMLETS = 0x0800
REG_LINES = 0x0801
REG_COMMAND = 0x0802
REG_STATUS = 0x0803
REG_COUNT = (0x0804, 0x0805)
REG_TRIGGER_COUNT = 0x0806
COMMAND_ARM, COMMAND_START, COMMAND_STOP = 1, 2, 3

assert SLOT_RECORDS == MAX_LINES


@dataclass
class Record:
    slot: int
    number: int
    period: int                     # line period of the wire record it was taken from
    data: bytes

    @property
    def index(self):
        return int.from_bytes(self.data[4:8], "big")

    @property
    def flags(self):
        return self.data[3]


def header(beamlet, flags, index, stage, crc):
    head = bytearray(HEADER_BYTES)
    head[0:2] = MAGIC
    head[2] = beamlet
    head[3] = flags
    head[4:8] = (index & 0xFFFFFFFF).to_bytes(4, "big")
    head[8:12] = (stage & 0xFFFFFFFF).to_bytes(4, "big")
    head[12:14] = crc.to_bytes(2, "big")
    head[14:16] = crc16(head[0:14]).to_bytes(2, "big")
    return bytes(head)


def beamlets_word(beamlets):
    """CAPTURE_BEAMLETS for the beamlets of slots 0 and 1, None for a slot left off."""
    word = 0
    for slot, beamlet in enumerate(beamlets):
        if beamlet is not None:
            word |= (beamlet | 0x10) << (8 * slot)
    return word


def word_address(slot, number):
    return slot * SLOT_WORDS + RECORD_WORDS * number


def sdram_location(word):
    """Bank, row and column of a word address."""
    return (word >> 9) & 0x3, word >> 11, word & 0x1FF


def ended_lines(records, reception, beamlet):
    """Lines of one beamlet that make a whole record, in order, as (period, record bytes less the first flag).

    A line is recorded when its pixels went to the buffer and a header ended it. The line CRC field
    is what that header carried for the beamlet, and the matched flag needs that header to be good
    as well as the CRC to agree.
    """
    lane = beamlet % LANES
    lines = []
    for period, end in enumerate(reception.ended_by):
        if end < 0 or not reception.written[period]:
            continue
        pixels = bytes(records[period].lanes[lane].astype("uint8"))
        frame = records[end].frame
        received = int.from_bytes(frame[14 + 2 * lane:16 + 2 * lane], "big")
        ending_good = frame[0:4] == SYNC and crc16(frame[4:30]) == int.from_bytes(frame[30:32], "big")
        flags = 0
        if ending_good and received == crc16(pixels):
            flags |= FLAG_CRC_MATCHED
        if reception.assumed[period]:
            flags |= FLAG_INDEX_ASSUMED
        stage = int.from_bytes(records[period].frame[8:12], "big")
        head = header(beamlet, flags, int(reception.index[period]), stage, received)
        lines.append((period, head, pixels))
    return lines


def slot_records(records, reception, beamlet, slot, first_period, lines):
    """The records a capture writes to one slot, starting with the first line at or after first_period."""
    chosen = [entry for entry in ended_lines(records, reception, beamlet) if entry[0] >= first_period][:lines]
    result = []
    for number, (period, head, pixels) in enumerate(chosen):
        if number == 0:
            head = header(beamlet, head[3] | FLAG_FIRST, int.from_bytes(head[4:8], "big"),
                          int.from_bytes(head[8:12], "big"), int.from_bytes(head[12:14], "big"))
        result.append(Record(slot, number, period, head + pixels))
    return result


def missing_periods(records, first_period, last_period):
    """Periods between the first and last recorded line that have no record."""
    taken = {record.period for record in records}
    return [n for n in range(first_period, last_period + 1) if n not in taken]
