#!/usr/bin/env python3
# Port slack of the plain SDC against the committed constraints

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="table of the session on the committed constraints")
parser.add_argument("plain", help="table of the session on the plain SDC")
parser.add_argument("--label", required=True)
parser.add_argument("--tolerance-ns", type=float, default=0.001)
arguments = parser.parse_args()


# Read PORT DELAY SLACK lines, where SLACK is a number or none
def read_table(path):
    table = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"handoff budgets: {arguments.label} FAIL, cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 3 or words[1] not in ("max", "min"):
            sys.exit(f"handoff budgets: {arguments.label} FAIL, {path}:{number} unread: {line!r}")
        if words[2] != "none":
            try:
                float(words[2])
            except ValueError:
                sys.exit(f"handoff budgets: {arguments.label} FAIL, {path}:{number} unread: {line!r}")
        table[(words[0], words[1])] = words[2]
    if not table:
        sys.exit(f"handoff budgets: {arguments.label} FAIL, {path} is empty")
    return table


reference = read_table(arguments.reference)
plain = read_table(arguments.plain)

# Compare every port check of either table
faults = []
worst = 0.0
timed = 0
for key in sorted(set(reference) | set(plain)):
    port, delay = key
    want = reference.get(key, "missing")
    got = plain.get(key, "missing")
    if want == "none" and got == "none":
        continue
    if "missing" in (want, got) or "none" in (want, got):
        faults.append(f"{port} {delay}: {want} with the committed constraints, {got} with the plain SDC")
        continue
    timed += 1
    difference = abs(float(want) - float(got))
    worst = max(worst, difference)
    if difference > arguments.tolerance_ns:
        faults.append(f"{port} {delay}: {want} ns with the committed constraints, {got} ns with the plain SDC")

for fault in faults[:20]:
    print(f"FAIL {arguments.label} {fault}")
if not timed:
    faults.append("no port check timed")
    print(f"FAIL {arguments.label} no port check timed")
verdict = "FAIL" if faults else "PASS"
print(f"handoff budgets: {arguments.label} {verdict}, {timed} port checks, worst difference {worst * 1000:.1f} ps, "
      f"{len(faults)} faults")
sys.exit(1 if faults else 0)
