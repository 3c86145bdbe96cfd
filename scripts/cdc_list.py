#!/usr/bin/env python3
"""List the clock crossings of the synthesized netlist and check them against the crossing document."""
import argparse
import collections
import json
import re
import sys

# Clock nets by name, and the domain each one clocks
CLOCK_NETS = {
    "clk_25m": "osc",
    "det_clk[0]": "det_a", "det_eclk[0]": "det_a",
    "det_clk[1]": "det_b", "det_eclk[1]": "det_b",
    "core_clk": "core",
    "link_clk[0]": "link_a", "link_eclk[0]": "link_a",
    "link_clk[1]": "link_b", "link_eclk[1]": "link_b",
    "sys_clk": "sys",
    "sdram_rd_clk": "sdram_rd",
    "eth_rx_clk": "eth_rx",
}

# Input ports that carry clocks, not data
CLOCK_PORTS = {"clk_25m", "eth_rxc", "det_a_clk_p", "det_b_clk_p"}

# Inputs of the combinational cells, each reaching every output of its cell
COMBINATIONAL = {
    "LUT4": ["A", "B", "C", "D"],
    "CCU2C": ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"],
    "DELAYF": ["A"],
    "DELAYG": ["A"],
    "$_TBUF_": ["A", "E"],
}

GENERATED = re.compile(r"_(LUT4|TRELLIS_FF|CCU2C|DPR16X4|DP16KD|MULT18X18D)_|\$")

KINDS = ("register", "async reset", "memory", "clock control")


class NetlistError(Exception):
    pass


def strip_index(name):
    return re.sub(r"\[\d+\]$", "", name)


class Netlist:
    def __init__(self, path, top):
        try:
            data = json.load(open(path))
        except (OSError, ValueError) as error:
            raise NetlistError(f"cannot read {path}: {error}")
        if top not in data.get("modules", {}):
            raise NetlistError(f"{path} has no module {top}")
        module = data["modules"][top]
        self.cells = module["cells"]

        self.names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            bits = net["bits"]
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    self.names[bit].append(name if len(bits) == 1 else f"{name}[{index}]")

        self.port_of = {}
        for name, port in module["ports"].items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.port_of[bit] = name

        # Drivers: (cell, output port) for every net bit
        self.driver = {}
        for cell_name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction != "output":
                    continue
                for bit in cell["connections"].get(port, []):
                    if isinstance(bit, int):
                        self.driver[bit] = (cell_name, port)

        self.clock_domain = {}
        for bit, names in self.names.items():
            for name in names:
                if name in CLOCK_NETS:
                    self.clock_domain[bit] = CLOCK_NETS[name]

    def net_name(self, bit):
        names = self.names.get(bit)
        if not names:
            return f"net{bit}"
        return max(names, key=lambda n: (n.count("."), -len(n), n))

    def domain(self, cell_name, port):
        bit = self.cells[cell_name]["connections"][port][0]
        if bit not in self.clock_domain:
            raise NetlistError(f"{cell_name}.{port} is clocked by {self.net_name(bit)}, "
                               "which is not a known clock")
        return self.clock_domain[bit]


def ram_is_wide(cell):
    return any(int(cell["parameters"].get(f"DATA_WIDTH_{side}", "0"), 2) == 36 for side in "AB")


