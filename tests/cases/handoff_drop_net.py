#!/usr/bin/env python3
# SPEF with one net's parasitics taken out

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("out")
parser.add_argument("--net", required=True)
arguments = parser.parse_args()

# Find the net's index in the name map, then cut its *D_NET block up to *END
index, dropped, inside = None, 0, False
with open(arguments.spef) as source, open(arguments.out, "w") as target:
    for line in source:
        words = line.split()
        if index is None and len(words) == 2 and words[1] == arguments.net and words[0].startswith("*"):
            index = words[0]
        if words[:2] == ["*D_NET", index] or words[:2] == ["*D_NET", arguments.net]:
            inside = True
            dropped += 1
        if not inside:
            target.write(line)
        elif words[:1] == ["*END"]:
            inside = False
if not dropped:
    sys.exit(f"drop net: no net {arguments.net} in {arguments.spef}")
print(f"drop net: parasitics of {arguments.net} ({index}) taken out into {arguments.out}")
