#!/usr/bin/env python3
"""Scan shift check of each chain against its traced length and inversions."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--pattern", type=int, required=True)
    args = parser.parse_args()

    report = json.load(open(args.chains))
    chains = report["modules"][report["top"]]["chains"]

    # Read the pattern applied and the output seen in each cycle
    applied = []
    seen = []
    for number, line in enumerate(open(args.dump)):
        fields = line.split()
        if len(fields) != 3 or int(fields[0]) != number or len(fields[1]) != len(fields[2]):
            print(f"FAIL: unparsed dump line {number + 1}: {line.strip()}")
            return 1
        applied.append(fields[1][::-1])
        seen.append(fields[2][::-1])
    cycles = len(applied)
    print(f"dump: {cycles} cycles of {len(applied[0]) if applied else 0} scan bits")

    # Compare each scan_out with its scan_in, delayed and inverted as traced
    failed = 0
    longest = 0
    for name, chain in sorted(chains.items(), key=lambda item: item[1]["bit"]):
        bit = chain["bit"]
        length = chain["length"]
        inverted = chain["inversions"] % 2
        longest = max(longest, length)
        compared = 0
        mismatches = 0
        unknown = 0
        first = None
        for cycle in range(length, min(cycles, length + args.pattern)):
            expected = applied[cycle - length][bit]
            value = seen[cycle][bit]
            compared += 1
            if value not in "01":
                unknown += 1
            elif expected in "01" and int(value) == int(expected) ^ inverted:
                continue
            mismatches += 1
            if first is None:
                first = cycle
        label = f"chain {bit:2d}{' (' + chain['through'] + ')' if chain['through'] else ''}"
        summary = f"{label}: {length:5d} flops, {'inverting' if inverted else 'non-inverting'}, {compared} bits compared"
        if compared < args.pattern or mismatches:
            failed += 1
            where = f", first at cycle {first}" if first is not None else ""
            print(f"{summary}, {mismatches} wrong ({unknown} unknown){where}: FAIL")
        else:
            print(f"{summary}: PASS")

    if args.pattern <= longest:
        print(f"FAIL: the pattern of {args.pattern} bits is not longer than the longest chain ({longest})")
        failed += 1
    print(f"shift: {len(chains) - failed if failed <= len(chains) else 0} of {len(chains)} chains passed")
    return 1 if failed or not chains else 0


if __name__ == "__main__":
    sys.exit(main())
