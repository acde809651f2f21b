#!/usr/bin/env python3
"""Flip-flop tile groups of a packed ECP5 netlist, for the place-and-route record."""
import argparse
import collections
import json
import math
import sys

# nextpnr lets the eight flip-flops of a logic tile share one clock and one
# LSR net, and the two of a slice one clock enable.
FFS_PER_TILE = 8
FFS_PER_SLICE = 2
LOGIC_TILES = 10455


class ControlSetError(Exception):
    pass


def first_bit(connections, port):
    bits = connections.get(port) or ["0"]
    bit = bits[0]
    return None if isinstance(bit, str) else bit


def load(path):
    try:
        design = json.load(open(path))
    except (OSError, ValueError) as error:
        raise ControlSetError(f"{path}: {error}")
    modules = design.get("modules") or {}
    if len(modules) != 1:
        raise ControlSetError(f"{path}: expected one flattened module, found {len(modules)}")
    module = next(iter(modules.values()))
    names = {}
    for name, info in module.get("netnames", {}).items():
        for bit in info.get("bits", []):
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name
    flops = [cell for cell in module.get("cells", {}).values() if cell.get("type") == "TRELLIS_FF"]
    if not flops:
        raise ControlSetError(f"{path}: no TRELLIS_FF cells, not a packed netlist")
    return flops, names


def tile_groups(flops):
    groups = collections.defaultdict(collections.Counter)
    for cell in flops:
        connections = cell.get("connections", {})
        parameters = cell.get("parameters", {})
        if "CLK" not in connections:
            raise ControlSetError("flip-flop without a clock connection")
        tile_key = (first_bit(connections, "CLK"), first_bit(connections, "LSR"), parameters.get("SRMODE", "LSR_OVER_CE"))
        slice_key = (first_bit(connections, "CE"), parameters.get("CEMUX", "1"))
        groups[tile_key][slice_key] += 1
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON written by nextpnr-ecp5 --pack-only --write")
    parser.add_argument("--small", type=int, default=64, help="a group below this many flip-flops counts as small")
    parser.add_argument("--list", type=int, default=10, help="largest groups to list")
    args = parser.parse_args()
    try:
        flops, names = load(args.netlist)
        groups = tile_groups(flops)
    except ControlSetError as error:
        print(f"control_sets: {error}", file=sys.stderr)
        return 1

    tiles = 0
    rows = []
    for (clock, lsr, mode), enables in groups.items():
        slices = sum(math.ceil(count / FFS_PER_SLICE) for count in enables.values())
        group_tiles = math.ceil(slices * FFS_PER_SLICE / FFS_PER_TILE)
        tiles += group_tiles
        rows.append((sum(enables.values()), group_tiles, names.get(clock, "?"), names.get(lsr, "none"), mode))
    rows.sort(reverse=True)
    small = [row for row in rows if row[0] < args.small]

    print(f"control_sets: {len(flops)} flip-flops in {len(rows)} clock and LSR groups, "
          f"{sum(len(e) for e in groups.values())} with their clock enables")
    print(f"control_sets: at least {tiles} of {LOGIC_TILES} logic tiles hold flip-flops "
          f"({100.0 * tiles / LOGIC_TILES:.1f}%)")
    print(f"control_sets: {len(small)} groups below {args.small} flip-flops, "
          f"{sum(row[0] for row in small)} flip-flops in them")
    for count, group_tiles, clock, lsr, mode in rows[:args.list]:
        print(f"  {count:6d} FF {group_tiles:5d} tiles  {clock}  {lsr}  {mode}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
