#!/usr/bin/env python3
"""Place-and-route report over several seeds: fmax, clock crossings, utilization, placement picture."""
import argparse
import collections
import json
import os
import re
import struct
import sys
import zlib

# Figures for the estimates below, read off nextpnr's ECP5 timing reports.
CLOCK_TO_OUT = 0.40
LOGIC_DELAY = 0.35

SEQUENTIAL_CLOCK_PINS = {
    "TRELLIS_FF": ["CLK"],
    "DP16KD": ["CLKA", "CLKB"],
    "MULT18X18D": ["CLK0", "CLK1", "CLK2", "CLK3"],
    "ALU54B": ["CLK0", "CLK1", "CLK2", "CLK3"],
    "IOLOGIC": ["CLK"],
    "SIOLOGIC": ["CLK"],
}
COMBINATIONAL = {"TRELLIS_COMB", "TRELLIS_RAMW", "CCU2C", "LUT4", "PFUMX", "L6MUX21"}
# sources that belong to no clock: pads and PLL status
ASYNCHRONOUS_SOURCES = {"TRELLIS_IO", "EHXPLLL"}
RESET_PINS = {"LSR", "RST", "RSTA", "RSTB", "RST0", "RST1", "RST2", "RST3"}
CLOCK_PINS = {pin for pins in SEQUENTIAL_CLOCK_PINS.values() for pin in pins} | {"SCLK", "ECLK", "WCK"}

UNIT_COLOURS = [
    (230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180),
    (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 128, 128),
    (170, 110, 40), (128, 0, 0), (128, 128, 0), (0, 0, 128), (255, 215, 0), (90, 90, 90),
]


class ReportError(Exception):
    pass


def clock_name(name):
    """nextpnr's name of a promoted clock net without its buffer decorations."""
    name = re.sub(r"^posedge |^negedge ", "", name)
    name = re.sub(r"^\$glbnet\$", "", name)
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def load_netlist(path):
    design = json.load(open(path))
    module = next(iter(design["modules"].values()))
    names = {}
    for name, info in module["netnames"].items():
        for bit in info["bits"]:
            if isinstance(bit, int) and (bit not in names or (not name.startswith("$") and len(name) < len(names[bit]))):
                names[bit] = name
    drivers, sinks = {}, collections.defaultdict(list)
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = (cell_name, port)
                else:
                    sinks[bit].append((cell_name, port))
    return module["cells"], names, drivers, sinks


def cell_clock(cell, names):
    for pin in SEQUENTIAL_CLOCK_PINS.get(cell["type"], []):
        bits = cell["connections"].get(pin, [])
        if bits and isinstance(bits[0], int):
            return clock_name(names.get(bits[0], f"net{bits[0]}"))
    return None


def route_delays(report):
    delays = {}
    for net in report.get("detailed_net_timings", []):
        for endpoint in net["endpoints"]:
            delay = endpoint["delay"]
            delays[(endpoint["cell"], endpoint["port"])] = (min(delay), max(delay))
    return delays


def crossings(cells, names, drivers, delays):
    """Every register input fed, through logic or directly, from a register of another clock."""
    memo = {}

    def arrivals(cell_name, depth=0):
        # latest arrival at a cell's output, per launching clock
        if cell_name in memo:
            return memo[cell_name]
        cell = cells[cell_name]
        clock = cell_clock(cell, names)
        # an unregistered multiplier is logic like any other
        passes = cell["type"] in COMBINATIONAL or (clock is None and cell["type"] in ("MULT18X18D", "ALU54B"))
        if not passes or depth > 200:
            result = {clock or f'{cell["type"]}:{cell_name}': (CLOCK_TO_OUT, 0)}
            memo[cell_name] = result
            return result
        memo[cell_name] = {}
        result = {}
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output" or port in CLOCK_PINS:
                continue
            for bit in bits:
                if not isinstance(bit, int) or bit not in drivers:
                    continue
                source, _ = drivers[bit]
                _, high = delays.get((cell_name, port), (0.0, 0.0))
                for domain, (late, levels) in arrivals(source, depth + 1).items():
                    entry = (late + high + LOGIC_DELAY, levels + 1)
                    old = result.get(domain)
                    result[domain] = entry if old is None else (max(old[0], entry[0]), max(old[1], entry[1]))
        memo[cell_name] = result
        return result

    found = []
    for cell_name, cell in cells.items():
        clock = cell_clock(cell, names)
        if clock is None:
            continue
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output" or port in CLOCK_PINS:
                continue
            for bit in bits:
                if not isinstance(bit, int) or bit not in drivers:
                    continue
                source, _ = drivers[bit]
                _, high = delays.get((cell_name, port), (0.0, 0.0))
                for domain, (late, levels) in arrivals(source).items():
                    if domain == clock:
                        continue
                    if port in RESET_PINS:
                        kind = "asynchronous reset"
                    elif domain.split(":")[0] in ASYNCHRONOUS_SOURCES:
                        kind = "pad or PLL status"
                    else:
                        kind = "data"
                    found.append({
                        "from": domain, "to": clock, "cell": cell_name, "port": port,
                        "delay": late + high, "levels": levels, "kind": kind,
                    })
    return found