def sequential_pins(netlist, cell_name):
    """(domain, input pins sampled in it, kind) of a sequential or clock cell; empty if combinational."""
    cell = netlist.cells[cell_name]
    kind = cell["type"]
    connections = cell["connections"]
    if kind == "TRELLIS_FF":
        domain = netlist.domain(cell_name, "CLK")
        reset_kind = "async reset" if cell["parameters"].get("SRMODE") == "ASYNC" else "register"
        return [(domain, ["DI", "CE"], "register"), (domain, ["LSR"], reset_kind)]
    if kind == "DP16KD":
        # In the 36-bit pseudo dual-port mode both data buses belong to the write port A
        wide = ram_is_wide(cell)
        pins_a = [p for p in connections if re.match(r"(DIA|ADA|CEA|WEA|CSA|OCEA|RSTA)", p)
                  or (wide and p.startswith("DIB"))]
        pins_b = [p for p in connections if re.match(r"(ADB|CEB|WEB|CSB|OCEB|RSTB)", p)
                  or (not wide and p.startswith("DIB"))]
        return [(netlist.domain(cell_name, "CLKA"), pins_a, "register"),
                (netlist.domain(cell_name, "CLKB"), pins_b, "register")]
    if kind == "TRELLIS_DPR16X4":
        return [(netlist.domain(cell_name, "WCK"), ["DI", "WAD", "WRE"], "register")]
    if kind in ("IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F"):
        domain = netlist.domain(cell_name, "SCLK")
        data = [p for p in connections if re.match(r"D\d?$", p)]
        return [(domain, data, "register"), (domain, ["RST"], "clock control")]
    if kind == "ECLKSYNCB":
        return [(netlist.clock_domain.get(connections["ECLKO"][0], "unknown"), ["STOP"], "clock control")]
    if kind == "DCCA":
        return [(netlist.clock_domain.get(connections["CLKO"][0], "unknown"), ["CE"], "clock control")]
    if kind == "CLKDIVF":
        return [(netlist.clock_domain.get(connections["CDIVX"][0], "unknown"), ["RST", "ALIGNWD"],
                 "clock control")]
    if kind == "EHXPLLL":
        return [("pll", ["RST", "STDBY", "PHASESEL0", "PHASESEL1", "PHASEDIR", "PHASESTEP",
                         "PHASELOADREG", "PLLWAKESYNC", "ENCLKOP", "ENCLKOS", "ENCLKOS2", "ENCLKOS3"],
                 "clock control")]
    return []


class Cones:
    """Sources that reach each net through combinational cells, memoized."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def source(self, bit):
        netlist = self.netlist
        if bit in netlist.port_of:
            port = netlist.port_of[bit]
            if port in CLOCK_PORTS:
                return {(netlist.clock_domain.get(bit, "clock"), "clock", port)}, []
            return {("pin", "pin", port)}, []
        if bit not in netlist.driver:
            return set(), []
        cell_name, port = netlist.driver[bit]
        cell = netlist.cells[cell_name]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            return {(netlist.domain(cell_name, "CLK"), "register", None)}, []
        if kind == "DP16KD":
            read_clock = "CLKB" if port.startswith("DOB") or ram_is_wide(cell) else "CLKA"
            return {(netlist.domain(cell_name, read_clock), "register", None)}, []
        if kind in ("IDDRX1F", "IDDRX2F"):
            return {(netlist.domain(cell_name, "SCLK"), "register", None)}, []
        if kind == "TRELLIS_DPR16X4":
            return ({(netlist.domain(cell_name, "WCK"), "memory", cell_name)},
                    cell["connections"]["RAD"])
        if kind == "EHXPLLL" and port == "LOCK":
            return {("pll", "pll", cell_name)}, []
        if kind in ("EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "DCCA"):
            return {(netlist.clock_domain.get(bit, "clock"), "clock", cell_name)}, []
        if kind in COMBINATIONAL:
            inputs = []
            for pin in COMBINATIONAL[kind]:
                inputs.extend(cell["connections"].get(pin, []))
            return set(), inputs
        if kind == "MULT18X18D":
            inputs = []
            for pin, direction in cell["port_directions"].items():
                if direction == "input":
                    inputs.extend(cell["connections"][pin])
            return set(), inputs
        raise NetlistError(f"cell type {kind} ({cell_name}) is not handled")

    def of(self, root):
        if not isinstance(root, int):
            return frozenset()
        stack = [(root, False)]
        while stack:
            bit, expanded = stack.pop()
            if bit in self.memo:
                continue
            own, inputs = self.source(bit)
            inputs = [b for b in inputs if isinstance(b, int)]
            if not expanded:
                pending = [b for b in inputs if b not in self.memo]
                if pending:
                    stack.append((bit, True))
                    stack.extend((b, False) for b in pending)
                    continue
            result = set(own)
            for b in inputs:
                result |= self.memo.get(b, frozenset())
            self.memo[bit] = frozenset(result)
        return self.memo[root]


def memory_name(cell_name):
    return re.sub(r"(\.\d+)+$", "", cell_name)


def register_name(netlist, cell_name, q):
    """The flop's own name, from the cell name that synthesis gave it, without the bit index."""
    aliases = {strip_index(n) for n in netlist.names.get(q, [])}
    base = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell_name)
    plain = [a for a in aliases if not GENERATED.search(a)]
    if base in plain:
        return base, aliases

    # A flop left with only generated names is named after the flop that feeds it, which is
    # the case for the last stage of some reset synchronizers
    if not plain:
        d = netlist.cells[cell_name]["connections"]["DI"][0]
        plain = [strip_index(a) for a in netlist.names.get(d, []) if not GENERATED.search(a)]
        aliases |= set(plain)
    return max(plain or aliases, key=lambda n: (n.count("."), n)), aliases


