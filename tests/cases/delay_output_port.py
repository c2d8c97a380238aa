#!/usr/bin/env python3
"""Delay one output port of a netlist"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Copy a flat netlist with a chain of delay cells put in front of the buffer "
                "that drives one output port.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--port", required=True)
parser.add_argument("--cells", type=int, default=1)
parser.add_argument("--cell", default="sg13g2_dlygate4sd3_1")
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()

# Find the cell whose output pin drives the port
port = re.escape(arguments.port)
driver = re.search(r"\n (\w+) (\S+) \(\.A\(([^)]+)\),\s*\.X\(" + port + r"\)\);", text)
if not driver:
    sys.exit(f"no buffer with .X({arguments.port}) in {arguments.netlist}")
cell, instance, net = driver.groups()
print(f"delay_output_port: {instance} ({cell}) drives {arguments.port} from {net}")

# Put the chain between the buffer's input net and its A pin
chain = []
wires = []
previous = net
for index in range(1, arguments.cells + 1):
    wire = f"port_delay_net{index}"
    chain.append(f" {arguments.cell} port_delay_cell{index} (.A({previous}),\n    .X({wire}));\n")
    wires.append(f" wire {wire};\n")
    previous = wire
old = driver.group(0)
new = old.replace(f".A({net})", f".A({previous})", 1)
text = text.replace(old, "\n" + "".join(chain) + new[1:], 1)

# Declare the new wires after the module header
header_end = text.index(");\n", text.index("\nmodule ")) + 3
text = text[:header_end] + "".join(wires) + text[header_end:]

with open(arguments.output, "w") as result:
    result.write(text)
print(f"delay_output_port: wrote {arguments.output} with {arguments.cells} x {arguments.cell}")
