"""Draws the spare islands over a placed block as a PNG: standard cells in
grey, the register file in blue, macros in dark grey, each island's cells
in red inside a red frame of 2 um.

Run with OpenROAD's Python: openroad -python -no_splash -exit
scripts/spare_picture.py DATABASE PICTURE [WIDTH]
"""
import os
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import write_png  # noqa: E402

CELL = (200, 200, 200)
REGISTER_FILE = (90, 130, 220)
MACRO = (70, 70, 70)
SPARE = (220, 30, 30)


def main():
    database_path, picture_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 600
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = int(round(die.dy() * scale))
    pixels = numpy.full((height, width, 3), (255, 255, 255), dtype=numpy.uint8)

    def fill(x_min, y_min, x_max, y_max, colour):
        x_low = max(0, int((x_min - die.xMin()) * scale))
        x_high = min(width, max(x_low + 1, int((x_max - die.xMin()) * scale)))
        y_low = max(0, int((die.yMax() - y_max) * scale))
        y_high = min(height, max(y_low + 1, int((die.yMax() - y_min) * scale)))
        pixels[y_low:y_high, x_low:x_high] = colour

    islands = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        name = inst.getName()
        if master.getName().startswith("TAPCELL"):
            continue
        if master.isBlock():
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), MACRO)
        elif name.startswith("spare_"):
            islands.setdefault(name.split("_")[1], []).append(box)
        else:
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                 REGISTER_FILE if name.startswith("u_regs/") else CELL)
    if not islands:
        sys.exit(f"spare picture: {database_path} holds no spare cells")

    frame = 2 * block.getDbUnitsPerMicron()
    line = max(1, int(round(0.6 * block.getDbUnitsPerMicron())))
    for boxes in islands.values():
        x_min = min(box.xMin() for box in boxes) - frame
        y_min = min(box.yMin() for box in boxes) - frame
        x_max = max(box.xMax() for box in boxes) + frame
        y_max = max(box.yMax() for box in boxes) + frame
        for x0, y0, x1, y1 in ((x_min, y_min, x_max, y_min + line), (x_min, y_max - line, x_max, y_max),
                               (x_min, y_min, x_min + line, y_max), (x_max - line, y_min, x_max, y_max)):
            fill(x0, y0, x1, y1, SPARE)
        for box in boxes:
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), SPARE)

    write_png(picture_path, pixels)
    print("spare picture", picture_path, "of", database_path, f"{len(islands)} islands, {width} x {height} pixels")


if __name__ == "__main__":
    main()
