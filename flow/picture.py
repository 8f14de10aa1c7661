#!/usr/bin/env python3
"""Render the block's GDS to a small PNG for the README and runs/."""

import os
import sys

import klayout.lay as lay


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: picture.py GDS PNG")
    gds_file, png_file = sys.argv[1:]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-color", "#ffffff")
    view.load_layout(gds_file, True)
    view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
    view.max_hier()

    # Routing layers M3 to M7 only, each in a muted colour of its own. M2, the
    # cells' own layers and the M8 and M9 mesh would hide the wiring. The
    # SRAMs have no layout, so their cell frames stand for them.
    colours = {30: 0x2a8f4a, 40: 0x9a9a2a, 50: 0xb0601a, 60: 0xa02828, 70: 0x8030b0}
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        number = node.source_layer if node.source_datatype == 0 else None
        node.visible = number in colours
        if node.visible:
            node.fill_color = colours[number]
            node.frame_color = colours[number]
            node.dither_pattern = 0
            node.transparent = False
            node.width = 0
        layers.next()

    view.zoom_fit()
    view.save_image(png_file, 1000, 1600)
    print(f"picture: wrote {png_file}")


if __name__ == "__main__":
    main()
