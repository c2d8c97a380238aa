#!/usr/bin/env python3
# Fill rectangles of a level

import argparse
import sys

import klayout.db as db

FILLER = 22
LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"fill rectangles: no cell {arguments.top} in {arguments.gds}")
if abs(layout.dbu - 0.001) > 1e-9:
    sys.exit(f"fill rectangles: database unit {layout.dbu}, not 1 nm")

# Split each fill piece of the level's own cell into rectangles, in nm
total = 0
with open(arguments.out, "w") as out:
    for number, name in LAYERS.items():
        index = layout.find_layer(number, FILLER)
        if index is None:
            continue
        pieces = db.Region(top.shapes(index))
        rectangles = pieces.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
        count = 0
        for polygon in rectangles.each():
            if not polygon.is_box():
                sys.exit(f"fill rectangles: {name} piece {polygon} is no rectangle")
            box = polygon.bbox()
            out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
            count += 1
        print(f"fill rectangles: {name} {pieces.count()} pieces, {count} rectangles")
        total += count
if total == 0:
    sys.exit(f"fill rectangles: no metal fill in {arguments.top}")
print(f"fill rectangles: {total} written to {arguments.out}")
