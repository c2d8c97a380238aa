#!/usr/bin/env python3
# Filled layout with one fill shape put into the PLL keep-out

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--top", required=True)
parser.add_argument("--layer", type=int, default=30)
parser.add_argument("--box", type=float, nargs=4, required=True, help="x1 y1 x2 y2 in um")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
top.shapes(layout.layer(arguments.layer, 22)).insert(db.DBox(*arguments.box))
layout.write(arguments.out)
print(f"fill edit: {arguments.out} written with one {arguments.layer}/22 shape at {arguments.box}")
