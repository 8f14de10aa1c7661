#!/usr/bin/env python3
"""Completes a timing model from write_timing_model with the port timing that flow/views.tcl measured."""

import re
import sys

# Cell-level mode of the earliest clock-to-output arcs. OpenSTA drops a
# timing group that repeats another one's pins, type and mode, so the
# earliest arcs carry a mode of their own. No mode is ever selected, so
# both arcs stay active and the min analysis takes the earlier one.
MODE = "clock_to_output"
MODE_VALUE = "earliest"
KNOWN_TYPES = {"setup_rising", "hold_rising", "setup_falling", "hold_falling", "rising_edge", "falling_edge",
               "min_clock_tree_path", "max_clock_tree_path"}


class ModelError(Exception):
    pass


def group_end(text, start):
    """Index just past the closing brace of the group whose opening brace follows start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ModelError(f"unbalanced group at offset {start}")


def pin_group(text, name):
    found = list(re.finditer(r'^ *pin\("%s"\) \{' % re.escape(name), text, re.M))
    if len(found) != 1:
        raise ModelError(f"pin {name} found {len(found)} times")
    return found[0].start(), group_end(text, found[0].start())


def timing_groups(text, start, end):
    """(start, end) of each timing() group between start and end, with the line's indent."""
    groups = []
    for found in re.finditer(r'^ *timing\(\) \{', text[start:end], re.M):
        begin = start + found.start()
        groups.append((begin, group_end(text, begin)))
    return groups


def attribute(group, name):
    found = re.search(r'^\s*%s : "?([^";]*)"?;' % name, group, re.M)
    return found.group(1) if found else None


def find_timing(text, pin, clock, timing_type):
    start, end = pin_group(text, pin)
    matches = [(begin, finish) for begin, finish in timing_groups(text, start, end)
               if attribute(text[begin:finish], "related_pin") == clock
               and attribute(text[begin:finish], "timing_type") == timing_type
               and attribute(text[begin:finish], "mode") is None]
    if len(matches) != 1:
        raise ModelError(f"pin {pin} has {len(matches)} {timing_type} groups related to {clock}")
    return matches[0]


def shift_table(group, table, offset):
    """The group with every value of table (cell_rise, cell_fall) moved by offset."""
    found = re.search(r'(%s\(\w+\) \{.*?values\(")([^"]*)("\))' % table, group, re.S)
    if found is None:
        raise ModelError(f"no {table} table in {group[:80]}")
    values = ",".join(f"{float(value) + offset:.5f}" for value in found.group(2).split(","))
    return group[:found.start(2)] + values + group[found.end(2):]


def set_constraint(group, table, value):
    found = re.search(r'(%s\(scalar\) \{\s*values\(")([^"]*)("\))' % table, group, re.S)
    if found is None:
        raise ModelError(f"no scalar {table} in {group[:80]}")
    return group[:found.start(2)] + f"{value:.5f}" + group[found.end(2):], float(found.group(2))


def read_ports(path):
    setups = {}
    outputs = {}
    area = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "area" and len(words) == 2:
            area = float(words[1])
        elif words[0] == "setup" and len(words) == 5:
            port, clock, rf, value = words[1:]
            setups.setdefault((port, clock), {})[rf] = float(value)
        elif words[0] == "clock_to_output" and len(words) == 7:
            port, clock, edge, rf, earliest, latest = words[1:]
            outputs.setdefault((port, clock, edge), {})[rf] = (float(earliest), float(latest))
        else:
            raise ModelError(f"{path} line {number} not understood: {line.strip()}")
    if area is None:
        raise ModelError(f"{path} gives no area")
    return setups, outputs, area


