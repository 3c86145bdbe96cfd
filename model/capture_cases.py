"""Top-level capture cases: the capture setup, the trigger and the records the SDRAM must hold."""
import json
import os
from fractions import Fraction

import numpy as np

from asmodel import capture
from asmodel.detector import LINE_BYTES, GroupFaults, GroupTraffic, line_gaps, receive, wire_records

# Trigger pulse, well above the three sys cycles it needs. Placed this far from any line start the
# first recorded line is never in doubt.
TRIGGER_WIDTH_NS = 200
TRIGGER_MARGIN_NS = 1_000


class CaptureSetup:
    def __init__(self, beamlets, lines, trigger_period, trigger_offset_ns):
        self.beamlets = beamlets            # per slot, None for a slot left off
        self.lines = lines
        self.trigger_period = trigger_period
        self.trigger_offset_ns = trigger_offset_ns
        self.records = [[], []]
        self.first_periods = [None, None]

    def writes(self):
        return [(capture.REG_BEAMLETS, capture.beamlets_word(self.beamlets)),
                (capture.REG_LINES, self.lines),
                (capture.REG_COMMAND, capture.COMMAND_ARM)]

    def event(self):
        return {"period": self.trigger_period, "kind": "trigger", "offset_ns": self.trigger_offset_ns,
                "width_ns": TRIGGER_WIDTH_NS}


def line_starts_ns(gaps, ppm):
    """Start of every line of one group in ns from the start of detector traffic."""
    byte_ns = Fraction(25) / (1 + Fraction(ppm, 10 ** 6))
    starts, position = [], 0
    for gap in gaps:
        position += gap
        starts.append(float(position * byte_ns))
        position += LINE_BYTES
    return starts


def first_period(setup, gaps, ppm):
    """First line period of each group that starts after the trigger edge."""
    starts = [line_starts_ns(gaps[g], ppm["det_" + "ab"[g]]) for g in range(2)]
    trigger_ns = starts[0][setup.trigger_period - 1] + LINE_BYTES * 25 + setup.trigger_offset_ns
    firsts = []
    for group in range(2):
        nearest = min(abs(start - trigger_ns) for start in starts[group])
        assert nearest >= TRIGGER_MARGIN_NS, f"trigger within {nearest:.0f} ns of a line start of group {group}"
        firsts.append(next(n for n, start in enumerate(starts[group]) if start > trigger_ns))
    return firsts


def expect(setup, records, receptions, gaps, ppm):
    """Records of both slots from the model's wire records and receiver results."""
    firsts = first_period(setup, gaps, ppm)
    for slot, beamlet in enumerate(setup.beamlets):
        if beamlet is None:
            continue
        group = beamlet // 8
        setup.first_periods[slot] = firsts[group]
        setup.records[slot] = capture.slot_records(records[group], receptions[group], beamlet, slot,
                                                   firsts[group], setup.lines)
        assert len(setup.records[slot]) == setup.lines, f"slot {slot} gets only {len(setup.records[slot])} records"


def document(setup, first_index, readout=None):
    slots = []
    for slot, beamlet in enumerate(setup.beamlets):
        if beamlet is None:
            slots.append(None)
            continue
        records = setup.records[slot]
        missing = capture.missing_periods(records, records[0].period, records[-1].period)
        slots.append({
            "beamlet": beamlet,
            "file": f"capture_{slot}.txt",
            "records": len(records),
            "first_line": first_index + records[0].period,
            "last_line": first_index + records[-1].period,
            "missing_lines": [first_index + n for n in missing],
        })
    ranges = readout
    if ranges is None:
        ranges = [{"slot": slot, "first": 0, "count": len(setup.records[slot])}
                  for slot, beamlet in enumerate(setup.beamlets) if beamlet is not None]
    return {
        "slots": slots,
        "lines": setup.lines,
        "status": capture.DONE,
        "trigger_count": 1,
        "readout": ranges,
    }


def write_records(directory, setup, header):
    for slot, records in enumerate(setup.records):
        path = os.path.join(directory, f"capture_{slot}.txt")
        if setup.beamlets[slot] is None:
            if os.path.exists(path):
                os.remove(path)
            continue
        with open(path, "w") as out:
            out.write(header)
            for record in records:
                out.write(f"{record.number} {record.period} {record.data.hex()}\n")


# Full depth

