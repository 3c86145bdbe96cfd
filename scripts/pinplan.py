#!/usr/bin/env python3
"""Check the pin and bank plan against the Trellis database and write the LPF and the pin table."""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_DATABASE = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA756"
LPF_PATH = ROOT / "constraints" / "assembler.lpf"
DOC_PATH = ROOT / "doc" / "pins.rst"
TABLE_BEGIN = ".. generated pin table begins here"
TABLE_END = ".. generated pin table ends here"
CONFIG_FUNCTION = re.compile(r"(D\d|SN|CS1N|HOLDN|DOUT|WRITEN|MCLK|CCLK|PROGRAMN|INITN|DONE|CFG|TDI|TDO|TMS|TCK)\b")

# Bank voltages
BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "2.5", 4: "3.3", 6: "2.5", 7: "2.5"}

# I/O settings by kind
SETTINGS = {
    "lvds_in":     "IO_TYPE=LVDS DIFFRESISTOR=100",
    "lvds_out":    "IO_TYPE=LVDS",
    "clock_in":    "IO_TYPE=LVCMOS33 PULLMODE=NONE",
    "fast_out":    "IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST",
    "fast_inout":  "IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN",
    "fast_in":     "IO_TYPE=LVCMOS33 PULLMODE=NONE",
    "slow_out":    "IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW",
    "slow_inout":  "IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP",
    "led_out":     "IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=SLOW",
    "pulldown_in": "IO_TYPE=LVCMOS33 PULLMODE=DOWN",
    "pullup_in":   "IO_TYPE=LVCMOS33 PULLMODE=UP",
}

DIRECTION = {
    "lvds_in": "in", "lvds_out": "out", "clock_in": "in", "fast_out": "out",
    "fast_inout": "inout", "fast_in": "in", "slow_out": "out", "slow_inout": "inout",
    "led_out": "out", "pulldown_in": "in", "pullup_in": "in",
}

# Input clock frequencies in MHz. eth_rxc is timed at the shortest receive cycle that RGMII
# allows (7.2 ns), not at its nominal 125 MHz.
CLOCKS = {"det_a_clk_p": 160, "det_b_clk_p": 160, "clk_25m": 25, "eth_rxc": 139}


def bus(name, balls):
    return [(f"{name}[{i}]", ball) for i, ball in enumerate(balls)]


