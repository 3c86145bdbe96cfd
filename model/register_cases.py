"""Checked register accesses of the top-level cases register_paths, core_error_codes and capture_refresh."""
from asmodel.params import (REG_ARM, REG_BEAMLET, REG_KNOT, REG_L0, level_writes,
                            stripe_writes)

REG_ID = 0x0000
REG_VERSION = 0x0001
REG_RESET = 0x0002
REG_STATUS = 0x0010
REG_LINE_A = 0x0011
REG_ROW = 0x0013
REG_DELAY = 0x0140
REG_DELAY_FRAME = 0x0150
REG_STRIPE_STAT = 0x0221
REG_LINE_ERRORS = 0x0300
REG_LEFT_OUT = 0x0326
REG_ROWS_SENT = 0x0328
REG_WORST_ROW = 0x032F
REG_STAT_CLEAR = 0x0330
REG_HIST_CONTROL = 0x0331
REG_HIST = 0x1000
REG_CAPTURE_BEAMLETS = 0x0800
REG_CAPTURE_LINES = 0x0801
REG_CAPTURE_COMMAND = 0x0802
REG_CAPTURE_STATUS = 0x0803
REG_CAPTURE_COUNT = (0x0804, 0x0805)
REG_TRIGGER_COUNT = 0x0806
REG_MAC_HI = 0x0900
REG_MAC_LO = 0x0901
REG_IP_ADDRESS = 0x0902
REG_LAST_SEQUENCE = 0x0903
REG_FRAMES_RECEIVED = 0x0904
REG_FRAMES_DROPPED = 0x0905
REG_SYS_STATUS = 0x0906
REG_SESSION = 0x0907

ID_VALUE = 0x41534D31
MAX_LINES = 61_680

# Error replies
REFUSED = 1
NO_ADDRESS = 2

# Capture states in CAPTURE_STATUS bits 1 to 0
CAPTURE_DONE = 3


def write(address, data):
    return f"W {address:04x} {data & 0xFFFFFFFF:08x}"


def read(address, value, mask=0xFFFFFFFF):
    return f"R {address:04x} {value & mask:08x} {mask:08x}"


def refused_write(address, data, code=REFUSED):
    return f"WE {address:04x} {data & 0xFFFFFFFF:08x} {code:08x}"


def refused_read(address, code):
    return f"RE {address:04x} {code:08x}"


# Register paths

def identification():
    return [read(REG_ID, ID_VALUE), read(REG_RESET, 0)]


def read_only_writes():
    """A write to a read-only register of the status, statistics, capture and host port slaves is
    refused."""
    return [
        refused_write(REG_LINE_A, 0),
        refused_write(REG_LINE_A + 1, 0),
        refused_write(REG_ROW, 0),
        refused_write(REG_LINE_ERRORS, 0),
        refused_write(REG_WORST_ROW, 0),
        refused_write(REG_HIST, 0),
        refused_write(REG_CAPTURE_STATUS, 0),
        refused_write(REG_CAPTURE_COUNT[0], 0),
        refused_write(REG_LAST_SEQUENCE, 0),
        refused_write(REG_FRAMES_DROPPED, 0),
        refused_write(REG_SESSION, 0),
    ]


def unknown_addresses():
    """Holes in the map of the statistics, capture and host port slaves."""
    return [refused_read(address, NO_ADDRESS) for address in (0x0332, 0x0807, 0x08FF, 0x0908, 0x09FF)]


def armed_state(first, second):
    """With the first stripe active and the second armed."""
    writes = dict(stripe_writes(second))
    return [
        read(REG_STRIPE_STAT, (first.SID << 16) | 0b11),
        read(REG_ARM, 1),
        read(REG_STATUS, 0b11_0000, 0b11_0000),
        read(REG_L0, writes[REG_L0]),
    ]


def core_refusals(second):
    """Refused writes and unknown addresses of the core register block, each with its code."""
    writes = dict(stripe_writes(second))
    return [
        refused_write(REG_ARM, 1),
        refused_write(REG_L0, 0),
        refused_write(REG_BEAMLET + 2, 0),
        refused_write(REG_KNOT, 0),
        read(REG_L0, writes[REG_L0]),
        read(REG_ARM, 1),
        refused_write(REG_ID, 0),
        read(REG_ID, ID_VALUE),
        refused_write(REG_VERSION, 0),
        refused_write(REG_STATUS, 0),
        refused_write(REG_STRIPE_STAT, 0),
        refused_read(0x0003, NO_ADDRESS),
        refused_read(0x0222, NO_ADDRESS),
        refused_read(0x0A00, NO_ADDRESS),
    ]


def shadow_read_back(second):
    """Every shadow register of the armed set reads back as written, signed fields extended."""
    return [read(address, data) for address, data in stripe_writes(second)
            if address != REG_ARM and address < REG_KNOT]


def level_read_back(levels):
    return [read(address, data) for address, data in level_writes(levels)]


def delay_steps():
    """A tap value moves the delay and reads back, and the delay returns to 0 before traffic."""
    accesses = []
    for address, taps in ((REG_DELAY + 3, 5), (REG_DELAY + 8 + 6, 3), (REG_DELAY_FRAME, 2)):
        accesses += [write(address, taps), read(address, taps, 0x7F), write(address, 0), read(address, 0)]
    return accesses


