#!/usr/bin/env python3
"""Run cases on the scheduler trace build and compare each row's start with the model's schedule."""
import argparse
import concurrent.futures
import json
import os
import re
import statistics
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import generate_cases  # noqa: E402
from asmodel import schedule  # noqa: E402
from asmodel.run import run  # noqa: E402

VERDICT = re.compile(r"^RESULT tb case=\S+ (PASS|FAIL)", re.M)


def rtl_rows(text):
    """Start events of the trace: per (sid, row) the time in ns and the outcome."""
    starts = {}
    rows = {}
    for line in text.splitlines():
        if not line.startswith("TR "):
            continue
        field = line.split()
        time, kind = float(field[1]), field[2]
        if kind == "start":
            starts[(int(field[3]), int(field[4]))] = time
        elif kind == "go":
            rows[(int(field[3]), int(field[4]))] = [time, "invalid" if int(field[5]) else "valid"]
        elif kind == "skip":
            rows[(int(field[3]), int(field[4]))] = [time, "skipped"]
        elif kind == "close":
            rows[(int(field[3]), int(field[4]))][1] = "closed"
    return starts, rows


def compare(name, text, every_row=False, stripes=True):
    """Lines of the report for one case and its outcome: True, False, or None for a case with no
    stripe, whose run passes with no row in the trace and leaves nothing to compare."""
    every = dict(generate_cases.COMMITTED_CASES, **generate_cases.BUILD_CASES)
    if name not in every:
        return [f"RESULT row trace {name}: FAIL, not a case of the generator"], False
    verdict = VERDICT.findall(text)
    starts, rows = rtl_rows(text)
    if not stripes:
        if verdict and verdict[-1] == "PASS" and not rows:
            return [f"RESULT row trace {name}: NOT TRACED, the case arms no stripe and the trace "
                    f"holds no row, testbench PASS"], None
        return [f"RESULT row trace {name}: FAIL, a case with no stripe gave "
                f"{'no verdict' if not verdict else 'testbench ' + verdict[-1]} and {len(rows)} rows"], False
    if not verdict or not rows:
        return [f"RESULT row trace {name}: FAIL, no verdict or no trace in the run"], False

    # The generator marks the rows it expects skipped as sent on no link, which would leave them
    # unmodelled here, so the schedule is taken before that
    case = every[name]()
    result = run(case)
    timings = schedule.schedule(case, result)
    timeline = schedule.Timeline(case, result.receptions)
    cycle_ns = timeline.cycle_ns

    # The model's times start at the detector traffic, the trace's at power-on
    offsets = [time - timeline.start[g][line - case.first_index] * cycle_ns
               for (g, line), time in starts.items()
               if line - case.first_index in timeline.start[g]]
    if not offsets:
        return [f"RESULT row trace {name}: FAIL, no line start in the trace"], False
    base = statistics.median(offsets)

    lines = []
    worst = 0.0
    compared = disagreements = 0
    for timing in timings:
        key = (timing.sid, timing.row)
        if timing.outcome == "unmodelled" or timing.start is None or key not in rows:
            continue
        time, outcome = rows[key]
        difference = (time - base) / cycle_ns - timing.start
        compared += 1
        if every_row:
            lines.append(f"  sid {timing.sid:#x} row {timing.row}: model {timing.start:.1f} {timing.outcome}, "
                         f"RTL {timing.start + difference:.1f} {outcome}, difference {difference:.1f}")
        if outcome != timing.outcome and timing.certain:
            disagreements += 1
            lines.append(f"  sid {timing.sid} row {timing.row}: {outcome} in the RTL, {timing.outcome} in the model")
        elif outcome == timing.outcome:
            worst = max(worst, abs(difference))
    ok = verdict[-1] == "PASS" and disagreements == 0 and worst <= schedule.MARGIN
    lines.insert(0, f"RESULT row trace {name}: {'PASS' if ok else 'FAIL'}, {compared} rows, "
                    f"{disagreements} outcomes differ, worst start difference {worst:.1f} core cycles, "
                    f"testbench {verdict[-1]}")
    if verdict[-1] != "PASS":
        lines += ["  " + line for line in text.splitlines() if line.startswith("failure: ")]
    return lines, ok


def trace_case(binaries, case_dir, log_dir, every_row):
    name = os.path.basename(os.path.normpath(case_dir))
    log = os.path.join(log_dir, name + ".log")
    with open(os.path.join(case_dir, "case.json")) as handle:
        description = json.load(handle)
    knots = int(description["knots"])
    binary = binaries.get(knots)
    if binary is None:
        return [f"RESULT row trace {name}: FAIL, no trace build with {knots} knots"], False
    with open(log, "w") as handle:
        subprocess.run([binary, "--case", case_dir], stdout=handle, stderr=subprocess.STDOUT)
    with open(log, errors="replace") as handle:
        return compare(name, handle.read(), every_row, stripes=bool(description["stripes"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True, help="testbench built with TB_ROW_TRACE")
    parser.add_argument("--binary-k21", help="the same with K = 21")
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--rows", action="store_true", help="print every row's start in the model and the RTL")
    parser.add_argument("cases", nargs="+", help="case directories")
    args = parser.parse_args()
    os.makedirs(args.log_dir, exist_ok=True)
    binaries = {17: args.binary}
    if args.binary_k21:
        binaries[21] = args.binary_k21

    passed = failed = untraced = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(trace_case, binaries, case, args.log_dir, args.rows) for case in args.cases]
        for future in futures:
            lines, ok = future.result()
            print("\n".join(lines), flush=True)
            if ok is None:
                untraced += 1
            elif ok:
                passed += 1
            else:
                failed += 1
    print(f"SUMMARY row trace: {passed} passed, {failed} failed, {untraced} not traced (no stripe)")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
