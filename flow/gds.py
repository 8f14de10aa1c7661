#!/usr/bin/env python3
"""Stream the final DEF to GDS with the kit's layer map, keeping cells as instances."""

import os
import re
import sys

import klayout.db as db

TOP = "fhgw"
VTS = ("L", "R", "SL")
MACROS = ("fakeram7_2048x39", "fakeram7_256x256", "fakeram7_64x256")
# The SRAMs ship no layout, so they stay empty cells that the decks read as
# black boxes.
EMPTY_ALLOWED = re.compile(r"^fakeram7_")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds.py DEF GDS")
    def_file, gds_file = sys.argv[1:]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # Layer map and reader settings from the platform
    # The .lyt names its LEF relative to the DEF's folder. Read from anywhere
    # else, the DEF's vias would be lost with only a warning, so every LEF is
    # given by its full path.
    tech = db.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.read_lef_with_def = False
    lefdef.lef_files = (
        [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
        + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VTS]
        + [os.path.join(platform, "lef", f"{macro}.lef") for macro in MACROS]
    )
    for path in lefdef.lef_files:
        if not os.path.isfile(path):
            sys.exit(f"gds: missing LEF {path}")

    layout = db.Layout()
    layout.read(def_file, options)
    if not layout.has_cell(TOP):
        sys.exit(f"gds: no cell {TOP} in {def_file}")
    top_index = layout.cell(TOP).cell_index()

    # Cell layouts from the kit
    # The reader builds each cell from its LEF. Those are emptied and filled
    # again from the kit's GDS, which has the same cell names. Vias stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for vt in VTS:
        layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

    # Only the design's tree is written.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(TOP).copy_tree(layout.cell(TOP))

    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            print(f"gds: ERROR cell {cell.name} has no layout")
            errors += 1
        if cell.name != TOP and cell.parent_cells() == 0:
            print(f"gds: ERROR cell {cell.name} is not placed in {TOP}")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors, nothing written")

    result.write(gds_file)
    print(f"gds: wrote {gds_file} with {result.cells()} cells")


if __name__ == "__main__":
    main()
