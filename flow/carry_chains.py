#!/usr/bin/env python3
"""Take the feed-in and feed-out cells that nextpnr-ecp5 would add out of a netlist's carry chains."""
# The method and its proof are in doc/budgets.rst (Carry chains in the pack).
import argparse
import json
import sys

HALF_PORTS = ("A", "B", "C", "D", "S")
# LUT4 = 0 wherever C or D is high (both tied high), LUT2 = A: the
# half's propagate is 0 and its carry out is A0, whatever its carry in.
GENERATOR_INIT = "0000000000001010"


def half(cell, index):
    connections = cell["connections"]
    return {
        "INIT": cell["parameters"][f"INIT{index}"],
        "INJECT1": cell["parameters"][f"INJECT1_{index}"],
        "ports": {port: connections[f"{port}{index}"] for port in HALF_PORTS},
    }


def set_half(cell, index, content):
    cell["parameters"][f"INIT{index}"] = content["INIT"]
    cell["parameters"][f"INJECT1_{index}"] = content["INJECT1"]
    for port in HALF_PORTS:
        cell["connections"][f"{port}{index}"] = content["ports"][port]


def read_bits(module):
    """Number of readers of every bit."""
    read = {}
    for cell in module["cells"].values():
        directions = cell.get("port_directions")
        if directions is None:
            sys.exit(f"cell of type {cell['type']} has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                for bit in bits:
                    if isinstance(bit, int):
                        read[bit] = read.get(bit, 0) + 1
    for port in module["ports"].values():
        if port["direction"] != "input":
            for bit in port["bits"]:
                if isinstance(bit, int):
                    read[bit] = read.get(bit, 0) + 1
    return read


def chains_of(carries):
    by_cin = {}
    for name, cell in carries.items():
        bit = cell["connections"]["CIN"][0]
        if isinstance(bit, int):
            by_cin[bit] = name
    driven_by_carry = {cell["connections"]["COUT"][0] for cell in carries.values()}
    chains = []
    for name, cell in carries.items():
        bit = cell["connections"]["CIN"][0]
        if isinstance(bit, int) and bit in driven_by_carry:
            continue
        chain = [name]
        while True:
            out = carries[chain[-1]]["connections"]["COUT"][0]
            if not isinstance(out, int) or out not in by_cin:
                break
            chain.append(by_cin[out])
        chains.append(chain)
    if sum(len(chain) for chain in chains) != len(carries):
        sys.exit("carry cells outside any chain (a loop of carries?)")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("out")
    parser.add_argument("--prefix", default="",
                        help="change only carry cells whose names start with this")
    parser.add_argument("--plant", action="store_true",
                        help="write a wrong generator (LUT2 = not A), for the test that must fail")
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    module = design["modules"].get(args.module)
    if module is None:
        sys.exit(f"no module {args.module} in {args.netlist}")
    carries = {name: cell for name, cell in module["cells"].items()
               if cell["type"] == "CCU2C" and name.startswith(args.prefix)}
    if not carries:
        sys.exit(f"no CCU2C named {args.prefix}* in {args.module}")
    for cell in carries.values():
        for port in ("CIN", "COUT"):
            if len(cell["connections"].get(port, [])) != 1:
                sys.exit(f"a CCU2C without a one-bit {port}")

    read = read_bits(module)
    trimmed = 0
    for cell in carries.values():
        bit = cell["connections"]["COUT"][0]
        if isinstance(bit, int) and bit not in read:
            cell["connections"]["COUT"] = ["x"]
            trimmed += 1

    chains = chains_of(carries)
    shifted = 0
    for chain in chains:
        last = carries[chain[-1]]
        top = last["connections"]["S1"][0]
        if isinstance(last["connections"]["COUT"][0], int) or (isinstance(top, int) and top in read):
            continue

        # The halves move, so a carry between two cells that anything but the
        # next cell reads (a comparison) would change its meaning.
        if any(read[carries[name]["connections"]["COUT"][0]] != 1 for name in chain[:-1]):
            continue
        source = carries[chain[0]]["connections"]["CIN"]
        halves = [half(carries[name], index) for name in chain for index in (0, 1)]
        generator = {
            "INIT": "0000000000000101" if args.plant else GENERATOR_INIT,
            "INJECT1": "NO",
            "ports": {"A": source, "B": ["1"], "C": ["1"], "D": ["1"], "S": ["x"]},
        }
        halves = [generator] + halves[:-1]
        for position, name in enumerate(chain):
            set_half(carries[name], 0, halves[2 * position])
            set_half(carries[name], 1, halves[2 * position + 1])
        carries[chain[0]]["connections"]["CIN"] = ["x"]
        shifted += 1

    json.dump(design, open(args.out, "w"))
    print(f"{len(carries)} carry cells in {len(chains)} chains: {trimmed} unread COUTs disconnected, "
          f"{shifted} chains with their own carry generator")


if __name__ == "__main__":
    main()
