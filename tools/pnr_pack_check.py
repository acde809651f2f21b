#!/usr/bin/env python3
"""Fail when a packed design uses more of any resource than the device has."""
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: pnr_pack_check.py nextpnr.log")

rows = []
for line in open(sys.argv[1]):
    match = re.match(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", line)
    if match:
        rows.append((match.group(1), int(match.group(2)), int(match.group(3))))
if not rows:
    sys.exit(f"pnr_pack_check: FAIL, no utilization table in {sys.argv[1]}")

over = [(name, used, available) for name, used, available in rows if used > available]
for name, used, available in rows:
    if used:
        print(f"{name:>14} {used:>8} / {available:<8} {100.0 * used / available:5.0f}%")
if over:
    for name, used, available in over:
        print(f"pnr_pack_check: {name} needs {used} of {available}")
    sys.exit(f"pnr_pack_check: FAIL, {len(over)} resources over the device")
print("pnr_pack_check: PASS, every resource fits")
