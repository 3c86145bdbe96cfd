#!/usr/bin/env python3
"""SDRAM write data window and RGMII receive window of routed seeds (doc/sdram_timing.rst, doc/interface_timing.rst)."""
import argparse
import json
import os
import re
import sys

# Trellis timing database, speed grade 8
FLOP_CLOCK_TO_Q = (0.328, 0.395)
ODDR_CLOCK_TO_OUT = (0.739, 0.743)
PAD_TO_INPUT = (0.921, 0.970)
IDDR_SETUP, IDDR_HOLD = 0.305, 0.197

# Window of d for the SDRAM write data, from the budget in doc/sdram_timing.rst
SDRAM_D_LEAST, SDRAM_D_MOST = -0.2, 5.5

# Assumed figures of doc/interface_timing.rst
PRIMARY_NETWORK = 0.3
DELAYG = 0.95
RGMII_SKEW_ALLOWANCE = 1.0

# nextpnr gives one delay per routed arc. The earliest eth_rxc edge takes the minimum delays of
# the same pips, 0.067 ns below the routed 0.779 ns on every seed of e790bae.
CLOCK_PIP_SPREAD = 0.067

CLOCK_LINE = re.compile(r"^clock into DCCA \S*eth_rxc\S* from eth_rxc\$tr_io: ([\d.]+) ns$")
PIN_LINE = re.compile(r"^pin (eth_rx_ctl|eth_rxd\[\d\])\$TRELLIS_IO_IN to \S+: ([\d.]+) ns$")


def sdram_window(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    delays = []
    for net in report.get("detailed_net_timings", []):
        if "u_capture.u_controller.dq_out_q" not in net["driver"]:
            continue
        for endpoint in net["endpoints"]:
            if endpoint["cell"].startswith("sdram_dq["):
                delays.extend(endpoint["delay"])
    if len(delays) < 32:
        sys.exit(f"io_windows: {report_path}: {len(delays) // 2} SDRAM write data routes found, 16 expected "
                 "(was --detailed-timing-report given?)")
    least = FLOP_CLOCK_TO_Q[0] + min(delays) - ODDR_CLOCK_TO_OUT[1]
    most = FLOP_CLOCK_TO_Q[1] + max(delays) - ODDR_CLOCK_TO_OUT[0]
    return least, most


def rgmii_window(delays_path):
    clock, pins = None, {}
    with open(delays_path) as handle:
        for text in handle:
            text = text.strip()
            match = CLOCK_LINE.match(text)
            if match:
                clock = float(match.group(1))
            match = PIN_LINE.match(text)
            if match:
                pins[match.group(1)] = float(match.group(2))
    if clock is None or len(pins) != 5:
        sys.exit(f"io_windows: {delays_path}: eth_rxc clock delay or the five receive pins missing")
    clock_early = PAD_TO_INPUT[0] + clock - CLOCK_PIP_SPREAD + PRIMARY_NETWORK
    clock_late = PAD_TO_INPUT[1] + clock + PRIMARY_NETWORK
    data_least = PAD_TO_INPUT[0] + min(pins.values()) + DELAYG
    data_most = PAD_TO_INPUT[1] + max(pins.values()) + DELAYG
    setup = clock_early - IDDR_SETUP - (data_most - RGMII_SKEW_ALLOWANCE)
    hold = (data_least + RGMII_SKEW_ALLOWANCE) - (clock_late + IDDR_HOLD)
    return clock, max(pins.values()), setup, hold


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("seeds", nargs="+", help="seed folders of scripts/pnr.py (report.json, routed_delays.txt)")
    args = parser.parse_args()

    worst = {"sdram_hold": None, "sdram_setup": None, "rgmii_setup": None, "rgmii_hold": None}
    for folder in args.seeds:
        for name in ("report.json", "routed_delays.txt"):
            if not os.path.exists(os.path.join(folder, name)):
                sys.exit(f"io_windows: {folder}/{name} missing")
        least, most = sdram_window(os.path.join(folder, "report.json"))
        clock, data, setup, hold = rgmii_window(os.path.join(folder, "routed_delays.txt"))
        figures = {"sdram_hold": least - SDRAM_D_LEAST, "sdram_setup": SDRAM_D_MOST - most,
                   "rgmii_setup": setup, "rgmii_hold": hold}
        for key, value in figures.items():
            worst[key] = value if worst[key] is None else min(worst[key], value)
        print(f"{folder}: SDRAM write data d {least:.2f} to {most:.2f} ns, hold margin "
              f"{figures['sdram_hold']:.2f}, setup margin {figures['sdram_setup']:.2f}; RGMII eth_rxc "
              f"{clock:.3f} ns, data {data:.3f} ns, setup margin {setup:.3f}, hold margin {hold:.3f}")

    failed = [key for key, value in worst.items() if value <= 0]
    print("RESULT worst margins: " + ", ".join(f"{key} {value:.2f} ns" for key, value in worst.items())
          + (": FAIL " + " ".join(failed) if failed else ": PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
