#!/usr/bin/env python3
"""Check that nextpnr packed the design for the device and print its cell counts.

With --fewer, the first log must also have fewer LUT sites (TRELLIS_COMB)
than the second, which is how the carry-chain test shows its gain.
"""
import argparse
import re
import sys


def table(log_path):
    try:
        text = open(log_path).read()
    except OSError as err:
        sys.exit(f"check_pack: {err}")
    if "Program finished normally" not in text:
        sys.exit(f"check_pack: nextpnr did not finish ({log_path})")
    rows = re.findall(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", text)
    if not rows:
        sys.exit(f"check_pack: no utilisation table in {log_path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--fewer", metavar="OTHER_LOG")
    args = parser.parse_args()
    rows = table(args.log)
    for cell, used, total, pct in rows:
        print(f"  {cell:14s} {used:>6s} / {total:>6s}  {pct}%")
    over = [cell for cell, used, total, _ in rows if int(used) > int(total)]
    if over:
        sys.exit(f"check_pack: over capacity: {' '.join(over)}")
    if args.fewer:
        sites = {path: dict((cell, int(used)) for cell, used, _, _ in table(path)).get("TRELLIS_COMB")
                 for path in (args.log, args.fewer)}
        if None in sites.values():
            sys.exit("check_pack: no TRELLIS_COMB row")
        if sites[args.log] >= sites[args.fewer]:
            sys.exit(f"check_pack: {sites[args.log]} LUT sites, not fewer than {sites[args.fewer]}")
        print(f"LUT sites: {sites[args.log]} against {sites[args.fewer]}")
    print("pack: ok")


if __name__ == "__main__":
    main()
