#!/usr/bin/env python3
"""Runs the map engine testbench on a set of calibrations and checks every plan and quad."""
import argparse
import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import map_reference as ref  # noqa: E402

ONE = ref.ONE


def calibrations(knots):
    """Pairs of stripes run back to back, the second armed while the first runs."""
    rng = random.Random(knots)
    cases = {}

    identity = ref.nominal(knots, NR=14, SID=11)
    shifted = ref.nominal(knots, NR=12, SID=12, L0=1020, OY=3 * ONE + 12345, CBASE=-40,
                          OX=8 * ONE + (ONE >> 1))
    cases["identity"] = (identity, shifted)

    theta = round(0.006 * ONE)
    rotation = ref.nominal(knots, NR=200, SID=21, L0=5000, NL=260, THETA=theta, PITCH=ONE + 4000,
                           A12=-3000, A21=2500, A22=ONE - 777, TX=-(5 << 24) + 99, TY=(7 << 24) - 5,
                           CBASE=3, PY=4)
    counter = ref.nominal(knots, NR=90, SID=22, L0=5300, NL=120, THETA=-(1 << 18), CBASE=-7,
                          OY=-(20 << 24), A11=ONE + 20000, PY=3)
    cases["rotation"] = (rotation, counter)

    def grid(scale):
        return [[rng.randint(-scale, scale) for _ in range(knots)] for _ in range(knots)]

    distortion = ref.nominal(knots, NR=80, SID=31, L0=100, NL=90, PY=2, KX=grid(3000),
                             KY=grid(4000), THETA=-theta,
                             E=[240 * 1024 * b + rng.randint(-9000, 9000) for b in range(16)],
                             D=[rng.randint(-3000, 3000) for _ in range(16)])
    extremes = ref.nominal(knots, NR=40, SID=32, L0=0xFFFFFFF0, NL=30, PY=0, KX=grid(32767),
                           KY=grid(32767), A21=1 << 22, A22=-(ONE - 1), OX=(1 << 37) - 1,
                           OY=-(1 << 36), TX=-(1 << 36) + 5, TY=(1 << 24) * 20, PITCH=(1 << 25) - 1,
                           CBASE=-(1 << 23), E=[-(1 << 23)] + [rng.randint(-(1 << 23), (1 << 23) - 1)
                                                            for _ in range(15)],
                           D=[rng.randint(-(1 << 15), (1 << 15) - 1) for _ in range(16)])
    cases["distortion"] = (distortion, extremes)

    # X crosses +-2^24 and Y crosses +-2^20 units inside the row
    upper = ref.nominal(knots, NR=12, SID=41, CBASE=16384 - 8 - 2000, KX=grid(2000), PY=0,
                        A21=5000000, KY=grid(2000))
    lower = ref.nominal(knots, NR=4, SID=42, CBASE=-16384 - 8 - 2000, TY=-(1144 << 24) + 18392 * (1 << 20),
                        A21=1 << 20, KX=grid(2000), KY=grid(2000))
    cases["far"] = (upper, lower)
    return cases


def register_checks(knots):
    """Reads and writes of the register map, with the expected data and error."""
    sign = lambda v: v & 0xFFFFFFFF
    return [
        ("R", 0x0000, 0x41534D31, 0), ("R", 0x0001, ((2 if knots == 21 else 1) << 24) | knots, 0),
        ("R", 0x0010, 0x5A5A0001, 0), ("R", 0x0003, 2, 1), ("W", 0x0000, 5, 1),
        ("R", 0x0100, 16384, 0), ("W", 0x0104, 20000, 0), ("R", 0x0104, 20000, 0),
        ("W", 0x0105, sign(-300), 0), ("R", 0x0105, sign(-300), 0),
        ("R", 0x0102 + 4 * 15, 240 * 1024 * 15, 0), ("R", 0x0208, ONE, 0),
        ("R", 0x0205, 0, 0), ("R", 0x0204, 8 * ONE, 0),
        ("W", 0x0151, 99, 0), ("R", 0x0151, 99, 0), ("W", 0x0147, 17, 0), ("R", 0x0147, 17, 0),
        ("R", 0x0152, 2, 1), ("R", 0x023F, 2, 1), ("W", 0x0221, 1, 1),
        ("W", 0x0207, sign(-2), 0), ("R", 0x0207, sign(-2), 0), ("W", 0x0207, 0, 0),
        ("W", 0x0400 + knots * knots - 1, 0x12345678, 0),
        ("R", 0x0400 + knots * knots - 1, 0x12345678, 0),
        ("R", 0x0400 + knots * knots, 2, 1), ("R", 0x0221, 0, 0),
    ]


