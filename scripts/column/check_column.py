#!/usr/bin/env python3
"""Six copies of the block's LEF stacked at R0: twin pins, pin edges and layers, overlaps."""

import argparse
import fnmatch
import sys
from decimal import Decimal, InvalidOperation

INSTANCES = 6

# Pin groups by edge (interface specification, Ports)
CENTRE_PORTS = ("clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode", "scan_in*", "scan_out*")
EDGES = {
    "west": ("M4", ("sec_*", "wgt_*", "inst_id*") + CENTRE_PORTS),
    "east": ("M4", ("iq_*",)),
    "north": ("M5", ("n_*",)),
    "south": ("M5", ("s_*",)),
}
SUPPLY_USES = ("POWER", "GROUND")
OPPOSITE = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}

# Statements read and not used, each ended by a semicolon
HEADER_WORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}
MACRO_WORDS = {"CLASS", "FOREIGN", "SYMMETRY", "SITE"}
PIN_WORDS = {"SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
             "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL"}


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []  # (layer, x0, y0, x1, y1) in database units


class Reader:
    """Statement by statement through a LEF file. Any statement it does not know stops it."""

    def __init__(self, path):
        self.words = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                for word in line.split("#", 1)[0].replace(";", " ; ").split():
                    self.words.append((number, word))
        self.position = 0
        self.units = None
        self.macros = []

    def line(self):
        return self.words[min(self.position, len(self.words) - 1)][0] if self.words else 0

    def take(self):
        if self.position >= len(self.words):
            raise LefError("file ends inside a statement")
        word = self.words[self.position][1]
        self.position += 1
        return word

    def statement(self):
        """The words up to the next semicolon."""
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def fail(self, word, where):
        raise LefError(f"line {self.line()}: '{word}' not understood {where}")

    def coordinate(self, text):
        if self.units is None:
            raise LefError(f"line {self.line()}: a shape comes before UNITS DATABASE MICRONS")
        try:
            value = Decimal(text) * self.units
        except InvalidOperation:
            raise LefError(f"line {self.line()}: '{text}' is not a number")
        if value != value.to_integral_value():
            raise LefError(f"line {self.line()}: {text} is off the {self.units} per um database grid")
        return int(value)

    def rect(self, layer):
        number = self.line()
        words = self.statement()
        if layer is None:
            raise LefError(f"line {number}: RECT without a LAYER")
        if len(words) != 4:
            raise LefError(f"line {number}: RECT {' '.join(words)} not understood")
        x0, y0, x1, y1 = (self.coordinate(word) for word in words)
        return (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))

    def layer(self):
        number = self.line()
        words = self.statement()
        if len(words) != 1:
            raise LefError(f"line {number}: LAYER {' '.join(words)} not understood")
        return words[0]

    def read(self):
        while self.position < len(self.words):
            word = self.take()
            if word in HEADER_WORDS:
                self.statement()
            elif word == "UNITS":
                self.read_units()
            elif word == "MACRO":
                self.macros.append(self.read_macro(self.take()))
            elif word == "END" and self.take() == "LIBRARY":
                break
            else:
                self.fail(word, "outside a MACRO")

    def read_units(self):
        while True:
            word = self.take()
            if word == "END":
                if self.take() != "UNITS":
                    self.fail("END", "in UNITS")
                return
            words = self.statement()
            if word == "DATABASE" and len(words) == 2 and words[0] == "MICRONS":
                self.units = int(words[1])

    def read_macro(self, name):
        macro = {"name": name, "size": None, "pins": {}, "obstructions": []}
        while True:
            word = self.take()
            if word in MACRO_WORDS:
                self.statement()
            elif word == "ORIGIN":
                origin = self.statement()
                if [Decimal(value) for value in origin] != [0, 0]:
                    raise LefError(f"line {self.line()}: ORIGIN {' '.join(origin)} is not handled, only 0 0")
            elif word == "SIZE":
                size = self.statement()
                if len(size) != 3 or size[1] != "BY":
                    raise LefError(f"line {self.line()}: SIZE {' '.join(size)} not understood")
                macro["size"] = (self.coordinate(size[0]), self.coordinate(size[2]))
            elif word == "PIN":
                pin = self.read_pin(self.take())
                if pin.name in macro["pins"]:
                    raise LefError(f"line {pin.line}: pin {pin.name} defined twice")
                macro["pins"][pin.name] = pin
            elif word == "OBS":
                macro["obstructions"] += self.read_shapes("OBS")
            elif word == "END":
                if self.take() != name:
                    self.fail("END", f"in MACRO {name}")
                return macro
            else:
                self.fail(word, f"in MACRO {name}")

    def read_pin(self, name):
        pin = Pin(name, self.line())
        while True:
            word = self.take()
            if word == "DIRECTION":
                pin.direction = " ".join(self.statement())
            elif word == "USE":
                pin.use = " ".join(self.statement())
            elif word in PIN_WORDS:
                self.statement()
            elif word == "PORT":
                pin.shapes += self.read_shapes("PORT")
            elif word == "END":
                if self.take() != name:
                    self.fail("END", f"in PIN {name}")
                return pin
            else:
                self.fail(word, f"in PIN {name}")

    def read_shapes(self, group):
        # POLYGON and VIA stop the reader, since the checks below compare rectangles.
        shapes = []
        layer = None
        while True:
            word = self.take()
            if word == "LAYER":
                layer = self.layer()
            elif word == "RECT":
                shapes.append(self.rect(layer))
            elif word == "CLASS" and group == "PORT":
                self.statement()
            elif word == "END":
                return shapes
            else:
                self.fail(word, f"in {group}")


