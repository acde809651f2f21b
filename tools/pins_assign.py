#!/usr/bin/env python3
"""Assign balls from the pin plan and write the LPF and the pin table."""
import argparse
import csv
import json
import sys

DOMAIN_TITLES = {
    "clk_core": "clk_core: ADCs, front end and PPS",
    "reference": "Reference inputs on PLL input pins",
    "clk_mem": "clk_mem: SDRAM, eMMC, flash and board",
    "clk_usb": "clk_usb: USB FIFO bridge",
}


def load_balls(iodb_path, package):
    iodb = json.load(open(iodb_path))
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    balls = {}
    for ball, site in iodb["packages"][package].items():
        info = meta.get((site["row"], site["col"], site["pio"]))
        if info is None:
            continue
        balls[ball] = {
            "bank": info["bank"],
            "row": site["row"],
            "col": site["col"],
            "pio": site["pio"],
            "function": info.get("function", ""),
        }
    return balls


def load_plan(path):
    rows = list(csv.DictReader(open(path)))
    for row in rows:
        row["width"] = int(row["width"])
        row["banks"] = [int(b) for b in row["banks"].split()]
        row["balls"] = row["balls"].split()
        row["attributes"] = row["attributes"].split()
    return rows


def bit_names(row):
    if row["width"] == 1:
        return [row["port"]]
    return [f'{row["port"]}[{i}]' for i in range(row["width"])]


def assign(plan, balls):
    used = {}
    result = {}

    # fixed balls first
    for row in plan:
        if not row["balls"]:
            continue
        names = bit_names(row)
        if len(names) != len(row["balls"]):
            sys.exit(f'{row["port"]}: {len(row["balls"])} balls for {len(names)} bits')
        for name, ball in zip(names, row["balls"]):
            if ball not in balls:
                sys.exit(f"{name}: ball {ball} is not in the package")
            if ball in used:
                sys.exit(f"{name}: ball {ball} already taken by {used[ball]}")
            used[ball] = name
            result[name] = ball

    # The partner of a clock ball in its pin pair is left free, so no data line
    # toggles next to a clock input.
    for row in plan:
        if row["clock"] and row["balls"]:
            info = balls[row["balls"][0]]
            partner_pio = {"A": "B", "B": "A", "C": "D", "D": "C"}[info["pio"]]
            for ball, other in balls.items():
                if (other["row"], other["col"], other["pio"]) == (info["row"], info["col"], partner_pio):
                    used.setdefault(ball, f'partner of {row["port"]}')

    # the rest in interface order, nearest to the interface's first fixed ball
    interfaces = []
    for row in plan:
        if row["interface"] not in interfaces:
            interfaces.append(row["interface"])
    for interface in interfaces:
        rows = [r for r in plan if r["interface"] == interface]
        anchor = next((result[bit_names(r)[0]] for r in rows if r["balls"]), None)
        for row in rows:
            if row["balls"]:
                continue
            free = [b for b, info in balls.items()
                    if info["bank"] in row["banks"] and b not in used]

            def order(ball):
                info = balls[ball]
                if anchor is None:
                    return (info["row"] + info["col"], info["pio"])
                a = balls[anchor]
                return (abs(info["row"] - a["row"]) + abs(info["col"] - a["col"]), info["pio"])

            free.sort(key=order)
            names = bit_names(row)
            if len(free) < len(names):
                sys.exit(f'{row["port"]}: banks {row["banks"]} have {len(free)} free balls for {len(names)} bits')
            for name, ball in zip(names, free):
                used[ball] = name
                result[name] = ball
    return result


def write_lpf(path, plan, clocks, result, generator_line):
    with open(path, "w") as out:
        out.write(f"# {generator_line}\n")
        out.write("SYSCONFIG CONFIG_IOVOLTAGE=3.3;\n")
        domains = []
        for row in plan:
            if row["domain"] not in domains:
                domains.append(row["domain"])
        for domain in domains:
            out.write(f"\n# {DOMAIN_TITLES.get(domain, domain)}\n")
            for clock in clocks:
                if clock["clock"] == domain or (domain == "reference" and clock["clock"] in ("ref_in", "tcxo_in")) \
                        or (domain == "clk_usb" and clock["clock"] == "usb_clk"):
                    kind = "PORT" if clock["kind"] == "port" else "NET"
                    out.write(f'FREQUENCY {kind} "{clock["clock"]}" {clock["mhz"]} MHZ;\n')
            interface = None
            for row in plan:
                if row["domain"] != domain:
                    continue
                if row["interface"] != interface:
                    interface = row["interface"]
                    out.write(f"\n# {interface}\n")
                attributes = " ".join(["IO_TYPE=LVCMOS33"] + row["attributes"])
                for name in bit_names(row):
                    out.write(f'LOCATE COMP "{name}" SITE "{result[name]}";\n')
                    out.write(f'IOBUF PORT "{name}" {attributes};\n')


def write_table(path, plan, balls, result, generator_line):
    header = ("Port", "Ball", "Bank", "Standard", "Direction", "Function", "Ball function")
    lines = []
    for row in plan:
        for index, name in enumerate(bit_names(row)):
            ball = result[name]
            lines.append((name, ball, str(balls[ball]["bank"]), "LVCMOS33", row["direction"],
                          row["function"] if index == 0 else "",
                          balls[ball]["function"] or "-"))
    widths = [max(len(h), *(len(line[i]) for line in lines)) for i, h in enumerate(header)]
    rule = "  ".join("=" * w for w in widths)
    with open(path, "w") as out:
        out.write(f".. {generator_line}\n\n")
        out.write("Pin table\n=========\n\n")
        out.write("Every top-level port bit with its ball on the LFE5U-85F in CABGA554. All\n"
                  "banks run at 3.3 V. The function of a vector is given on its bit 0, and the\n"
                  "last column names a ball's dual-purpose function where it has one.\n\n")
        out.write(rule + "\n")
        out.write("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip() + "\n")
        out.write(rule + "\n")
        for line in lines:
            out.write("  ".join(v.ljust(w) for v, w in zip(line, widths)).rstrip() + "\n")
        out.write(rule + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--iodb", required=True)
    parser.add_argument("--package", default="CABGA554")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    balls = load_balls(args.iodb, args.package)
    plan = load_plan(args.plan)
    clocks = list(csv.DictReader(open(args.clocks)))
    result = assign(plan, balls)
    generator_line = f"Generated by tools/pins_assign.py from {args.plan} and {args.clocks}. Do not edit."
    write_lpf(args.lpf, plan, clocks, result, generator_line)
    write_table(args.table, plan, balls, result, generator_line)


if __name__ == "__main__":
    main()