def stimulus(first, second, registers):
    lines = [f"{op} {a:x} {d:x} {e}" for op, a, d, e in registers]
    lines += [f"W {a:x} {d:x} 0" for a, d in ref.register_writes(first)]
    lines += ["W 220 1 0"]
    lines += [f"W {a:x} {d:x} 0" for a, d in ref.register_writes(second)]
    lines += ["W 220 1 0", "W 203 0 1", "W 400 0 1", "W 220 1 1",
              f"R 221 {(first['SID'] << 16) | 3:x} 0", "G 2", f"R 221 {second['SID'] << 16:x} 0"]
    return "\n".join(lines) + "\n"


def parse(path):
    plans, events, quads = [], [], []
    with open(path) as log:
        for line in log:
            f = line.split()
            if f[0] == "P":
                plans.append(tuple(int(v) for v in f[1:]))
                events.append(("P",))
            elif f[0] in ("B", "S", "F", "D"):
                events.append((f[0],))
            elif f[0] == "Q":
                v = [int(x) for x in f[1:]]
                lanes = tuple(tuple(v[4 + 9 * l:13 + 9 * l]) for l in range(4))
                quads.append((v[0], (v[1], v[2], v[3]) + lanes))
                events.append(("Q", v[0]))
            elif f[0] == "END":
                events.append(("END", int(f[1])))
    return plans, events, quads


def model_check(cal, s, rows):
    """The team's NumPy model must give the same setup and plans."""
    from asmodel import mapping, params
    geometry = params.Geometry(knots=cal["K"], E=cal["E"], D=cal["D"], A11=cal["A11"],
                               A12=cal["A12"], A21=cal["A21"], A22=cal["A22"], TX=cal["TX"],
                               TY=cal["TY"], KX=cal["KX"], KY=cal["KY"])
    stripe = params.Stripe(L0=cal["L0"], NL=cal["NL"], NR=cal["NR"], SID=cal["SID"],
                           geometry=geometry, OX=cal["OX"], OY=cal["OY"], PITCH=cal["PITCH"],
                           THETA=cal["THETA"], CBASE=cal["CBASE"], PY=cal["PY"])
    setup = mapping.stripe_setup(stripe)
    failures = 0
    for name in ("SIN", "CXC", "CXR", "CYC", "CYR", "CX0", "CY0"):
        failures += setup[name] != s[name]
    for r in rows:
        mine = ref.row_values(cal, s, r)
        theirs = mapping.row_setup(stripe, setup, r)
        failures += tuple(mine[:3]) != tuple(theirs[:3]) or list(mine[3]) != list(theirs[3]) \
            or list(mine[4]) != list(theirs[4])
        p = ref.row_plan(cal, s, r)
        first, last, span = mapping.plan_row(stripe, setup, theirs[2], theirs[4])
        failures += (first, last, span) != (p["first"], p["last"], p["span"])
    return failures


