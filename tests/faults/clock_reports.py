#!/usr/bin/env python3
"""Runs the clock-tree report scripts on good and damaged inputs from tests/cases/clock_reports.

The good inputs must pass and each damaged one must fail with its message;
a damaged input that passes, or a good one that fails, fails this test.
"""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "clock_reports")
POWER = [sys.executable, os.path.join(ROOT, "scripts", "clock", "power_groups.py")]
TREE = [sys.executable, os.path.join(ROOT, "scripts", "clock", "tree_report.py"),
        "--structure", os.path.join(CASES, "tree.json"), "--log"]

# command, expected to pass, text it must print
RUNS = [
    (POWER + [os.path.join(CASES, "good.tsv")], True, "clock network (clock buffers and clock gates): 0.004 mW"),
    # Hold buffers are counted inside the hierarchy too (u_b/hold3)
    (POWER + [os.path.join(CASES, "good.tsv")], True, "Hold buffers                   2"),
    (POWER + [os.path.join(CASES, "short_line.tsv")], False, "short_line.tsv:4: 5 fields, not 6"),
    (POWER + [os.path.join(CASES, "not_a_number.tsv")], False, "not_a_number.tsv:3: not a number"),
    (POWER + [os.path.join(CASES, "other_header.tsv")], False, "other_header.tsv:1: header is not"),
    (POWER + [os.path.join(CASES, "wrong_total.tsv")], False, "wrong_total.tsv:2: total is not the sum"),
    (POWER + [os.path.join(CASES, "empty.tsv")], False, "empty.tsv: no instances"),
    (TREE + ["SS=" + os.path.join(CASES, "good_SS.log")], True, "clk: insertion 56.0 ps, skew 23.0 ps"),
    (TREE + ["SS=" + os.path.join(CASES, "short_line_SS.log")], False, "short_line_SS.log:5: line not understood"),
    (TREE + ["SS=" + os.path.join(CASES, "missing_sink_SS.log")], False, "no arrival at sink u_a/r2_reg/CLK"),
    (TREE + ["SS=" + os.path.join(CASES, "cut_SS.log")], False, "stopped before CLOCK DONE"),
]


def main():
    faults = 0
    for command, should_pass, expected in RUNS:
        result = subprocess.run(command, capture_output=True, text=True)
        text = result.stdout + result.stderr
        passed = result.returncode == 0 and text.rstrip().endswith("done")
        failed = result.returncode != 0 and text.rstrip().endswith("FAIL")
        case = os.path.basename(command[-1])
        if (passed if should_pass else failed) and expected in text:
            print(f"clock_reports: {case}: {'passed' if should_pass else 'failed'} as expected")
        else:
            faults += 1
            print(f"clock_reports: {case}: expected to {'pass' if should_pass else 'fail'} with '{expected}'; got:")
            print(text[-1500:])
    print(f"clock_reports: {'FAIL' if faults else 'PASS'} ({len(RUNS) - faults} of {len(RUNS)} as expected)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
