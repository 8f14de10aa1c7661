"""The ECO stage's changes between two databases are threshold-voltage swaps alone (run with openroad -python)."""

import argparse
import os
import re
import sys

import odb

VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


def fail(message):
    print(f"eco_swaps: {message}")
    print("eco_swaps: FAIL")
    sys.exit(1)


def logic(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        fail(f"{path} could not be read")
    block = database.getChip().getBlock()
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        # Fill and decap cells come after the ECO stage and carry no logic
        if master.getType() in PHYSICAL_TYPES or not any(iterm.getNet() for iterm in inst.getITerms()
                                                          if iterm.getSigType() == "SIGNAL"):
            continue
        pins = tuple(sorted((iterm.getMTerm().getName(), iterm.getNet().getName())
                            for iterm in inst.getITerms()
                            if iterm.getSigType() == "SIGNAL" and iterm.getNet() is not None))
        cells[inst.getName()] = (master.getName(), pins)
    return cells


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("before", help="database ahead of the ECO stage")
parser.add_argument("after", help="finished database")
args = parser.parse_args()

before = logic(args.before)
after = logic(args.after)
problems = []
for name in sorted(set(before) ^ set(after)):
    problems.append(f"{name} is in one database only")
swaps = 0
for name in sorted(set(before) & set(after)):
    (master_before, pins_before), (master_after, pins_after) = before[name], after[name]
    if pins_before != pins_after:
        problems.append(f"{name}: pins joined to other nets")
    if master_before != master_after:
        if VT.sub("", master_before) != VT.sub("", master_after):
            problems.append(f"{name}: {master_before} became {master_after}, another function")
        swaps += 1

print(f"eco_swaps: {len(before)} logic cells before, {len(after)} after, {swaps} swapped")
for problem in problems[:20]:
    print(f"eco_swaps: {problem}")
if problems:
    fail(f"{len(problems)} changes other than threshold-voltage swaps")
print(f"FIGURE eco_other_changes {len(problems)} max 0")
print("eco_swaps: PASS")
