#!/usr/bin/env python3
"""Setup and hold of every hop between abutted instances, from the block's timing models."""

import argparse
import math
import os
import re
import sys

BUSES = (("_tim_", "timing bus", "clk"), ("_apb_", "APB chain", "pclk"))
EARLIEST_MODE = ("clock_to_output", "earliest")
LOAD_VARIABLE = "total_output_net_capacitance"
TRANSITIONS = ("rise", "fall")


class HopError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


# Liberty
def unquote(text):
    return text.strip().strip('"').strip()


def split_args(text):
    return [unquote(part) for part in text.split(",")] if text.strip() else []


def read_liberty(path):
    """The library group. Every line must be a group, an attribute or a closing brace."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    root = Group("file", [], 0)
    stack = [root]
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        opened = re.match(r"^(\w+)\s*\((.*)\)\s*\{$", line)
        simple = re.match(r"^(\w+)\s*:\s*(.*?)\s*;?$", line)
        complex_ = re.match(r"^(\w+)\s*\((.*)\)\s*;?$", line)
        if opened:
            group = Group(opened.group(1), split_args(opened.group(2)), number)
            stack[-1].children.append(group)
            stack.append(group)
        elif line == "}":
            if len(stack) == 1:
                raise HopError(f"{path}:{number}: closing brace without a group")
            stack.pop()
        elif simple:
            stack[-1].attributes[simple.group(1)] = unquote(simple.group(2))
        elif complex_:
            stack[-1].attributes[complex_.group(1)] = split_args(complex_.group(2))
        else:
            raise HopError(f"{path}:{number}: line not understood: {line}")
    if len(stack) != 1:
        raise HopError(f"{path}: file ends inside {stack[-1].kind}")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise HopError(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def numbers(values, where):
    try:
        return [float(value) for value in ",".join(values).split(",")]
    except ValueError:
        raise HopError(f"{where}: values not understood")


def table(group, templates, where):
    """(index, values) of a table over the output load, or (None, [value]) of a scalar."""
    if "values" not in group.attributes:
        raise HopError(f"{where}: table without values")
    values = numbers(group.attributes["values"], where)
    template = group.args[0] if group.args else "scalar"
    if template == "scalar":
        if len(values) != 1:
            raise HopError(f"{where}: scalar with {len(values)} values")
        return None, values
    if template not in templates:
        raise HopError(f"{where}: template {template} is not defined")
    variables = templates[template]
    if variables.get("variable_1") != LOAD_VARIABLE or "variable_2" in variables:
        raise HopError(f"{where}: template {template} is not a table over {LOAD_VARIABLE} alone")
    index = numbers(group.attributes.get("index_1") or variables.get("index_1") or [], where)
    if len(index) != len(values) or len(index) < 2:
        raise HopError(f"{where}: {len(index)} index points for {len(values)} values")
    return index, values


def lookup(index, values, load):
    """Linear in the load, and extended from the end segments as OpenSTA does."""
    if index is None:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def read_model(path):
    library = read_liberty(path)
    if library.attributes.get("time_unit") != "1ps":
        raise HopError(f"{path}: time unit {library.attributes.get('time_unit')}, expected 1ps")
    corner = library.args[0].rsplit("_", 1)[-1] if library.args else os.path.basename(path)
    templates = {group.args[0]: group.attributes for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise HopError(f"{path} holds {len(cells)} cells, expected the block alone")

    pins = {}
    members = [(pin, None) for pin in cells[0].find("pin")]
    members += [(pin, bus) for bus in cells[0].find("bus") for pin in bus.find("pin")]
    for pin, bus in members:
        name = pin.args[0]
        direction = pin.attributes.get("direction") or (bus.attributes.get("direction") if bus else None)
        arcs = []
        for timing in pin.find("timing"):
            where = f"{path}:{timing.line} ({name})"
            mode = tuple(timing.attributes["mode"]) if "mode" in timing.attributes else None
            tables = {group.kind: table(group, templates, where) for group in timing.children}
            arcs.append({"clock": timing.attributes.get("related_pin"), "type": timing.attributes.get("timing_type"),
                         "mode": mode, "tables": tables, "where": where})
        capacitance = pin.attributes.get("capacitance")
        pins[name] = {"direction": direction, "arcs": arcs,
                      "capacitance": float(capacitance) if capacitance is not None else None}
    return corner, pins


# Constraints
def read_clocks(path):
    """Period and setup and hold uncertainty of each clock of an SDC."""
    text = re.sub(r"\\\s*\n", " ", open(path).read())
    clocks = {}
    uncertainty = []
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if line.startswith("create_clock"):
            name = re.search(r"-name\s+\{?([\w]+)\}?", line)
            period = re.search(r"-period\s+([0-9.]+)", line)
            if name is None or period is None:
                raise HopError(f"{path}:{number}: create_clock not understood: {line}")
            clocks[name.group(1)] = {"period": float(period.group(1))}
        elif line.startswith("set_clock_uncertainty"):
            uncertainty.append((number, line))
    for number, line in uncertainty:
        found = re.match(r"^set_clock_uncertainty\s+(?:-(setup|hold)\s+)?([0-9.]+)\s+(.+)$", line)
        if found is None:
            raise HopError(f"{path}:{number}: set_clock_uncertainty not understood: {line}")
        kinds = [found.group(1)] if found.group(1) else ["setup", "hold"]
        target = found.group(3).strip()
        if target == "[all_clocks]":
            names = list(clocks)
        else:
            listed = re.match(r"^\[get_clocks\s+\{?([^\]\}]*)\}?\]$", target)
            names = (listed.group(1) if listed else target).split()
        for name in names:
            if name not in clocks or name.startswith("-"):
                raise HopError(f"{path}:{number}: uncertainty of '{name}', which is no clock of the SDC")
            for kind in kinds:
                clocks[name][kind] = float(found.group(2))
    for name, clock in clocks.items():
        for kind in ("setup", "hold"):
            if kind not in clock:
                raise HopError(f"{path}: clock {name} has no {kind} uncertainty")
    derates = re.findall(r"^set_timing_derate\s+(-early|-late)\s+([0-9.]+)\s*$", text, re.M)
    return clocks, derates


# Hops
def pairs_of(pins, faults):
    """(bus, clock, driver, receiver) for each output on the north or south edge and its twin."""
    pairs = []
    for name in sorted(pins):
        if not name.startswith(("n_", "s_")):
            continue
        twin = ("s_" if name.startswith("n_") else "n_") + name[2:]
        if twin not in pins:
            faults.append(f"{name} has no twin {twin} in the model")
            continue
        directions = (pins[name]["direction"], pins[twin]["direction"])
        if directions not in (("output", "input"), ("input", "output")):
            if name.startswith("n_"):
                faults.append(f"{name} and {twin} are {directions[0]} and {directions[1]}, so neither drives the other")
            continue
        if directions[0] != "output":
            continue
        bus = [entry for entry in BUSES if entry[0] in name]
        if len(bus) != 1:
            faults.append(f"{name} belongs to neither the timing bus nor the APB chain")
            continue
        pairs.append((bus[0][1], bus[0][2], name, twin))
    return pairs


def arcs(pin, clock, kinds, mode, faults, what):
    chosen = [arc for arc in pin["arcs"] if arc["type"] in kinds and arc["mode"] == mode]
    for arc in chosen:
        if arc["clock"] != clock:
            faults.append(f"{arc['where']}: {arc['type']} arc from {arc['clock']}, expected {clock}")
    chosen = [arc for arc in chosen if arc["clock"] == clock]
    if not chosen:
        faults.append(f"no {what} arc from {clock}")
    return chosen


def hop(pins, clock, timing, driver, receiver):
    """Setup and hold slack of one pair at its worst transition, with the figures behind them."""
    faults = []
    source, sink = pins[driver], pins[receiver]
    known = {"rising_edge", "setup_rising", "hold_rising"}
    for pin, name in ((source, driver), (sink, receiver)):
        for arc in pin["arcs"]:
            if arc["type"] not in known:
                faults.append(f"{name}: timing type {arc['type']} is not handled")
            if arc["mode"] not in (None, EARLIEST_MODE):
                faults.append(f"{name}: mode {arc['mode']} is not handled")
    latest = arcs(source, clock, {"rising_edge"}, None, faults, f"{driver} latest clock-to-output")
    earliest = arcs(source, clock, {"rising_edge"}, EARLIEST_MODE, faults, f"{driver} earliest clock-to-output")
    setups = arcs(sink, clock, {"setup_rising"}, None, faults, f"{receiver} setup")
    holds = arcs(sink, clock, {"hold_rising"}, None, faults, f"{receiver} hold")
    if sink["capacitance"] is None:
        faults.append(f"{receiver} has no pin capacitance")
    if faults:
        return None, faults
    load = sink["capacitance"] + (source["capacitance"] or 0.0)

    def value(chosen, table_name, pick, *args):
        found = [lookup(*arc["tables"][table_name], *args) for arc in chosen if table_name in arc["tables"]]
        if len(found) != len(chosen):
            faults.append(f"{chosen[0]['where']}: no {table_name} table")
            return math.nan
        return pick(found)

    setup_slacks = []
    hold_slacks = []
    for transition in TRANSITIONS:
        late = value(latest, f"cell_{transition}", max, load)
        early = value(earliest, f"cell_{transition}", min, load)
        setup = value(setups, f"{transition}_constraint", max, 0)
        hold = value(holds, f"{transition}_constraint", max, 0)
        required = timing["period"] - timing["setup"]
        setup_slacks.append((required - late - setup, transition, late, setup))
        hold_slacks.append((early - hold - timing["hold"], transition, early, hold))
    if faults:
        return None, faults
    return {"setup": min(setup_slacks), "hold": min(hold_slacks), "load": load}, []


def check(args):
    faults = []
    clocks, derates = read_clocks(args.sdc)
    for _, _, clock in BUSES:
        if clock not in clocks:
            raise HopError(f"{args.sdc} defines no clock {clock}")
    print(f"hop_timing: clocks of {args.sdc}:")
    for name, clock in sorted(clocks.items()):
        print(f"  {name}: period {clock['period']:.1f} ps, setup uncertainty {clock['setup']:.1f} ps, "
              f"hold uncertainty {clock['hold']:.1f} ps")
    print("hop_timing: the chip feeds the clock ports of the two instances of a hop at the same time, so a hop's "
          "only clock margin is the SDC's uncertainty. The model's clock-to-output, setup and hold arcs count "
          "each instance's own clock insertion.")
    print("hop_timing: the driving port's load is its own and the receiving port's pin capacitance, since "
          "abutted pins have no wire between them.")
    if derates:
        listed = ", ".join(f"{kind} {value}" for kind, value in derates)
        print(f"hop_timing: the SDC's OCV derates ({listed}) are not applied. The models are written without them.")

    rows = []
    for path in args.liberty:
        corner, pins = read_model(path)
        pairs = pairs_of(pins, faults)
        worst = {}
        counted = {}
        for bus, clock, driver, receiver in pairs:
            result, problems = hop(pins, clock, clocks[clock], driver, receiver)
            faults += [f"{corner} {driver} -> {receiver}: {problem}" for problem in problems]
            if result is None:
                continue
            counted[bus] = counted.get(bus, 0) + 1
            for kind in ("setup", "hold"):
                slack = result[kind]
                key = (bus, clock, kind)
                if key not in worst or slack[0] < worst[key][0][0]:
                    worst[key] = (slack, driver, receiver)
                if slack[0] < 0:
                    faults.append(f"{corner} {bus} {kind}: {driver} -> {receiver} misses by {-slack[0]:.1f} ps "
                                  f"({slack[1]})")
        for _, bus, clock in BUSES:
            if bus not in counted:
                faults.append(f"{corner}: no timed pair on the {bus}")
                continue
            for kind in ("setup", "hold"):
                slack, driver, receiver = worst[(bus, clock, kind)]
                rows.append((corner, bus, clock, counted[bus], kind, slack, driver, receiver))

    print(f"{'corner':6} {'bus':10} {'clock':5} {'pairs':>5} {'check':5} {'slack':>7} {'c2q':>7} {'constr':>7}  worst pair (ps)")
    for corner, bus, clock, count, kind, slack, driver, receiver in rows:
        value, transition, delay, constraint = slack
        print(f"{corner:6} {bus:10} {clock:5} {count:5d} {kind:5} {value:7.1f} {delay:7.1f} {constraint:7.1f}  "
              f"{driver} -> {receiver} ({transition})")
    print("hop_timing: setup slack is the period less the setup uncertainty, the latest clock-to-output and the "
          "receiving port's setup. Hold slack is the earliest clock-to-output less the receiving port's hold and "
          "the hold uncertainty.")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", default=["build/flow/views/fhgw_SS.lib"],
                        help="timing models of the block, one per corner")
    parser.add_argument("--sdc", default="build/flow/views/fhgw_func.sdc", help="functional SDC view")
    args = parser.parse_args()
    try:
        faults = check(args)
    except (HopError, OSError, UnicodeDecodeError, ValueError, KeyError, IndexError) as error:
        faults = [f"could not run: {error}"]
    for fault in faults:
        print(f"hop_timing: {fault}")
    print(f"hop_timing: FAIL ({len(faults)} faults)" if faults else "hop_timing: PASS")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
