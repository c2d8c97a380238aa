#!/usr/bin/env python3
# Fill in the PLL keep-out

import argparse
import sys

import klayout.db as db

FILLER = 22

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--lef", required=True, help="PLL abstract, for the body's size")
parser.add_argument("--macro", default="pll130")
parser.add_argument("--keepout", type=float, required=True, help="keep-out around the body, um")
arguments = parser.parse_args()

# Read the body's size from the abstract
size = None
inside = False
for line in open(arguments.lef):
    words = line.replace(";", " ").split()
    if words[:1] == ["MACRO"]:
        inside = words[1] == arguments.macro
    elif inside and words[:1] == ["SIZE"]:
        size = (float(words[1]), float(words[3]))
        break
if size is None:
    sys.exit(f"FAIL: no SIZE of {arguments.macro} in {arguments.lef}")

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"FAIL: no cell {arguments.top} in {arguments.gds}")

# Find the PLL and grow its body by the keep-out
placed = [instance for instance in top.each_inst() if instance.cell.name == arguments.macro]
if len(placed) != 1:
    sys.exit(f"FAIL: {len(placed)} instances of {arguments.macro} in {arguments.top}")
body = db.DBox(0, 0, *size).transformed(placed[0].dcplx_trans)
keepout = body.enlarged(arguments.keepout, arguments.keepout)
print(f"fill keep-out: {arguments.macro} body {body}, keep-out {keepout}")

# Look at every fill shape of every layer, in any cell, for area inside the keep-out
search = keepout.to_itype(layout.dbu)
checked = 0
failures = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != FILLER:
        continue
    checked += 1
    total = db.Region(top.begin_shapes_rec(index)).count()
    inside_keepout = db.Region(top.begin_shapes_rec_touching(index, search)) & db.Region(search)
    for polygon in inside_keepout.each():
        failures += 1
        if failures <= 10:
            print(f"FAIL: fill on {info.layer}/{info.datatype} at {polygon.to_dtype(layout.dbu).bbox()} in the keep-out")
    print(f"fill keep-out: layer {info.layer}/{info.datatype}, {total} fill shapes, "
          f"{inside_keepout.area() * layout.dbu ** 2:.3f} um2 inside the keep-out")
if checked == 0:
    sys.exit(f"FAIL: no fill layer in {arguments.gds}")
if failures:
    sys.exit(f"FAIL: {failures} fill shapes in the PLL body or its keep-out")
print(f"PASS: no fill shape of {checked} fill layers in the PLL body or its {arguments.keepout} um keep-out")
