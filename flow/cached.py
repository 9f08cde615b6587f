#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs or its command changed.

The stamp holds a hash over the command line and the bytes of every input, so
a fresh checkout with a warm build folder skips work that is already done,
while a changed file reruns its stage whatever its date.
"""
import argparse
import hashlib
import pathlib
import subprocess
import sys


def digest(command, inputs):
    h = hashlib.sha256(command.encode())
    for name in sorted(set(inputs)):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"cached.py: input {name} is missing")
        h.update(name.encode())
        h.update(path.read_bytes())
    return h.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("cached.py: no command")
    line = " ".join(command)
    key = digest(line, args.inputs)
    stamp = pathlib.Path(args.stamp)
    have_outputs = all(pathlib.Path(o).exists() for o in args.outputs)
    if stamp.is_file() and stamp.read_text().strip() == key and have_outputs:
        print(f"[cached] {stamp.parent.name}/{stamp.name} up to date")
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    if stamp.exists():
        stamp.unlink()
    result = subprocess.run(line, shell=True)
    if result.returncode != 0:
        return result.returncode
    missing = [o for o in args.outputs if not pathlib.Path(o).exists()]
    if missing:
        print(f"cached.py: command succeeded but left no {' '.join(missing)}", file=sys.stderr)
        return 1
    stamp.write_text(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