def src_file(cell):
    for part in cell.get("attributes", {}).get("src", "").split("|"):
        if part.startswith("rtl/"):
            return part.split(":")[0]
    return ""


def find_crossings(netlist):
    cones = Cones(netlist)
    crossings = {}

    def add(source, destination, kind, name, aliases, bits, rtl, edge="posedge"):
        key = (source, destination, kind, name)
        entry = crossings.setdefault(key, {"aliases": set(), "bits": set(), "rtl": set(), "edges": set()})
        entry["aliases"] |= aliases
        entry["bits"] |= bits
        entry["edges"].add(edge)
        if rtl:
            entry["rtl"].add(rtl)

    for cell_name, cell in netlist.cells.items():
        groups = sequential_pins(netlist, cell_name)
        if not groups:
            continue
        edge = "posedge"
        if cell["type"] == "TRELLIS_FF":
            q = cell["connections"]["Q"][0]
            name, aliases = register_name(netlist, cell_name, q)
            aliases.add(name)
            bits = {q}
            if cell["parameters"].get("CLKMUX") == "INV":
                edge = "negedge"
        else:
            name = memory_name(cell_name) if cell["type"] == "DP16KD" else cell_name
            aliases = {name, cell_name}
            bits = {cell_name}
        for domain, pins, kind in groups:
            for pin in pins:
                for bit in cell["connections"].get(pin, []):
                    for source_domain, source_kind, source_cell in cones.of(bit):
                        if source_domain == domain:
                            continue
                        if source_kind == "memory":
                            memory = memory_name(source_cell)
                            add(source_domain, domain, "memory", memory, {memory, source_cell},
                                {source_cell}, src_file(netlist.cells[source_cell]))
                        else:
                            add(source_domain, domain, kind, name, aliases, bits, src_file(cell), edge)

        # A block RAM written in one domain and read in another
        if cell["type"] == "DP16KD":
            domain_a = netlist.domain(cell_name, "CLKA")
            domain_b = netlist.domain(cell_name, "CLKB")
            if domain_a != domain_b:
                for write, source, destination in (("WEA", domain_a, domain_b), ("WEB", domain_b, domain_a)):
                    if any(b != "0" for b in cell["connections"].get(write, [])):
                        memory = memory_name(cell_name)
                        add(source, destination, "memory", memory, {memory, cell_name}, {cell_name}, "")
    return crossings


def glob_match(pattern, text):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), text) is not None


