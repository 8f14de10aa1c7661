#!/usr/bin/env python3
"""Run one flow stage when the content of its inputs has changed."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time


def digest(inputs, settings):
    hasher = hashlib.sha256()
    for setting in sorted(settings):
        hasher.update(setting.encode() + b"\0")
    for path in inputs:
        hasher.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--dir", required=True, help="stage folder for stamp and log")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--setting", action="append", default=[], help="NAME=VALUE that the stage depends on")
    parser.add_argument("--fatal", action="append", default=[], help="regular expression that fails the stage when the log matches")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit(f"{args.name}: no command given")
    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{args.name}: missing input {' '.join(missing)}")

    os.makedirs(args.dir, exist_ok=True)
    stamp = os.path.join(args.dir, f"{args.name}.stamp")
    log = os.path.join(args.dir, f"{args.name}.log")
    wanted = digest(args.inputs, args.setting)
    done = os.path.isfile(stamp) and open(stamp).read().strip() == wanted
    if done and all(os.path.isfile(path) for path in args.outputs):
        print(f"{args.name}: up to date")
        return
    if os.path.isfile(stamp):
        os.remove(stamp)

    print(f"{args.name}: running, log in {log}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    text = open(log, errors="replace").read()

    failures = []
    if result.returncode != 0:
        failures.append(f"exit code {result.returncode}")
    for pattern in args.fatal:
        hits = [line for line in text.splitlines() if re.search(pattern, line)]
        if hits:
            failures.append(f"{len(hits)} log lines match '{pattern}', first: {hits[0].strip()}")
    absent = [path for path in args.outputs if not os.path.isfile(path)]
    if absent:
        failures.append(f"output not written: {' '.join(absent)}")
    if failures:
        tail = "\n".join(text.splitlines()[-25:])
        print(f"{tail}\n{args.name}: FAILED after {minutes:.1f} min")
        for failure in failures:
            print(f"  {failure}")
        sys.exit(1)

    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"{args.name}: done in {minutes:.1f} min")


if __name__ == "__main__":
    main()
