#!/usr/bin/env python3
"""Place and route on one or more seeds side by side, then summarise every clock."""
import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import time

import hold_check

DEVICE = ["--85k", "--package", "CABGA756", "--speed", "8"]


def run_seed(json_path, lpf, seed, out, placer, extra):
    os.makedirs(out, exist_ok=True)
    log = os.path.join(out, "nextpnr.log")
    command = ["nextpnr-ecp5", *DEVICE, "--json", json_path, "--lpf", lpf,
               "--seed", str(seed), "--placer", placer,
               "--report", os.path.join(out, "report.json"),
               "--placed-svg", os.path.join(out, "placed.svg"),
               "--textcfg", os.path.join(out, "assembler.config"),
               "--pre-place", "flow/pre_place.py",
               "--pre-route", "flow/placement_dump.py",
               "--post-route", "flow/post_route.py",
               "--log", log, *extra]
    start = time.time()
    with open(os.path.join(out, "stdout.txt"), "w") as console:
        result = subprocess.run(command, stdout=console, stderr=subprocess.STDOUT,
                                env=dict(os.environ, ASSEMBLER_PNR_OUT=out,
                                         ASSEMBLER_PLACEMENT=os.path.join(out, "placement.tsv")))
    elapsed = time.time() - start
    packed = None
    if result.returncode == 0:
        bitstream = os.path.join(out, "assembler.bit")
        packing = subprocess.run(["ecppack", "--compress", os.path.join(out, "assembler.config"), bitstream],
                                 stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        packed = packing.returncode == 0 and os.path.getsize(bitstream) > 0
    return seed, result.returncode, elapsed, packed


def parse(out):
    """Return per-clock (achieved, target) and utilisation from a report and log."""
    report_path = os.path.join(out, "report.json")
    if not os.path.isfile(report_path):
        return None
    report = json.load(open(report_path))
    clocks = {}
    for name, value in report.get("fmax", {}).items():
        clocks[name] = (value["achieved"], value["constraint"])
    util = {name: (value["used"], value["available"])
            for name, value in report.get("utilization", {}).items()}
    return clocks, util


def hold_outcome(out, canary_passed):
    """One line on the hold outcome of a seed, and whether it is known to be clean."""
    log_path = os.path.join(out, "nextpnr.log")
    if not os.path.isfile(log_path):
        return "hold: cannot tell, no nextpnr log", False
    count, paths, related, reason = hold_check.read_hold(open(log_path, errors="replace").read())
    if count is None:
        return f"hold: cannot tell, {reason}", False
    if related:
        return (f"hold: cannot tell, {related} path segments between related clocks, whose delay "
                "nextpnr 0.11.1 applies with the wrong sign"), False
    if count:
        return f"hold: {count} violations found, worst {', '.join(paths[:3])}", False
    if not canary_passed:
        return "hold: cannot tell, no hold line but the planted violation was not caught", False
    return ("hold: none found, no hold line after the timing analysis of the routed design, "
            "and the planted violation was caught"), True


def critical_paths(out):
    """One line per clock's worst path: total delay, logic and routing shares, its ends."""
    report = json.load(open(os.path.join(out, "report.json")))
    lines = []
    for entry in report.get("critical_paths", []):
        steps = entry.get("path", [])
        if not steps:
            continue
        total = sum(step["delay"] for step in steps)
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        start = steps[0]["from"]["cell"]
        end = steps[-1]["to"]["cell"]
        lines.append(f"worst path {entry.get('from', '?')} -> {entry.get('to', '?')}: {total:.2f} ns, "
                     f"routing {routing:.2f} ns, {len(steps)} steps, {start} -> {end}")
    return lines


def clock_lines(clocks):
    return [f"  {name:40s} {achieved:8.2f} MHz  target {target:7.2f}  "
            f"{'ok' if achieved >= target else 'FAIL'}"
            for name, (achieved, target) in sorted(clocks.items())]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--seed", type=int)
    parser.add_argument("--seeds", nargs="*", type=int)
    parser.add_argument("--out", required=True)
    parser.add_argument("--placer", default="static")
    parser.add_argument("--floorplan", choices=["none", "edges", "full"], default="none",
                        help="region constraints of flow/floorplan.py")
    parser.add_argument("extra", nargs="*")
    args = parser.parse_args()
    os.environ["ASSEMBLER_FLOORPLAN"] = args.floorplan
    if "--timing-allow-fail" in args.extra:
        print("note: --timing-allow-fail given, so this run cannot sign off timing")
    seeds = args.seeds if args.seeds else [args.seed or 1]
    single = args.seed is not None and not args.seeds

    # The planted hold violation shows that this nextpnr analyses hold, so that a log without
    # a hold line can be read as none found
    os.makedirs(args.out, exist_ok=True)
    canary_passed, canary_lines = hold_check.canary(os.path.join(args.out, "hold_check"))

    outs = {s: (args.out if single else os.path.join(args.out, f"seed{s}")) for s in seeds}
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(seeds)) as pool:
        futures = [pool.submit(run_seed, args.json, args.lpf, s, outs[s], args.placer, args.extra)
                   for s in seeds]
        results = [f.result() for f in futures]

    failed = 0
    lines = [f"hold check: {'passed' if canary_passed else 'FAILED'}"] + ["  " + line for line in canary_lines]
    for seed, code, elapsed, packed in sorted(results):
        out = outs[seed]
        hold_line, hold_known = hold_outcome(out, canary_passed)
        parsed = parse(out)
        if code != 0 or parsed is None:
            lines.append(f"seed {seed}: nextpnr failed (exit {code}) after {elapsed/60:.1f} min")
            # A seed that fails timing still writes its report, so its clocks are listed too
            if parsed is not None:
                lines += clock_lines(parsed[0])
                lines += ["  " + path for path in critical_paths(out)]
            lines.append(f"  {hold_line}")
            failed += 1
            continue
        clocks, util = parsed
        met = all(achieved >= target for achieved, target in clocks.values())
        lines.append(f"seed {seed}: {'met' if met else 'NOT met'} in {elapsed/60:.1f} min, "
                     f"bitstream {'packed' if packed else 'NOT packed'}")
        lines += clock_lines(clocks)
        for name in ("TRELLIS_SLICE", "TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL",
                     "CLKDIVF", "ECLKSYNCB", "TRELLIS_IO", "DCCA"):
            if name in util:
                lines.append(f"  {name:14s} {util[name][0]:6d} / {util[name][1]}")
        for path in critical_paths(out):
            lines.append("  " + path)
        lines.append(f"  {hold_line}")
        if not met or not packed or not hold_known:
            failed += 1
    text = "\n".join(lines)
    print(text)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