def full_depth(directory, lines, header, seed=301, knots=17):
    """Full-depth capture of beamlets 3 and 12 at the 6.4 us line period, without a stripe.

    The main-path model is left out because it would hold every buffer pixel of the run. The
    detector records come from a lean random source, and the receivers are modelled as usual.
    """
    from asmodel.params import Levels, level_writes

    rng = np.random.default_rng(seed)
    ppm = {"det_a": 100, "det_b": 20, "osc": 20}
    trigger_ns = 6400
    lead_bytes = (64, 104)
    setup = CaptureSetup([3, 12], lines, 30, 3_000)
    periods = setup.trigger_period + lines + 4
    first_index = 40_000

    traffic, records, receptions, gaps = [], [], [], []
    for group in range(2):
        raw = rng.integers(0, 256, size=(periods, 8, LINE_BYTES), dtype=np.uint8)
        stage = (-1_500_000 + 4_096 * np.arange(periods) + 3 * group).tolist()
        traffic.append(GroupTraffic(first_index, raw, stage, GroupFaults()))
        records.append(wire_records(traffic[-1]))
        receptions.append(receive(records[-1], first_index, traffic[-1].faults))
        gaps.append(line_gaps(periods, trigger_ns, ppm["det_" + "ab"[group]], lead_bytes[group]))
    expect(setup, records, receptions, gaps, ppm)

    # First and last five records of each slot over Ethernet, every record through the SDRAM model
    readout = []
    for slot in range(2):
        readout.append({"slot": slot, "first": 0, "count": 5})
        readout.append({"slot": slot, "first": lines - 5, "count": 5})

    os.makedirs(directory, exist_ok=True)
    name = os.path.basename(os.path.normpath(directory))
    with open(os.path.join(directory, "regs.txt"), "w") as out:
        out.write(header)
        for address, data in level_writes(Levels()) + setup.writes():
            out.write(f"W {address:04x} {data:08x}\n")
    for group in range(2):
        with open(os.path.join(directory, f"det_{'ab'[group]}.txt"), "w") as out:
            out.write(header)
            for record, gap in zip(records[group], gaps[group]):
                fields = [str(gap), record.frame.hex()] + [record.lanes[lane].tobytes().hex() for lane in range(8)]
                out.write(" ".join(fields) + "\n")
        for kind in ("expect", "invalid"):
            with open(os.path.join(directory, f"{kind}_{'ab'[group]}.txt"), "w") as out:
                out.write(header)
    write_records(directory, setup, header)

    empty_link = {"rows": 0, "invalid": 0, "flagged": 0, "span": 0, "stripe_end": 0, "group_a_out": 0,
                  "group_b_out": 0, "mask_or": 0, "flagged_pixels": [0] * 16}
    case = {
        "generator": header.strip("# \n").split(",")[0].replace("generated by ", ""),
        "name": name,
        "description": (f"Capture of beamlets 3 and 12 over {lines} lines each at the 6.4 us line period, "
                        "started by the trigger pin, without a stripe. Every record must reach the SDRAM "
                        "in place, and the first and last five of each slot are read over Ethernet."),
        "knots": knots,
        "line_periods": periods,
        "first_line_index": first_index,
        "trigger_period_ns": trigger_ns,
        "ppm": ppm,
        "events": [setup.event()],
        "rows_expected": {"a": 0, "b": 0},
        "rows_allowed_missing": [],
        "rows_may_be_invalid": [],
        "rows_may_be_late": [],
        "line_errors": np.concatenate([r.line_errors for r in receptions]).astype(int).tolist(),
        "header_errors": [int(r.header_errors) for r in receptions],
        "expected": {"a": empty_link, "b": dict(empty_link)},
        "stripes": [],
        "worst_row": None,
        "host": "ethernet",
        "capture": document(setup, first_index, readout),
    }
    with open(os.path.join(directory, "case.json"), "w") as out:
        json.dump(case, out, indent=1)
        out.write("\n")
    with open(os.path.join(directory, "summary.txt"), "w") as out:
        out.write(header.lstrip("# "))
        out.write(f"\ncase {name}: {case['description']}\n")
        for slot in range(2):
            entry = case["capture"]["slots"][slot]
            out.write(f"slot {slot}: beamlet {entry['beamlet']}, {entry['records']} records, lines "
                      f"{entry['first_line']} to {entry['last_line']}\n")
    return periods
