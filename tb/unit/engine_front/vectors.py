#!/usr/bin/env python3
"""Golden vectors for the engine front-end unit tests, computed with the model."""

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from stps import chain, code, params  # noqa: E402

BUFFER = 2048
LIMIT = (1 << (params.SEARCH_BITS - 1)) - 1
SAMPLE_DIGITS = (2 * params.SEARCH_BITS + 3) // 4


def write_hex(path, values, digits):
    with open(path, "w") as f:
        for v in values:
            f.write(f"{int(v) & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def pack_sample(i, q, bits):
    mask = (1 << bits) - 1
    return (int(i) & mask) << bits | (int(q) & mask)


# chip filter

def filter_vectors(out, rng, shift, count=400):
    x = rng.integers(-2048, 2048, size=(count, 2))
    # full-scale runs and silence exercise both saturations and the zero history
    x[40:80] = [2047, -2048]
    x[80:120] = [-2048, 2047]
    x[200:230] = 0
    y = chain.chip_filter(x[None])[0]
    r = chain.search_samples(y, shift)
    f = chain.finger_samples(y, shift)
    write_hex(out / "filter_in.hex", [pack_sample(i, q, 12) for i, q in x], 6)
    write_hex(out / "filter_search.hex", [pack_sample(i, q, params.SEARCH_BITS) for i, q in r], SAMPLE_DIGITS)
    write_hex(out / "filter_finger.hex", [pack_sample(i, q, params.FINGER_BITS) for i, q in f],
              (2 * params.FINGER_BITS + 3) // 4)
    write_hex(out / "filter_shift.hex", [shift], 2)


# code generator

def chip_bits(chips):
    return [(int(re < 0) << 1) | int(im < 0) for re, im in chips]


def code_vectors(out, rng, jobs=12):
    rows, chips = [], []
    symbols = [0, 1, 194, 97] + list(rng.integers(0, params.PILOT_SYMBOLS_PER_FRAME, size=jobs - 4))
    for symbol in symbols:
        number = int(rng.integers(0, 1 << 24))
        rows.append(number << 8 | int(symbol))
        chips += chip_bits(code.symbol_code(number, int(symbol)))
    write_hex(out / "code_jobs.hex", rows, 8)
    write_hex(out / "code_chips.hex", chips, 1)


# correlator

RAIL_START = 1300
RAIL_LENGTH = 700


def store_word(value):
    re, im = (int(x) for x in value)
    limit = 1 << (params.DESPREAD_BITS - 1)
    if not (-limit <= re < limit and -limit <= im < limit):
        raise ValueError(f"despread value {re}, {im} does not fit {params.DESPREAD_BITS} bits")
    mask = (1 << params.DESPREAD_BITS) - 1
    return (re & mask) << params.DESPREAD_BITS | (im & mask)


def job_words(buffer, variant, start, chips):
    """Store words of every pass, slot and lane of one job."""
    # the window wraps round the circular buffer, as the RTL reads it
    index = (start + np.arange(BUFFER)) % BUFFER
    window = buffer[:, index, :]
    words = []
    for pass_index in range(params.PASSES_PER_SYMBOL):
        for antenna, first in chain.pass_slots(variant, pass_index):
            delays = first + np.arange(params.LANES_PER_SLOT)
            values = chain.despread(window[antenna:antenna + 1], chips, 0, delays)[0]
            words += [store_word(v) for v in values]
    return words


def correlator_vectors(out, rng, variant):
    antennas, _, _ = chain.variant_shape(variant)
    buffer = rng.integers(-LIMIT, LIMIT + 1, size=(antennas, BUFFER, 2))
    # full-scale stretches reach the limits of the accumulators
    buffer[0, 100:700] = [-LIMIT, -LIMIT]
    buffer[1, 300:1200] = [LIMIT, -LIMIT]
    # every antenna at the negative rail, where u = -14 is negated under a
    # (-1, -1) chip
    buffer[:, RAIL_START:RAIL_START + RAIL_LENGTH] = [-LIMIT, -LIMIT]

    # job 0 takes the user's code, job 1 a forced run of (-1, -1) chips
    start = int(rng.integers(0, BUFFER))
    number = int(rng.integers(0, 1 << 24))
    symbol = int(rng.integers(0, params.PILOT_SYMBOLS_PER_FRAME))
    rail_chips = np.full((params.CHIPS_PER_SYMBOL, 2), -1)
    jobs = [(start, number, symbol, 0, code.symbol_code(number, symbol)),
            (RAIL_START, 0, 0, 1, rail_chips)]

    words = []
    for job_start, _, _, _, chips in jobs:
        words += job_words(buffer, variant, job_start, chips)

    write_hex(out / "corr_buffer.hex",
              [pack_sample(i, q, params.SEARCH_BITS) for a in range(antennas) for i, q in buffer[a]], SAMPLE_DIGITS)
    write_hex(out / "corr_job.hex", [v for job in jobs for v in job[:4]], 8)
    write_hex(out / "corr_chips.hex", chip_bits(rail_chips), 1)
    write_hex(out / "corr_expect.hex", words, (2 * params.DESPREAD_BITS + 3) // 4)


# sequencer

SEQ_HEADER = ["start", "latency", "accum1", "accum2", "commit2", "blank0", "blank0_length",
              "blank1", "blank1_length", "strobes", "threshold1", "threshold2", "commit3"]


def seq_tables(rng, users):
    """Two user tables of (active, offset, code), the second one changed."""
    first = [(0, int(rng.integers(0, 100_000)), int(rng.integers(0, 1 << 24))) for _ in range(users)]
    for u in rng.choice(users, size=3, replace=False):
        first[u] = (1,) + first[u][1:]
    second = list(first)
    active = [u for u in range(users) if first[u][0]]
    second[active[0]] = (0,) + first[active[0]][1:]
    for u in rng.choice([u for u in range(users) if not first[u][0]], size=2, replace=False):
        second[u] = (1, int(rng.integers(0, 100_000)), int(rng.integers(0, 1 << 24)))
    # one offset near the frame end so that the 80-chip tail is crossed early
    u = active[1]
    second[u] = (1, 99_990, first[u][2])
    return first, second


def seq_vectors(out, rng, variant):
    users = params.VARIANTS[variant]["users_per_engine"]
    header = dict(start=int(rng.integers(1 << 20, 1 << 22)), latency=int(rng.integers(4, 41)),
                  accum1=2, accum2=3 if variant == "A" else 1, commit2=40_000, blank0=0, blank0_length=6,
                  blank1=0, blank1_length=3, strobes=130_000, threshold1=40, threshold2=55,
                  commit3=110_000)
    header["blank0"] = header["start"] + 15_000
    header["blank1"] = header["start"] + 60_000
    first, second = seq_tables(rng, users)
    rows = [header[name] for name in SEQ_HEADER]
    rows += [a << 41 | o << 24 | c for a, o, c in first + second]
    write_hex(out / "seq_config.hex", rows, 12)


# engine

ENGINE_SPAN = 8000


def engine_vectors(out, rng, variant):
    antennas, beams, _ = chain.variant_shape(variant)
    users = params.VARIANTS[variant]["users_per_engine"]
    r = rng.integers(-LIMIT, LIMIT + 1, size=(antennas, ENGINE_SPAN, 2))
    weights = rng.integers(-512, 512, size=(beams, antennas, 2))
    start = int(rng.integers(1 << 20, 1 << 22))
    header = [start, params.LATENCY_DEFAULT, int(rng.integers(0, users)),
              int(rng.integers(0, 1 << 24)), int(rng.integers(0, 100_000)), 2]
    write_hex(out / "eng_header.hex", header, 8)
    write_hex(out / "eng_samples.hex",
              [pack_sample(i, q, params.SEARCH_BITS) for a in range(antennas) for i, q in r[a]], SAMPLE_DIGITS)
    write_hex(out / "eng_weights.hex",
              [(int(im) & 0x3FF) << 10 | (int(re) & 0x3FF) for b in range(beams)
               for re, im in weights[b]], 5)
    np.save(out / "eng_samples.npy", r)
    np.save(out / "eng_weights.npy", weights)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("unit", choices=["filter", "code", "correlator", "seq", "engine"])
    parser.add_argument("out", type=Path)
    parser.add_argument("--variant", default="A", choices=["A", "B"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--shift", type=int, default=params.FILTER_SHIFT_DEFAULT)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    if args.unit == "filter":
        filter_vectors(args.out, rng, args.shift)
    elif args.unit == "code":
        code_vectors(args.out, rng)
    elif args.unit == "correlator":
        correlator_vectors(args.out, rng, args.variant)
    elif args.unit == "seq":
        seq_vectors(args.out, rng, args.variant)
    else:
        engine_vectors(args.out, rng, args.variant)


if __name__ == "__main__":
    main()
