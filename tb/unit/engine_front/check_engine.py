#!/usr/bin/env python3
"""Check the grids dumped by tb_engine against the model search chain."""

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from stps import chain, params, schedule  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vectors", type=Path)
    parser.add_argument("--variant", default="A", choices=["A", "B"])
    parser.add_argument("--engine", type=int, default=0)
    args = parser.parse_args()

    header = [int(v, 16) for v in (args.vectors / "eng_header.hex").read_text().split()]
    start, latency, user, number, offset, accum = header
    r = np.load(args.vectors / "eng_samples.npy")
    weights = np.load(args.vectors / "eng_weights.npy")
    dump = args.vectors / "eng_grids.txt"
    if not dump.exists():
        sys.exit(f"check_engine: no grid dump {dump}")
    lines = dump.read_text().split("\n")
    acks = [int(l.split()[1]) for l in lines if l.startswith("ack")]
    if len(acks) != 1:
        sys.exit("check_engine: the commit was not acknowledged")

    users = params.VARIANTS[args.variant]["users_per_engine"]
    first_user = args.engine * users + user
    model = schedule.EngineSchedule(args.variant, args.engine, {first_user: offset}, accum, latency, acks[0])
    _, beams, delays = chain.variant_shape(args.variant)
    origin = start - latency

    errors = []
    grids = 0
    index = 0
    while index < len(lines):
        fields = lines[index].split()
        index += 1
        if not fields or fields[0] != "grid":
            continue
        got_user, got_accum, got_symbol, got_time, got_last, _ = (int(v) for v in fields[1:])
        cells = np.array([int(v) for v in lines[index:index + delays * beams]], dtype=np.int64)
        index += delays * beams
        grid = model.next_grid()
        jobs = [(job.symbol, job.delay0) for job in grid.jobs]
        for what, got, want in [("user", got_user, first_user), ("symbols", got_accum, accum),
                                ("first symbol", got_symbol, grid.first_symbol),
                                ("first delay-0 sample", got_time, grid.first_time),
                                ("last start", got_last, grid.last_start)]:
            if got != want:
                errors.append(f"grid {grids} {what}: got {got}, expected {want}")
        want = chain.search_grid(args.variant, r, origin, number, jobs, weights).reshape(-1)
        bad = np.flatnonzero(cells != want)
        if bad.size:
            errors.append(f"grid {grids}: {bad.size} of {want.size} cells differ, first at cell "
                          f"{bad[0]}: {cells[bad[0]]} expected {want[bad[0]]}")
        if not want.any():
            errors.append(f"grid {grids}: the model grid is empty, the test checks nothing")
        grids += 1

    if grids == 0:
        errors.append("no grid was dumped")
    if errors:
        print("\n".join(errors))
        sys.exit(f"check_engine: {len(errors)} errors")
    print(f"check_engine variant {args.variant}: {grids} grids of {delays * beams} cells match the model")


if __name__ == "__main__":
    main()
