#!/usr/bin/env python3
"""Run the CI checks side by side on a fixed number of cores and print one pass/fail count."""
import argparse
import csv
import os
import re
import signal
import subprocess
import sys
import time

PYTHON = os.environ.get("PYTHON_EXE") or "python3"
LOG_DIR = "build/ci"
MUTANT_TABLE = "tests/mutants/table.tsv"
MUTANT_NOTES = "tests/mutants/notes.tsv"

# CI synthesizes and packs the image of release 2.0
KNOTS = "21"
NETLIST = f"build/synth/k{KNOTS}/assembler_top.json"

# Slots a top-level simulation takes: Verilator build jobs and cases run at once
SIM_SLOTS = 4

# Unit testbenches whose fragment has independent builds inside, and the slots they get
UNIT_SLOTS = {"receive-unit": 3}

# Seconds that the longest unit testbenches took alone on one slot, to start them first
UNIT_SECONDS = {"receive-unit": 700, "unit-capture": 200, "map-unit": 170, "gather-unit": 135, "unit-host": 100}


class Check:
    def __init__(self, name, command, limit, slots=1, after=(), finished=(), environment=None):
        self.name = name
        self.command = command
        self.limit = limit
        self.slots = slots
        self.after = list(after)
        self.finished = list(finished)
        self.environment = environment or {}
        self.log = os.path.join(LOG_DIR, re.sub(r"[^\w.-]+", "_", name) + ".log")
        self.process = None
        self.handle = None
        self.start = None
        self.verdict = None


def unit_targets():
    listing = subprocess.run(["make", "-s", "unit-targets"], capture_output=True, text=True)
    return listing.stdout.split() if listing.returncode == 0 else []


def mutant_rows():
    if not os.path.exists(MUTANT_TABLE):
        return []
    with open(MUTANT_TABLE) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def equivalent_rows():
    """Ids that the notes mark equivalent. The script itself checks the notes' form."""
    if not os.path.exists(MUTANT_NOTES):
        return set()
    with open(MUTANT_NOTES) as handle:
        return {row["id"] for row in csv.DictReader(handle, delimiter="\t")
                if row.get("mark") == "equivalent"}


def sim_environment(slots):
    return {"TB_JOBS": str(slots), "TB_BUILD_JOBS": str(slots)}


def ci_checks():
    """Every CI check, in the order they start. Synthesis and the checks that take several
    cores go first, and the one-core checks fill the gaps."""
    checks = [Check("synthesis", ["make", "synth", f"KNOTS={KNOTS}"], 3600)]

    targets = sorted(unit_targets(), key=lambda target: -UNIT_SECONDS.get(target, 0))
    units = [Check(f"unit {target}", ["make", f"-j{UNIT_SLOTS.get(target, 1)}", target], 2400,
                   slots=UNIT_SLOTS.get(target, 1)) for target in targets]
    if not targets:
        units = [Check("unit testbenches", ["sh", "-c", "echo 'no unit testbenches found'; exit 1"], 60)]
    checks += units[:1]
    # The top-level simulation runs on images built with line coverage, so that the coverage
    # report needs no top-level build or run of its own. The report waits for the simulation
    # to end, whatever its verdict, because a failing case still counts its lines.
    checks.append(Check("top-level simulation", ["make", "coverage-sim"], 3600, slots=SIM_SLOTS,
                        environment=sim_environment(SIM_SLOTS)))
    checks.append(Check("line coverage units", ["make", "-j3", "coverage-units"], 3600, slots=3))
    checks.append(Check("line coverage", ["make", "coverage-report"], 600,
                        finished=["top-level simulation", "line coverage units"]))

    # Planted bugs, one check per table row. A constraint row packs the netlist of the main
    # synthesis, because synthesis reads no constraint file.
    rows = mutant_rows()
    if not rows:
        checks.append(Check("planted bugs", ["sh", "-c", "echo 'planted bugs: table is empty'; exit 1"], 60))
    late = []
    equivalent = equivalent_rows()
    for row in rows:
        command = [PYTHON, "scripts/planted_bugs.py", "run", "--only", row["id"]]
        if row["id"] in equivalent:
            # The script checks the mark and runs nothing, so the name says the row is not a catch
            checks.append(Check(f"planted bug {row['id']} (equivalent, not run)", command, 60))
        elif row["file"].endswith(".lpf"):
            late.append(Check(f"planted bug {row['id']}", command + ["--netlist", NETLIST], 3000,
                              after=["synthesis"]))
        else:
            checks.append(Check(f"planted bug {row['id']}", command + ["--jobs", str(SIM_SLOTS)], 3000,
                                slots=SIM_SLOTS, environment=sim_environment(SIM_SLOTS)))

    checks += units[1:]
    checks += [
        Check("lint", ["make", "lint"], 600),
        Check("model tests", ["make", "model-test", f"PYTHON={PYTHON}"], 900),
        Check("documents", [PYTHON, "scripts/check_docs.py"], 120),
        Check("packing and pins", ["make", "pack", f"KNOTS={KNOTS}"], 1200, after=["synthesis"]),
        Check("hold check", ["make", "hold-check"], 300),
        Check("clock crossings", [PYTHON, "scripts/cdc_list.py", "--netlist", NETLIST,
                                  "--doc", "doc/clock_crossings.rst"], 600, after=["synthesis"]),
    ]
    return checks + late


