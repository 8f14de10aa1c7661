#!/usr/bin/env python3
"""Plants hop misses and a cut clock log, and expects the column's timing scripts to name each.

The model hop faults raise one receiving port's setup or hold constraint in a
copy of a timing model; the flat hop fault cuts clk's period in a copy of the
functional SDC view to 400 ps, which the timing bus's hops cannot meet at SS,
and another leaves one seam net out of the pair's stitched parasitics;
the insertion fault cuts one clock log before its last line. Each damaged
input must fail its script with the planted pin, bus or log named, and the
undamaged inputs must pass.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HOP = os.path.join(ROOT, "scripts", "column", "hop_timing.py")
INSERTION = os.path.join(ROOT, "scripts", "column", "insertion.py")
FLAT = os.path.join(ROOT, "scripts", "column", "flat_hop.py")
CUT_PERIOD = ("941.000", "400.000")
UNSTITCHED = "seam_tim_sync"
TIMEOUT_S = 300

# (corner, receiving pin, timing type, ps added, line expected in the report)
HOP_FAULTS = (
    ("SS", "n_tim_subframe[1]", "setup_rising", 1000.0,
     "SS timing bus setup: s_tim_subframe[1] -> n_tim_subframe[1] misses by"),
    ("FF", "s_apb_prdata[1]", "hold_rising", 500.0,
     "FF APB chain hold: n_apb_prdata[1] -> s_apb_prdata[1] misses by"),
)
CUT_LOG = ("func", "FF")


class PlantError(Exception):
    pass


def raise_constraint(text, pin, timing_type, added):
    """The model text with both constraint values of one timing group of pin raised by added ps."""
    start = re.search(r'^\s*pin\("%s"\)\s*\{\s*$' % re.escape(pin), text, re.M)
    if start is None:
        raise PlantError(f"no pin {pin} in the model")
    end = re.search(r'^\s*pin\(', text[start.end():], re.M)
    stop = start.end() + end.start() if end else len(text)
    body = text[start.end():stop]
    groups = [found for found in re.finditer(r"timing\(\)\s*\{(.*?)\n\s*\}\s*\n\s*\}", body, re.S)
              if re.search(r"timing_type\s*:\s*%s\s*;" % timing_type, found.group(0))]
    if len(groups) != 1:
        raise PlantError(f"pin {pin} has {len(groups)} {timing_type} groups, expected 1")
    group = groups[0].group(0)
    values = list(re.finditer(r'values\("(-?[0-9.]+)"\)', group))
    if len(values) != 2:
        raise PlantError(f"the {timing_type} group of {pin} has {len(values)} scalar values, expected 2")
    changed = group
    for value in reversed(values):
        raised = f'values("{float(value.group(1)) + added:.5f}")'
        changed = changed[:value.start()] + raised + changed[value.end():]
    body = body.replace(group, changed, 1)
    return text[:start.end()] + body + text[stop:]


def run(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {TIMEOUT_S} s"
    return result.returncode, result.stdout + result.stderr


def verdict(output):
    lines = output.strip().splitlines()
    return lines[-1] if lines else ""


def expect_fail(what, command, script, named, misses):
    code, output = run(command)
    found = [line for line in output.splitlines() if named in line]
    for line in found:
        print(f"  {line}")
    print(f"  {verdict(output)} (exit {code})")
    if code != 1 or not verdict(output).startswith(f"{script}: FAIL") or not found:
        misses.append(f"{what} was not caught by name (exit {code})")


def expect_pass(what, command, script, misses):
    code, output = run(command)
    print(f"  {what}: {verdict(output)} (exit {code})")
    if code != 0 or verdict(output) != f"{script}: PASS":
        misses.append(f"{what} did not pass (exit {code})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder with fhgw_func.sdc and fhgw_SS/TT/FF.lib that pass")
    parser.add_argument("--logs", required=True, help="folder of the own clock check's logs that pass")
    parser.add_argument("--work", help="folder for the damaged copies (default: a temporary folder)")
    args = parser.parse_args()

    work = args.work or tempfile.mkdtemp(prefix="column_timing.")
    os.makedirs(work, exist_ok=True)
    sdc = os.path.join(args.views, "fhgw_func.sdc")
    models = {corner: os.path.join(args.views, f"fhgw_{corner}.lib") for corner in ("SS", "TT", "FF")}
    misses = []

    def hop_command(chosen):
        return [sys.executable, HOP, "--sdc", sdc, "--liberty"] + [chosen[corner] for corner in ("SS", "TT", "FF")]

    for corner, pin, timing_type, added, named in HOP_FAULTS:
        damaged = os.path.join(work, f"fhgw_{corner}_{timing_type}.lib")
        try:
            text = raise_constraint(open(models[corner]).read(), pin, timing_type, added)
        except (OSError, PlantError) as error:
            misses.append(f"could not plant the {timing_type} fault on {pin}: {error}")
            continue
        with open(damaged, "w") as handle:
            handle.write(text)
        print(f"column_timing: {timing_type} of {pin} raised by {added:.0f} ps at {corner}, in {damaged}")
        expect_fail(f"the raised {timing_type} of {pin}", hop_command(dict(models, **{corner: damaged})),
                    "hop_timing", named, misses)

    mode, corner = CUT_LOG
    logs = os.path.join(work, "clock_tree")
    shutil.rmtree(logs, ignore_errors=True)
    try:
        shutil.copytree(args.logs, logs)
        path = os.path.join(logs, f"{mode}_{corner}.log")
        lines = open(path).read().splitlines(True)
        if "CLOCK DONE\n" not in lines:
            raise PlantError(f"{path} has no CLOCK DONE line")
        with open(path, "w") as handle:
            handle.writelines(lines[:lines.index("CLOCK DONE\n")])
        print(f"column_timing: {path} cut before its CLOCK DONE line")
        expect_fail(f"the cut {mode} {corner} log", [sys.executable, INSERTION, "--logs", logs], "insertion",
                    f"{mode} {corner}: the session stopped before CLOCK DONE", misses)
    except (OSError, PlantError) as error:
        misses.append(f"could not plant the cut log: {error}")

    try:
        text = open(sdc).read()
        old_period = f"create_clock -name clk -period {CUT_PERIOD[0]} "
        if text.count(old_period) != 1:
            raise PlantError(f"{sdc} has not one '{old_period.strip()}'")
        cut_sdc = os.path.join(work, "fhgw_func_cut_period.sdc")
        with open(cut_sdc, "w") as handle:
            handle.write(text.replace(old_period, old_period.replace(CUT_PERIOD[0], CUT_PERIOD[1])))
        print(f"column_timing: clk period cut from {CUT_PERIOD[0]} to {CUT_PERIOD[1]} ps, in {cut_sdc}")
        expect_fail("the cut clk period", [sys.executable, FLAT, "--views", args.views, "--sdc", cut_sdc,
                                           "--work", os.path.join(work, "flat"), "--corners", "SS"],
                    "flat_hop", "SS timing bus setup:", misses)
    except (OSError, PlantError) as error:
        misses.append(f"could not plant the cut period: {error}")

    print(f"column_timing: {UNSTITCHED} left out of the pair's SPEF")
    expect_fail(f"the unstitched {UNSTITCHED}", [sys.executable, FLAT, "--views", args.views, "--work",
                                                 os.path.join(work, "flat_unstitched"), "--corners", "SS",
                                                 "--omit-stitched", UNSTITCHED],
                "flat_hop", "in the pair but not in the block alone", misses)

    expect_pass("the unchanged models", hop_command(models), "hop_timing", misses)
    expect_pass("the unchanged logs", [sys.executable, INSERTION, "--logs", args.logs], "insertion", misses)

    for miss in misses:
        print(f"column_timing: {miss}")
    print("column_timing: FAIL" if misses else
          "column_timing: PASS, each planted fault caught by name, and the unchanged inputs pass")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