def write_png(path, cells, width=128, height=96, scale=6):
    units = sorted({name.split(".")[0] if "." in name else "(top)" for name in cells})
    colour = {unit: UNIT_COLOURS[i % len(UNIT_COLOURS)] for i, unit in enumerate(units)}
    pixels = [[(255, 255, 255)] * (width * scale) for _ in range(height * scale)]
    placed = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/(\w+)", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        if x >= width or y >= height:
            continue
        offset = ord(match.group(3)[-1]) % scale if match.group(3) else 0
        unit = name.split(".")[0] if "." in name else "(top)"
        for dy in range(scale - 1):
            pixels[y * scale + dy][x * scale + offset % (scale - 1)] = colour[unit]
        placed += 1
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width * scale, height * scale, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))
    return placed, colour


def log_fmax(path):
    fmax = {}
    if not os.path.exists(path):
        return fmax
    for line in open(path):
        match = re.search(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", line)
        if match:
            fmax[clock_name(match.group(1).strip())] = {"achieved": float(match.group(2)), "constraint": float(match.group(4))}
    return fmax


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--seeds", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_mem", "usb_clk"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--synth", help="synthesized netlist, named in the report only")
    parser.add_argument("--crossing-limit", type=float, default=10.0,
                        help="bound in ns on the routed delay of every data crossing")
    args = parser.parse_args()

    problems = []
    lines = ["# Place and route report", ""]
    if args.synth:
        lines += [f"Netlist: `{args.synth}`.", ""]

    # fmax per seed
    lines += ["## Fmax per clock", "", "| Seed | Run | " + " | ".join(args.clocks) + " |",
              "|---|---|" + "---|" * len(args.clocks)]
    reports = {}
    for seed in args.seeds:
        folder = os.path.join(args.dir, f"seed{seed}")
        path = os.path.join(folder, "report.json")
        if not os.path.exists(path):
            path = os.path.join(folder, "failed_report.json")
        log = os.path.join(folder, "nextpnr.log")
        failed = os.path.exists(log) and any(line.startswith("ERROR") for line in open(log))
        if os.path.exists(path):
            reports[seed] = json.load(open(path))
            fmax = {clock_name(name): value for name, value in reports[seed]["fmax"].items()}
            run = "stopped with an error" if failed else "complete"
        else:
            fmax, run = log_fmax(log), "no report"
            problems.append(f"seed {seed}: no report.json, nextpnr did not finish")
        if failed:
            problems.append(f"seed {seed}: nextpnr stopped with an error, see {log}")
        cells = []
        for clock in args.clocks:
            if clock not in fmax:
                cells.append("missing")
                problems.append(f"seed {seed}: no fmax for {clock}")
                continue
            entry = fmax[clock]
            verdict = "met" if entry["achieved"] >= entry["constraint"] else "FAILED"
            if verdict != "met":
                problems.append(f"seed {seed}: {clock} {entry['achieved']:.1f} MHz against {entry['constraint']:.1f}")
            cells.append(f"{entry['achieved']:.1f} / {entry['constraint']:.1f} {verdict}")
        lines.append(f"| {seed} | {run} | " + " | ".join(cells) + " |")
    lines += ["", "Figures are achieved / constrained MHz.", ""]

    if not reports:
        problems.append("no seed has a report, so no further section can be made")
    else:
        seed = next(s for s in args.seeds if s in reports)
        report = reports[seed]
        folder = os.path.join(args.dir, f"seed{seed}")
        routed = os.path.join(folder, "routed.json")
        if not os.path.exists(routed):
            raise ReportError(f"{routed} is missing")
        if not report.get("detailed_net_timings"):
            problems.append(f"seed {seed}: report has no detailed net timings")
        cells, names, drivers, _ = load_netlist(routed)
        delays = route_delays(report)
        found = crossings(cells, names, drivers, delays)

        # clock crossings
        pairs = collections.defaultdict(list)
        for item in found:
            source = "pads and PLL status" if item["kind"] == "pad or PLL status" else item["from"]
            pairs[(source, item["to"], item["kind"])].append(item)
        lines += [f"## Clock crossings, seed {seed}", "",
                  f"Every register input fed from another clock, with the routed delay of its path "
                  f"(net delays plus {CLOCK_TO_OUT:.2f} ns clock to out and {LOGIC_DELAY:.2f} ns a logic level). "
                  f"Every data crossing must stay under {args.crossing_limit:.2f} ns.", "",
                  "| From | To | Kind | Endpoints | Longest (ns) | Most logic levels |", "|---|---|---|---|---|---|"]
        for (source, sink, kind), items in sorted(pairs.items()):
            lines.append(f"| {source} | {sink} | {kind} | {len(items)} | {max(i['delay'] for i in items):.2f} | "
                         f"{max(i['levels'] for i in items)} |")
        if not found:
            problems.append("no clock crossing found, which cannot be right for this design")
        for item in found:
            if item["kind"] == "data" and item["delay"] > args.crossing_limit:
                problems.append(f"crossing {item['from']} to {item['to']} at {item['cell']}.{item['port']}: "
                                f"{item['delay']:.2f} ns over the {args.crossing_limit:.2f} ns bound")
        for path in report.get("critical_paths", []):
            if path["from"] != path["to"] and "<async>" not in (path["from"], path["to"]):
                total = sum(step["delay"] for step in path["path"])
                lines.append(f"\nnextpnr's worst path from {clock_name(path['from'])} to "
                             f"{clock_name(path['to'])}: {total:.2f} ns.")
        lines += ["", "| From | To | Endpoint | Pin | Delay (ns) | Logic levels |", "|---|---|---|---|---|---|"]
        for item in sorted(found, key=lambda i: (i["from"], i["to"], -i["delay"])):
            lines.append(f"| {item['from']} | {item['to']} | `{item['cell']}` | {item['port']} | "
                         f"{item['delay']:.2f} | {item['levels']} |")
        lines.append("")

        # utilization
        lines += [f"## Utilization, seed {seed}", "", "| Resource | Used | Available | Share |", "|---|---|---|---|"]
        utilization = report.get("utilization", {})
        if not utilization:
            problems.append("report has no utilization")
        for resource, entry in sorted(utilization.items()):
            if entry["used"]:
                lines.append(f"| {resource} | {entry['used']:,} | {entry['available']:,} | "
                             f"{100.0 * entry['used'] / entry['available']:.0f}% |")
        lines.append("")

        # per unit, from the routed netlist
        per_unit = collections.defaultdict(collections.Counter)
        for name, cell in cells.items():
            unit = name.split(".")[0] if "." in name and not name.startswith("$") else "(top and unnamed)"
            per_unit[unit][cell["type"]] += 1
        lines += [f"## Utilization per instance, seed {seed}", "",
                  "| Instance | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |", "|---|---|---|---|---|"]
        for unit in sorted(per_unit):
            counts = per_unit[unit]
            lines.append(f"| {unit} | {counts['TRELLIS_COMB']:,} | {counts['TRELLIS_FF']:,} | "
                         f"{counts['DP16KD']} | {counts['MULT18X18D']} |")
        lines += ["", "Carry cells renamed by nextpnr lose their instance name and are counted "
                  "under the top.", ""]

        # placement picture
        picture = os.path.join(args.dir, f"placement_seed{seed}.png")
        placed, colour = write_png(picture, cells)
        if placed == 0:
            problems.append("placement picture is empty")
        lines += [f"## Placement, seed {seed}", "", f"![placement]({os.path.basename(picture)})", "",
                  "Colours: " + ", ".join(f"{unit} rgb{rgb}" for unit, rgb in colour.items()) + ".", ""]

    if problems:
        lines += ["## Problems", ""] + [f"- {p}" for p in problems] + [""]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print("\n".join(lines[:40]))
    if problems:
        print(f"pnr_report: FAIL, {len(problems)} problems, see {args.out}")
        sys.exit(1)
    print(f"pnr_report: PASS, written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (ReportError, KeyError, json.JSONDecodeError) as error:
        print(f"pnr_report: FAIL, {error}")
        sys.exit(1)
