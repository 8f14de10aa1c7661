"""Draws the clock tree of a database as a PNG.

Every clock net is drawn as straight lines from its driver to each of its
loads, coloured by the driver: the root buffers and the levels above the
leaves in blue (darker nearer the root), the clock gates' nets in green, the
leaf nets in light grey, and delay cells as red dots. Macros are dark grey
and the die is outlined. The lines show which cell drives which, not the
routed wire.

Run with OpenROAD's Python: openroad -python -no_splash -exit
scripts/clock/tree_picture.py DATABASE PICTURE [WIDTH]
"""
import os
import struct
import sys
import zlib

import numpy
import odb

BACKGROUND = (255, 255, 255)
CORE = (245, 245, 245)
MACRO = (150, 150, 150)
LEAF = (200, 200, 200)
GATE = (40, 150, 60)
DELAY = (220, 30, 30)
LEVELS = [(10, 20, 120), (30, 60, 170), (60, 100, 210), (100, 140, 230), (140, 175, 240), (170, 200, 245)]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    database_path, picture_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 600
    if not os.path.isfile(database_path):
        sys.exit(f"tree_picture: {database_path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = int(round(die.dy() * scale))
    pixels = numpy.full((height, width, 3), BACKGROUND, dtype=numpy.uint8)

    def point(x, y):
        return (min(width - 1, max(0, int((x - die.xMin()) * scale))),
                min(height - 1, max(0, int((die.yMax() - y) * scale))))

    def fill(box, colour):
        x_low, y_high = point(box.xMin(), box.yMin())
        x_high, y_low = point(box.xMax(), box.yMax())
        pixels[y_low:y_high + 1, x_low:x_high + 1] = colour

    def line(start, end, colour):
        (x0, y0), (x1, y1) = start, end
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        xs = numpy.linspace(x0, x1, steps + 1).round().astype(int)
        ys = numpy.linspace(y0, y1, steps + 1).round().astype(int)
        pixels[ys, xs] = colour

    def centre(iterm):
        box = iterm.getInst().getBBox()
        return point((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)

    fill(block.getCoreArea(), CORE)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), MACRO)

    # Walk the clock nets from the ports, noting each driver's depth.
    layers = []
    for port_name in ("clk", "pclk"):
        port = block.findBTerm(port_name)
        if port is None or port.getNet() is None:
            sys.exit(f"tree_picture: no clock port {port_name}")
        pending = [(port.getNet(), 0)]
        seen = set()
        while pending:
            net, depth = pending.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            driver = net.getFirstOutput()
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            tree_loads = []
            for iterm in loads:
                master = iterm.getInst().getMaster().getName()
                if master.startswith(("BUF", "INV", "HB")) or master.startswith("ICG") and iterm.getMTerm().getName() == "CLK":
                    for output in iterm.getInst().getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            tree_loads.append(output.getNet())
            for next_net in tree_loads:
                pending.append((next_net, depth + 1))
            if driver is None:
                continue
            driver_master = driver.getInst().getMaster().getName()
            if driver_master.startswith("ICG"):
                colour = GATE
            elif not tree_loads:
                colour = LEAF
            else:
                colour = LEVELS[min(depth, len(LEVELS) - 1)]
            layers.append((0 if colour == LEAF else 1, driver, loads, colour))

    # Leaf nets first, so that the levels stand on top of them
    delays = 0
    for _, driver, loads, colour in sorted(layers, key=lambda entry: entry[0]):
        start = centre(driver)
        for iterm in loads:
            line(start, centre(iterm), colour)
    dot = max(1, int(round(0.8 * block.getDbUnitsPerMicron() * scale)))
    for inst in block.getInsts():
        if inst.getName().startswith("clock_delay_"):
            delays += 1
            x, y = centre(inst.findITerm("A"))
            pixels[max(0, y - dot):y + dot + 1, max(0, x - dot):x + dot + 1] = DELAY
    write_png(picture_path, pixels)
    print(f"tree picture {picture_path} of {database_path}: {len(layers)} clock nets, {delays} delay cells, "
          f"{width} x {height} pixels")


main()
