"""Carry shapes of the test netlist, and the rewrite's structure against them."""
import argparse
import json
import sys
from collections import Counter


def load(path, module):
    with open(path) as f:
        return json.load(f)["modules"][module]


def readers(module):
    count = Counter()
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                count.update(b for b in bits if isinstance(b, int))
    for port in module["ports"].values():
        if port["direction"] == "output":
            count.update(b for b in port["bits"] if isinstance(b, int))
    return count


def chains(module):
    cells = {n: c for n, c in module["cells"].items() if c["type"] == "CCU2C"}
    driver = {c["connections"]["COUT"][0]: n for n, c in cells.items()
              if isinstance(c["connections"]["COUT"][0], int)}
    following = {}
    for name, cell in cells.items():
        carry_in = cell["connections"]["CIN"][0]
        if carry_in in driver:
            following[driver[carry_in]] = name
    found = []
    for name, cell in cells.items():
        if cell["connections"]["CIN"][0] in driver:
            continue
        chain = [name]
        while chain[-1] in following:
            chain.append(following[chain[-1]])
        found.append([cells[n] for n in chain])
    if sum(len(c) for c in found) != len(cells):
        sys.exit("FAIL a carry loop or a cell outside every chain")
    return found


def describe(chain, read):
    carry_in = chain[0]["connections"]["CIN"][0]
    last = chain[-1]["connections"]
    top_read = read[last["S1"][0]] > 0
    out_read = isinstance(last["COUT"][0], int) and read[last["COUT"][0]] > 0
    middle_read = any(read[c["connections"]["COUT"][0]] > 1 for c in chain[:-1])
    if carry_in == "x":
        kind = "open"
    elif isinstance(carry_in, str):
        kind = "constant " + carry_in
    else:
        kind = "signal"
    return {
        "carry in": kind,
        "top half used": top_read or out_read,
        "carry out read": out_read,
        "middle carry read": middle_read,
        "cells": len(chain),
    }


def describe_all(module, read):
    return [describe(c, read) for c in chains(module)]


def movable(shape):
    return (shape["carry in"] != "open" and not shape["top half used"]
            and not shape["middle carry read"])


parser = argparse.ArgumentParser()
parser.add_argument("synthesized")
parser.add_argument("rewritten")
parser.add_argument("module")
args = parser.parse_args()

before = load(args.synthesized, args.module)
after = load(args.rewritten, args.module)
read_before = readers(before)
read_after = readers(after)
shapes = describe_all(before, read_before)
failures = []

# shapes the design must hold
wanted = {
    "movable, constant 0 carry in": lambda s: movable(s) and s["carry in"] == "constant 0",
    "movable, constant 1 carry in": lambda s: movable(s) and s["carry in"] == "constant 1",
    "movable, signal carry in": lambda s: movable(s) and s["carry in"] == "signal",
    "top half used, carry out unread": lambda s: s["top half used"] and not s["carry out read"],
    "carry out read": lambda s: s["carry out read"],
    "middle carry read, top half unused": lambda s: s["middle carry read"] and not s["top half used"],
    "middle carry read, carry out read": lambda s: s["middle carry read"] and s["carry out read"],
    "single cell": lambda s: s["cells"] == 1,
    "ten cells or more": lambda s: s["cells"] >= 10,
}
for label, test in wanted.items():
    count = sum(1 for s in shapes if test(s))
    print(f"  {count:3d} chains {label}")
    if count == 0:
        failures.append(f"the design has no chain {label}")

# rewrite structure
cells_before = sum(1 for c in before["cells"].values() if c["type"] == "CCU2C")
cells_after = sum(1 for c in after["cells"].values() if c["type"] == "CCU2C")
if cells_before != cells_after:
    failures.append(f"{cells_before} carry cells before the rewrite, {cells_after} after")
unread = [n for n, c in after["cells"].items() if c["type"] == "CCU2C"
          and isinstance(c["connections"]["COUT"][0], int) and read_after[c["connections"]["COUT"][0]] == 0]
if unread:
    failures.append(f"{len(unread)} carry outputs still connected and unread, as {unread[0]}")
moved = sum(1 for s in shapes if movable(s))
open_before = sum(1 for s in shapes if s["carry in"] == "open")
open_after = sum(1 for s in describe_all(after, read_after) if s["carry in"] == "open")
print(f"  {moved} chains to move, {open_after - open_before} with their carry in opened")
if open_after != open_before + moved:
    failures.append(f"{moved} chains should have their carry in opened, {open_after - open_before} have")

for failure in failures:
    print("FAIL " + failure)
sys.exit(1 if failures else 0)
