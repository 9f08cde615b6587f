#!/usr/bin/env python3
"""Print the RTL source list in compile order."""
import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
ORDER = ["rtl/pkg", "rtl/lib", "rtl/eth", "rtl/shell", "rtl/core"]


def sources(sim):
    dirs = (["rtl/sim"] if sim else []) + ORDER
    files = []
    for d in dirs:
        files += sorted((ROOT / d).glob("*.sv"))
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", action="store_true", help="add the primitive models")
    parser.add_argument("--relative", action="store_true")
    args = parser.parse_args()
    files = sources(args.sim)
    if not files:
        sys.exit("no RTL sources found")
    for f in files:
        print(f.relative_to(ROOT) if args.relative else f)


if __name__ == "__main__":
    main()
