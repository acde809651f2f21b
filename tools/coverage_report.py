#!/usr/bin/env python3
"""Line coverage of rtl/ from Verilator coverage data, and the recording bench runs that make it."""

import argparse
import collections
import math
import os
import re
import subprocess
import sys

RECORD_PASS = re.compile(r"^mem_record_tb \S+ PASS$", re.M)
POINT = re.compile(r"^C '(.*)' (\d+)$")
INSERT = re.compile(r'__vlCoverInsert\(&\(vlSymsp->__Vcoverage\[\d+\]\), first, "([^"]*)", (\d+), \d+, '
                    r'"[^"]*", "([^"]*)", "[^"]*", "([^"]*)"\)')
SOURCE_SUFFIXES = (".sv", ".svh", ".v")


class CoverageError(Exception):
    pass


# recording bench

def record(args):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import tb_mem

    os.makedirs(args.data, exist_ok=True)
    built = {}
    for scenario in args.scenarios:
        config, named_rate = tb_mem.configuration(scenario)
        name = "rec_{frame_bytes}_{ring_slots}_{refresh_interval}".format(**config)
        directory = os.path.join(args.build, name)
        binary = os.path.join(directory, "Vmem_record_tb")
        if name not in built:
            command = ["verilator"] + tb_mem.FLAGS + ["--coverage-line",
                "--top-module", "mem_record_tb", "-Mdir", directory,
                f"-GFRAME_BYTES={config['frame_bytes']}", f"-GRING_SLOTS={config['ring_slots']}",
                f"-GREFRESH_CYCLES={config['refresh_interval']}"] + tb_mem.sources()
            os.makedirs(directory, exist_ok=True)
            with open(os.path.join(directory, "build.log"), "w") as log:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
            if result.returncode != 0 or not os.path.exists(binary):
                raise CoverageError(f"build of {name} failed, see {directory}/build.log")
            built[name] = binary

        stem = os.path.splitext(os.path.basename(scenario))[0]
        data = os.path.join(args.data, f"record_{stem}_{args.corner}.dat")
        log_path = os.path.join(args.data, f"record_{stem}_{args.corner}.log")
        if os.path.exists(data):
            os.remove(data)
        command = [binary, f"+scenario={scenario}"] + ([] if named_rate else tb_mem.DEFAULT_PLUSARGS)
        command += [f"+sdram_corner={args.corner}", f"+verilator+coverage+file+{data}"]
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
        if result.returncode != 0 or not RECORD_PASS.search(open(log_path).read()):
            raise CoverageError(f"{stem} at the {args.corner} corner did not pass, see {log_path}")
        print(f"{stem:28s} {args.corner:5s} pass")


# report

def check_data(path):
    """Every line of a data file must parse, and it must hold line points."""
    if not os.path.exists(path):
        raise CoverageError(f"{path}: missing")
    if os.path.getsize(path) == 0:
        raise CoverageError(f"{path}: empty")
    line_points = 0
    with open(path, errors="strict") as stream:
        first = stream.readline().rstrip("\n")
        if first != "# SystemC::Coverage-3":
            raise CoverageError(f"{path}: first line is not a Verilator coverage header")
        for number, line in enumerate(stream, start=2):
            match = POINT.match(line.rstrip("\n"))
            if not match:
                raise CoverageError(f"{path}:{number}: unparsed line")
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01")[1:])
            if "f" not in fields or "l" not in fields or "page" not in fields:
                raise CoverageError(f"{path}:{number}: point without file, line or page")
            line_points += fields["page"].startswith("v_line/")
    if line_points == 0:
        raise CoverageError(f"{path}: no line coverage points")
    return line_points


def parse_info(path, root):
    """DA records of an lcov file, as {file: {line: hits}}."""
    lines = collections.defaultdict(dict)
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            line = line.rstrip("\n")
            tag, _, value = line.partition(":")
            if line == "end_of_record":
                current = None
            elif tag == "SF":
                current = os.path.relpath(os.path.abspath(value), root)
            elif tag == "DA" and current is not None and re.fullmatch(r"\d+,\d+", value):
                line_number, hits = (int(part) for part in value.split(","))
                lines[current][line_number] = lines[current].get(line_number, 0) + hits
            elif tag in ("TN", "BRDA", "BRF", "BRH", "LF", "LH", "FN", "FNDA", "FNF", "FNH"):
                pass
            else:
                raise CoverageError(f"{path}:{number}: unparsed line")
    if not lines:
        raise CoverageError(f"{path}: no DA records")
    return lines


def spanned_lines(line, spans):
    """The lines a point counts for, as verilator_coverage writes them."""
    lines = {line}
    for part in filter(None, spans.split(",")):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def census_lines(folder, root):
    """Lines that Verilator instruments in a model verilated without a bench."""
    lines = collections.defaultdict(set)
    sources = [os.path.join(folder, name) for name in sorted(os.listdir(folder)) if name.endswith(".cpp")] \
        if os.path.isdir(folder) else []
    calls = 0
    for path in sources:
        for text in re.findall(r"__vlCoverInsert\(&[^;]*;", open(path).read()):
            match = INSERT.match(text)
            if not match:
                raise CoverageError(f"{path}: unparsed coverage point {text[:80]}")
            calls += 1
            source, line, page, spans = match.groups()
            if page.startswith(("v_line/", "v_branch/")):
                lines[os.path.relpath(os.path.abspath(source), root)] |= spanned_lines(int(line), spans)
    if calls == 0:
        raise CoverageError(f"{folder}: no coverage points in the census model")
    return lines