def read_document(path):
    """Rows of the table between the crossing-list markers: (id, from, to, kind, pattern, bound)."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    try:
        start = lines.index(".. netlist crossings begin here")
        end = lines.index(".. netlist crossings end here")
    except ValueError:
        raise NetlistError(f"{path} has no netlist crossing table between its markers")
    rows = []
    for line in lines[start + 1:end]:
        if not line.strip() or set(line.strip()) <= {"=", " "}:
            continue
        fields = line.split()
        if fields[0] == "Id":
            continue
        if len(fields) < 6:
            raise NetlistError(f"{path}: cannot read table row: {line.strip()}")
        identifier, source, destination = fields[0], fields[1], fields[2]
        kind = " ".join(fields[3:-2])
        if kind not in KINDS:
            raise NetlistError(f"{path}: row {identifier} has an unknown kind '{kind}'")
        try:
            bound = None if fields[-2] == "-" else float(fields[-2])
        except ValueError:
            raise NetlistError(f"{path}: row {identifier} has a bound that is not a number")
        rows.append((identifier, source, destination, kind, fields[-1].strip("`"), bound))
    if not rows:
        raise NetlistError(f"{path}: the netlist crossing table is empty")
    return rows


def check(crossings, rows):
    """Crossings that no row covers, rows that cover none, and the bounds of each domain pair."""
    used = collections.Counter()
    missing = []
    bounds = collections.defaultdict(list)
    for (source, destination, kind, name), entry in sorted(crossings.items()):
        matched = [row for row in rows
                   if glob_match(row[1], source) and glob_match(row[2], destination) and row[3] == kind
                   and any(glob_match(row[4], alias) for alias in entry["aliases"])]
        if matched:
            for row in matched:
                used[row] += 1
                for edge in entry["edges"]:
                    bounds[(source, destination, edge)].append(row[5])
        else:
            missing.append((source, destination, kind, name))
    stale = [row for row in rows if used[row] == 0]
    return missing, stale, bounds


def clock_domain(event):
    """Domain of a nextpnr clock event such as 'posedge det_clk[0]', or None for '<async>'."""
    if event.startswith("<"):
        return None
    name = event.split(" ", 1)[1].replace("$TRELLIS_IO_IN", "").replace("$glbnet$", "")
    candidates = [name, name.split(".")[-1]]
    aliases = dict(CLOCK_NETS, eth_rxc="eth_rx")
    for candidate in candidates:
        if candidate in aliases:
            return aliases[candidate]
    raise NetlistError(f"the report names a clock '{name}' that is not a known domain")


def pair_delays(path):
    """(from event, to event, delay) of every cross-domain path in a nextpnr JSON report or log."""
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    if text.lstrip().startswith("{"):
        try:
            paths = json.loads(text)["critical_paths"]
        except (ValueError, KeyError) as error:
            raise NetlistError(f"cannot read the critical paths of {path}: {error}")
        return [(p["from"], p["to"], sum(step["delay"] for step in p["path"])) for p in paths]

    # The log prints the table after placement and again after routing, and the last one counts
    found = {}
    for match in re.finditer(r"Max delay (\S+(?: \S+)?)\s+-> (\S+(?: \S+)?)\s*: ([\d.]+) ns", text):
        found[(match.group(1), match.group(2))] = float(match.group(3))
    return [(source, destination, delay) for (source, destination), delay in found.items()]


def check_report(path, pair_bounds, rst=None, run=None):
    """Longest path of each domain pair against the smallest bound of the rows covering it."""
    longest = {}
    for source_event, destination_event, delay in pair_delays(path):
        source, destination = clock_domain(source_event), clock_domain(destination_event)
        if source is None or destination is None or source == destination:
            continue
        pair = (source, destination, destination_event.split(" ")[0])
        longest[pair] = max(longest.get(pair, 0.0), delay)
    if not longest:
        raise NetlistError(f"{path} holds no path between two clock domains")

    failures = 0
    table = []
    print(f"{'from':9s} {'to':9s} {'edge':8s} {'longest':>8s} {'bound':>6s}")
    for (source, destination, edge), delay in sorted(longest.items()):
        bounds = [b for b in pair_bounds.get((source, destination, edge), []) if b is not None]
        if (source, destination, edge) not in pair_bounds:
            verdict, bound_text = "NOT IN DOCUMENT", "-"
            failures += 1
        elif not bounds:
            verdict, bound_text = "no bound", "-"
        else:
            bound = min(bounds)
            bound_text = f"{bound:.2f}"
            verdict = "ok" if delay < bound else "OVER BOUND"
            failures += delay >= bound
        print(f"{source:9s} {destination:9s} {edge:8s} {delay:8.2f} {bound_text:>6s}  {verdict}")
        table.append((source, destination, edge, f"{delay:.2f}", bound_text, verdict))
    print(f"{len(longest)} domain pairs in the report, {failures} failing")
    if rst:
        write_rst(rst, run or path, table)
    return failures


def write_rst(path, run, table):
    """The routed delays as a reStructuredText table, included by the crossing document."""
    widths = [12, 12, 8, 12, 10, 16]
    rule = "  ".join("=" * w for w in widths)
    head = ("From", "To", "Edge", "Longest, ns", "Bound, ns", "Verdict")
    lines = [f".. Generated by scripts/cdc_list.py --rst from {run}. Do not edit.", "",
             rule, "  ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip(), rule]
    for source, destination, edge, delay, bound, verdict in table:
        cells = (f"``{source}``", f"``{destination}``", edge, delay, bound, verdict)
        lines.append("  ".join(c.ljust(w) for c, w in zip(cells, widths)).rstrip())
    lines += [rule, ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="yosys JSON netlist of the whole design")
    parser.add_argument("--top", default="assembler_top")
    parser.add_argument("--doc", help="crossing document to check against")
    parser.add_argument("--list", action="store_true", help="print every crossing found")
    parser.add_argument("--report", help="nextpnr JSON report or log whose cross-domain paths are checked")
    parser.add_argument("--rst", help="write the routed delays of --report as a table to this file")
    parser.add_argument("--run", help="run record named in the --rst table")
    args = parser.parse_args()
    if args.rst and not args.report:
        parser.error("--rst needs --report")
    if args.report and not args.doc:
        parser.error("--report needs --doc for the bounds")

    try:
        netlist = Netlist(args.netlist, args.top)
        if len(set(netlist.clock_domain.values())) < 2:
            raise NetlistError("fewer than two clock domains recognized")
        crossings = find_crossings(netlist)
        rows = read_document(args.doc) if args.doc else None
    except NetlistError as error:
        print(f"cdc_list: {error}", file=sys.stderr)
        return 2

    if args.list or rows is None:
        for (source, destination, kind, name), entry in sorted(crossings.items()):
            rtl = ",".join(sorted(entry["rtl"]))
            print(f"{source:9s} {destination:9s} {kind:13s} {len(entry['bits']):4d}  {name}  {rtl}")

    groups = len(crossings)
    if rows is None:
        print(f"{groups} crossing groups, no document given")
        return 1

    missing, stale, pair_bounds = check(crossings, rows)
    for source, destination, kind, name in missing:
        print(f"NOT IN DOCUMENT: {source} -> {destination} {kind}: {name}")
    for row in stale:
        print(f"NOT IN NETLIST: row {row[0]} ({row[1]} -> {row[2]} {row[3]}: {row[4]})")
    print(f"{groups} crossing groups, {len(rows)} document rows, "
          f"{len(missing)} not in the document, {len(stale)} rows matching nothing")
    failed = bool(missing or stale)

    if args.report:
        try:
            failed |= check_report(args.report, pair_bounds, args.rst, args.run) > 0
        except NetlistError as error:
            print(f"cdc_list: {error}", file=sys.stderr)
            return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