def um(value, units):
    return f"{value / units:.3f}"


def describe(shapes, units):
    return ", ".join(f"x {um(x0, units)} to {um(x1, units)} on {layer}" for layer, x0, x1 in sorted(shapes)) or "nothing"


def edge_of(name):
    found = [edge for edge, (_, patterns) in EDGES.items()
             if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    return found[0] if len(found) == 1 else None


def check_pins(macro, units, faults):
    width, height = macro["size"]
    counts = {edge: 0 for edge in EDGES}
    counts["supply"] = 0
    for pin in macro["pins"].values():
        if pin.use in SUPPLY_USES:
            counts["supply"] += 1
            continue
        if not pin.shapes:
            faults.append(f"pin {pin.name} has no shape")
            continue
        edge = edge_of(pin.name)
        if edge is None:
            faults.append(f"pin {pin.name} belongs to no edge's pin group")
            continue
        counts[edge] += 1
        layer = EDGES[edge][0]
        stray = sorted({shape[0] for shape in pin.shapes} - {layer})
        if stray:
            faults.append(f"{edge} pin {pin.name} has shapes on {' '.join(stray)}, expected {layer} only")
        on_edge = {
            "west": lambda shape: shape[1] == 0,
            "east": lambda shape: shape[3] == width,
            "north": lambda shape: shape[4] == height,
            "south": lambda shape: shape[2] == 0,
        }[edge]
        if not any(on_edge(shape) for shape in pin.shapes):
            first = pin.shapes[0]
            faults.append(f"{edge} pin {pin.name} is off the {edge} edge "
                          f"(x {um(first[1], units)} to {um(first[3], units)}, y {um(first[2], units)} to {um(first[4], units)})")
    return counts


def check_twins(macro, faults):
    pins = macro["pins"]
    pairs = []
    for name in sorted(pins):
        if name.startswith("n_"):
            twin = "s_" + name[2:]
            if twin not in pins:
                faults.append(f"pin {name} has no twin {twin}")
                continue
            pairs.append((name, twin))
            if OPPOSITE.get(pins[name].direction) != pins[twin].direction:
                faults.append(f"pin {name} is {pins[name].direction} and its twin {twin} is {pins[twin].direction}; "
                              f"one must drive the other")
        elif name.startswith("s_") and "n_" + name[2:] not in pins:
            faults.append(f"pin {name} has no twin n_{name[2:]}")
    return pairs


def place(shape, index, height):
    layer, x0, y0, x1, y1 = shape
    return (layer, x0, y0 + index * height, x1, y1 + index * height)


def check_abutment(macro, pairs, units, faults):
    """Every n_ pin of instance k against the s_ twin of instance k + 1 above it."""
    height = macro["size"][1]
    pins = macro["pins"]
    misses = {}
    matched = 0
    for index in range(INSTANCES - 1):
        seam = (index + 1) * height
        for north, south in pairs:
            below = {(layer, x0, x1) for layer, x0, _, x1, y1 in
                     (place(shape, index, height) for shape in pins[north].shapes) if y1 == seam}
            above = {(layer, x0, x1) for layer, x0, y0, x1, _ in
                     (place(shape, index + 1, height) for shape in pins[south].shapes) if y0 == seam}
            if below and below == above:
                matched += 1
                continue
            message = (f"{north} meets no {south} in the instance north of it: {north} has "
                       f"{describe(below, units)} at the seam, {south} has {describe(above, units)}")
            misses.setdefault(message, []).append(index)
    for message, seams in misses.items():
        where = "every seam" if len(seams) == INSTANCES - 1 else "seams " + ", ".join(f"{k}/{k + 1}" for k in seams)
        faults.append(f"{message} ({where})")
    return matched


def check_overlaps(macro, units, faults):
    """Pin and obstruction shapes of different instances, layer by layer. Shapes that only touch are fine."""
    height = macro["size"][1]
    owned = [(shape, f"pin {pin.name}") for pin in macro["pins"].values() for shape in pin.shapes]
    owned += [(shape, "obstruction") for shape in macro["obstructions"]]
    layers = {}
    for index in range(INSTANCES):
        for shape, owner in owned:
            layer, x0, y0, x1, y1 = place(shape, index, height)
            layers.setdefault(layer, []).append((y0, y1, x0, x1, index, owner))
    count = 0
    for layer, shapes in sorted(layers.items()):
        shapes.sort()
        active = []
        for shape in shapes:
            y0, y1, x0, x1, index, owner = shape
            active = [other for other in active if other[1] > y0]
            for other in active:
                if other[4] != index and other[2] < x1 and x0 < other[3] and other[0] < y1:
                    faults.append(f"{layer}: instance {other[4]} {other[5]} overlaps instance {index} {owner} "
                                  f"at x {um(max(x0, other[2]), units)} to {um(min(x1, other[3]), units)}, "
                                  f"y {um(max(y0, other[0]), units)} to {um(min(y1, other[1]), units)}")
            active.append(shape)
            count += 1
    return count


def check(path):
    faults = []
    reader = Reader(path)
    try:
        reader.read()
    except LefError as error:
        return [f"{path}: {error}"]
    if len(reader.macros) != 1:
        return [f"{path} holds {len(reader.macros)} macros, expected one"]
    macro = reader.macros[0]
    units = reader.units
    if macro["size"] is None:
        return [f"MACRO {macro['name']} has no SIZE"]
    if not macro["pins"]:
        return [f"MACRO {macro['name']} has no pins"]
    width, height = macro["size"]

    counts = check_pins(macro, units, faults)
    pairs = check_twins(macro, faults)
    matched = check_abutment(macro, pairs, units, faults)
    shapes = check_overlaps(macro, units, faults)

    print(f"check_column: {macro['name']} {um(width, units)} x {um(height, units)} um, {INSTANCES} instances at R0, "
          f"column {um(INSTANCES * height, units)} um tall")
    print("check_column: pins " + ", ".join(f"{edge} {count}" for edge, count in counts.items()))
    print(f"check_column: {len(pairs)} twin pairs, {matched} of {len(pairs) * (INSTANCES - 1)} matched "
          f"over {INSTANCES - 1} seams")
    print(f"check_column: {shapes} pin and obstruction shapes checked for overlap between instances")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="the block's abstract LEF")
    args = parser.parse_args()
    try:
        faults = check(args.lef)
    except (OSError, UnicodeDecodeError, ArithmeticError, ValueError) as error:
        faults = [f"could not read {args.lef}: {error}"]
    for fault in faults:
        print(f"check_column: {fault}")
    print(f"check_column: FAIL ({len(faults)} faults)" if faults else "check_column: PASS")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
