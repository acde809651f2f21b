#!/usr/bin/env python3
"""Utilization table of the units, each synthesized alone, against the plan's estimates."""
import argparse
import json
import os
import sys

# unit groups of the plan's resource table: LUTs, block RAMs, multipliers for all copies
ESTIMATES = [
    ("ADC capture, AGC and requantizer", ["capture_top"], 1, 1600, 0, 4),
    ("Tracking lanes, tree and dump collector", ["corr_bank"], 1, 20400, 24, 48),
    ("Acquisition searchers", ["search_bank"], 1, 8000, 72, 16),
    ("Loop engine", ["loop_top"], 1, 3000, 4, 8),
    ("Quality monitor and tagger", ["quality_top"], 1, 2500, 4, 8),
    ("Record framer and SDRAM controller", ["record_top"], 1, 4000, 24, 0),
    ("eMMC controller", ["emmc_ctrl"], 2, 4000, 8, 0),
    ("Host bridge, registers, PPS and reference monitor",
     ["host_bridge", "reg_hub", "reg_hub_core", "ref_monitor", "flash_updater"], 1, 2400, 6, 0),
]


def figures(path):
    cells = json.load(open(path))["design"]["num_cells_by_type"]
    return {
        "lut": cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0),
        "ff": cells.get("TRELLIS_FF", 0),
        "bram": cells.get("DP16KD", 0),
        "mult": cells.get("MULT18X18D", 0),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--units", nargs="+", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--whole", help="statistics of the whole design, if it was built")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    missing = []
    rows = []
    totals = {"lut": 0, "ff": 0, "bram": 0, "mult": 0}
    for title, modules, copies, lut, bram, mult in ESTIMATES:
        found = {"lut": 0, "ff": 0, "bram": 0, "mult": 0}
        absent = []
        for module in modules:
            if module not in args.units:
                continue
            stat = os.path.join(args.dir, f"{module}.stat.json")
            json_file = os.path.join(args.dir, f"{module}.json")
            if not (os.path.exists(stat) and os.path.exists(json_file)):
                absent.append(module)
                continue
            for key, value in figures(stat).items():
                found[key] += value * copies
        missing += absent
        if absent:
            state = "missing " + ", ".join(absent)
        else:
            state = "built"
            for key in totals:
                totals[key] += found[key]
        rows.append((title, copies, found, (lut, bram, mult), state))

    with open(args.out, "w") as out:
        out.write("| Unit | Copies | LUTs | FFs | Block RAMs | Multipliers | Estimate LUT/BRAM/MULT | State |\n")
        out.write("|---|---|---|---|---|---|---|---|\n")
        for title, copies, found, estimate, state in rows:
            out.write(f"| {title} | {copies} | {found['lut']:,} | {found['ff']:,} | {found['bram']} | "
                      f"{found['mult']} | {estimate[0]:,} / {estimate[1]} / {estimate[2]} | {state} |\n")
        out.write(f"| Total of built units | | {totals['lut']:,} | {totals['ff']:,} | {totals['bram']} | "
                  f"{totals['mult']} | 45,900 / 142 / 84 | |\n")
        if args.whole and os.path.exists(args.whole):
            whole = figures(args.whole)
            out.write(f"| Whole design, flattened | | {whole['lut']:,} | {whole['ff']:,} | {whole['bram']} | "
                      f"{whole['mult']} | 45,900 / 142 / 84 | built |\n")
        out.write(f"| Device LFE5U-85F | | 83,640 | 83,640 | 208 | 156 | | |\n")
        out.write("\nLUTs count every LUT4 and two for each CCU2C carry cell. Each unit is "
                  "synthesized alone, so logic shared across unit boundaries is counted once per unit.\n")
    print(open(args.out).read())
    if missing:
        print(f"synth_report: FAIL, units not built: {' '.join(missing)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
