#!/usr/bin/env python3
"""Check the constraints and the packed design against the pin and bank rules."""
import argparse
import json
import re
import subprocess
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

# Port prefix, allowed banks, I/O standard
RULES = [
    ("det_a_", {6}, "LVDS"),
    ("link_a_", {7}, "LVDS"),
    ("det_b_", {3}, "LVDS"),
    ("link_b_", {2, 3}, "LVDS"),
    ("sdram_", {0}, "LVCMOS33"),
    ("eth_", {1}, "LVCMOS33"),
    ("clk_25m", {1}, "LVCMOS33"),
    ("trigger_in", {4}, "LVCMOS33"),
    ("reset_n", {4}, "LVCMOS33"),
    ("status_led", {4}, "LVCMOS33"),
]
BANK_VOLTAGE = {"LVDS": "2.5", "LVCMOS33": "3.3"}
CLOCKS = {"det_a_clk_p": 160.0, "det_b_clk_p": 160.0, "clk_25m": 25.0, "eth_rxc": 139.0}
PCLK_PORTS = ["det_a_clk_p", "det_b_clk_p", "clk_25m", "eth_rxc"]


def parse_lpf(path):
    text = open(path).read()
    locate = dict(re.findall(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', text))
    iobuf = {port: dict(re.findall(r"(\w+)=(\S+)", attrs))
             for port, attrs in re.findall(r'IOBUF PORT "([^"]+)" ([^;]*);', text)}
    frequency = {port: float(value)
                 for port, value in re.findall(r'FREQUENCY PORT "([^"]+)" ([0-9.]+) MHZ;', text, re.I)}
    banks = dict(re.findall(r"BANK (\d+) VCCIO ([0-9.]+) V;", text))
    return locate, iobuf, frequency, {int(b): v for b, v in banks.items()}


def top_ports(path):
    design = json.load(open(path))
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("check_pins: no single top module in the netlist")
    names = []
    for name, port in tops[0]["ports"].items():
        width = len(port["bits"])
        names += [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--log")
    args = parser.parse_args()

    database = json.load(open(DATABASE))
    balls = database["packages"]["CABGA756"]
    sites = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    locate, iobuf, frequency, banks = parse_lpf(args.lpf)
    errors = []

    ports = top_ports(args.json)
    for port in ports:
        base = port.split("[")[0]
        rule = next((r for r in RULES if base.startswith(r[0])), None)
        if rule is None:
            errors.append(f"{port}: no bank rule for this port")
            continue
        if port not in locate:
            errors.append(f"{port}: no LOCATE")
            continue
        ball = locate[port]
        if ball not in balls:
            errors.append(f"{port}: ball {ball} not in CABGA756")
            continue
        where = balls[ball]
        site = sites.get((where["row"], where["col"], where["pio"]))
        if site is None:
            errors.append(f"{port}: ball {ball} has no PIO metadata")
            continue
        bank = site["bank"]
        if bank not in rule[1]:
            errors.append(f"{port}: bank {bank}, expected {sorted(rule[1])}")
        standard = iobuf.get(port, {}).get("IO_TYPE")
        if standard != rule[2]:
            errors.append(f"{port}: IO_TYPE {standard}, expected {rule[2]}")
        if banks.get(bank) != BANK_VOLTAGE[rule[2]]:
            errors.append(f"{port}: bank {bank} VCCIO {banks.get(bank)}, expected {BANK_VOLTAGE[rule[2]]}")
        if rule[2] == "LVDS" and where["pio"] not in ("A", "C"):
            errors.append(f"{port}: LVDS on PIO {where['pio']}, not the true side of a pair")
        if rule[2] == "LVDS" and base.startswith("link_") and where["pio"] != "A":
            errors.append(f"{port}: LVDS output on PIO {where['pio']}, needs an A/B pair")
        if rule[2] == "LVDS" and base.startswith("det_") and iobuf[port].get("DIFFRESISTOR") != "100":
            errors.append(f"{port}: no 100-ohm termination")
        if base in PCLK_PORTS and not site.get("function", "").startswith(("PCLKT", "GR_PCLK")):
            errors.append(f"{port}: ball {ball} is not a clock input ({site.get('function')})")

    for port, mhz in CLOCKS.items():
        if frequency.get(port) != mhz:
            errors.append(f"{port}: FREQUENCY {frequency.get(port)} MHz, expected {mhz}")
    extra = sorted(set(locate) - set(ports))
    for port in extra:
        errors.append(f"{port}: constrained but not a port of the design")

    if args.log:
        log = open(args.log, errors="replace").read()
        for line in log.splitlines():
            if re.search(r"(?i)warning.*(unconstrained|no location|IO|pin)", line):
                errors.append(f"nextpnr: {line.strip()}")

    regenerate = subprocess.run([sys.executable, "scripts/pinplan.py", "--check"],
                                capture_output=True, text=True)
    if regenerate.returncode != 0:
        errors.append("pin plan: " + (regenerate.stderr or regenerate.stdout).strip())

    for error in errors:
        print(error)
    print(f"RESULT pins: {len(ports)} port bits checked, {len(errors)} problems")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
