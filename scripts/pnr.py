#!/usr/bin/env python3
"""Place and route on one or more seeds side by side, then summarise every clock."""
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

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
               "--log", log, *extra]
    start = time.time()
    with open(os.path.join(out, "stdout.txt"), "w") as console:
        result = subprocess.run(command, stdout=console, stderr=subprocess.STDOUT,
                                env=dict(os.environ, ASSEMBLER_PLACEMENT=os.path.join(out, "placement.tsv")))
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
    log = open(os.path.join(out, "nextpnr.log"), errors="replace").read()
    hold = re.findall(r"(?im)^.*hold.*$", log)
    return clocks, util, hold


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

    outs = {s: (args.out if single else os.path.join(args.out, f"seed{s}")) for s in seeds}
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(seeds)) as pool:
        futures = [pool.submit(run_seed, args.json, args.lpf, s, outs[s], args.placer, args.extra)
                   for s in seeds]
        results = [f.result() for f in futures]

    failed = 0
    lines = []
    for seed, code, elapsed, packed in sorted(results):
        out = outs[seed]
        parsed = parse(out)
        if code != 0 or parsed is None:
            lines.append(f"seed {seed}: nextpnr failed (exit {code}) after {elapsed/60:.1f} min")
            failed += 1
            continue
        clocks, util, hold = parsed
        met = all(achieved >= target for achieved, target in clocks.values())
        lines.append(f"seed {seed}: {'met' if met else 'NOT met'} in {elapsed/60:.1f} min, "
                     f"bitstream {'packed' if packed else 'NOT packed'}")
        for name, (achieved, target) in sorted(clocks.items()):
            lines.append(f"  {name:40s} {achieved:8.2f} MHz  target {target:7.2f}  "
                         f"{'ok' if achieved >= target else 'FAIL'}")
        for name in ("TRELLIS_SLICE", "TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL",
                     "CLKDIVF", "ECLKSYNCB", "TRELLIS_IO", "DCCA"):
            if name in util:
                lines.append(f"  {name:14s} {util[name][0]:6d} / {util[name][1]}")
        for path in critical_paths(out):
            lines.append("  " + path)
        if not met or not packed:
            failed += 1
    text = "\n".join(lines)
    print(text)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
