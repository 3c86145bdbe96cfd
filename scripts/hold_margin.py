#!/usr/bin/env python3
"""Shortest routed path into each kind of register input, per launching clock, less the input's hold
time from the Trellis timing database. Reads a report.json written with --detailed-timing-report."""
import argparse
import json
import re
import sys

# Largest hold time of the input class at speed grade 8 in the Trellis timing database, in ns
HOLD = {
    "flip-flop": 0.232,     # SLOGICB and SCCU2C, DI, M and CE
    "block RAM address": 0.030,  # DP16KD, DIA
    "block RAM control": 0.323,  # DP16KD, WEB
    "LUT RAM": 0.278,       # SDPRAME, WAD1
    "multiplier": 0.147,    # MULT18X18D, SIGN
    "I/O register": 0.258,  # IOLOGIC, DI
    "output gearbox": 0.0,  # IOLOGIC ODDRX2F, TXDATA
}


def input_class(cell, port):
    if re.fullmatch(r"(AD|DI)[AB]\d+", port):
        return "block RAM address"
    if re.fullmatch(r"(CS|WE|CE|OCE|RST)[AB]\d*", port):
        return "block RAM control"
    if "TRELLIS_DPR16X4" in cell or port.startswith(("WAD", "WRE")):
        return "LUT RAM"
    if "MULT18X18D" in cell:
        return "multiplier"
    if "$IOL" in cell and port.startswith("TXDATA"):
        return "output gearbox"
    if "$IOL" in cell:
        return "I/O register"
    if port in ("DI", "M", "CE", "LSR") or "TRELLIS_FF" in cell:
        return "flip-flop"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    args = parser.parse_args()
    report = json.load(open(args.report))
    timings = report.get("detailed_net_timings")
    if not timings:
        sys.exit("hold_margin: no detailed net timings in the report (run nextpnr with --detailed-timing-report)")

    shortest = {}
    for net in timings:
        for endpoint in net["endpoints"]:
            kind = input_class(endpoint["cell"], endpoint["port"])
            if kind is None or "<async>" in endpoint["event"]:
                continue
            slack = endpoint["delay"][0] - HOLD[kind]
            key = (endpoint["event"], kind)
            if key not in shortest or slack < shortest[key][0]:
                shortest[key] = (slack, endpoint["delay"][0], f"{endpoint['cell']}.{endpoint['port']}")
    if not shortest:
        sys.exit("hold_margin: no register inputs found")

    for (event, kind), (slack, delay, where) in sorted(shortest.items(), key=lambda item: item[1][0]):
        print(f"{event:45s} {kind:17s} shortest {delay:5.2f} ns, less hold {slack:5.2f} ns  {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