def compiled_files(dependency_files, root):
    """Sources named in Verilator's dependency files, relative to the root."""
    files = set()
    for path in dependency_files:
        if not os.path.exists(path) or os.path.getsize(path) == 0:
            raise CoverageError(f"{path}: dependency file missing or empty")
        text = open(path).read().replace("\\\n", " ")
        if ":" not in text:
            raise CoverageError(f"{path}: unparsed dependency file")
        for word in text.split(":", 1)[1].split():
            files.add(os.path.relpath(os.path.abspath(word), root))
    return files


def report(args):
    root = os.path.abspath(args.root)
    points = {path: check_data(path) for path in args.data}

    os.makedirs(os.path.dirname(os.path.abspath(args.info)), exist_ok=True)
    merged_data = os.path.splitext(args.info)[0] + ".dat"
    command = ["verilator_coverage", "--write", merged_data, "--write-info", args.info] + args.data
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(args.info):
        raise CoverageError(f"verilator_coverage failed: {result.stderr.strip()}")

    info = parse_info(args.info, root)
    census = census_lines(args.census, root)
    compiled = compiled_files(args.deps, root)
    rtl_dir = os.path.join(root, "rtl")
    sources = sorted(os.path.relpath(os.path.join(folder, name), root)
                     for folder, _, names in os.walk(rtl_dir) for name in names
                     if name.endswith(SOURCE_SUFFIXES))
    if not sources:
        raise CoverageError(f"no sources under {rtl_dir}")

    # A file that no bench compiles counts with the lines of the census, all
    # missed. The census is not used for the other files, because Verilator
    # instruments package functions there that it inlines in the benches.
    rows, no_lines, not_compiled, merged = [], [], [], {}
    for source in sources:
        if source in compiled:
            hits = dict(info.get(source, {}))
        else:
            hits = dict.fromkeys(census.get(source, ()), 0)
            not_compiled.append(source)
        merged[source] = hits
        if hits:
            hit = sum(1 for count in hits.values() if count > 0)
            rows.append((source, len(hits), hit))
        else:
            no_lines.append(source)
    outside = sorted(path for path in info if path.startswith("rtl/") and path not in sources)
    if outside:
        raise CoverageError(f"coverage of files that are not in rtl/: {', '.join(outside)}")

    total = sum(row[1] for row in rows)
    covered = sum(row[2] for row in rows)
    if total == 0:
        raise CoverageError("no instrumented line in rtl/")
    percent = 100.0 * covered / total

    # Shares are rounded down, so that 89.97% does not read as 90.0%.
    def share(hit, found):
        return f"{math.floor(1000.0 * hit / found) / 10.0:.1f}" if found else "0.0"

    with open(args.out, "w") as out:
        out.write("# Line coverage of rtl/\n\n")
        out.write("The figures count the lines of rtl/ that Verilator instruments with "
                  "--coverage-line, in the data of the runs below merged with verilator_coverage. "
                  "A line counts as hit when any block or branch point on it was reached. A file "
                  "that no bench compiles counts with the lines that Verilator instruments in "
                  "adamello_top verilated alone, every one missed. "
                  f"Code under `ifdef SYNTHESIS` is never instrumented. The target is {args.minimum:.0f}%.\n\n")
        out.write("| File | Lines | Hit | Percent |\n|---|---:|---:|---:|\n")
        for source, found, hit in rows:
            note = " (not compiled)" if source in not_compiled else ""
            out.write(f"| {source}{note} | {found} | {hit} | {share(hit, found)} |\n")
        out.write(f"| total | {total} | {covered} | {share(covered, total)} |\n\n")
        if not_compiled:
            out.write("No Verilator bench compiles these files: " + ", ".join(not_compiled) + ".\n\n")
        if no_lines:
            out.write("Files without an instrumented line: " + ", ".join(no_lines) + ".\n\n")
        out.write("| Data file | Line points |\n|---|---:|\n")
        for path, count in points.items():
            out.write(f"| {os.path.basename(path)} | {count} |\n")

    if args.uncovered:
        with open(args.uncovered, "w") as out:
            for source, found, hit in rows:
                for line_number, count in sorted(merged[source].items()):
                    if count == 0:
                        out.write(f"{source}:{line_number}\n")

    print(f"line coverage of rtl/: {covered} of {total} instrumented lines, {share(covered, total)}%")
    for source in not_compiled:
        print(f"not compiled by any Verilator bench: {source}")
    if percent < args.minimum:
        print(f"line coverage below {args.minimum:.0f}%", file=sys.stderr)
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    runs = commands.add_parser("record", help="build and run the recording bench with line coverage")
    runs.add_argument("scenarios", nargs="+")
    runs.add_argument("--build", required=True)
    runs.add_argument("--data", required=True, help="folder of the coverage data files")
    runs.add_argument("--corner", default="slow", choices=["slow", "fast", "zero"])

    table = commands.add_parser("report", help="merge the data and write the per-file table")
    table.add_argument("data", nargs="+", help="coverage data files, each must exist and parse")
    table.add_argument("--deps", nargs="+", required=True, help="Verilator dependency files of every bench")
    table.add_argument("--census", required=True, help="folder of the design verilated with coverage, no bench")
    table.add_argument("--info", required=True, help="merged lcov file to write")
    table.add_argument("--out", required=True, help="report to write")
    table.add_argument("--uncovered", help="list of the lines not hit")
    table.add_argument("--root", default=".")
    table.add_argument("--minimum", type=float, default=90.0)

    args = parser.parse_args()
    try:
        if args.command == "record":
            record(args)
            return 0
        return report(args)
    except CoverageError as error:
        print(f"coverage_report: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
