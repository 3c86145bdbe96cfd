#!/usr/bin/env python3
"""Summarise the cell counts of a synth_ecp5 log and fail on a missing section."""
import re
import sys

CELLS = ["LUT4", "TRELLIS_FF", "CCU2C", "DP16KD", "PDPW16KD", "MULT18X18D", "ALU54B",
         "TRELLIS_DPR16X4", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "IDDRX2F", "ODDRX2F", "DELAYF"]


def main(path):
    text = open(path).read()
    marker = text.rfind("=== design hierarchy ===")
    if marker < 0:
        marker = text.rfind("Printing statistics")
    if marker < 0:
        sys.exit(f"report_synth: no statistics section in {path}")
    section = text[marker:]
    counts = {}
    for cell in CELLS:
        match = re.search(r"^\s*(\d+)\s+" + cell + r"\s*$", section, re.M)
        counts[cell] = int(match.group(1)) if match else 0
    if counts["LUT4"] == 0:
        sys.exit("report_synth: no LUT4 count found")
    for cell in CELLS:
        print(f"{cell:16s} {counts[cell]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
