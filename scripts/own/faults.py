#!/usr/bin/env python3
"""Plants each tests/faults/own_* fault in a copy and expects its own check to fail on it."""

import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import ROOT  # noqa: E402

FAULTS_DIR = os.path.join(ROOT, "tests", "faults")
OPENROAD_PYTHON = ["openroad", "-python", "-no_splash", "-exit"]
TIMEOUT_S = 3600

# name, check, input it damages, text the check must print ({damaged} is what the fault names)
FAULTS = [
    ("own_reset_x", "reset_x", "rtl", r"rtl: unknown iq_valid"),
    ("own_scan_flush", "scan_flush", "odb", r"chain \d: \d+ of \d+ bits wrong at scan_out"),
    ("own_clock_tree", "clock_tree", "clock_odb", r"skew [0-9.]+ ps \(.* to {damaged}/CLK\) exceeds 80 ps"),
    ("own_clock_slew", "clock_tree", "sdc", r"clock-tree pins over the 5 ps transition limit"),
    ("own_vt_mix", "vt_mix", "odb", r"SLVT is [0-9.]+% of cells, above 32%"),
]


def plant(name, source, work):
    """Returns the damaged copy and what the fault names."""
    entry = [path for path in os.listdir(FAULTS_DIR) if os.path.splitext(path)[0] == name]
    if len(entry) != 1:
        raise RuntimeError(f"{len(entry)} files for fault {name} under tests/faults")
    entry = os.path.join(FAULTS_DIR, entry[0])
    if entry.endswith(".patch"):
        copy = os.path.join(work, os.path.basename(source))
        shutil.copytree(source, copy)
        with open(entry) as patch:
            result = subprocess.run(["patch", "-s", "-p1", "-d", work], stdin=patch, capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"patch failed: {result.stdout}{result.stderr}")
        return copy, ""
    damaged = os.path.join(work, "fhgw.odb")
    result = subprocess.run(OPENROAD_PYTHON + [entry, source, damaged], capture_output=True, text=True, timeout=TIMEOUT_S)
    found = re.search(r"^damaged: (.*)$", result.stdout, re.M)
    if result.returncode != 0 or found is None or not os.path.isfile(damaged):
        raise RuntimeError(f"damage script failed: {result.stdout[-500:]}{result.stderr[-500:]}")
    return damaged, found.group(1)


def command(check, copy, args, work):
    script = os.path.join(ROOT, "scripts", "own")
    if check == "reset_x":
        return [sys.executable, f"{script}/reset_x.py", "--rtl-root", os.path.dirname(copy), "--work", f"{work}/check"]
    if check == "scan_flush":
        return [sys.executable, f"{script}/scan_flush.py", "--odb", copy, "--work", f"{work}/check"]
    if check == "vt_mix":
        return OPENROAD_PYTHON + [f"{script}/vt_mix.py", copy]
    if check == "clock_tree":
        # One corner and mode are enough to show the failure.
        odb = copy if copy.endswith(".odb") else args.clock_odb
        sdc = os.path.join(copy, "fhgw_func.sdc") if not copy.endswith(".odb") else os.path.join(ROOT, "constraints", "fhgw_func.sdc")
        return [sys.executable, f"{script}/clock_tree.py", "--odb", odb, "--mode", f"func={sdc}", "--corners", "SS",
                "--work", f"{work}/check"]
    raise RuntimeError(f"unknown check {check}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="stitched database for the scan and Vt faults")
    parser.add_argument("--clock-odb", required=True, help="database with a clock tree for the clock faults")
    parser.add_argument("--work", default="build/own/faults")
    parser.add_argument("--only", nargs="*", help="names of the faults to run")
    args = parser.parse_args()

    sources = {"rtl": os.path.join(ROOT, "rtl"), "odb": args.odb, "clock_odb": args.clock_odb,
               "sdc": os.path.join(ROOT, "constraints")}
    caught = missed = 0
    for name, check, kind, expected in FAULTS:
        if args.only and name not in args.only:
            continue
        work = os.path.abspath(os.path.join(args.work, name))
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        try:
            if kind in ("odb", "clock_odb") and not os.path.isfile(sources[kind]):
                raise RuntimeError(f"{sources[kind]} does not exist")
            copy, damaged = plant(name, sources[kind], work)
            pattern = expected.format(damaged=re.escape(damaged))
            result = subprocess.run(command(check, copy, args, work), capture_output=True, text=True,
                                    timeout=TIMEOUT_S, cwd=ROOT)
        except (RuntimeError, subprocess.TimeoutExpired, OSError) as error:
            print(f"fault {name}: MISSED, could not run: {error}")
            missed += 1
            continue
        output = result.stdout + result.stderr
        with open(os.path.join(work, "check.log"), "w") as log:
            log.write(output)
        lines = [line for line in output.splitlines() if re.search(pattern, line)]
        if result.returncode != 0 and lines:
            print(f"fault {name}: caught by {check}: {lines[0].strip()}")
            caught += 1
        else:
            print(f"fault {name}: MISSED by {check} (exit {result.returncode}, expected /{pattern}/), see {work}/check.log")
            missed += 1

    print(f"own faults: {caught} caught, {missed} missed")
    print(f"own faults: {'FAIL' if missed or not caught else 'PASS'}")
    sys.exit(1 if missed or not caught else 0)


if __name__ == "__main__":
    main()
