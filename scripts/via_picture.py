#!/usr/bin/env python3
"""Draw a part of one or more chip GDS files on TopMetal1, TopVia2 and TopVia2's merged cuts, side by side.

Each panel shows TopMetal1 in grey, TopVia2 in blue and, in red, every merged TopVia2 cut that is not
0.9 um square, which the kit's rule TV2.a forbids. The panels share one window of the die.

Usage: via_picture.py --out PNG --box X0,Y0,X1,Y1 --gds LABEL=FILE [--gds LABEL=FILE ...]
"""

import argparse

import klayout.db as kdb
import klayout.lay as klay

TOP_METAL1 = (126, 0)
TOP_VIA2 = (133, 0)
EDGE_SEAL = (39, 0)
CUT = 900
PANEL = 900


def panel(path, box, label):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    window = box.to_itype(layout.dbu)
    cuts = kdb.Region(top.begin_shapes_rec_touching(layout.layer(*TOP_VIA2), window)).merged()
    cuts -= kdb.Region(top.begin_shapes_rec_touching(layout.layer(*EDGE_SEAL), window))
    odd = cuts.with_bbox_min(CUT, True) + cuts.with_bbox_max(CUT, True)
    marked = layout.layer(1000, 0)
    top.shapes(marked).insert(odd)
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, True)
    view.max_hier()
    view.clear_layers()
    for (layer, datatype), colour in ((TOP_METAL1, 0xc0c0c0), (TOP_VIA2, 0x2040ff), ((1000, 0), 0xff0000)):
        props = klay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.zoom_box(box)
    image = view.get_pixels(PANEL, int(PANEL * box.height() / box.width()))
    print(f"via picture: {label}: {odd.count()} merged TopVia2 cuts not 0.9 um square in the window")
    return image


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--box", required=True)
    parser.add_argument("--gds", action="append", required=True)
    args = parser.parse_args()
    box = kdb.DBox(*map(float, args.box.split(",")))
    images = [panel(entry.split("=", 1)[1], box, entry.split("=", 1)[0]) for entry in args.gds]
    width = sum(image.width() for image in images) + 20 * (len(images) - 1)
    height = max(image.height() for image in images)
    canvas = klay.PixelBuffer(width, height)
    canvas.fill(0xffffffff)
    x = 0
    for image in images:
        for row in range(image.height()):
            for column in range(image.width()):
                canvas.set_pixel(x + column, row, image.pixel(column, row))
        x += image.width() + 20
    canvas.write_png(args.out)
    print(f"via picture: wrote {args.out}")


if __name__ == "__main__":
    main()
