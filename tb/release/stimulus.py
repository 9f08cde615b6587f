#!/usr/bin/env python3
"""Write the two group stimulus files of a case without running it."""
import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb/top"))

from run_case import load_case, write_stimulus  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("--variant", required=True, choices=["A", "B"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    _, paths = write_stimulus(load_case(pathlib.Path(args.case)), args.variant, folder)
    for path in paths:
        print(path)


if __name__ == "__main__":
    main()