def complete(text, setups, outputs, area):
    if not re.search(r'time_unit\s*:\s*"1ps";', text):
        raise ModelError("the library's time unit is not 1ps")
    types = set(re.findall(r"timing_type : (\w+);", text))
    if types - KNOWN_TYPES:
        raise ModelError(f"timing types {sorted(types - KNOWN_TYPES)} are not handled")
    if re.search(r"^\s*mode\(", text, re.M):
        raise ModelError("the library already has mode arcs")

    # Setup of ports under set_max_delay -ignore_clock_latency
    changes = []
    for (port, clock), values in sorted(setups.items()):
        begin, finish = find_timing(text, port, clock, "setup_rising")
        group = text[begin:finish]
        for rf, value in values.items():
            group, before = set_constraint(group, f"{rf}_constraint", value)
            changes.append(f"{port} {rf} {before:.1f} to {value:.1f} ps")
        text = text[:begin] + group + text[finish:]

    # Earliest clock-to-output, one timing group after each latest one
    clocked = set()
    for begin, finish in [(found.start(), group_end(text, found.start()))
                          for found in re.finditer(r'^ *pin\("([^"]+)"\) \{', text, re.M)]:
        for start, end in timing_groups(text, begin, finish):
            kind = attribute(text[start:end], "timing_type")
            if kind in ("rising_edge", "falling_edge"):
                pin = re.match(r' *pin\("([^"]+)"\)', text[begin:finish]).group(1)
                clocked.add((pin, attribute(text[start:end], "related_pin"), "rise" if kind == "rising_edge" else "fall"))
    if clocked != set(outputs):
        missing = sorted(clocked - set(outputs))[:5]
        extra = sorted(set(outputs) - clocked)[:5]
        raise ModelError(f"clocked outputs differ from the measured ones: only in the library {missing}, "
                         f"only measured {extra}")
    earliest_shift = 0.0
    for (port, clock, edge), values in sorted(outputs.items()):
        if set(values) != {"rise", "fall"}:
            raise ModelError(f"{port} from {clock} {edge}: rise and fall are not both measured")
        begin, finish = find_timing(text, port, clock, "rising_edge" if edge == "rise" else "falling_edge")
        group = text[begin:finish]
        indent = re.match(r" *", group).group(0)
        early = group.replace("timing() {\n", f'timing() {{\n{indent}  mode({MODE}, "{MODE_VALUE}");\n', 1)
        for rf, (earliest, latest) in values.items():
            if earliest > latest:
                raise ModelError(f"{port} {rf}: earliest {earliest} ps after latest {latest} ps")
            early = shift_table(early, f"cell_{rf}", earliest - latest)
            earliest_shift = max(earliest_shift, latest - earliest)
        text = text[:finish] + "\n" + early + text[finish:]

    cell = re.search(r'^( *)cell ?\("fhgw"\) \{\n', text, re.M)
    if cell is None:
        raise ModelError("no cell fhgw")
    cell_end = group_end(text, cell.start())
    found = list(re.finditer(r'^( *area : )[0-9.]+ *;?', text[cell.start():cell_end], re.M))
    if len(found) != 1:
        raise ModelError(f"cell fhgw has {len(found)} area attributes")
    begin, finish = cell.start() + found[0].start(), cell.start() + found[0].end()
    text = text[:begin] + f"{found[0].group(1)}{area:.3f};" + text[finish:]
    cell = re.search(r'^( *)cell ?\("fhgw"\) \{\n', text, re.M)
    indent = cell.group(1) + "  "
    definition = (f"{indent}mode_definition({MODE}) {{\n{indent}  mode_value({MODE_VALUE}) {{\n"
                  f"{indent}  }}\n{indent}}}\n")
    text = text[:cell.end()] + definition + text[cell.end():]

    bounded = ", ".join(sorted({port for port, _ in setups})) or "no port"
    added = (f" Completed by flow/views_model.py, which set the area to the die's {area:.3f} um2, added {len(outputs)} earliest clock-to-output arcs"
             f" (mode {MODE} {MODE_VALUE}) and wrote the setup arcs of {bounded} as data delay plus setup"
             f" time, because the constraints bound these ports with set_max_delay -ignore_clock_latency.")
    text, count = re.subn(r'(comment : "[^"]*)";', lambda found: found.group(1) + added + '";', text, count=1)
    if count != 1:
        raise ModelError("no library comment")
    return text, changes, earliest_shift


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: views_model.py RAW.lib PORTS.txt OUT.lib")
    raw, ports, out = sys.argv[1:]
    try:
        setups, outputs, area = read_ports(ports)
        text, changes, earliest_shift = complete(open(raw).read(), setups, outputs, area)
    except (ModelError, OSError, ValueError) as error:
        sys.exit(f"views_model: {error}")
    with open(out, "w") as handle:
        handle.write(text)
    for change in changes:
        print(f"views_model: setup {change}")
    print(f"views_model: {len(outputs)} earliest clock-to-output arcs, up to {earliest_shift:.1f} ps before the latest")
    print(f"views_model: area {area:.3f} um2, the die")
    print(f"views_model: {out}")


if __name__ == "__main__":
    main()
