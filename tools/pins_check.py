#!/usr/bin/env python3
"""Check the LPF against the top-level ports, the pin plan and the device database."""
import argparse
import csv
import json
import re
import sys

PORT_DECL = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*(//.*)?$")
LOCATE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
IOBUF = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)\s*;$')
FREQUENCY = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s+MHZ\s*;$')
SYSCONFIG = re.compile(r"^SYSCONFIG(\s+\w+=[\w.]+)+\s*;$")

# The edge of each interface, from the bank plan and independent of the pin plan
# file, so a wrong bank in the plan itself is caught too.
EDGE_BANKS = [
    (r"adc_|front_end|reference", {6, 7}),
    (r"sdram_", {2, 3}),
    (r"emmc|usb", {0, 1}),
    (r"board", {4}),
    (r"flash", {8}),
]


def top_ports(path, module):
    text = open(path).read()
    match = re.search(r"module\s+" + module + r"\b", text)
    if not match:
        sys.exit(f"module {module} not found in {path}")

    def group(start):
        # the balanced parenthesized text from the first "(" at or after start
        open_at = text.index("(", start)
        depth = 0
        for index in range(open_at, len(text)):
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            if depth == 0:
                return open_at, text[open_at + 1:index], index + 1
        sys.exit(f"unbalanced port list in {path}")

    open_at, body, end = group(match.end())
    if text[match.end():open_at].rstrip().endswith("#"):
        open_at, body, end = group(end)
    ports = {}
    for line in body.splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        decl = PORT_DECL.match(line)
        if not decl:
            sys.exit(f"unparsed port line in {path}: {line}")
        width = 1 if decl.group(2) is None else abs(int(decl.group(3)) - int(decl.group(4))) + 1
        ports[decl.group(5)] = (decl.group(1), width)
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--module", default="adamello_top")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--iodb", required=True)
    parser.add_argument("--package", default="CABGA554")
    args = parser.parse_args()

    errors = []
    iodb = json.load(open(args.iodb))
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    balls = {}
    for ball, site in iodb["packages"][args.package].items():
        info = meta.get((site["row"], site["col"], site["pio"]))
        if info:
            balls[ball] = info

    ports = top_ports(args.top, args.module)
    plan = {row["port"]: row for row in csv.DictReader(open(args.plan))}
    clocks = {row["clock"]: row for row in csv.DictReader(open(args.clocks))}

    # parse the LPF, every line
    locate, iobuf, frequency = {}, {}, {}
    for number, raw in enumerate(open(args.lpf), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        if m := LOCATE.match(line):
            if m.group(1) in locate:
                errors.append(f"line {number}: {m.group(1)} located twice")
            locate[m.group(1)] = m.group(2)
        elif m := IOBUF.match(line):
            iobuf[m.group(1)] = dict(kv.split("=") for kv in m.group(2).split())
        elif m := FREQUENCY.match(line):
            frequency[m.group(2)] = (m.group(1), float(m.group(3)))
        elif SYSCONFIG.match(line):
            pass
        else:
            errors.append(f"line {number}: not understood: {line}")

    # every port bit has a ball and a standard
    bits = {}
    for port, (direction, width) in ports.items():
        if port not in plan:
            errors.append(f"{port}: not in the pin plan")
            continue
        if int(plan[port]["width"]) != width:
            errors.append(f"{port}: {width} bits in the top, {plan[port]['width']} in the plan")
        names = [port] if width == 1 else [f"{port}[{i}]" for i in range(width)]
        for name in names:
            bits[name] = port
            if name not in locate:
                errors.append(f"{name}: no LOCATE")
            if iobuf.get(name, {}).get("IO_TYPE") != "LVCMOS33":
                errors.append(f"{name}: IO_TYPE is {iobuf.get(name, {}).get('IO_TYPE')}, not LVCMOS33")
    for name in list(locate) + list(iobuf):
        if name not in bits:
            errors.append(f"{name}: constrained but not a port bit of {args.module}")
    for port in plan:
        if port not in ports:
            errors.append(f"{port}: in the pin plan but not a port of {args.module}")

    # balls: unique, in the package, in the interface's banks
    owners = {}
    for name, ball in locate.items():
        if ball in owners:
            errors.append(f"ball {ball}: used by {owners[ball]} and {name}")
        owners[ball] = name
        if ball not in balls:
            errors.append(f"{name}: ball {ball} is not in {args.package}")
            continue
        port = bits.get(name)
        if port is None:
            continue
        allowed = [int(b) for b in plan[port]["banks"].split()]
        if balls[ball]["bank"] not in allowed:
            errors.append(f"{name}: ball {ball} is in bank {balls[ball]['bank']}, "
                          f"interface {plan[port]['interface']} needs {allowed}")
        edge = next((banks for pattern, banks in EDGE_BANKS if re.match(pattern, plan[port]["interface"])), None)
        if edge is None:
            errors.append(f"{name}: interface {plan[port]['interface']} has no edge in the bank plan")
        elif balls[ball]["bank"] not in edge:
            errors.append(f"{name}: ball {ball} in bank {balls[ball]['bank']} is off the edge of "
                          f"interface {plan[port]['interface']} (banks {sorted(edge)})")

    # clocks on clock-capable balls, and constrained
    for port, row in plan.items():
        kind = row["clock"]
        if not kind or port not in locate:
            continue
        function = balls.get(locate[port], {}).get("function", "")
        if kind == "pll" and not re.search(r"GPLL\dT_IN", function):
            errors.append(f"{port}: ball {locate[port]} ({function or 'plain'}) is not a PLL input")
        if kind == "pclk" and not re.search(r"PCLKT", function):
            errors.append(f"{port}: ball {locate[port]} ({function or 'plain'}) is not a PCLK input")
        if port not in frequency:
            errors.append(f"{port}: clock input without a FREQUENCY constraint")
    for name, row in clocks.items():
        want = ("PORT" if row["kind"] == "port" else "NET", float(row["mhz"]))
        if frequency.get(name) != want:
            errors.append(f"{name}: FREQUENCY is {frequency.get(name)}, the clock plan says {want}")

    for error in errors:
        print(f"pins_check: {error}")
    if errors:
        print(f"pins_check: FAIL, {len(errors)} errors")
        sys.exit(1)
    print(f"pins_check: PASS, {len(bits)} port bits on {len(owners)} balls")


if __name__ == "__main__":
    main()
