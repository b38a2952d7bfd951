#!/usr/bin/env python3
"""Picture of one metal's drawn shapes and fill in a window of a GDS"""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer", type=int, required=True, help="GDS layer number of the metal")
    parser.add_argument("--box", type=float, nargs=4, required=True, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"))
    parser.add_argument("--size", type=int, default=600, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Load the layout and show the metal's drawing, pin and fill datatypes alone
    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.clear_layers()
    for datatype, colour, pattern in ((0, 0x808080, 0), (2, 0x808080, 0), (22, 0x2060d0, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{args.layer}/{datatype}@1"
        properties.fill_color = colour
        properties.frame_color = 0x000000 if datatype == 22 else colour
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")

    # Draw the window
    left, bottom, right, top = args.box
    view.zoom_box(db.DBox(left, bottom, right, top))
    height = round(args.size * (top - bottom) / (right - left))
    view.save_image(args.out, args.size, height)
    print(f"fill_closeup: {args.out}, layer {args.layer}, window ({left}, {bottom}) to ({right}, {top}) um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
