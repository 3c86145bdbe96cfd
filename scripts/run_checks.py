#!/usr/bin/env python3
"""Run the CI checks in order, each with a time limit, and print one pass/fail count."""
import os
import subprocess
import sys
import time

PYTHON = os.environ.get("PYTHON_EXE") or "python3"

# name, command, time limit in seconds
CHECKS = [
    ("lint", ["make", "lint"], 600),
    ("model tests", ["make", "model-test", f"PYTHON={PYTHON}"], 900),
    ("documents", [PYTHON, "scripts/check_docs.py"], 120),
    ("unit testbenches", [sys.executable, "scripts/run_checks.py", "--units"], 4800),
    ("top-level simulation", ["make", "sim-ci"], 3600),
    ("synthesis", ["make", "synth"], 3600),
    ("packing and pins", ["make", "pack"], 1200),
    ("planted bugs", [PYTHON, "scripts/planted_bugs.py", "run"], 5400),
]


def run_units():
    """Run every unit testbench fragment as its own make, side by side."""
    listing = subprocess.run(["make", "-s", "unit-targets"], capture_output=True, text=True)
    targets = listing.stdout.split()
    if listing.returncode != 0 or not targets:
        print("no unit testbenches found")
        return 1
    os.makedirs("build/ci/unit", exist_ok=True)
    running = []
    for target in targets:
        log = open(os.path.join("build/ci/unit", target + ".log"), "w")
        running.append((target, log, subprocess.Popen(["make", target], stdout=log, stderr=subprocess.STDOUT)))
    failed = 0
    for target, log, process in running:
        code = process.wait()
        log.close()
        print(f"RESULT unit {target}: {'pass' if code == 0 else f'FAIL, exit {code}'}", flush=True)
        if code != 0:
            failed += 1
            with open(log.name, errors="replace") as handle:
                sys.stdout.write("".join("    " + line for line in handle.readlines()[-20:]))
    return 1 if failed else 0


def main():
    if sys.argv[1:] == ["--units"]:
        return run_units()
    only = set(sys.argv[1:])
    passed = failed = 0
    os.makedirs("build/ci", exist_ok=True)
    for name, command, limit in CHECKS:
        if only and name not in only:
            continue
        log = os.path.join("build/ci", name.replace(" ", "_") + ".log")
        start = time.time()
        print(f"--- {name}: {' '.join(command)}", flush=True)
        try:
            with open(log, "w") as handle:
                code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                      timeout=limit).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
        elapsed = time.time() - start
        ok = code == 0
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name} ({elapsed:.0f} s)"
              + ("" if ok else f", exit {code}"), flush=True)
        if not ok:
            with open(log, errors="replace") as handle:
                tail = handle.readlines()[-40:]
            sys.stdout.write("".join("    " + line for line in tail))
        else:
            with open(log, errors="replace") as handle:
                summary = [line for line in handle if line.startswith(("SUMMARY", "RESULT"))]
            sys.stdout.write("".join("    " + line for line in summary[-20:]))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
