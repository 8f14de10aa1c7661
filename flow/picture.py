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
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds_file, True)
    view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
    view.max_hier()

    # Signal routing layers only. The cells' own layers and the M8 and M9 mesh
    # would hide the wiring at this size.
    shown = {(number, 0) for number in (20, 30, 40, 50, 60, 70)}
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        node.visible = (node.source_layer, node.source_datatype) in shown
        layers.next()

    view.zoom_fit()
    view.save_image(png_file, 400, 640)
    print(f"picture: wrote {png_file}")


if __name__ == "__main__":
    main()
