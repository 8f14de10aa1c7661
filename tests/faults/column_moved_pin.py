#!/usr/bin/env python3
"""Moves one north pin 0.5 um in a copy of the LEF and expects the column check to name it."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from decimal import Decimal

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "column", "check_column.py")
STEP_UM = Decimal("0.5")
TIMEOUT_S = 300


def move_pin(text, pin):
    """The LEF text with every RECT of pin moved STEP_UM east, or west where east would leave the die."""
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+\S+\s*;", text, re.M)
    block = re.search(r"^\s*PIN %s\s*$(.*?)^\s*END %s\s*$" % (re.escape(pin), re.escape(pin)), text, re.M | re.S)
    if size is None or block is None:
        raise ValueError(f"no SIZE or no PIN {pin} in the LEF")
    rects = list(re.finditer(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block.group(1)))
    if not rects:
        raise ValueError(f"pin {pin} has no RECT")
    step = STEP_UM
    if max(Decimal(rect.group(3)) for rect in rects) + step > Decimal(size.group(1)):
        step = -step
    body = block.group(1)
    for rect in reversed(rects):
        x0, y0, x1, y1 = (Decimal(value) for value in rect.groups())
        body = body[:rect.start()] + f"RECT  {x0 + step} {y0} {x1 + step} {y1} ;" + body[rect.end():]
    return text[:block.start(1)] + body + text[block.end(1):], step


def run_check(lef):
    result = subprocess.run([sys.executable, CHECK, lef], capture_output=True, text=True, timeout=TIMEOUT_S)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="a LEF that passes the column check")
    parser.add_argument("--pin", default="n_apb_paddr[3]")
    parser.add_argument("--work", help="folder for the damaged copy (default: a temporary folder)")
    args = parser.parse_args()

    work = args.work or tempfile.mkdtemp(prefix="column_moved_pin.")
    os.makedirs(work, exist_ok=True)
    damaged = os.path.join(work, "fhgw_moved_pin.lef")
    try:
        text, step = move_pin(open(args.lef).read(), args.pin)
    except (OSError, ValueError) as error:
        print(f"column_moved_pin: FAIL, could not plant the fault: {error}")
        sys.exit(1)
    with open(damaged, "w") as handle:
        handle.write(text)
    print(f"column_moved_pin: {args.pin} moved {step} um in x, in {damaged}")

    misses = []

    # Damaged copy
    code, output = run_check(damaged)
    named = [line for line in output.splitlines() if args.pin in line and "check_column:" in line]
    verdict = output.strip().splitlines()[-1] if output.strip() else ""
    for line in named:
        print(f"  {line}")
    print(f"  {verdict} (exit {code})")
    if code != 1 or not verdict.startswith("check_column: FAIL") or not named:
        misses.append(f"the moved {args.pin} was not caught by name (exit {code})")

    # Good copy
    code, output = run_check(args.lef)
    verdict = output.strip().splitlines()[-1] if output.strip() else ""
    print(f"  {args.lef}: {verdict} (exit {code})")
    if code != 0 or verdict != "check_column: PASS":
        misses.append(f"{args.lef} did not pass (exit {code})")

    for miss in misses:
        print(f"column_moved_pin: {miss}")
    print("column_moved_pin: FAIL" if misses else "column_moved_pin: PASS, caught by name, and the good LEF passes")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
