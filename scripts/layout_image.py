#!/usr/bin/env python3
"""Draw the rectangles that scripts/layout_image.tcl lists into a PNG, with KLayout.

Usage: layout_image.py RECTS PNG [--width PIXELS]
"""
import argparse

import klayout.db as db
import klayout.lay as lay

# Kind: fill colour, frame colour, drawing order
STYLES = {
    "die": (0xf4f4f4, 0x404040),
    "tap": (0xd0d0d0, 0xd0d0d0),
    "cell": (0x7fa7d9, 0x5a86bf),
    "clock": (0xe8a33c, 0xc47f12),
    "flop": (0x6dbf73, 0x3f9a46),
    "macro": (0x9b7fc2, 0x5e3e8c),
    "strap_M5": (0xb0b0b0, 0x909090),
    "strap_M6": (0xc99b9b, 0xa06060),
    "strap_M7": (0xa6c99b, 0x6f9a60),
    "strap_M8": (0xd9c27f, 0xb09a50),
    "strap_M9": (0xd9897f, 0xb05a50),
    "pin": (0xd03030, 0xd03030),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rects")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    layers = {}
    for number, kind in enumerate(STYLES):
        layers[kind] = layout.layer(number + 1, 0, kind)
    for line in open(arguments.rects):
        kind, *coordinates = line.split()
        if kind not in layers:
            continue
        x1, y1, x2, y2 = (float(value) for value in coordinates)
        top.shapes(layers[kind]).insert(db.DBox(x1, y1, x2, y2))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_setview_index = index
    view.clear_layers()
    for kind, (fill, frame) in STYLES.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layers[kind] and kind}@1" if False else f"{list(STYLES).index(kind) + 1}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = max(1, int(arguments.width * box.height() / max(box.width(), 1e-9)))
    view.save_image(arguments.png, arguments.width, height)


if __name__ == "__main__":
    main()
