#!/usr/bin/env python3
"""Release check: the shell has the same cells on the same sites in two builds."""
import argparse
import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from shell_cells import Unparsed, placed_cells  # noqa: E402


def shell_sites(path, kinds):
    try:
        cells = placed_cells(json.load(open(path)))
    except (OSError, ValueError, Unparsed) as err:
        sys.exit(f"check_shell: {path}: {err}")
    return {key: bel for key, (kind, bel) in cells.items() if kind in kinds}


def placement_sites(paths):
    sites = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as err:
            sys.exit(f"check_shell: {err}")
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 2 or fields[0] in sites:
                sys.exit(f"check_shell: {path}:{number}: expected a cell and a site, once")
            sites[fields[0]] = fields[1]
    return sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="placed or routed netlist, for example of A")
    parser.add_argument("second", nargs="?", help="the same of the other variant")
    parser.add_argument("--placement", nargs="+",
                        help="compare the first netlist with these shell placement files instead")
    args = parser.parse_args()
    if (args.second is None) == (args.placement is None):
        sys.exit("check_shell: give a second netlist or a placement file")

    # The placement file holds no global clock buffers, which the packer
    # places, so they are compared between two builds only.
    if args.placement:
        first = shell_sites(args.first, {"shell"})
        args.second, second = " and ".join(args.placement), placement_sites(args.placement)
    else:
        first = shell_sites(args.first, {"shell", "global"})
        second = shell_sites(args.second, {"shell", "global"})
    if not first or not second:
        sys.exit("check_shell: no shell cells to compare")
    faults = [f"{key} only in {args.first}" for key in sorted(set(first) - set(second))]
    faults += [f"{key} only in {args.second}" for key in sorted(set(second) - set(first))]
    faults += [f"{key} at {first[key]} and at {second[key]}"
               for key in sorted(set(first) & set(second)) if first[key] != second[key]]
    for fault in faults[:20]:
        print(f"check_shell: {fault}")
    if faults:
        sys.exit(f"check_shell: {len(faults)} differences in the shell")
    print(f"check_shell: {len(first)} shell cells on the same sites in both builds")


if __name__ == "__main__":
    main()
