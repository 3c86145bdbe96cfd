#!/usr/bin/env python3
"""Check that every net the testbench reads in netlist mode is driven in the synthesized JSON."""
import argparse
import json
import re
import sys

ESCAPED = re.compile(r"dut\.\\(\S+)")
PLAIN = re.compile(r"dut\.([A-Za-z_][A-Za-z0-9_]*)\b")
DEFINED = {"TB_NETLIST"}


def netlist_lines(path):
    """Lines of the testbench that a build with TB_NETLIST compiles, with TB_HOST_PATH expanded."""
    stack = []
    for number, line in enumerate(open(path), 1):
        directive = re.match(r"\s*`(ifdef|ifndef|else|endif)\b\s*(\w*)", line)
        if directive:
            kind, name = directive.groups()
            if kind in ("ifdef", "ifndef"):
                stack.append((name in DEFINED) == (kind == "ifdef"))
            elif kind == "else":
                stack[-1] = not stack[-1]
            else:
                stack.pop()
            continue
        if all(stack) and not line.lstrip().startswith("`define"):
            yield number, line.replace("`TB_HOST_PATH.", "dut.\\u_host.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True, help="netlist from synthesis")
    parser.add_argument("--testbench", default="tb/tb_top.sv")
    parser.add_argument("--top", default="assembler_top")
    args = parser.parse_args()

    module = json.load(open(args.json))["modules"][args.top]
    nets, cells = module["netnames"], module["cells"]
    driven = set()
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                driven.update(bit for bit in bits if isinstance(bit, int))
    for port in module["ports"].values():
        if port["direction"] == "input":
            driven.update(bit for bit in port["bits"] if isinstance(bit, int))

    names = {}
    for number, line in netlist_lines(args.testbench):
        for name in ESCAPED.findall(line) + PLAIN.findall(line):
            names.setdefault(name, number)

    problems = 0
    for name, number in sorted(names.items(), key=lambda item: item[1]):
        if name in nets:
            bits = nets[name]["bits"]
            undriven = [i for i, bit in enumerate(bits) if isinstance(bit, int) and bit not in driven]
            if undriven:
                print(f"{args.testbench}:{number}: {name} has {len(undriven)} of {len(bits)} bits that "
                      f"no cell drives (bits {undriven[:8]})")
                problems += 1
        elif name not in cells:
            print(f"{args.testbench}:{number}: {name} is neither a net nor a cell of the netlist")
            problems += 1
    if not names:
        print(f"{args.testbench}: no netlist probes found")
        problems += 1
    print(f"RESULT netlist probes: {len(names)} names checked, {problems} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