def start(check):
    check.handle = open(check.log, "w")
    check.start = time.time()
    environment = dict(os.environ, **check.environment)
    print(f"--- {check.name}: {' '.join(check.command)}", flush=True)
    try:
        check.process = subprocess.Popen(check.command, stdout=check.handle, stderr=subprocess.STDOUT,
                                         env=environment, start_new_session=True)
    except OSError as error:
        check.handle.write(f"cannot start: {error}\n")
        check.handle.close()
        return False
    return True


def report(check, code):
    elapsed = time.time() - check.start if check.start else 0
    check.verdict = code == 0
    outcome = "" if check.verdict else f", {code}" if isinstance(code, str) else f", exit {code}"
    print(f"{'PASS' if check.verdict else 'FAIL'} {check.name} ({elapsed:.0f} s){outcome}", flush=True)
    if not os.path.exists(check.log):
        return
    with open(check.log, errors="replace") as handle:
        lines = handle.readlines()
    if check.verdict:
        shown = [line for line in lines if line.startswith(("SUMMARY", "RESULT"))][-20:]
    else:
        shown = lines[-40:]
    sys.stdout.write("".join("    " + line for line in shown))


def run_all(checks, slots):
    names = {check.name for check in checks}
    waiting = list(checks)
    running = []
    free = slots
    try:
        while waiting or running:
            # A check whose prerequisite failed or is missing cannot run, and fails
            for check in list(waiting):
                blocked = [name for name in check.after if name not in names
                           or any(c.name == name and c.verdict is False for c in checks)]
                blocked += [name for name in check.finished if name not in names]
                if blocked:
                    waiting.remove(check)
                    with open(check.log, "w") as handle:
                        handle.write(f"not run: {', '.join(blocked)} failed or missing\n")
                    report(check, "not run")

            for check in list(waiting):
                ready = (all(any(c.name == name and c.verdict for c in checks) for name in check.after)
                         and all(any(c.name == name and c.verdict is not None for c in checks)
                                 for name in check.finished))
                need = min(check.slots, slots)
                if ready and need <= free:
                    waiting.remove(check)
                    if start(check):
                        free -= need
                        running.append(check)
                    else:
                        report(check, "cannot start")

            time.sleep(1)
            for check in list(running):
                code = check.process.poll()
                if code is None and time.time() - check.start > check.limit:
                    os.killpg(check.process.pid, signal.SIGKILL)
                    check.process.wait()
                    code = "time-out"
                if code is None:
                    continue
                check.handle.close()
                running.remove(check)
                free += min(check.slots, slots)
                report(check, code)
    finally:
        # Checks run in their own process groups, so an interrupted run stops them here
        for check in running:
            if check.process.poll() is None:
                os.killpg(check.process.pid, signal.SIGKILL)


def run_units(targets, slots):
    """Run unit testbench fragments side by side (used on the copies of the planted bugs)."""
    if not targets:
        targets = unit_targets()
    if not targets:
        print("no unit testbenches found")
        return 1
    os.makedirs(os.path.join(LOG_DIR, "unit"), exist_ok=True)
    checks = [Check(f"unit {target}", ["make", target], 2400) for target in targets]
    for check in checks:
        check.log = os.path.join(LOG_DIR, "unit", check.name.split()[1] + ".log")
    run_all(checks, slots)
    return 0 if all(check.verdict for check in checks) else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("CI_JOBS", "8")),
                        help="cores the checks may use at once (CI_JOBS)")
    parser.add_argument("--units", action="store_true", help="run only the unit testbenches")
    parser.add_argument("--targets", nargs="*", default=[], help="unit targets for --units")
    parser.add_argument("only", nargs="*", help="names of the checks to run")
    args = parser.parse_args()
    os.makedirs(LOG_DIR, exist_ok=True)
    if args.units:
        return run_units(args.targets, args.jobs)

    checks = ci_checks()
    unknown = sorted(set(args.only) - {check.name for check in checks})
    if unknown:
        print(f"no such check: {', '.join(unknown)}")
        print(f"0 passed, {len(unknown)} failed")
        return 1
    if args.only:
        checks = [check for check in checks if check.name in args.only]
    wall = time.time()
    run_all(checks, max(1, args.jobs))
    passed = sum(1 for check in checks if check.verdict)
    failed = len(checks) - passed
    print(f"CI wall time {time.time() - wall:.0f} s on {args.jobs} cores")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
