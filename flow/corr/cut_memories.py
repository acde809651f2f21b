#!/usr/bin/env python3
"""Replaces every memory of a flattened Yosys JSON module by ports, for equivalence proofs.

The read data of a memory becomes a module input and everything the memory reads
(addresses, write data, enables, clocks) becomes an output. Two designs whose
memory inputs are proven equal in every cycle then read equal data, so the proof
needs no model of the memory contents.
"""
import json
import re
import sys

MEMORY_INPUTS = ("RD_ADDR", "RD_EN", "RD_CLK", "RD_ARST", "RD_SRST", "WR_ADDR", "WR_DATA", "WR_EN", "WR_CLK")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: cut_memories.py <module> <netlist.json> <cut.json>")
    top, source, target = sys.argv[1:]
    design = json.load(open(source))
    if top not in design["modules"]:
        sys.exit(f"cut_memories: no module {top} in {source}")
    module = design["modules"][top]

    cut = 0
    for name in sorted(module["cells"]):
        cell = module["cells"][name]
        if cell["type"] != "$mem_v2":
            continue
        label = "memory_" + re.sub(r"[^A-Za-z0-9]+", "_", cell["parameters"].get("MEMID", name)).strip("_")
        if label + "_read" in module["ports"]:
            sys.exit(f"cut_memories: two memories named {label}")
        used = []
        for port in MEMORY_INPUTS:
            used += cell["connections"].get(port, [])
        module["ports"][label + "_read"] = {"direction": "input", "bits": cell["connections"]["RD_DATA"]}
        module["ports"][label + "_use"] = {"direction": "output", "bits": used}
        del module["cells"][name]
        cut += 1

    if cut == 0:
        sys.exit(f"cut_memories: no memory in {top} of {source}")
    json.dump(design, open(target, "w"))
    print(f"cut_memories: {cut} memories of {top} replaced by ports")


if __name__ == "__main__":
    main()
