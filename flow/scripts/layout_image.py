#!/usr/bin/env python3
"""Placement picture from a shape list."""

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "core": 0xd0d0d0,
    "logic": 0x4a86c5,
    "buffer": 0xe8a33c,
    "flop": 0x3aa655,
    "tap": 0x9a9a9a,
    "macro": 0xc0504d,
    "pin": 0x202020,
}


def main(shape_file, image_file, width=900):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(COLOURS, start=1)}
    die = None
    with open(shape_file) as stream:
        for line in stream:
            kind, *values = line.split()
            box = db.DBox(*map(float, values))
            if kind == "die":
                die = box
                continue
            top.shapes(layers[kind]).insert(box)

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    for kind, colour in COLOURS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(COLOURS).index(kind) + 1}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(die.enlarged(2.0, 2.0))
    height = int(width * (die.height() + 4.0) / (die.width() + 4.0))
    view.set_config("background-color", "#ffffff")
    view.save_image(image_file, width, height)
    print(f"layout_image: {image_file} ({width} x {height} px)")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
