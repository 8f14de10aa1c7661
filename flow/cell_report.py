#!/usr/bin/env python3
"""Cell counts per unit from the hierarchical Yosys statistics."""

import argparse
import json
import re
import sys

MACRO = re.compile(r"^fakeram7_")
FLOP = re.compile(r"^(DFF|SDF|DFFASR)")
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def totals(modules, name, memo):
    if name in memo:
        return memo[name]
    counts = {"cells": 0, "flops": 0, "macros": 0, "area": 0.0, "slvt": 0, "rvt": 0, "lvt": 0}
    module = modules[name]
    own_area = module.get("area", 0.0)
    for cell, number in module["num_cells_by_type"].items():
        key = "\\" + cell
        if key in modules:
            child = totals(modules, key, memo)
            for field in counts:
                counts[field] += number * child[field]
            continue
        if MACRO.match(cell):
            counts["macros"] += number
            continue
        counts["cells"] += number
        if FLOP.match(cell):
            counts["flops"] += number
        vt = VT.search(cell)
        if vt:
            counts[{"L": "lvt", "R": "rvt", "SL": "slvt"}[vt.group(1)]] += number
    # Yosys reports a module's area with its submodules and macros included.
    counts["area"] = own_area
    memo[name] = counts
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat_json")
    parser.add_argument("--top", default="fhgw")
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()

    data = json.load(open(args.stat_json))
    modules = data["modules"]
    top = "\\" + args.top
    if top not in modules:
        sys.exit(f"cell_report: module {args.top} not in {args.stat_json}")

    memo = {}
    rows = []
    glue = {"cells": 0, "flops": 0, "macros": 0, "area": 0.0, "slvt": 0, "rvt": 0, "lvt": 0}
    for cell, number in modules[top]["num_cells_by_type"].items():
        key = "\\" + cell
        if key in modules:
            unit = totals(modules, key, memo)
            instance = cell.split("$", 1)[1].split(".", 1)[-1] if "$" in cell else cell
            rows.append((cell.split("$", 1)[0], instance, unit))
        elif MACRO.match(cell):
            glue["macros"] += number
        else:
            glue["cells"] += number
            glue["flops"] += number if FLOP.match(cell) else 0
            vt = VT.search(cell)
            if vt:
                glue[{"L": "lvt", "R": "rvt", "SL": "slvt"}[vt.group(1)]] += number
    rows.sort(key=lambda row: -row[2]["cells"])
    whole = totals(modules, top, {})

    # Macro area is taken from the macro cells' own statistics entries.
    macro_cells = {}
    for module in modules.values():
        for cell, number in module["num_cells_by_type"].items():
            if MACRO.match(cell):
                macro_cells[cell] = macro_cells.get(cell, 0) + number
    design = data.get("design", {})
    total_area = design.get("area", whole["area"])

    lines = []
    header = f"{'unit':<24} {'instance':<20} {'cells':>8} {'flops':>7} {'SLVT %':>7}"
    lines.append(header)
    lines.append("-" * len(header))
    for module, instance, unit in rows:
        share = 100.0 * unit["slvt"] / unit["cells"] if unit["cells"] else 0.0
        lines.append(f"{module:<24} {instance:<20} {unit['cells']:>8} {unit['flops']:>7} {share:>7.1f}")
    share = 100.0 * glue["slvt"] / glue["cells"] if glue["cells"] else 0.0
    lines.append(f"{'(top level)':<24} {'':<20} {glue['cells']:>8} {glue['flops']:>7} {share:>7.1f}")
    lines.append("-" * len(header))
    share = 100.0 * whole["slvt"] / whole["cells"] if whole["cells"] else 0.0
    lines.append(f"{'total':<24} {'':<20} {whole['cells']:>8} {whole['flops']:>7} {share:>7.1f}")
    lines.append("")
    lines.append(f"macros: {whole['macros']} ({', '.join(f'{n} {c}' for c, n in sorted(macro_cells.items()))})")
    lines.append(f"area with macros (Yosys): {total_area:.1f} um2")
    print("\n".join(lines))

    if args.json:
        figures = {
            "cells": whole["cells"], "flops": whole["flops"], "macros": whole["macros"],
            "slvt": whole["slvt"], "rvt": whole["rvt"], "lvt": whole["lvt"], "area_um2": total_area,
            "units": [{"module": m, "instance": i, **u} for m, i, u in rows],
            "top_level": glue,
        }
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1)


if __name__ == "__main__":
    main()
