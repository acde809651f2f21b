#!/usr/bin/env python3
"""Summarize nextpnr reports of an out-of-context run: fmax per seed and utilization."""
import json
import sys
from pathlib import Path


def main():
    out = Path(sys.argv[1])
    target = float(sys.argv[2])
    seeds = sys.argv[3:]
    rows = []
    failed = False
    utilization = None
    for seed in seeds:
        report = out / f"report_seed{seed}.json"
        if not report.exists():
            rows.append(f"| {seed} | no report | - |")
            failed = True
            continue
        data = json.loads(report.read_text())
        fmax = data.get("fmax", {})
        if not fmax:
            rows.append(f"| {seed} | no clock in report | - |")
            failed = True
            continue
        for clock, figures in sorted(fmax.items()):
            achieved = figures["achieved"]
            verdict = "met" if achieved >= target else "missed"
            failed |= achieved < target
            rows.append(f"| {seed} | {clock} {achieved:.2f} MHz | {verdict} |")
        utilization = utilization or data.get("utilization")
    print(f"Target {target:.1f} MHz\n")
    print("| Seed | Fmax | Result |\n|---|---|---|")
    print("\n".join(rows))
    if utilization:
        print("\n| Resource | Used |\n|---|---|")
        for name, figures in sorted(utilization.items()):
            if figures["used"]:
                print(f"| {name} | {figures['used']} |")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
