"""Draws a placed or routed block as a PNG: macros in dark grey with their pin
edge in red, standard cells coloured by unit, and the ports as dots.

Run with OpenROAD's Python: openroad -python -no_splash -exit
scripts/layout_picture.py DATABASE PICTURE [WIDTH]
"""
import struct
import sys
import zlib

import numpy
import odb

UNIT_COLOURS = {
    "u_ifft": (230, 140, 40),
    "u_expander": (200, 60, 60),
    "u_symbol_buffer": (60, 110, 200),
    "u_weight_buffer": (60, 170, 190),
    "u_ingress": (120, 80, 190),
    "u_weight_loader": (170, 110, 200),
    "u_scheduler": (40, 150, 80),
    "u_egress": (200, 180, 40),
}
OTHER = (150, 150, 150)
BACKGROUND = (255, 255, 255)
CORE = (245, 245, 245)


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
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 400

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = int(round(die.dy() * scale))
    pixels = numpy.full((height, width, 3), BACKGROUND, dtype=numpy.uint8)

    def fill(box, colour):
        x_low = int((box.xMin() - die.xMin()) * scale)
        x_high = max(x_low + 1, int((box.xMax() - die.xMin()) * scale))
        y_low = int((die.yMax() - box.yMax()) * scale)
        y_high = max(y_low + 1, int((die.yMax() - box.yMin()) * scale))
        pixels[y_low:y_high, x_low:x_high] = colour

    fill(block.getCoreArea(), CORE)

    # Standard cells by unit
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith("TAPCELL"):
            continue
        unit = inst.getName().split("/")[0]
        fill(inst.getBBox(), UNIT_COLOURS.get(unit, OTHER))

    # Macros and the edge that carries their pins
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        fill(box, (70, 70, 70))
        edge_width = int(round(1.0 / scale)) + 1
        orientation = inst.getOrient()
        if orientation in ("MY", "R180"):
            edge = odb.Rect(box.xMax() - edge_width, box.yMin(), box.xMax(), box.yMax())
        else:
            edge = odb.Rect(box.xMin(), box.yMin(), box.xMin() + edge_width, box.yMax())
        fill(edge, (220, 30, 30))

    # Ports
    dot = int(round(1.5 / scale))
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            box = pin.getBBox()
            x_centre = (box.xMin() + box.xMax()) // 2
            y_centre = (box.yMin() + box.yMax()) // 2
            fill(odb.Rect(x_centre - dot, y_centre - dot, x_centre + dot, y_centre + dot), (0, 0, 0))

    write_png(picture_path, pixels)
    print("layout picture", picture_path, "of", database_path, f"{width} x {height} pixels")


if __name__ == "__main__":
    main()
