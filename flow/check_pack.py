#!/usr/bin/env python3
"""Check that nextpnr packed the design for the device and print its cell counts."""
import re
import sys

log_path = sys.argv[1]
try:
    text = open(log_path).read()
except OSError as err:
    sys.exit(f"check_pack: {err}")
if "Program finished normally" not in text:
    sys.exit("check_pack: nextpnr did not finish")
rows = re.findall(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", text)
if not rows:
    sys.exit("check_pack: no utilisation table in the log")
for cell, used, total, pct in rows:
    print(f"  {cell:14s} {used:>6s} / {total:>6s}  {pct}%")
over = [cell for cell, used, total, _ in rows if int(used) > int(total)]
if over:
    sys.exit(f"check_pack: over capacity: {' '.join(over)}")
print("pack: ok")
