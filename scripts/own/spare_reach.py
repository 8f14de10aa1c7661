"""Spare islands and the reach of the next metal-only patch (run with openroad -python)."""

import argparse
import collections
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import CheckFailed, ROOT, figure, need_file, verdict  # noqa: E402

from openroad import Design, Tech  # noqa: E402

CHECK = "spare_reach"
# Farthest that a spare may stand from the cell that its patch gate feeds
MAX_REACH_UM = 40.0
SPARES_TCL = os.path.join(ROOT, "flow", "spares.tcl")
KIND_CELL = re.compile(r"^spare_(i\d{3,})_([a-z0-9]+)_(\d+)$")
TIE_CELL = re.compile(r"^spare_(i\d{3,})_tie_(gates|flops)$")
TABLE_ENTRY = re.compile(r"^(\w+)\s+\{(\S+)\s+(\d+)\}$")
FLOP_KIND = "dff"
GATE_KEYS = {"name", "kind", "feeds", "feeds_load_of"}


def spare_kinds(path):
    """The spare_kinds table of the flow: kind -> (master, count)."""
    lines = open(need_file(path, "spare script")).read().splitlines()
    start = [index for index, line in enumerate(lines) if re.match(r"^set spare_kinds \{\s*$", line)]
    if len(start) != 1:
        raise CheckFailed(f"{path}: {len(start)} 'set spare_kinds {{' lines, expected 1")
    kinds = {}
    for line in lines[start[0] + 1:]:
        text = line.strip()
        if text == "}":
            break
        found = TABLE_ENTRY.match(text)
        if found is None:
            raise CheckFailed(f"{path}: spare_kinds line not understood: '{text}'")
        kind, master, count = found.group(1), found.group(2), int(found.group(3))
        if kind in kinds or count < 1:
            raise CheckFailed(f"{path}: spare_kinds entry '{text}' repeated or empty")
        kinds[kind] = (master, count)
    else:
        raise CheckFailed(f"{path}: spare_kinds table is not closed")
    if not kinds:
        raise CheckFailed(f"{path}: spare_kinds table is empty")
    return kinds


def patch_gates(path):
    try:
        with open(need_file(path, "patch list"), "rb") as handle:
            patches = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise CheckFailed(f"{path}: not TOML: {error}")
    if set(patches) != {"gate"} or not isinstance(patches["gate"], list) or not patches["gate"]:
        raise CheckFailed(f"{path}: expected [[gate]] entries and nothing else, found {sorted(patches)}")
    gates = []
    for number, gate in enumerate(patches["gate"], 1):
        entry = f"{path}: gate {number}"
        if not isinstance(gate, dict) or set(gate) - GATE_KEYS:
            raise CheckFailed(f"{entry}: unknown keys {sorted(set(gate) - GATE_KEYS)}")
        if not all(isinstance(gate.get(key), str) and gate[key] for key in ("name", "kind")):
            raise CheckFailed(f"{entry}: needs a name and a kind")
        if ("feeds" in gate) == ("feeds_load_of" in gate):
            raise CheckFailed(f"{entry} ({gate['name']}): needs exactly one of feeds and feeds_load_of")
        if gate["name"] in (other["name"] for other in gates):
            raise CheckFailed(f"{entry}: name {gate['name']} used twice")
        gates.append(gate)
    return gates


