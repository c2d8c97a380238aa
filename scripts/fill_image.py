#!/usr/bin/env python3
# Picture of a filled layout

import argparse

import klayout.db as db
import klayout.lay as lay

# Drawn and fill layers, with their colours
LAYERS = [((1, 22), 0x9be35a), ((10, 0), 0x2f5fa8), ((10, 22), 0x7fb2ff), ((126, 0), 0xa8327a),
          ((126, 22), 0xff7fd0), ((134, 0), 0x8c8c8c), ((134, 22), 0xe0e0e0)]

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--height", type=int, default=900)
arguments = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
index = view.load_layout(arguments.gds, False)
layout = view.cellview(index).layout()
view.clear_layers()
view.max_hier()
for (number, datatype), colour in LAYERS:
    if layout.find_layer(number, datatype) is None:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if datatype == 22 else 1
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(arguments.png, arguments.width, arguments.height)
print(f"fill image: {arguments.png} written from {arguments.gds}")
