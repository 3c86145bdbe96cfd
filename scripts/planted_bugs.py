#!/usr/bin/env python3
"""Plant bugs in copies of the design and check that CI's checks catch each one.

'draw' picks lines, from the whole design or from given lines of one file, and a fault
for each from a fixed list of operators, and appends them to the committed table. 'run' applies every row of the table to its own copy of
the tree and runs the checks that must catch it.
"""
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "tests/mutants/table.tsv"
FIELDS = ["id", "file", "line", "operator", "original", "mutated"]

# Fixed list of operators: name, pattern, replacement, kinds of file it applies to
OPERATORS = [
    ("eq-to-ne", r"==", "!=", "rtl"),
    ("ne-to-eq", r"!=", "==", "rtl"),
    ("and-to-or", r"&&", "||", "rtl"),
    ("or-to-and", r"\|\|", "&&", "rtl"),
    ("plus-to-minus", r"(?<=[\w\)\]] )\+(?= [\w\(])", "-", "rtl"),
    ("minus-to-plus", r"(?<=[\w\)\]] )-(?= [\w\(])", "+", "rtl"),
    ("constant-plus-one", r"(?<![\w'.])(\d+)(?![\w'.])", None, "rtl"),
    ("bit-flip", r"1'b([01])", None, "rtl"),
    ("negate-condition", r"\bif \((.+)\)", None, "rtl"),
    ("io-type", r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25", "lpf"),
    ("halve-frequency", r"FREQUENCY (PORT|NET) (\S+) ([0-9.]+) ((?i:MHz))", None, "lpf"),
    ("drop-termination", r"DIFFRESISTOR=100", "DIFFRESISTOR=OFF", "lpf"),
]

# Checks run on a mutated copy, per kind of file, quickest first. UNITS stands for the unit
# testbenches that read the mutated file, since no other one can see the bug.
UNITS = "units"
SIM = "sim"
CHECKS = {
    "rtl": [["make", "lint"], SIM, UNITS],
    "lpf": [["make", "pack"]],
}

# Top-level cases that fail on the unchanged design, one per line with the known issue after a
# tab. A planted bug runs only cases that pass, because a case that fails anyway cannot catch it.
FAILING_CASES = "tests/mutants/failing_cases.tsv"

# Notes on the rows of the table: id, mark, the cases that can see the fault (space-separated)
# and the reason. A row with cases runs only those, a row without a note every passing case.
# A row marked equivalent stays in the table, but it is not run and never counts as a catch.
NOTES = "tests/mutants/notes.tsv"
NOTE_FIELDS = ["id", "mark", "cases", "reason"]
EQUIVALENT = "equivalent"


def read_notes():
    if not os.path.exists(NOTES):
        return {}
    with open(NOTES) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    notes = {}
    for row in rows:
        if list(row) != NOTE_FIELDS or None in row.values() or not row["id"] or not row["reason"]:
            raise SystemExit(f"{NOTES}: a row needs {', '.join(NOTE_FIELDS)}: {row}")
        if row["mark"] not in ("", EQUIVALENT):
            raise SystemExit(f"{NOTES}: {row['id']} has mark '{row['mark']}', not '{EQUIVALENT}' or none")
        if row["mark"] != EQUIVALENT and not row["cases"].split():
            raise SystemExit(f"{NOTES}: {row['id']} names no case and is not marked {EQUIVALENT}")
        if row["id"] in notes:
            raise SystemExit(f"{NOTES}: two notes on {row['id']}")
        notes[row["id"]] = {"mark": row["mark"], "cases": row["cases"].split()}
    return notes


def sim_command(row_id, every_case=False):
    """make tb-run on the cases of the row's note, or on every case that passes on the unchanged design."""
    cases = sorted(os.path.dirname(path) + "/" for path in
                   (os.path.join("tests/cases", name, "case.json") for name in os.listdir("tests/cases"))
                   if os.path.isfile(path))
    failing = []
    if os.path.exists(FAILING_CASES):
        with open(FAILING_CASES) as handle:
            failing = [line.split("\t")[0] for line in handle.read().splitlines() if line.strip()]
    for name in failing:
        if f"tests/cases/{name}/" not in cases:
            raise SystemExit(f"{FAILING_CASES}: no case {name}")
    kept = [case for case in cases if case.split("/")[2] not in failing]
    chosen = None if every_case else read_notes().get(row_id, {}).get("cases")
    if chosen:
        for name in chosen:
            if f"tests/cases/{name}/" not in cases:
                raise SystemExit(f"{NOTES}: {row_id} names no case {name}")
            if name in failing:
                raise SystemExit(f"{NOTES}: {row_id} names {name}, which fails on the unchanged design")
        kept = [f"tests/cases/{name}/" for name in chosen]
    return ["make", "tb-run", "CASE=" + " ".join(kept)]


def kind_of(path):
    if path.endswith(".lpf"):
        return "lpf"
    return "rtl"


def outside_strings(line, pattern, kind):
    """First match of pattern that is not inside a string literal of an RTL line."""
    for match in re.finditer(pattern, line):
        if kind != "rtl" or line[:match.start()].count('"') % 2 == 0:
            return match
    return None


def apply(operator, line):
    name, pattern, replacement, kind = next(op for op in OPERATORS if op[0] == operator)
    match = outside_strings(line, pattern, kind)
    if not match:
        return None
    if name == "constant-plus-one":
        new = str(int(match.group(1)) + 1)
    elif name == "bit-flip":
        new = "1'b" + ("1" if match.group(1) == "0" else "0")
    elif name == "negate-condition":
        new = f"if (!({match.group(1)}))"
    elif name == "halve-frequency":
        new = f"FREQUENCY {match.group(1)} {match.group(2)} {float(match.group(3)) / 2:g} {match.group(4)}"
    else:
        new = replacement
    return line[:match.start()] + new + line[match.end():]


def candidates(files):
    for path in files:
        kind = kind_of(path)
        with open(path) as handle:
            for number, text in enumerate(handle, 1):
                stripped = text.strip()
                if not stripped or stripped.startswith(("//", "#")):
                    continue
                if kind == "rtl" and re.match(r"\s*(localparam|parameter|module|import|input|output|`)", text):
                    continue
                for operator in OPERATORS:
                    if operator[3] == kind and apply(operator[0], text) not in (None, text):
                        yield path, number, operator[0], text.rstrip("\n")


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def line_ranges(text):
    """Line numbers of a list such as 75-77,87 (ranges inclusive)."""
    numbers = set()
    for part in text.split(","):
        match = re.fullmatch(r"\s*(\d+)\s*(?:-\s*(\d+)\s*)?", part)
        if not match or int(match.group(2) or match.group(1)) < int(match.group(1)):
            raise SystemExit(f"planted bugs: '{part}' in --lines is not a line or a range of lines")
        numbers.update(range(int(match.group(1)), int(match.group(2) or match.group(1)) + 1))
    return numbers


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    rtl = sorted(os.path.join(d, f) for d, _, fs in os.walk("rtl") for f in fs if f.endswith(".sv"))
    pools = {"rtl": list(candidates(rtl)), "lpf": list(candidates(["constraints/assembler.lpf"]))}

    # Files left out of the draw
    excluded = {os.path.normpath(path) for path in args.exclude}
    for path in sorted(excluded):
        if not os.path.isfile(path):
            raise SystemExit(f"planted bugs: no file {path} to exclude")
    if args.file and os.path.normpath(args.file) in excluded:
        raise SystemExit(f"planted bugs: {args.file} is both drawn from and excluded")
    pools = {kind: [c for c in pool if c[0] not in excluded] for kind, pool in pools.items()}

    # A draw inside one piece of logic takes its lines from that file only
    if args.file:
        if not os.path.isfile(args.file):
            raise SystemExit(f"planted bugs: no file {args.file}")
        numbers = line_ranges(args.lines) if args.lines else None
        kind = kind_of(args.file)
        pools = {kind: [c for c in pools[kind] if c[0] == os.path.normpath(args.file)
                        and (numbers is None or c[1] in numbers)]}
        pools.setdefault("rtl" if kind == "lpf" else "lpf", [])
        if not pools[kind]:
            raise SystemExit(f"planted bugs: no line of {args.file} in '{args.lines}' takes an operator")
        print(f"planted bugs: drawing from {len(pools[kind])} faults of {args.file}", file=sys.stderr)
    elif args.lines:
        raise SystemExit("planted bugs: --lines needs --file")
    for kind, count in (("lpf", args.constraints), ("rtl", args.rtl)):
        if count and not pools[kind]:
            raise SystemExit(f"planted bugs: no {kind} line to draw from")
    next_id = max([int(r["id"][1:]) for r in rows] + [0]) + 1
    wanted = [("lpf", args.constraints)] + [("rtl", args.rtl)]
    with_header = not os.path.exists(TABLE)
    with open(TABLE, "a", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        if with_header:
            writer.writeheader()
        for kind, count in wanted:
            for _ in range(count):
                path, number, operator, text = rng.choice(pools[kind])
                row = {"id": f"M{next_id}", "file": path, "line": number, "operator": operator,
                       "original": text, "mutated": apply(operator, text)}
                writer.writerow(row)
                print("\t".join(str(row[f]) for f in FIELDS))
                next_id += 1
    return 0


def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    for path in files:
        target = os.path.join(destination, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(path, target)
    os.makedirs(os.path.join(destination, "build"), exist_ok=True)


def units_reading(destination, path):
    """Unit testbench targets whose commands name the file, from a dry run of each."""
    listing = subprocess.run(["make", "-s", "unit-targets"], cwd=destination, capture_output=True, text=True)
    found = []
    for target in listing.stdout.split():
        dry = subprocess.run(["make", "-n", "-B", target], cwd=destination, capture_output=True, text=True)
        if dry.returncode != 0 or re.search(r"(^|[\s/'\"])" + re.escape(path) + r"($|[\s'\";)])", dry.stdout, re.M):
            found.append(target)
    return found


def run(args):
    rows = read_table()
    if not rows:
        print("planted bugs: table is empty")
        return 1
    notes = read_notes()
    unknown = sorted(set(notes) - {row["id"] for row in rows})
    if unknown:
        print(f"planted bugs: {NOTES} has notes on rows that are not in the table: {' '.join(unknown)}")
        return 1
    counted = [row for row in rows if notes.get(row["id"], {}).get("mark") != EQUIVALENT]
    if len(counted) < 3 or not any(kind_of(row["file"]) == "lpf" for row in counted):
        print(f"planted bugs: {len(counted)} rows not marked {EQUIVALENT}, at least three are needed, "
              "one of them in the constraints")
        return 1
    missed = run_count = equivalent = 0
    for row in rows:
        if args.only and row["id"] not in args.only:
            continue
        run_count += 1
        path = row["file"]
        if notes.get(row["id"], {}).get("mark") == EQUIVALENT:
            print(f"RESULT {row['id']} {row['operator']} {path}:{row['line']} equivalent, not run and "
                  "not counted as caught", flush=True)
            equivalent += 1
            continue
        with open(path) as handle:
            lines = handle.read().split("\n")
        number = int(row["line"])
        if number > len(lines) or lines[number - 1] != row["original"]:
            # A line moved by edits elsewhere in the file is found by its text
            matches = [i + 1 for i, text in enumerate(lines) if text == row["original"]]
            if len(matches) != 1:
                print(f"RESULT {row['id']} {path}:{number} line gone or changed, not run")
                missed += 1
                continue
            number = matches[0]
        destination = os.path.join("build/mutants", row["id"])
        copy_tree(destination)
        lines[number - 1] = row["mutated"]
        with open(os.path.join(destination, path), "w") as handle:
            handle.write("\n".join(lines))
        # Synthesis reads no constraint file, so a constraint row packs the netlist of the
        # unchanged design. It keeps its time stamp and is rebuilt if the sources are newer.
        if args.netlist and kind_of(path) == "lpf":
            if not os.path.isfile(args.netlist):
                print(f"RESULT {row['id']} {path}:{number} netlist {args.netlist} missing, not run")
                missed += 1
                continue
            os.makedirs(os.path.join(destination, os.path.dirname(args.netlist)), exist_ok=True)
            shutil.copy2(args.netlist, os.path.join(destination, args.netlist))
        caught_by = None
        for command in CHECKS[kind_of(path)]:
            if command == SIM:
                command = sim_command(row["id"], args.every_case)
            if command == UNITS:
                targets = units_reading(destination, path)
                if not targets:
                    continue
                command = [sys.executable, "scripts/run_checks.py", "--units", "--jobs", str(args.jobs),
                           "--targets"] + targets
            log = os.path.join(destination, "build", "check.log")
            with open(log, "a") as handle:
                code = subprocess.run(command, cwd=destination, stdout=handle,
                                      stderr=subprocess.STDOUT, timeout=args.timeout).returncode
            if code != 0:
                caught_by = " ".join(command)
                break
        verdict = f"caught by '{caught_by}'" if caught_by else "NOT caught"
        print(f"RESULT {row['id']} {row['operator']} {path}:{number} {verdict}", flush=True)
        missed += caught_by is None
        if caught_by:
            shutil.rmtree(destination, ignore_errors=True)
    print(f"SUMMARY planted bugs: {run_count - missed - equivalent} caught, {missed} not caught, "
          f"{equivalent} equivalent")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="action", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--rtl", type=int, default=2)
    d.add_argument("--constraints", type=int, default=1)
    d.add_argument("--file", help="draw only lines of this file")
    d.add_argument("--lines", help="and only these lines of it, for example 75-77,87")
    d.add_argument("--exclude", nargs="*", default=[], help="leave the lines of these files out of the draw")
    r = sub.add_parser("run")
    r.add_argument("--only", nargs="*")
    r.add_argument("--timeout", type=int, default=3000)
    r.add_argument("--netlist", help="synthesized netlist of the unchanged design, for constraint rows")
    r.add_argument("--jobs", type=int, default=8, help="cores for the unit testbenches of a row")
    r.add_argument("--every-case", action="store_true",
                   help="run every passing case on an RTL row, whatever its note says")
    args = parser.parse_args()
    return draw(args) if args.action == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
