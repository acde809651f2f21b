#!/usr/bin/env python3
"""Line coverage per file from an lcov file written by verilator_coverage."""

import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("info")
    parser.add_argument("--under", default="rtl/host/", help="only files whose path contains this")
    parser.add_argument("--minimum", type=float, default=90.0, help="percent that the total must reach")
    args = parser.parse_args()

    lines = collections.defaultdict(lambda: [0, 0])
    current = None
    with open(args.info) as stream:
        for line in stream:
            if line.startswith("SF:"):
                current = line[3:].strip()
            elif line.startswith("DA:") and current and args.under in current:
                hits = int(line[3:].split(",")[1])
                lines[current][0] += 1
                lines[current][1] += hits > 0

    if not lines:
        print(f"no lines under {args.under}", file=sys.stderr)
        return 1
    total = sum(found for found, _ in lines.values())
    covered = sum(hit for _, hit in lines.values())
    for path, (found, hit) in sorted(lines.items()):
        print(f"{path.split('/')[-1]:24s} {hit:5d} / {found:5d}  {100.0 * hit / found:5.1f}%")
    print(f"{'total':24s} {covered:5d} / {total:5d}  {100.0 * covered / total:5.1f}%")
    return 0 if 100.0 * covered / total >= args.minimum else 1


if __name__ == "__main__":
    sys.exit(main())