def check(name, pair, log_path, corrupt=False):
    plans, events, quads = parse(log_path)
    failures = []
    constants = [ref.stripe_constants(c) for c in pair]

    # plans, in order through both stripes
    expected = [(c, s, r) for c, s in zip(pair, constants) for r in range(c["NR"])]
    if len(plans) != len(expected):
        failures.append(f"{len(plans)} plans, expected {len(expected)}")
    for got, (c, s, r) in zip(plans, expected):
        p = ref.row_plan(c, s, r)
        want = (r, p["sid"], p["c0"], p["first"] & 0xFFFFFFFF, p["last"] & 0xFFFFFFFF,
                int(p["span"]), int(p["stripe_end"]), int(p["empty"]))
        if got != want:
            failures.append(f"plan stripe {c['SID']} row {r}: {got} expected {want}")

    # quads of every begun row, per half
    begun, flushed = [], set()
    plan_index = -1
    for event in events:
        if event[0] == "P":
            plan_index += 1
        elif event[0] == "B":
            begun.append(plan_index)
        elif event[0] == "F":
            flushed.add(len(begun) - 1)
    received = [[[] for _ in begun] for _ in range(2)]
    position = [-1, -1]
    for half, record in quads:
        if record[0] == 0:
            position[half] += 1
        if position[half] < 0 or position[half] >= len(begun):
            failures.append(f"half {half}: quad outside a begun row")
            continue
        received[half][position[half]].append(record)

    if corrupt and quads:
        lane = list(received[0][0][0][3])
        lane[1] += 1
        received[0][0][0] = received[0][0][0][:3] + (tuple(lane),) + received[0][0][0][4:]

    cache = {}
    checked = 0
    for ordinal, index in enumerate(begun):
        c, s, r = expected[index]
        key = (c["SID"], r)
        if key not in cache:
            cache[key] = ref.row_quads(c, s, r)
        for half in range(2):
            got = received[half][ordinal]
            want = cache[key][half]
            if ordinal in flushed:
                if not 1 <= len(got) <= 480:
                    failures.append(f"row {key} half {half}: {len(got)} quads after flush")
            elif len(got) != 480:
                failures.append(f"row {key} half {half}: {len(got)} quads")
            for a, b in zip(got, want):
                checked += 1
                if a != b:
                    failures.append(f"row {key} half {half} quad {b[0]}: {a} expected {b}")
                    break

    done = sum(1 for e in events if e[0] == "D")
    if done != 2:
        failures.append(f"{done} stripe_done pulses, expected 2")
    ends = [e[1] for e in events if e[0] == "END"]
    if ends != [0]:
        failures.append(f"testbench reported {ends}")

    model_failures = 0
    for c, s in zip(pair, constants):
        model_failures += model_check(c, s, range(c["NR"]))
    if model_failures:
        failures.append(f"{model_failures} differences from the NumPy model")

    skipped = sum(1 for e in events if e[0] == "S")
    print(f"{name}: {len(plans)} plans, {len(begun)} rows begun, {skipped} skipped, "
          f"{len(flushed)} flushed, {checked} quads compared, {len(failures)} failures")
    for f in failures[:10]:
        print("  " + f)
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="Verilator binary of map_engine_tb")
    parser.add_argument("--knots", type=int, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--corrupt", action="store_true",
                        help="alter one received quad, so that the check must fail")
    args = parser.parse_args()

    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
    os.makedirs(args.work, exist_ok=True)
    good = True
    for seed, (name, pair) in enumerate(calibrations(args.knots).items()):
        stim = os.path.join(args.work, f"{name}.stim")
        log = os.path.join(args.work, f"{name}.log")
        with open(stim, "w") as out:
            out.write(stimulus(pair[0], pair[1], register_checks(args.knots) if seed == 0 else []))
        if os.path.exists(log):
            os.remove(log)
        run = subprocess.run([args.simulator, f"+stimulus={stim}", f"+log={log}",
                              f"+verilator+seed+{seed + 1}", "+verilator+rand+reset+2"],
                             capture_output=True, text=True, timeout=600)
        sys.stdout.write(run.stdout)
        if run.returncode != 0 or not os.path.exists(log):
            print(f"{name}: simulator failed ({run.returncode})")
            sys.stdout.write(run.stderr)
            good = False
            continue
        good &= check(f"K={args.knots} {name}", pair, log, args.corrupt)
    print("PASS" if good else "FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