def build_plan():
    """Return the pin plan as a list of (interface, bank, kind, port, ball, rule)."""
    plan = []

    def add(interface, bank, kind, pins, rule=""):
        for port, ball in pins:
            plan.append((interface, bank, kind, port, ball, rule))

    # Detector group A, bank 6
    add("Detector A", 6, "lvds_in", [("det_a_clk_p", "P5")], "pclk")
    add("Detector A", 6, "lvds_in", [("det_a_frame_p", "R6")])
    add("Detector A", 6, "lvds_in",
        bus("det_a_data_p", ["R4", "P2", "N1", "R1", "T1", "Y7", "Y4", "AB5"]))

    # Detector group B, bank 3
    add("Detector B", 3, "lvds_in", [("det_b_clk_p", "P28")], "pclk")
    add("Detector B", 3, "lvds_in", [("det_b_frame_p", "R29")])
    add("Detector B", 3, "lvds_in",
        bus("det_b_data_p", ["P31", "N32", "R32", "T32", "Y26", "Y29", "AB28", "AD27"]))

    # Comparator link A, bank 7
    add("Link A", 7, "lvds_out", bus("link_a_data_p", ["D4", "B1", "F3", "H2", "K2", "L2"]))
    add("Link A", 7, "lvds_out", [("link_a_clk_p", "F2"), ("link_a_frame_p", "H6")])

    # Comparator link B, bank 2
    add("Link B", 2, "lvds_out", bus("link_b_data_p", ["D29", "B32", "F30", "H31", "K31", "L31"]))
    add("Link B", 2, "lvds_out", [("link_b_clk_p", "F31")])

    # Link B's frame pair sits in bank 3, so that link B's edge clock reaches
    # bank 3 first and detector B takes the other edge clock index there
    add("Link B", 3, "lvds_out", [("link_b_frame_p", "R27")])

    # SDRAM, bank 0
    sdram_balls = iter(["A2", "A3", "A4", "A5", "D7", "C7", "B7", "A7", "F8", "E8",
                        "D8", "C8", "B8", "A8", "F9", "D9", "C9", "A9", "F10", "E10",
                        "D10", "C10", "B10", "A10", "F11", "E11", "D11", "C11", "B11", "A11",
                        "F13", "D13", "C13", "A13", "F14", "E14", "D14", "C14", "B14"])
    add("SDRAM", 0, "fast_inout", bus("sdram_dq", [next(sdram_balls) for _ in range(8)]))
    add("SDRAM", 0, "fast_out", [("sdram_dqm[0]", next(sdram_balls))])
    add("SDRAM", 0, "fast_out", bus("sdram_a", [next(sdram_balls) for _ in range(13)]))
    add("SDRAM", 0, "fast_out", bus("sdram_ba", [next(sdram_balls) for _ in range(2)]))
    add("SDRAM", 0, "fast_out", [(port, next(sdram_balls)) for port in
                                 ("sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n",
                                  "sdram_cas_n", "sdram_we_n")])
    add("SDRAM", 0, "fast_out", [("sdram_dqm[1]", next(sdram_balls))])
    high_dq = [next(sdram_balls) for _ in range(8)]
    add("SDRAM", 0, "fast_inout", [(f"sdram_dq[{8 + i}]", ball) for i, ball in enumerate(high_dq)])

    # Ethernet PHY and oscillator, bank 1
    add("Oscillator", 1, "clock_in", [("clk_25m", "A18")], "pclk")
    add("Ethernet", 1, "clock_in", [("eth_rxc", "E17")], "pclk")
    add("Ethernet", 1, "fast_out", [("eth_txc", "A19"), ("eth_tx_ctl", "B19")])
    add("Ethernet", 1, "fast_out", bus("eth_txd", ["C19", "D19", "E19", "F19"]))
    add("Ethernet", 1, "fast_in", [("eth_rx_ctl", "A20")])
    add("Ethernet", 1, "fast_in", bus("eth_rxd", ["C20", "D20", "F20", "A22"]))
    add("Ethernet", 1, "slow_out", [("eth_mdc", "B22")])
    add("Ethernet", 1, "slow_inout", [("eth_mdio", "C22")])
    add("Ethernet", 1, "slow_out", [("eth_reset_n", "D22")])

    # Trigger, reset and LEDs, bank 4
    add("Control", 4, "pulldown_in", [("trigger_in", "AM28")])
    add("Control", 4, "pullup_in", [("reset_n", "AM29")])
    add("Control", 4, "led_out",
        bus("status_led", ["AL28", "AK28", "AK32", "AJ32", "AM30", "AL30", "AK31", "AJ31",
                           "AM31", "AL32", "AG28", "AG29", "AJ28", "AH28", "AH30", "AG30"]))
    return plan


def site_name(info):
    row, col, pio = info["row"], info["col"], info["pio"]
    if col == 0:
        return f"PL{row}{pio}"
    if row == 0:
        return f"PT{col}{pio}"
    if info["bank"] in (2, 3):
        return f"PR{row}{pio}"
    return f"PB{col}{pio}"


