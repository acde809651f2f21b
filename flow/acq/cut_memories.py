#!/usr/bin/env python3
"""Cuts the memories and multipliers out of a flattened Yosys JSON netlist for prove_search_equiv.sh."""
import json
import sys

source, target, parameters, top = sys.argv[1:5]
design = json.load(open(source))
module = design["modules"][top]
ports = module["ports"]
cut = {}

# Every port signal of a memory becomes an output, which the proof must match
# between the designs, and its read data an input that both designs share.
# The parameters, contents included, are written out to be compared.
for name in sorted(module["cells"]):
    cell = module["cells"][name]
    if cell["type"] != "$mem_v2":
        continue
    memory = cell["parameters"]["MEMID"].lstrip("\\").replace(" ", "_")
    cut[memory] = cell["parameters"]
    for pin, bits in cell["connections"].items():
        if pin.startswith("RD_DATA"):
            ports[f"{memory}.{pin}"] = {"direction": "input", "bits": bits}
        elif pin.endswith("CLK"):
            continue
        else:
            ports[f"{memory}.{pin}"] = {"direction": "output", "bits": bits}
    del module["cells"][name]

# A multiplier is cut the same way, because SAT cannot show two multipliers
# equal. Multipliers are paired in the order Yosys made them, and a wrong pair
# fails the proof on its operands.
def order(name):
    digits = "".join(ch for ch in name if ch.isdigit())
    return int(digits) if digits else 0

multipliers = []
for name, cell in module["cells"].items():
    operand_bits = cell["connections"].get("A", []) + cell["connections"].get("B", [])
    if cell["type"] == "$mul" and not any(isinstance(bit, str) for bit in operand_bits):
        multipliers.append(name)

for index, name in enumerate(sorted(multipliers, key=order)):
    cell = module["cells"].pop(name)
    multiplier = f"multiplier{index}"
    cut[multiplier] = cell["parameters"]
    ports[f"{multiplier}.Y"] = {"direction": "input", "bits": cell["connections"]["Y"]}
    ports[f"{multiplier}.A"] = {"direction": "output", "bits": cell["connections"]["A"]}
    ports[f"{multiplier}.B"] = {"direction": "output", "bits": cell["connections"]["B"]}

design["modules"] = {top: module}
json.dump(design, open(target, "w"))
json.dump(cut, open(parameters, "w"), indent=1, sort_keys=True)
print(f"cut_memories: {len(cut)} memories and multipliers cut from {top}")
