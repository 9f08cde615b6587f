#!/usr/bin/env python3
"""Write the full-length cases tests/cases/tb_long_A.json and tb_long_B.json."""

import json
import pathlib

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]

# A round of every user at ACCUM_COUNT 20 is bounded by 17.7 ms in A and
# 35.4 ms in B. The run holds the fill round, in which each user gets its
# fingers from its first grid, then one more refresh limit, 20 ms or 40 ms.
# With 128 paths on four antennas the paths of a B grid stand only 2.2 to 3.9
# times above its floor, and the rest of the profile up to 1.74 times, so B
# runs at THRESHOLD 28 (1.75 times the floor) to give every user four fingers.
# The checker finds a sample's stimulus row by its frame stamp, which repeats
# after eight radio frames, so no run may reach 80 ms of stimulus.
SHAPES = {
    "A": dict(users=32, per_engine=16, delays=512, samples=440_000, end_ns=43_000_000,
              payload_mbps=320, round_ms=20, threshold=40, dump_step=1, dumps=38),
    "B": dict(users=64, per_engine=32, delays=1024, samples=795_000, end_ns=79_300_000,
              payload_mbps=640, round_ms=40, threshold=28, dump_step=2, dumps=36),
}

# An engine takes 1.024 to 1.107 ms per user and about 1.05 ms on average, so
# the dumps are counted to run until a few milliseconds before the end.
VISIT_NS = 1_107_100

# Both front-end groups run at the nominal rate. The behavioral PLL keeps
# clk_core at exactly 120 MHz on average, so the alignment reader neither
# gains nor loses entries over the run.
FRONTEND_PPM = 0


def make_paths(rng, delays):
    """Four equal paths at least 12 half-chips apart, at four distinct angles."""
    first = int(rng.integers(8, delays - 200))
    steps = rng.integers(12, 48, size=3)
    delay = [first] + list(first + np.cumsum(steps))
    angles = rng.permutation(np.linspace(-52.5, 52.5, 8))[:4]
    return [dict(delay=float(d), angle=round(float(a), 1), phase=round(float(rng.uniform(0, 6.28)), 2))
            for d, a in zip(delay, angles)]


def make_case(variant):
    shape = SHAPES[variant]
    rng = np.random.default_rng(0x10A6 + ord(variant))
    codes = rng.choice(np.arange(1, 1 << 24), size=shape["users"], replace=False)
    users = []
    for user in range(shape["users"]):
        users.append(dict(engine=user // shape["per_engine"], index=user % shape["per_engine"],
                          code=int(codes[user]), offset=int(rng.integers(0, 100_000)),
                          paths=make_paths(rng, shape["delays"])))

    # Engine 0 dumps every grid in A and every second one in B, where a dump
    # beside the blocks takes 833 us and could still hold the dump unit when
    # the next grid is announced. Each request is written as soon as the dump
    # before it has started, and the status poll waits until the next dumped
    # grid is near, so it takes little of the link. A request that misses its
    # grid waits a round for it, which the poll timeout allows.
    step = shape["dump_step"]
    script = ["setup", "write 000d 1", "commit", "dump 0",
              f"poll 0012 100 0 {shape['round_ms'] * 1_000_000}"]
    for number in range(1, shape["dumps"]):
        script += [f"dump {number * step % shape['per_engine']}",
                   f"wait {step * VISIT_NS - 300_000}",
                   f"poll 0012 100 0 {shape['round_ms'] * 1_000_000}"]
    script += [f"at {shape['end_ns']}", "read 0003 expect 0 mask 780", "end 100000"]

    return {
        "variants": [variant],
        "ci": False,
        "seed": 21,
        "snr_db": -10.0,
        "description": (f"Full length: all {shape['users']} users active with four paths each at"
                        f" ACCUM_COUNT 20, SOFT_ENABLE set from the start and engine 0 dumping every"
                        f" grid. Every soft-symbol block is counted per group and compared with the"
                        f" model, and the payload rate, framing and refresh of every user are"
                        f" measured once every user holds four fingers."),
        "start_time": 1000,
        "frontend": {str(group): {"ppm": FRONTEND_PPM} for group in range(2)},
        "samples": shape["samples"],
        "accum_count": 20,
        "threshold": shape["threshold"],
        "watchdog_ns": shape["end_ns"] + 2_000_000,
        "wall_seconds": 9000,
        "soft_symbols": True,
        "soft_defined": True,
        "finger_events": ["assigned"],
        "stream_rates": dict(payload_mbps=shape["payload_mbps"], framing_max=0.05,
                             round_ms=shape["round_ms"], fingers=4),
        "users": users,
        "script": script,
    }


def main():
    for variant in SHAPES:
        path = ROOT / f"tests/cases/tb_long_{variant}.json"
        path.write_text(json.dumps(make_case(variant), indent=2) + "\n")
        print(path.relative_to(ROOT))


if __name__ == "__main__":
    main()
