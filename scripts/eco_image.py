#!/usr/bin/env python3
# Picture of the partition after the ECO

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# Kinds of cell, each on a layer of its own with its colour, drawn in this order
KINDS = [("frozen", 0x5a5a5a), ("macro", 0x2f5fa8), ("added", 0xff3030), ("flop", 0xffd000), ("copy", 0x30e0ff)]

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--added", required=True, help="the ECO's size report, whose 'added' line names the new cells")
parser.add_argument("--area", help="x0,y0,x1,y1 in um to show, the whole die by default")
parser.add_argument("--width", type=int, default=700)
parser.add_argument("--height", type=int, default=700)
arguments = parser.parse_args()

# Read the cell sizes
sizes = {}
for path in arguments.lef:
    name = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
                name = None

# Read the new cells from the ECO's report
added = set()
with open(arguments.added) as handle:
    for line in handle:
        if line.startswith("added "):
            added.update(line.split()[1:])
if not added:
    raise SystemExit(f"eco image: no added cells in {arguments.added}")

# Draw each placed cell as a box on the layer of its kind
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("sigchk_cam")
layers = {kind: layout.layer(index + 1, 0) for index, (kind, _) in enumerate(KINDS)}
units = 1000
counts = {kind: 0 for kind, _ in KINDS}
with open(arguments.def_file) as handle:
    for line in handle:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master.startswith("sg13g2_fill") or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name in added:
            kind = "flop" if master.startswith("sg13g2_sdf") else "copy" if ".eco_far" in name else "added"
        elif master.startswith("RM_"):
            kind = "macro"
        else:
            kind = "frozen"
        x0 = int(x) * 1000 // units
        y0 = int(y) * 1000 // units
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x0 + int(width * 1000), y0 + int(height * 1000)))
        counts[kind] += 1
found = counts["added"] + counts["flop"] + counts["copy"]
if found != len(added):
    raise SystemExit(f"eco image: {found} of the {len(added)} added cells are placed in {arguments.def_file}")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, (kind, colour) in enumerate(KINDS):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
if arguments.area:
    x0, y0, x1, y1 = (float(value) for value in arguments.area.split(","))
    view.zoom_box(db.DBox(x0, y0, x1, y1))
else:
    view.zoom_fit()
view.save_image(arguments.png, arguments.width, arguments.height)
print(f"eco image: {arguments.png}, {counts['added']} added gates, {counts['flop']} flops and {counts['copy']} copies highlighted")
