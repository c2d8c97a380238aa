#!/usr/bin/env python3
# PLL pin layout
#
# Writes a cell that holds the pins of the PLL's LEF and nothing else. The macro's own layout
# replaces it at tape-out. Without the pins the TopVia2 arrays of the VDDA and VSSA straps stand
# on separate TopMetal1 pads 0.96 um apart, which breaks TopMetal1 spacing in the top's GDS.

import argparse
import sys

import klayout.db as db

# Kit layer numbers, with the drawing, pin and text datatypes
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
DRAWING, PIN, TEXT = 0, 2, 25


def read_pins(path, macro):
    pins, inside, pin, layer = {}, False, None, None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif not inside:
            continue
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin:
            if layer not in LAYERS:
                sys.exit(f"pll pins: pin {pin} on unknown layer {layer}")
            pins[pin].append((layer, [float(value) for value in words[1:5]]))
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
    return pins


parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("gds")
parser.add_argument("--macro", default="pll130")
arguments = parser.parse_args()

pins = read_pins(arguments.lef, arguments.macro)
if not pins or not all(pins.values()):
    sys.exit(f"pll pins: no pins or a pin without shapes for {arguments.macro} in {arguments.lef}")

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell(arguments.macro)

# Draw each pin shape as metal and pin, with its name at the centre
for name, shapes in pins.items():
    for layer, (left, bottom, right, top) in shapes:
        number = LAYERS[layer]
        box = db.DBox(left, bottom, right, top)
        cell.shapes(layout.layer(number, DRAWING)).insert(box)
        cell.shapes(layout.layer(number, PIN)).insert(box)
        cell.shapes(layout.layer(number, TEXT)).insert(db.DText(name, box.center().x, box.center().y))

# Leave the date out, so that an unchanged LEF gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(arguments.gds, options)
print(f"pll pins: {sum(len(shapes) for shapes in pins.values())} shapes of {len(pins)} pins in {arguments.gds}")
