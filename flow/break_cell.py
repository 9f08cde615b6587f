#!/usr/bin/env python3
"""Copy a Verilog netlist with the truth table of one LUT4 inverted."""
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--cell", required=True, help="regular expression for the instance name")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    pattern = re.compile(r"(  LUT4 #\(\n    \.INIT\(16'h)([0-9a-fA-F]{4})(\)\n  \) \\(\S+)  \()")
    for match in pattern.finditer(text):
        if re.search(args.cell, match.group(4)):
            old = int(match.group(2), 16)
            new = f"{old ^ 0xFFFF:04x}"
            text = text[:match.start(2)] + new + text[match.end(2):]
            pathlib.Path(args.out).write_text(text)
            print(f"LUT4 {match.group(4)}: INIT {old:04x} -> {new}")
            return 0
    sys.exit(f"no LUT4 matching {args.cell} in {args.netlist}")


if __name__ == "__main__":
    sys.exit(main())
