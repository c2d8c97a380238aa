#!/usr/bin/env python3
# Scan shift result table

import argparse
import re
import sys

CHAIN_LINE = re.compile(
    r"^chain +(\d+) (\S+) expected +(\d+) measured +(-?\d+) walk errors +(\d+) pattern errors +(\d+) "
    r"first error +(-?\d+) (PASS|FAIL)$")


def main():
    parser = argparse.ArgumentParser(description="Judge a scan shift log against the traced chains")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    parser.add_argument("--trace-status", type=int, required=True)
    parser.add_argument("--pll", action="store_true", help="the level holds the PLL")
    options = parser.parse_args()

    # Chains as traced and reported
    chains = {}
    with open(options.chains) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                print(f"unparsed line in {options.chains}: {line.rstrip()}")
                return 1
            chains[int(fields[0])] = {"expected": int(fields[1]), "clock": fields[3], "traced": int(fields[4])}

    # Results of the testbench
    problems = []
    results = {}
    verdict = None
    pll = None
    with open(options.log, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("chain "):
                match = CHAIN_LINE.match(line)
                if not match:
                    problems.append(f"unparsed result line: {line}")
                    continue
                index = int(match.group(1))
                if index in results:
                    problems.append(f"chain {index} reported twice")
                results[index] = {
                    "measured": int(match.group(4)),
                    "errors": int(match.group(5)) + int(match.group(6)),
                    "result": match.group(8),
                }
            elif line.startswith("SCAN SHIFT "):
                verdict = line
            elif line.startswith("pll quiet "):
                pll = line

    # Table of every chain
    print(f"{'chain':>5}  {'clock':<8} {'report':>6} {'traced':>6} {'measured':>8} {'errors':>6}  result")
    passed = 0
    for index in sorted(chains):
        chain = chains[index]
        result = results.get(index)
        traced = chain["traced"] if chain["traced"] >= 0 else "-"
        if result is None:
            print(f"{index:>5}  {chain['clock']:<8} {chain['expected']:>6} {traced:>6} {'-':>8} {'-':>6}  no result")
            problems.append(f"chain {index} has no result")
            continue
        ok = result["result"] == "PASS" and result["measured"] == chain["expected"] == chain["traced"]
        passed += ok
        print(f"{index:>5}  {chain['clock']:<8} {chain['expected']:>6} {traced:>6} {result['measured']:>8} "
              f"{result['errors']:>6}  {'PASS' if ok else 'FAIL'}")
    for index in sorted(set(results) - set(chains)):
        problems.append(f"result for unknown chain {index}")

    # Everything must have run and passed
    if options.pll:
        print(pll if pll else "pll quiet: no result")
        if pll is None or not pll.startswith("pll quiet PASS"):
            problems.append("PLL pins not shown quiet")
    if verdict is None:
        problems.append("no verdict from the testbench (compile or run error)")
    elif not verdict.startswith("SCAN SHIFT PASS"):
        problems.append(verdict)
    if options.status != 0:
        problems.append(f"simulation exit status {options.status}")
    if options.trace_status != 0:
        problems.append("netlist trace disagrees with the stitching report")
    if passed != len(chains):
        problems.append(f"{len(chains) - passed} of {len(chains)} chains failed")
    for problem in problems:
        print(problem)
    if problems:
        return 1
    print(f"{passed} of {len(chains)} chains passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
