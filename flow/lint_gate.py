#!/usr/bin/env python3
"""Fail a Verilator lint log on errors and on the warnings we never accept."""
import collections
import re
import sys

BLOCKING = {"LATCH", "MULTIDRIVEN", "IMPLICIT", "PINMISSING", "UNDRIVEN", "BLKANDNBLK",
            "COMBDLY", "SELRANGE", "CASEINCOMPLETE", "WIDTHTRUNC", "WIDTHEXPAND",
            "BLKSEQ", "INITIALDLY", "SYNCASYNCNET"}
LINE = re.compile(r"^%(Error|Warning)(?:-([A-Z0-9_]+))?: (.*)")


def main(path):
    try:
        text = open(path).read()
    except OSError as err:
        sys.exit(f"lint_gate: {err}")
    counts = collections.Counter()
    bad = []
    for line in text.splitlines():
        m = LINE.match(line)
        if not m:
            continue
        kind, tag, rest = m.groups()
        if tag == "fatal" or rest.startswith("Exiting due to"):
            continue
        tag = tag or "ERROR"
        counts[tag] += 1
        if kind == "Error" or tag in BLOCKING:
            bad.append(line)
    for tag, n in sorted(counts.items()):
        print(f"  {tag:20s} {n}")
    if bad:
        print("\n".join(bad[:60]))
        print(f"lint: {len(bad)} blocking messages")
        return 1
    print("lint: no blocking messages")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
