#!/usr/bin/env python3
"""Fail if a synthesized corr_bank shares one net between two lanes or two branches.

Synthesis merges equal registers across the 24 lanes and the four branch copies
unless they are kept apart, and a merged register then drives every lane across
the die. A lane's inputs from a branch register are shared on purpose, and the
collection chain passes from lane i to lane i + 1, so both are left out.
usage: check_lane_fanout.py <corr_bank.json>
"""
import collections
import json
import re
import sys

NAME = re.compile(r"^lanes\[(\d+)\]\.u_lane\.([A-Za-z_][A-Za-z0-9_]*)(\[\d+\])?$")
# names that synth_ecp5 makes up for its own cells are not RTL signals
MADE_UP = re.compile(r"_(TRELLIS_|LUT4_|CCU2C|DPR16X4|MULT18|DP16KD|PFUMX|L6MUX)")
SHARED_INPUTS = {"clk_core", "rst_core_n", "cmd_ctx", "cmd_addr", "cmd_data", "read_ctx"}
BRANCH = re.compile(r"^(.*?\w*branch\w*)\[(\d+)\](.*)$")
CHAIN = {"chain_in_valid", "chain_in_data", "chain_out_valid", "chain_out_data"}

if len(sys.argv) != 2:
    sys.exit(__doc__)

with open(sys.argv[1]) as f:
    module = json.load(f)["modules"].get("corr_bank")
if module is None:
    sys.exit("check_lane_fanout: no module corr_bank in " + sys.argv[1])

# lanes whose internal names land on each net bit
owners = collections.defaultdict(set)
names = collections.defaultdict(set)
lanes_seen = set()
for netname, net in module["netnames"].items():
    match = NAME.match(netname)
    if not match or match.group(2) in SHARED_INPUTS or MADE_UP.search(netname):
        continue
    lane = int(match.group(1))
    lanes_seen.add(lane)
    for bit in net["bits"]:
        if isinstance(bit, int):
            owners[bit].add(lane)
            names[bit].add(match.group(2))

if len(lanes_seen) != 24:
    sys.exit("check_lane_fanout: found names of %d lanes, expected 24" % len(lanes_seen))

faults = []
for bit, lanes in owners.items():
    if len(lanes) < 2:
        continue
    if len(lanes) == 2 and max(lanes) - min(lanes) == 1 and names[bit] <= CHAIN:
        continue
    faults.append((len(lanes), sorted(names[bit])[0]))

# the copies of one branch register must be different nets
copies = collections.defaultdict(lambda: collections.defaultdict(set))
branches_seen = 0
for netname, net in module["netnames"].items():
    match = BRANCH.match(netname)
    if not match or MADE_UP.search(netname):
        continue
    branches_seen += 1
    key = match.group(1) + match.group(3)
    for position, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            copies[(key, position)][bit].add(int(match.group(2)))

if branches_seen == 0:
    sys.exit("check_lane_fanout: no branch register names found, cannot check")

for (key, position), bits in copies.items():
    for bit, indices in bits.items():
        if len(indices) > 1:
            faults.append((len(indices), "%s bit %d" % (key, position)))

faults.sort(reverse=True)
for count, name in faults[:20]:
    print("check_lane_fanout: %s is one net in %d copies" % (name, count))
print("check_lane_fanout: %d net bits shared between lanes or branches" % len(faults))
sys.exit(1 if faults else 0)
