#!/usr/bin/env python3
"""Picture of a small window of a GDS on M6, V6 and M7, with one box marked.

Run with a Python that has the klayout module ($PYTHON_EXE on the build machine):

    $PYTHON_EXE scripts/draw_window.py GDS PNG X Y HALF X1 Y1 X2 Y2

draws the square of half-width HALF um around (X, Y) um, through the whole
hierarchy, M6 green, M7 red and V6 black, and outlines the box (X1, Y1) to
(X2, Y2) um, such as the spot of a routing violation. The layer numbers are
those of the ASAP7 GDS map.
"""

import argparse

import klayout.db as kdb
import klayout.lay as lay

LAYERS = [(60, 0x20A040, "M6", 9), (70, 0xE04020, "M7", 9), (65, 0x000000, "V6", 0)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("coordinates", nargs=7, type=float,
                        help="X Y HALF X1 Y1 X2 Y2, in um")
    parser.add_argument("--pixels", type=int, default=360)
    args = parser.parse_args()
    x, y, half, x1, y1, x2, y2 = args.coordinates

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(args.gds, False)
    view.max_hier()
    view.clear_layers()
    for layer, color, name, dither in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/0@1"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = dither
        node.name = name
        view.insert_layer(view.end_layers(), node)
    mark = lay.Annotation()
    mark.p1 = kdb.DPoint(x1, y1)
    mark.p2 = kdb.DPoint(x2, y2)
    mark.style = lay.Annotation.StyleLine
    mark.outline = lay.Annotation.OutlineBox
    mark.fmt = mark.fmt_x = mark.fmt_y = ""
    view.insert_annotation(mark)
    view.zoom_box(kdb.DBox(x - half, y - half, x + half, y + half))
    view.save_image(args.png, args.pixels, args.pixels)


if __name__ == "__main__":
    main()
