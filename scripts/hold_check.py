#!/usr/bin/env python3
"""Check that nextpnr stops on a planted hold violation, and read hold outcomes from its logs."""
import argparse
import os
import re
import subprocess
import sys

DEVICE = ["--85k", "--package", "CABGA756", "--speed", "8"]
SOURCE = "flow/hold_check/hold_plant.sv"
LPF = "flow/hold_check/hold_check.lpf"

HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations", re.M)
HOLD_PATH = re.compile(r"^(?:ERROR|Warning): Hold/min time violation for (?:clock '([^']+)'|path '([^']+)' -> '([^']+)')",
                       re.M)
FINAL_FMAX = re.compile(r"^(?:Info|ERROR): (?:Max frequency for clock|No Fmax available|Critical path report for)", re.M)
RELATED = re.compile(r"^Info:\s+clk-to-clk\s", re.M)


def read_hold(text):
    """Hold outcome of one nextpnr log: (violations, paths, related, reason). Violations is None
    when the log does not show that the timing analysis after routing ran. Related counts the
    path segments between related clocks, whose clock-to-clock delay nextpnr 0.11.1 applies
    with the wrong sign."""
    routed = text.rfind("Routing complete.")
    if routed < 0:
        return None, [], 0, "routing did not complete"
    final = text[routed:]
    if not FINAL_FMAX.search(final):
        return None, [], 0, "no timing analysis after routing"
    related = len(RELATED.findall(final))
    paths = []
    for match in HOLD_PATH.finditer(final):
        paths.append(match.group(1) if match.group(1) else f"{match.group(2)} -> {match.group(3)}")
    counts = HOLD_COUNT.findall(final)
    if counts:
        return int(counts[-1]), paths, related, "reported by nextpnr"
    if paths:
        return None, paths, related, "violations listed without their count"
    return 0, [], related, "no hold line after routing"


def synthesize(top, out, source):
    # read_verilog rather than read_slang, which cannot see the LUT4 cell that synth_ecp5 brings
    netlist = os.path.join(out, f"{top}.json")
    script = f"read_verilog -sv {source}; synth_ecp5 -top {top} -json {netlist}"
    with open(os.path.join(out, f"{top}_yosys.log"), "w") as log:
        result = subprocess.run(["yosys", "-p", script], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"yosys failed on {top}, see {out}/{top}_yosys.log")
    return netlist


def place_and_route(netlist, out, top):
    log = os.path.join(out, f"{top}_nextpnr.log")
    with open(os.path.join(out, f"{top}_stdout.txt"), "w") as console:
        result = subprocess.run(["nextpnr-ecp5", *DEVICE, "--json", netlist, "--lpf", LPF, "--seed", "1",
                                 "--log", log], stdout=console, stderr=subprocess.STDOUT)
    text = open(log, errors="replace").read() if os.path.isfile(log) else ""
    return result.returncode, text


def canary(out, source=SOURCE):
    """Run the planted design and its control. Returns (passed, lines)."""
    os.makedirs(out, exist_ok=True)
    lines = []
    passed = True
    try:
        planted_code, planted = place_and_route(synthesize("hold_plant", out, source), out, "hold_plant")
        control_code, control = place_and_route(synthesize("hold_control", out, source), out, "hold_control")
    except (OSError, RuntimeError) as error:
        return False, [f"hold check cannot run: {error}"]

    count, paths, _, reason = read_hold(planted)
    lines.append(f"planted: nextpnr exit {planted_code}, hold violations {count} ({reason})")
    lines += [f"  flagged {path}" for path in paths]
    if not count or planted_code == 0:
        passed = False
        lines.append("planted: FAIL, nextpnr did not stop on the planted hold violation")
    late_capture = any(path.endswith("-> 'posedge chain[8]'") for path in paths)
    late_launch = any(path.startswith("posedge chain[8] ->") for path in paths)
    if late_launch and not late_capture:
        lines.append("planted: note, only the pair with the late launch clock is flagged, so nextpnr applies "
                     "the clock-to-clock delay of related clocks with the wrong sign")

    count, paths, _, reason = read_hold(control)
    lines.append(f"control: nextpnr exit {control_code}, hold violations {count} ({reason})")
    if count != 0 or control_code != 0:
        passed = False
        lines.append("control: FAIL, the design without a planted violation did not pass cleanly")
    return passed, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/hold_check")
    parser.add_argument("--source", default=SOURCE)
    args = parser.parse_args()
    passed, lines = canary(args.out, args.source)
    print("\n".join(lines))
    print(f"RESULT hold check: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
