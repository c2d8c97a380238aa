#!/usr/bin/env python3
# Liberty with one pin's arcs taken out

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lib")
parser.add_argument("out")
parser.add_argument("--pin", required=True)
arguments = parser.parse_args()

text = open(arguments.lib).read()
start = text.find(f'pin("{arguments.pin}")')
if start < 0:
    sys.exit(f"drop arcs: no pin {arguments.pin} in {arguments.lib}")

# Find the end of the pin group by its braces
depth, end = 0, text.index("{", start)
for end in range(end, len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
group = text[start:end + 1]

# Cut every timing group inside it
kept, dropped, at = [], 0, 0
for match in re.finditer(r"\n\s*timing\(\) \{", group):
    if match.start() < at:
        continue
    depth, index = 0, match.end() - 1
    for index in range(index, len(group)):
        depth += {"{": 1, "}": -1}.get(group[index], 0)
        if depth == 0:
            break
    kept.append(group[at:match.start()])
    at = index + 1
    dropped += 1
kept.append(group[at:])
if not dropped:
    sys.exit(f"drop arcs: pin {arguments.pin} has no timing group")
open(arguments.out, "w").write(text[:start] + "".join(kept) + text[end + 1:])
print(f"drop arcs: {dropped} timing groups of {arguments.pin} taken out into {arguments.out}")