def load_database(path):
    database = json.loads(Path(path).read_text())
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    balls = {}
    sites = {}
    for ball, location in database["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        info = dict(metadata[key])
        info["ball"] = ball
        balls[ball] = info
        sites[key] = ball
    return balls, sites


def check_plan(plan, balls, sites):
    """Resolve every pin and return (rows, errors)."""
    errors = []
    rows = []
    used = {}
    config_bank = 8

    def claim(ball, port):
        if ball in used:
            errors.append(f"{port}: ball {ball} already used by {used[ball]}")
        used[ball] = port

    for interface, bank, kind, port, ball, rule in plan:
        info = balls.get(ball)
        if info is None:
            errors.append(f"{port}: ball {ball} is not in {PACKAGE}")
            continue
        function = info.get("function", "")
        if info["bank"] == config_bank or CONFIG_FUNCTION.match(function):
            errors.append(f"{port}: ball {ball} is a configuration pin ({function or 'bank 8'})")
        if info["bank"] != bank:
            errors.append(f"{port}: ball {ball} is in bank {info['bank']}, planned bank {bank}")
        if BANK_VCCIO.get(info["bank"]) == "2.5" and not kind.startswith("lvds"):
            errors.append(f"{port}: single-ended {kind} in a 2.5 V bank")
        if BANK_VCCIO.get(info["bank"]) == "3.3" and kind.startswith("lvds"):
            errors.append(f"{port}: LVDS in a 3.3 V bank")
        claim(ball, port)

        complement = ""
        if kind.startswith("lvds"):
            if info["pio"] != "A" or info["col"] not in (0, 126):
                errors.append(f"{port}: LVDS needs the A pin of a left or right A/B pair, "
                              f"{ball} is {site_name(info)}")
            else:
                partner = sites.get((info["row"], info["col"], "B"))
                if partner is None:
                    errors.append(f"{port}: complement of {ball} is not bonded")
                else:
                    complement = partner
                    claim(partner, port.replace("_p", "_n", 1))
        if rule == "pclk":
            prefix = f"PCLKT{info['bank']}_"
            if not function.startswith(prefix):
                errors.append(f"{port}: ball {ball} is not a {prefix}n clock input ({function or 'none'})")
        if port in CLOCKS and rule != "pclk":
            errors.append(f"{port}: clock port without the pclk rule")
        rows.append(dict(interface=interface, port=port, ball=ball, complement=complement,
                         bank=info["bank"], site=site_name(info), function=function,
                         kind=kind, direction=DIRECTION[kind], settings=SETTINGS[kind]))

    for port in CLOCKS:
        if port not in {row["port"] for row in rows}:
            errors.append(f"{port}: clock port missing from the plan")
    return rows, errors


def render_lpf(rows):
    lines = [
        "# Generated by scripts/pinplan.py from the Trellis database. Do not edit, run the script.",
        "",
        "# Bank voltages",
    ]
    for bank in sorted(BANK_VCCIO):
        lines.append(f"BANK {bank} VCCIO {BANK_VCCIO[bank]} V;")

    lines += ["", "# Input clocks"]
    for port, mhz in CLOCKS.items():
        lines.append(f'FREQUENCY PORT "{port}" {mhz} MHZ;')

    interface = None
    for row in rows:
        if row["interface"] != interface:
            interface = row["interface"]
            lines += ["", f"# {interface}"]
        lines.append(f'LOCATE COMP "{row["port"]}" SITE "{row["ball"]}";')
        lines.append(f'IOBUF PORT "{row["port"]}" {row["settings"]};')
    return "\n".join(lines) + "\n"


def render_table(rows):
    header = ("Port", "Dir", "Ball", "Complement", "Bank", "Site", "Function", "Settings")
    body = [(r["port"], r["direction"], r["ball"], r["complement"] or "-", str(r["bank"]),
             r["site"], r["function"] or "-", r["settings"]) for r in rows]
    widths = [max(len(h), *(len(b[i]) for b in body)) for i, h in enumerate(header)]
    rule = "  ".join("=" * w for w in widths)

    def line(cells):
        return "  ".join(c.ljust(w) for c, w in zip(cells, widths)).rstrip()

    out = [TABLE_BEGIN, "", rule, line(header), rule]
    out += [line(b) for b in body]
    out += [rule, "", TABLE_END]
    return "\n".join(out)


def render_doc(current, rows):
    pattern = re.compile(re.escape(TABLE_BEGIN) + ".*?" + re.escape(TABLE_END), re.S)
    if not pattern.search(current):
        raise SystemExit(f"{DOC_PATH}: pin table markers not found")
    return pattern.sub(lambda _: render_table(rows), current)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", default=str(DEFAULT_DATABASE))
    parser.add_argument("--check", action="store_true",
                        help="fail if the LPF or the pin table differs from what would be written")
    parser.add_argument("--ball", action="append", default=[], metavar="PORT=BALL",
                        help="move one port to another ball (for trying alternatives)")
    args = parser.parse_args()

    if not Path(args.database).is_file():
        print(f"error: Trellis database {args.database} not found", file=sys.stderr)
        return 1
    balls, sites = load_database(args.database)

    plan = build_plan()
    for override in args.ball:
        port, _, ball = override.partition("=")
        matches = [i for i, entry in enumerate(plan) if entry[3] == port]
        if not matches:
            print(f"error: no port {port} in the plan", file=sys.stderr)
            return 1
        for i in matches:
            plan[i] = plan[i][:4] + (ball,) + plan[i][5:]

    rows, errors = check_plan(plan, balls, sites)
    if errors:
        for error in errors:
            print(f"error: {error}", file=sys.stderr)
        return 1

    lpf = render_lpf(rows)
    doc = render_doc(DOC_PATH.read_text(), rows)
    if args.check:
        stale = [str(p) for p, text in ((LPF_PATH, lpf), (DOC_PATH, doc))
                 if not p.is_file() or p.read_text() != text]
        for path in stale:
            print(f"error: {path} is out of date, run scripts/pinplan.py", file=sys.stderr)
        if stale:
            return 1
    else:
        LPF_PATH.write_text(lpf)
        DOC_PATH.write_text(doc)

    used = len(rows) + sum(1 for r in rows if r["complement"])
    print(f"{len(rows)} ports on {used} balls of {len(balls)}, all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
