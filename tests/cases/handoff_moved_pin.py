#!/usr/bin/env python3
# LEF with one pin moved

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("out")
parser.add_argument("--pin", required=True)
parser.add_argument("--dx", type=float, default=0.0)
parser.add_argument("--dy", type=float, default=0.0)
arguments = parser.parse_args()
if not arguments.dx and not arguments.dy:
    sys.exit("moved pin: give --dx or --dy")

# Shift each RECT of the pin, and nothing else
moved, inside = 0, False
lines = []
for line in open(arguments.lef):
    words = line.split()
    if words[:2] == ["PIN", arguments.pin]:
        inside = True
    elif words[:2] == ["END", arguments.pin]:
        inside = False
    elif inside and words and words[0] == "RECT":
        left, bottom, right, top = (float(value) for value in words[1:5])
        line = (f"        RECT  {left + arguments.dx:g} {bottom + arguments.dy:g} "
                f"{right + arguments.dx:g} {top + arguments.dy:g} ;\n")
        moved += 1
    lines.append(line)
if not moved:
    sys.exit(f"moved pin: no pin {arguments.pin} in {arguments.lef}")
open(arguments.out, "w").writelines(lines)
print(f"moved pin: {moved} shapes of {arguments.pin} moved by ({arguments.dx:g}, {arguments.dy:g}) um into {arguments.out}")