def load(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(need_file(path, "database"))
    block = design.getBlock()
    if block is None:
        raise CheckFailed(f"{path} holds no block")
    # Tech and design must outlive the block, or its instances read as empty.
    return tech, design, block


def plain(name):
    return name.replace("\\", "")


def spares(block):
    """Spare instances by name; any spare_ name of another form fails."""
    found = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        if not (KIND_CELL.match(name) or TIE_CELL.match(name)):
            raise CheckFailed(f"spare instance name not understood: {name}")
        found[name] = inst
    return found


def centre(block, inst):
    box = inst.getBBox()
    scale = block.getDbUnitsPerMicron()
    return (box.xMin() + box.xMax()) / 2.0 / scale, (box.yMin() + box.yMax()) / 2.0 / scale


def island_faults(finished_spares, placed_spares, kinds):
    faults = []
    islands = collections.defaultdict(collections.Counter)
    for name in finished_spares:
        found = KIND_CELL.match(name) or TIE_CELL.match(name)
        kind = found.group(2)
        islands[found.group(1)][kind if KIND_CELL.match(name) else f"tie_{kind}"] += 1
    placed_islands = {(KIND_CELL.match(name) or TIE_CELL.match(name)).group(1) for name in placed_spares}

    for island in sorted(set(islands) | placed_islands):
        counts = islands.get(island, collections.Counter())
        if not counts:
            faults.append(f"island spare_{island}: no spare left in the finished database")
            continue
        wrong = [f"{kind} {counts[kind]} of {count}" for kind, (_, count) in kinds.items() if counts[kind] != count]
        wrong += [f"{kind} {counts[kind]} of 1" for kind in ("tie_gates", "tie_flops") if counts[kind] != 1]
        wrong += [f"{kind} {number}, not in spare_kinds" for kind, number in counts.items()
                  if kind not in kinds and kind not in ("tie_gates", "tie_flops")]
        if wrong:
            faults.append(f"island spare_{island}: " + ", ".join(wrong))
    return islands, faults


def where(inst):
    scale = inst.getBlock().getDbUnitsPerMicron()
    x, y = inst.getLocation()
    return f"{inst.getMaster().getName()} at ({x / scale:.3f}, {y / scale:.3f}) {inst.getOrient()}"


def held_faults(finished_spares, placed_spares):
    faults = []
    missing = collections.defaultdict(list)
    for name, placed in sorted(placed_spares.items()):
        inst = finished_spares.get(name)
        if inst is None:
            missing[(KIND_CELL.match(name) or TIE_CELL.match(name)).group(1)].append(name)
            continue
        before, after = where(placed), where(inst)
        if before != after:
            faults.append(f"{name} changed since global placement: was {before}, is {after}")
    for island, names in sorted(missing.items()):
        faults.append(f"island spare_{island}: {len(names)} spares of the placed database are missing in the finished "
                      f"one ({', '.join(names[:3])}{', ...' if len(names) > 3 else ''})")
    extra = sorted(set(finished_spares) - set(placed_spares))
    if extra:
        faults.append(f"{len(extra)} spares in the finished database but not in the placed one "
                      f"({', '.join(extra[:3])}{', ...' if len(extra) > 3 else ''})")
    return faults


def connection_faults(finished_spares, kinds):
    faults = []

    # Tie nets, as each island's tie cells drive them
    tie_nets = {}
    for name, inst in sorted(finished_spares.items()):
        tie = TIE_CELL.match(name)
        if not tie:
            continue
        master = inst.getMaster().getName()
        net = inst.findITerm("L").getNet() if master.startswith("TIELO") else None
        if net is None:
            faults.append(f"{name} is a {master} that drives no net")
            continue
        tie_nets[(tie.group(1), tie.group(2))] = (name, net.getName())
        strangers = [plain(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}") for iterm in net.getITerms()
                     if not iterm.getInst().getName().startswith(f"spare_{tie.group(1)}_")]
        if strangers or net.getBTerms():
            faults.append(f"net {plain(net.getName())} of {name} reaches beyond its island: "
                          f"{', '.join(strangers[:3]) or 'a port'}")

    for name, inst in sorted(finished_spares.items()):
        found = KIND_CELL.match(name)
        if not found:
            continue
        island, kind = found.group(1), found.group(2)
        if kind in kinds and inst.getMaster().getName() != kinds[kind][0]:
            faults.append(f"{name} is a {inst.getMaster().getName()}, spare_kinds gives {kinds[kind][0]}")
        tie_name, tie_net = tie_nets.get((island, "flops" if kind == FLOP_KIND else "gates"), (None, None))
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            if iterm.isOutputSignal() and net is not None:
                faults.append(f"{name}/{pin} is an output on net {plain(net.getName())}, not open")
            elif iterm.isInputSignal() and (net is None or tie_net is None or net.getName() != tie_net):
                on = "no net" if net is None else f"net {plain(net.getName())}"
                tie_text = f"the net of {tie_name}" if tie_name else "a tie net, since its island's tie cell drives none"
                if kind == FLOP_KIND and pin == "CLK":
                    faults.append(f"{name}/CLK is on {on}, not on {tie_text}")
                else:
                    faults.append(f"{name}/{pin} is on {on}, not on {tie_text}")
    return faults


def gate_loads(block, gates):
    """The instance that each gate feeds, by the names of the patch list."""
    names = {plain(inst.getName()): inst for inst in block.getInsts()}
    faults = []
    loads = {}
    for gate in gates:
        if "feeds" in gate:
            flop = names.get(plain(gate["feeds"]))
            if flop is None:
                faults.append(f"gate {gate['name']}: flop {gate['feeds']} does not exist")
            elif not flop.getMaster().isSequential():
                faults.append(f"gate {gate['name']}: {gate['feeds']} is a {flop.getMaster().getName()}, not a flop")
            else:
                loads[gate["name"]] = flop
            continue
        tie = names.get(plain(gate["feeds_load_of"]))
        if tie is None:
            faults.append(f"gate {gate['name']}: tie cell {gate['feeds_load_of']} does not exist")
            continue
        if not tie.getMaster().getName().startswith(("TIEHI", "TIELO")):
            faults.append(f"gate {gate['name']}: {gate['feeds_load_of']} is a {tie.getMaster().getName()}, not a tie cell")
            continue
        nets = [iterm.getNet() for iterm in tie.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        sinks = [iterm for net in nets for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(nets) != 1 or len(sinks) != 1 or nets[0].getBTerms():
            faults.append(f"gate {gate['name']}: {gate['feeds_load_of']} drives {len(sinks)} cell inputs "
                          f"and {sum(len(net.getBTerms()) for net in nets)} ports, not one load")
            continue
        loads[gate["name"]] = sinks[0].getInst()
    return loads, faults


def check(args, output):
    kinds = spare_kinds(SPARES_TCL)
    gates = patch_gates(args.patches)
    _placed_tech, _placed_design, placed = load(args.placed)
    _finished_tech, _finished_design, finished = load(args.finished)
    placed_spares = spares(placed)
    finished_spares = spares(finished)
    if not placed_spares:
        raise CheckFailed(f"{args.placed} holds no spare cell")
    if not finished_spares:
        raise CheckFailed(f"{args.finished} holds no spare cell")

    # Islands
    islands, failures = island_faults(finished_spares, placed_spares, kinds)
    failures += held_faults(finished_spares, placed_spares)
    failures += connection_faults(finished_spares, kinds)

    # Counts and area
    by_kind = collections.Counter()
    for counts in islands.values():
        by_kind.update(counts)
    scale = finished.getDbUnitsPerMicron()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in finished_spares.values()) / scale ** 2
    output.say("spare cells by kind: " + ", ".join(f"{kind} {by_kind[kind]}" for kind in list(kinds) + ["tie_gates", "tie_flops"]))
    for kind in list(kinds) + ["tie_gates", "tie_flops"]:
        output.figure(f"spare_cells_{kind}", by_kind[kind])
    output.figure("spare_cells", len(finished_spares))
    output.figure("spare_area_um2", f"{area:.2f}")
    output.figure("spare_islands", len(islands))

    # Patch gates, nearest pairs first
    loads, load_faults = gate_loads(finished, gates)
    failures += load_faults
    pairs = []
    for gate in gates:
        if not by_kind[gate["kind"]]:
            failures.append(f"gate {gate['name']}: kind {gate['kind']} is held by no island")
            continue
        if gate["name"] not in loads:
            continue
        load_x, load_y = centre(finished, loads[gate["name"]])
        for name, inst in finished_spares.items():
            found = KIND_CELL.match(name)
            if found and found.group(2) == gate["kind"]:
                spare_x, spare_y = centre(finished, inst)
                pairs.append((abs(spare_x - load_x) + abs(spare_y - load_y), gate["name"], name))
    chosen = {}
    taken = set()
    for distance, gate_name, spare_name in sorted(pairs):
        if gate_name not in chosen and spare_name not in taken:
            chosen[gate_name] = (spare_name, distance)
            taken.add(spare_name)

    for gate in gates:
        if gate["name"] not in loads or not by_kind[gate["kind"]]:
            continue
        load_name = plain(loads[gate["name"]].getName())
        if gate["name"] not in chosen:
            failures.append(f"gate {gate['name']}: no {gate['kind']} spare left for it")
            continue
        spare_name, distance = chosen[gate["name"]]
        output.say(f"gate {gate['name']} ({gate['kind']} to {load_name}): {spare_name} at {distance:.2f} um")
        output.figure(f"spare_reach_{gate['name']}_um", f"{distance:.2f}", f"max {MAX_REACH_UM:g}")
        if distance > MAX_REACH_UM:
            failures.append(f"gate {gate['name']}: nearest free {gate['kind']} spare {spare_name} is {distance:.2f} um "
                            f"from {load_name}, beyond {MAX_REACH_UM:g} um")
    if chosen:
        worst = max(chosen.items(), key=lambda item: item[1][1])
        output.say(f"worst: gate {worst[0]} at {worst[1][1]:.2f} um")
        output.figure("spare_reach_worst_um", f"{worst[1][1]:.2f}", f"max {MAX_REACH_UM:g}")
    return failures


class Output:
    """Prints lines and figures, and keeps them for the report."""

    def __init__(self):
        self.lines = []

    def say(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def figure(self, name, value, limit=None):
        figure(name, value, limit)
        self.lines.append(f"FIGURE {name} {value}" + (f" {limit}" if limit else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="database after global placement, where the spares are held")
    parser.add_argument("--finished", required=True, help="database to judge")
    parser.add_argument("--patches", required=True, help="patch list (TOML)")
    parser.add_argument("--report", help="copy of the output")
    args = parser.parse_args()

    output = Output()
    try:
        failures = check(args, output)
    except CheckFailed as error:
        failures = [str(error)]
    except Exception as error:  # a crash of the script itself is a failure too
        failures = [f"crashed: {type(error).__name__}: {error}"]

    if args.report:
        try:
            os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
            with open(args.report, "w") as out:
                out.write("\n".join(output.lines + [f"{CHECK}: {failure}" for failure in failures]) + "\n")
                out.write(f"{CHECK}: {'FAIL' if failures else 'PASS'}\n")
        except OSError as error:
            failures.append(f"report {args.report} not written: {error}")
    sys.exit(verdict(CHECK, failures))


if __name__ == "__main__":
    main()
