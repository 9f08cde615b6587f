#!/usr/bin/env python3
"""Fail when a cell of one replicated unit drives logic of another copy of that unit."""
import argparse
import collections
import json
import re
import sys
import threading

# Synthesis merges identical registers of the engines, chip filters and finger
# units, and the survivor then feeds its twin across the die. A unit is the
# instance path up to its generate index, for example search[1].
UNIT = re.compile(r"^(.*?\b(?:search|antenna|unit|queue)\[\d+\])\.")
SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "MULT18X18D", "ALU54B", "TRELLIS_DPR16X4"}


def unit_of(name):
    match = UNIT.match(name)
    return match.group(1) if match else None


def kind_of(unit):
    return re.sub(r"\[\d+\]$", "", unit)


def check(cells):
    readers = collections.defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        readers[bit].append(name)

    def outputs(name):
        cell = cells[name]
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                yield from (bit for bit in bits if isinstance(bit, int))

    # units reached through combinational cells, with one sequential cell of each
    reached = {}

    def reach(name):
        if name in reached:
            return reached[name]
        reached[name] = {}
        found = {}
        for bit in outputs(name):
            for reader in readers[bit]:
                if cells[reader]["type"] in SEQUENTIAL:
                    unit = unit_of(reader)
                    if unit:
                        found.setdefault(unit, reader)
                else:
                    for unit, example in reach(reader).items():
                        found.setdefault(unit, example)
        reached[name] = found
        return found

    faults = []
    for name, cell in sorted(cells.items()):
        unit = unit_of(name)
        if cell["type"] not in SEQUENTIAL or not unit:
            continue
        found = reach(name)
        twins = sorted(other for other in found if other != unit and kind_of(other) == kind_of(unit))
        if twins:
            faults.append(f"{name} drives {', '.join(twins)} (for example {found[twins[0]]})")

    for fault in faults:
        print(fault)
    print(f"check_replicas: {len(faults)} cells of a replicated unit drive another copy of it")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    args = parser.parse_args()
    try:
        modules = json.load(open(args.netlist))["modules"]
    except (OSError, ValueError, KeyError) as err:
        sys.exit(f"check_replicas: {args.netlist}: {err}")
    if args.top not in modules:
        sys.exit(f"check_replicas: {args.netlist} has no module {args.top}")

    # the combinational cones are walked recursively, so the walk gets a deep stack
    sys.setrecursionlimit(1_000_000)
    threading.stack_size(512 * 1024 * 1024)
    result = []
    walker = threading.Thread(target=lambda: result.append(check(modules[args.top]["cells"])))
    walker.start()
    walker.join()
    return result[0] if result else 2


if __name__ == "__main__":
    sys.exit(main())
