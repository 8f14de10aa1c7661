#!/usr/bin/env python3
"""Plants each flow fault in a copy and expects the flow's own check to stop on it."""

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

# name, planted by, target that must fail, text it must print
FAULTS = [
    ("misspelt_port", "misspelt_port.patch", "audit", r"STA-0366\] port 'iq_rdy' not found"),
    ("unconstrained_output", "unconstrained_output.patch", "audit", r"unconstrained endpoints|missing set_output_delay"),
    ("overlap_macro", "overlap_macro.py", "audit", r"u_wb1\S* overlaps"),
    ("cut_supply", "cut_supply.py", "audit", r"VDD is not connected"),
    ("unclocked_register", "unclocked_register.py", "audit", r"There are 1 unclocked register/latch pins"),
    ("flip_macro", "flip_macro.py", "check-floorplan", r"orientation R180"),
    ("move_twin_pin", "move_twin_pin.py", "check-floorplan", r"twin s_apb_paddr\[3\] at x .* differ"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-dir", default="build/flow")
    args = parser.parse_args()

    placed = os.path.join(args.flow_dir, "global_place", "fhgw.odb")
    if not os.path.isfile(placed):
        sys.exit(f"faults: {placed} is missing; run make global-place first")

    # Baseline
    # A fault counts as caught only if the same checks pass on the unplanted
    # checkpoint; without this, a checkpoint that fails on its own would make
    # every fault look caught.
    baseline = os.path.join(args.flow_dir, "faults", "baseline")
    shutil.rmtree(baseline, ignore_errors=True)
    os.makedirs(baseline)
    for target in sorted({target for _, _, target, _ in FAULTS}):
        command = ["make", "--no-print-directory", target, f"AUDIT_DIR={baseline}/audit",
                   "FUNC_SDC=constraints/fhgw_func.sdc", f"AUDIT_ODB={placed}", f"PLACED_ODB={placed}"]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            print((result.stdout + result.stderr)[-3000:])
            sys.exit(f"faults: make {target} fails on the unplanted checkpoint {placed}, so no fault can be judged")
        print(f"baseline: make {target} passes on {placed}")

    passed = failed = 0
    for name, source, target, expected in FAULTS:
        work = os.path.join(args.flow_dir, "faults", name)
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        settings = {"FUNC_SDC": "constraints/fhgw_func.sdc", "AUDIT_ODB": placed, "PLACED_ODB": placed}

        if source.endswith(".patch"):
            shutil.copytree("constraints", os.path.join(work, "constraints"))
            with open(os.path.join(HERE, source)) as patch:
                planted = subprocess.run(["patch", "-s", "-p1", "-d", work], stdin=patch)
            settings["FUNC_SDC"] = os.path.join(work, "constraints", "fhgw_func.sdc")
        else:
            damaged = os.path.join(work, "fhgw.odb")
            planted = subprocess.run(["openroad", "-python", "-no_splash", "-exit",
                                      os.path.join(HERE, source), placed, damaged])
            settings["AUDIT_ODB"] = settings["PLACED_ODB"] = damaged
        if planted.returncode != 0:
            print(f"fault {name}: FAILED to plant")
            failed += 1
            continue

        command = ["make", "--no-print-directory", target, f"AUDIT_DIR={work}/audit"]
        command += [f"{key}={value}" for key, value in settings.items()]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        log = os.path.join(work, "audit", "audit.log")
        if os.path.isfile(log):
            output += open(log, errors="replace").read()
        if result.returncode != 0 and re.search(expected, output):
            print(f"fault {name}: caught by make {target}")
            passed += 1
        else:
            print(f"fault {name}: MISSED by make {target} (exit {result.returncode}, expected /{expected}/)")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
