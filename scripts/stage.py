#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs, its settings or its command changed."""
import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, settings, command):
    h = hashlib.sha256()
    h.update("\0".join(command).encode())
    for setting in sorted(settings):
        h.update(b"\0setting\0" + setting.encode())
    for path in sorted(set(paths)):
        h.update(b"\0" + path.encode() + b"\0")
        if not os.path.isfile(path):
            sys.exit(f"stage: input missing: {path}")
        with open(path, "rb") as handle:
            h.update(handle.read())
    return h.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp-dir", default="build/stamps")
    parser.add_argument("--setting", action="append", default=[], metavar="NAME=VALUE",
                        help="build setting the products depend on, such as KNOTS=21")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("stage: no command")

    malformed = [setting for setting in args.setting if "=" not in setting or setting.startswith("=")]
    if malformed:
        sys.exit(f"stage: setting without NAME=VALUE: {' '.join(malformed)}")

    key = digest(args.inputs, args.setting, command)
    stamp = os.path.join(args.stamp_dir, args.name + ".sha256")
    outputs_present = all(os.path.exists(p) for p in args.outputs)
    recorded = open(stamp).read().split() if os.path.isfile(stamp) else []
    if outputs_present and recorded[:1] == [key]:
        print(f"stage {args.name}: inputs unchanged, kept")
        return 0

    # The stamp keeps the settings after the key, so a run with other settings says so
    before = sorted(set(recorded[1:]) - set(args.setting))
    after = sorted(set(args.setting) - set(recorded[1:]))
    if recorded and (before or after):
        print(f"stage {args.name}: settings changed from {' '.join(before) or 'none'} "
              f"to {' '.join(after) or 'none'}, run again")

    os.makedirs(args.stamp_dir, exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"stage {args.name}: failed with exit {result.returncode}", file=sys.stderr)
        return result.returncode
    missing = [p for p in args.outputs if not os.path.exists(p)]
    if missing:
        print(f"stage {args.name}: outputs missing: {' '.join(missing)}", file=sys.stderr)
        return 1
    with open(stamp, "w") as handle:
        handle.write("\n".join([key] + sorted(args.setting)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
