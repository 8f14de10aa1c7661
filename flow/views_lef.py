#!/usr/bin/env python3
"""Layers, supplies and obstructions of the block's abstract LEF."""

import re
import sys

SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
# The chip routes over the block on nothing: M1 to M7 and the cuts between
# them are blocked, and the supply mesh on M8 and M9 is all pin.
OBSTRUCTION_LAYERS = SIGNAL_LAYERS | {f"V{index}" for index in range(1, 7)}

# Statements that may stand inside a PIN or OBS group
PIN_WORDS = {"DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "POLYGON", "END",
             "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
             "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL"}


def check(path):
    faults = []
    pins = {}
    obstruction_layers = set()
    macro = None
    group = None
    name = None
    layer = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ").split()
        if group is None:
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                group, name, layer = "pin", words[1], None
                pins[name] = {"use": "SIGNAL", "layers": set(), "shapes": 0}
            elif words[0] == "OBS" and macro:
                group, layer = "obs", None
            continue
        if words[0] not in PIN_WORDS:
            faults.append(f"line {number}: '{line}' not understood inside {group.upper()}")
            continue
        if words[0] == "END" and (group == "obs" or words[1:] == [name]):
            group = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None:
                faults.append(f"line {number}: shape without a layer")
            elif group == "pin":
                pins[name]["layers"].add(layer)
                pins[name]["shapes"] += 1
            else:
                obstruction_layers.add(layer)
        elif words[0] == "USE" and group == "pin":
            pins[name]["use"] = words[1]

    if macro is None:
        faults.append("no MACRO")
    if group is not None:
        faults.append(f"file ends inside {group.upper()}")
    for supply, use in SUPPLIES.items():
        if supply not in pins:
            faults.append(f"no {supply} pin")
        elif pins[supply]["use"] != use:
            faults.append(f"{supply} has USE {pins[supply]['use']}, not {use}")
    signals = 0
    for pin, found in sorted(pins.items()):
        supply = found["use"] in ("POWER", "GROUND")
        allowed = SUPPLY_LAYERS if supply else SIGNAL_LAYERS
        if not found["shapes"]:
            faults.append(f"pin {pin} has no shape")
        stray = sorted(found["layers"] - allowed)
        if stray:
            faults.append(f"pin {pin} has shapes on {' '.join(stray)}")
        signals += not supply
    if not obstruction_layers:
        faults.append("no obstruction")
    stray = sorted(obstruction_layers - OBSTRUCTION_LAYERS)
    if stray:
        faults.append(f"obstructions on {' '.join(stray)}, outside M1 to M7")
    missing = sorted(SIGNAL_LAYERS - obstruction_layers)
    if missing:
        faults.append(f"no obstruction on {' '.join(missing)}")
    for supply in SUPPLIES:
        if supply in pins and pins[supply]["layers"] != SUPPLY_LAYERS:
            faults.append(f"{supply} has shapes on {' '.join(sorted(pins[supply]['layers']))},"
                          f" not on both of {' '.join(sorted(SUPPLY_LAYERS))}")
    supplies = " ".join(sorted(set(pins) & set(SUPPLIES)))
    layers = " ".join(sorted(obstruction_layers, key=lambda text: (int(re.sub(r"\D", "", text) or 0), text)))
    print(f"views_lef: {macro}, {signals} signal pins, supplies {supplies}, obstructions on {layers}")
    return faults


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: views_lef.py FILE.lef")
    try:
        faults = check(sys.argv[1])
    except (OSError, IndexError, KeyError) as error:
        faults = [f"could not read {sys.argv[1]}: {error}"]
    for fault in faults:
        print(f"views_lef: {fault}")
    print(f"views_lef: {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
