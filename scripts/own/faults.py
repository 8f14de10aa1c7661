#!/usr/bin/env python3
"""Plants each own_* fault in a copy and expects its own check to fail on it."""

import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import ROOT  # noqa: E402

# Faults of the first checks stand in tests/faults, later ones in tests/cases/own_faults.
FAULT_DIRS = (os.path.join(ROOT, "tests", "faults"), os.path.join(ROOT, "tests", "cases", "own_faults"))
OPENROAD_PYTHON = ["openroad", "-python", "-no_splash", "-exit"]
TIMEOUT_S = 3600

# name, check, input it damages, text the check must print ({damaged} is what the fault names)
FAULTS = [
    ("own_reset_x", "reset_x", "rtl", r"rtl: unknown iq_valid"),
    ("own_scan_flush", "scan_flush", "odb", r"chain \d: \d+ of \d+ bits wrong at scan_out"),
    ("own_clock_tree", "clock_tree", "clock_odb", r"skew [0-9.]+ ps \(.* to {damaged}/CLK\) exceeds 80 ps"),
    ("own_clock_slew", "clock_tree", "sdc", r"clock-tree pins over the 5 ps transition limit"),
    ("own_vt_mix", "vt_mix", "odb", r"SLVT is [0-9.]+% of cells, above 32%"),
    ("own_reset_x_netlist", "reset_x", "netlist", r"final: unknown iq_valid"),
    ("own_liberty_views", "liberty_views", "views", r"SS sec_tvalid setup: model slack .* off by -[0-9.]+ ps"),
    ("own_liberty_unconnected", "liberty_views", "views", r"SS {damaged} (setup|hold): timed only in the model"),
    ("own_summary", "summary", "logs", r"own-clock-tree +verdict .* FAIL \(the log has no exit status\)"),
    ("own_spare_kind", "spare_reach", "patches", r"gate status_1: kind nand3 is held by no island"),
    ("own_spare_island", "spare_reach", "odb", r"island {damaged}: no spare left in the finished database"),
    ("own_eco_swaps", "eco_swaps", "odb", r"eco_swaps: {damaged}: NAND2x1_\S+ became NOR2x1_\S+, another function"),
]


def plant(name, source, work):
    """Returns the damaged copy and what the fault names."""
    entry = [os.path.join(folder, path) for folder in FAULT_DIRS if os.path.isdir(folder)
             for path in os.listdir(folder) if os.path.splitext(path)[0] == name]
    if len(entry) != 1:
        raise RuntimeError(f"{len(entry)} files for fault {name} under {' and '.join(FAULT_DIRS)}")
    entry = entry[0]
    # A bad input that stands whole in the fault folder is used as it is.
    if entry.endswith(".toml"):
        copy = os.path.join(work, os.path.basename(entry))
        shutil.copy(entry, copy)
        return copy, ""
    if entry.endswith(".patch"):
        copy = os.path.join(work, os.path.basename(source))
        shutil.copytree(source, copy)
        with open(entry) as patch:
            result = subprocess.run(["patch", "-s", "-p1", "-d", work], stdin=patch, capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"patch failed: {result.stdout}{result.stderr}")
        return copy, ""
    if source.endswith(".odb"):
        damaged = os.path.join(work, "fhgw.odb")
        runner = OPENROAD_PYTHON
    else:
        damaged = os.path.join(work, "damaged" + os.path.splitext(source)[1])
        runner = [sys.executable]
    result = subprocess.run(runner + [entry, source, damaged], capture_output=True, text=True, timeout=TIMEOUT_S)
    found = re.search(r"^damaged: (.*)$", result.stdout, re.M)
    if result.returncode != 0 or found is None or not os.path.exists(damaged):
        raise RuntimeError(f"damage script failed: {result.stdout[-500:]}{result.stderr[-500:]}")
    return damaged, found.group(1)


def command(check, copy, args, work):
    script = os.path.join(ROOT, "scripts", "own")
    if check == "reset_x" and copy.endswith(".v"):
        return [sys.executable, f"{script}/reset_x.py", "--netlist", f"final={copy}", "--work", f"{work}/check"]
    if check == "reset_x":
        return [sys.executable, f"{script}/reset_x.py", "--rtl-root", os.path.dirname(copy), "--work", f"{work}/check"]
    if check == "scan_flush":
        return [sys.executable, f"{script}/scan_flush.py", "--odb", copy, "--work", f"{work}/check"]
    if check == "liberty_views":
        return [sys.executable, f"{script}/liberty_views.py", "--odb", args.odb, "--netlist", args.netlist,
                "--views", copy, "--corners", "SS", "--parasitics", args.views_parasitics, "--work", f"{work}/check"]
    if check == "summary":
        return [sys.executable, f"{script}/summary.py", "--logs", copy, "--out", f"{work}/summary.txt",
                "own-vt-mix", "own-clock-tree"]
    if check == "spare_reach":
        finished, patches = (args.odb, copy) if copy.endswith(".toml") else (copy, os.path.join(script, "spare_patches.toml"))
        return OPENROAD_PYTHON + [f"{script}/spare_reach.py", "--placed", args.placed, "--finished", finished,
                                  "--patches", patches]
    if check == "vt_mix":
        return OPENROAD_PYTHON + [f"{script}/vt_mix.py", copy]
    if check == "eco_swaps":
        return OPENROAD_PYTHON + [f"{script}/eco_swaps.py", args.eco_before, copy]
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
    parser.add_argument("--netlist", required=True, help="final netlist for the reset and model faults")
    parser.add_argument("--views", required=True, help="folder of the timing models")
    parser.add_argument("--placed", default=os.path.join(os.environ.get("FLOW_DIR", "build/flow"), "global_place", "fhgw.odb"),
                        help="database after global placement for the spare faults")
    parser.add_argument("--eco-before", default=os.path.join(os.environ.get("FLOW_DIR", "build/flow"), "detail_route", "fhgw.odb"),
                        help="database ahead of the ECO stage for the ECO fault")
    parser.add_argument("--views-parasitics", choices=("extracted", "estimated"), default="extracted",
                        help="estimated only to try the model fault on an unrouted database")
    parser.add_argument("--work", default="build/own/faults")
    parser.add_argument("--only", nargs="*", help="names of the faults to run")
    args = parser.parse_args()
    work_root = os.path.abspath(args.work)

    sources = {"rtl": os.path.join(ROOT, "rtl"), "odb": args.odb, "clock_odb": args.clock_odb,
               "sdc": os.path.join(ROOT, "constraints"), "netlist": args.netlist, "views": args.views,
               "logs": os.path.join(work_root, "no_logs"), "patches": os.path.join(ROOT, "scripts", "own", "spare_patches.toml")}
    caught = missed = 0
    for name, check, kind, expected in FAULTS:
        if args.only and name not in args.only:
            continue
        work = os.path.abspath(os.path.join(args.work, name))
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        try:
            if kind in ("odb", "clock_odb", "netlist") and not os.path.isfile(sources[kind]):
                raise RuntimeError(f"{sources[kind]} does not exist")
            if check == "spare_reach" and not os.path.isfile(args.placed):
                raise RuntimeError(f"{args.placed} does not exist")
            if check == "eco_swaps" and not os.path.isfile(args.eco_before):
                raise RuntimeError(f"{args.eco_before} does not exist")
            if kind == "views" and not os.path.isdir(sources[kind]):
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
