#!/usr/bin/env python3
# Plain SDC that sources a file again, or that has lost one port's budget

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sdc")
parser.add_argument("out")
parser.add_argument("--source", help="file to source at the head of the SDC")
parser.add_argument("--drop-port", help="port whose set_input_delay and set_output_delay lines go")
arguments = parser.parse_args()

lines = open(arguments.sdc).read().splitlines(keepends=True)
kept = []
dropped = 0
if arguments.source:
    kept.append(f"source {arguments.source}\n")
for line in lines:
    if arguments.drop_port and line.startswith(("set_input_delay", "set_output_delay")) \
            and f"[get_ports {{{arguments.drop_port}}}]" in line:
        dropped += 1
        continue
    kept.append(line)
if arguments.drop_port and not dropped:
    sys.exit(f"sdc edit: no budget of {arguments.drop_port} in {arguments.sdc}")
with open(arguments.out, "w") as target:
    target.writelines(kept)
print(f"sdc edit: {arguments.out} written, {dropped} budget lines dropped"
      + (f", sources {arguments.source}" if arguments.source else ""))
