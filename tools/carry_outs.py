#!/usr/bin/env python3
"""Unhook the carry outputs that nothing reads from a synthesized ECP5 netlist.

nextpnr puts a pass-out carry cell (two COMB cells) after every chain whose
last COUT is connected, even when the net has no load. Synthesis leaves the
carry out of most adders on a wire that nothing reads, so we mark those ports
unconnected. Only a CCU2C output with no load and no module port is touched.
"""
import collections
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: carry_outs.py in.json out.json")
    design = json.load(open(sys.argv[1]))
    modules = [name for name, module in design["modules"].items()
               if module.get("attributes", {}).get("top") not in (None, 0, "0", "00000000000000000000000000000000")]
    if len(modules) != 1:
        sys.exit(f"carry_outs: FAIL, expected one top module, found {len(modules)}")
    module = design["modules"][modules[0]]

    loads = collections.Counter()
    for cell in module["cells"].values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if port not in directions:
                sys.exit(f"carry_outs: FAIL, cell of type {cell['type']} has no direction for port {port}")
            if directions[port] != "output":
                loads.update(bit for bit in bits if isinstance(bit, int))
    for port in module["ports"].values():
        loads.update(bit for bit in port["bits"] if isinstance(bit, int))

    cells = unhooked = 0
    for cell in module["cells"].values():
        if cell["type"] != "CCU2C":
            continue
        cells += 1
        cout = cell["connections"]["COUT"]
        if len(cout) == 1 and isinstance(cout[0], int) and loads[cout[0]] == 0:
            cell["connections"]["COUT"] = ["x"]
            unhooked += 1
    if cells == 0:
        sys.exit("carry_outs: FAIL, no CCU2C in the netlist")

    json.dump(design, open(sys.argv[2], "w"))
    print(f"carry_outs: {unhooked} unread carry outputs unhooked, {cells} carry cells")


if __name__ == "__main__":
    main()