def host_port_registers():
    """Reset values of the host port registers, and an IP address written and restored."""
    return [
        read(REG_MAC_HI, 0x00000241),
        read(REG_MAC_LO, 0x534D0001),
        read(REG_IP_ADDRESS, 0xC0A80A32),
        write(REG_IP_ADDRESS, 0xC0A80A33),
        read(REG_IP_ADDRESS, 0xC0A80A33),
        write(REG_IP_ADDRESS, 0xC0A80A32),
        read(REG_IP_ADDRESS, 0xC0A80A32),
        write(REG_MAC_HI, 0x00000241),
        write(REG_MAC_LO, 0x534D0001),
        read(REG_LAST_SEQUENCE, 0),
        read(REG_FRAMES_RECEIVED, 0),
        read(REG_FRAMES_DROPPED, 0),
        read(REG_SYS_STATUS, 0b111, 0b111),
        read(REG_SESSION, 0),
    ]


def capture_settings_refused():
    """Capture settings out of range and commands that do not fit the idle state are refused."""
    return [
        read(REG_CAPTURE_BEAMLETS, 0),
        read(REG_CAPTURE_LINES, MAX_LINES),
        read(REG_CAPTURE_STATUS, 0),
        refused_write(REG_CAPTURE_LINES, 0),
        refused_write(REG_CAPTURE_LINES, MAX_LINES + 1),
        read(REG_CAPTURE_LINES, MAX_LINES),
        refused_write(REG_CAPTURE_COMMAND, 1),
        refused_write(REG_CAPTURE_COMMAND, 2),
        refused_write(REG_CAPTURE_COMMAND, 3),
        refused_write(REG_CAPTURE_COMMAND, 7),
        read(REG_CAPTURE_STATUS, 0),
    ]


def histogram_control_refused():
    return [read(REG_HIST_CONTROL, 1), refused_write(REG_HIST_CONTROL, 1 << 31)]


def statistics_clear(sent):
    """After the read-back, STAT_CLEAR zeroes every counter that no late line can raise again.

    The line, header, saturation, down and relock counters are left out because the groups lose
    their lines once the traffic ends.
    """
    accesses = [read(REG_ROWS_SENT, sent[0]), read(REG_ROWS_SENT + 1, sent[1]), write(REG_STAT_CLEAR, 0)]
    for address in range(REG_LEFT_OUT, REG_WORST_ROW + 1):
        accesses.append(read(address, 0))
    return accesses


def register_accesses(first, second, levels, sent):
    """Accesses of register_paths: before traffic, with the second stripe armed, and at the end."""
    load = (identification() + level_read_back(levels) + armed_state(first, second) +
            shadow_read_back(second) + read_only_writes() + unknown_addresses() + delay_steps() +
            host_port_registers() + capture_settings_refused() + histogram_control_refused())
    return [(None, line) for line in load] + [("end", line) for line in statistics_clear(sent)]


def core_error_accesses(first, second):
    return [(None, line) for line in armed_state(first, second) + core_refusals(second)]


# Capture with SDRAM refresh

def capture_accesses(start_period, beamlets, lines, arm_period, stop_period):
    """A capture of two beamlets started by register once the SDRAM is initialized, then one armed,
    started by a single trigger pulse and stopped.

    Each slot of the first capture writes its records over many refresh intervals, so the
    controller closes open rows for a refresh as well as between bursts. The second capture is
    stopped while it runs, so only its state is checked, not its counts.
    """
    setting = (1 << 12) | (beamlets[1] << 8) | (1 << 4) | beamlets[0]
    start = [
        read(REG_SYS_STATUS, 0b1000, 0b1000),
        write(REG_CAPTURE_BEAMLETS, setting),
        write(REG_CAPTURE_LINES, lines),
        read(REG_CAPTURE_BEAMLETS, setting),
        write(REG_CAPTURE_COMMAND, 2),
        read(REG_CAPTURE_STATUS, 2, 0b11),
        refused_write(REG_CAPTURE_COMMAND, 2),
        refused_write(REG_CAPTURE_BEAMLETS, 0),
        refused_write(REG_CAPTURE_LINES, 1),
    ]
    arm = [
        read(REG_CAPTURE_STATUS, CAPTURE_DONE, 0b1111),
        read(REG_CAPTURE_COUNT[0], lines),
        read(REG_CAPTURE_COUNT[1], lines),
        read(REG_TRIGGER_COUNT, 0),
        write(REG_CAPTURE_COMMAND, 1),
        read(REG_CAPTURE_STATUS, 1, 0b1111),
        refused_write(REG_CAPTURE_COMMAND, 1),
    ]
    stop = [
        read(REG_TRIGGER_COUNT, 1),
        read(REG_CAPTURE_STATUS, 2, 0b1111),
        write(REG_CAPTURE_COMMAND, 3),
    ]
    end = [
        read(REG_CAPTURE_STATUS, 0b1000 | CAPTURE_DONE, 0b1111),
        refused_write(REG_CAPTURE_COMMAND, 3),
    ]
    return ([(start_period, line) for line in start] + [(arm_period, line) for line in arm] +
            [(stop_period, line) for line in stop] + [("end", line) for line in end])
