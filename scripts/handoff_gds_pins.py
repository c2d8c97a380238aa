#!/usr/bin/env python3
# GDS against LEF of a hand-off level

import argparse
import collections
import sys

import klayout.db as db

# Kit layer numbers of the routing layers, and the pin and outline datatypes
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
PIN = 2
OUTLINE = (189, 4)
NAME_PROPERTY = 1


def read_lef(path, macro):
    size, pins = None, collections.defaultdict(list)
    inside, pin, layer = False, None, None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN" and any(float(value) for value in words[1:3]):
            sys.exit(f"handoff pins: {macro} has an origin of {words[1]} {words[2]}, which this check does not take")
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin:
            if layer not in LAYERS:
                sys.exit(f"handoff pins: pin {pin} of the LEF on unknown layer {layer}")
            pins[pin].append(shape(layer, *[round(float(value) * 1000) for value in words[1:5]]))
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
    if size is None:
        sys.exit(f"handoff pins: no macro {macro} with a SIZE in {path}")
    return size, pins


def shape(layer, left, bottom, right, top):
    return (layer, (left + right) / 2000, (bottom + top) / 2000, (right - left) / 1000, (top - bottom) / 1000)


def read_gds(path, top):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        sys.exit(f"handoff pins: the top cells of {path} are {tops}, not {top} alone")
    cell = layout.cell(top)
    numbers = {number: name for name, number in LAYERS.items()}
    outline, pins = [], collections.defaultdict(list)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == OUTLINE:
            outline += [item.bbox() for item in cell.shapes(index).each()]
        elif info.datatype == PIN and info.layer in numbers:
            for item in cell.shapes(index).each():
                name = item.property(NAME_PROPERTY)
                if name is None:
                    sys.exit(f"handoff pins: a pin shape on {numbers[info.layer]} at {item.bbox()} has no name")
                box = item.bbox()
                pins[str(name)].append(shape(numbers[info.layer], box.left, box.bottom, box.right, box.top))
    if len(outline) != 1:
        sys.exit(f"handoff pins: {len(outline)} outline shapes on {OUTLINE[0]}/{OUTLINE[1]} in {top}, not one")
    box = outline[0]
    return (box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu), pins


def show(item):
    layer, x, y, width, height = item
    return f"{layer} centre ({x:.3f}, {y:.3f}) {width:.3f} x {height:.3f}"


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("lef")
parser.add_argument("--top", required=True)
arguments = parser.parse_args()

print(f"handoff pins: reading {arguments.lef}")
size, lef_pins = read_lef(arguments.lef, arguments.top)
print(f"handoff pins: reading {arguments.gds}")
outline, gds_pins = read_gds(arguments.gds, arguments.top)
faults = []

# Compare the outline with the LEF's size
expected = (0.0, 0.0, size[0], size[1])
if any(abs(a - b) > 0.0005 for a, b in zip(outline, expected)):
    faults.append(f"outline {outline} in the GDS, {expected} in the LEF")
print(f"handoff pins: outline {outline[2]:.3f} x {outline[3]:.3f} um in the GDS, {size[0]:.3f} x {size[1]:.3f} um in the LEF")

# Compare every pin's shapes by layer, centre and size
shapes = 0
for name in sorted(set(lef_pins) | set(gds_pins)):
    lef, gds = collections.Counter(lef_pins.get(name, [])), collections.Counter(gds_pins.get(name, []))
    shapes += sum(lef.values())
    if name not in gds_pins:
        faults.append(f"pin {name}: in the LEF, not in the GDS")
    elif name not in lef_pins:
        faults.append(f"pin {name}: in the GDS, not in the LEF")
    else:
        for item in sorted((lef - gds).elements()):
            faults.append(f"pin {name}: LEF shape {show(item)} has no equal in the GDS")
        for item in sorted((gds - lef).elements()):
            faults.append(f"pin {name}: GDS shape {show(item)} has no equal in the LEF")
print(f"handoff pins: {len(lef_pins)} pins with {shapes} shapes in the LEF, {len(gds_pins)} pins with "
      f"{sum(len(items) for items in gds_pins.values())} shapes in the GDS")

for fault in faults:
    print(f"FAIL {fault}")
if faults:
    sys.exit(f"handoff pins: FAIL, {len(faults)} differences between {arguments.gds} and {arguments.lef}")
print(f"handoff pins: PASS, {arguments.top} outline and pins agree")
