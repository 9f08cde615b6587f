#!/usr/bin/env python3
"""Soft-symbol SNR of the 7-bit finger chain against the former 10-bit chain."""

import argparse
import math
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "model" / "tests"))

from stps import chain, channel, finger, params  # noqa: E402
from stps.code import frame_code  # noqa: E402
import test_finger_spec as spec  # noqa: E402

VARIANT = "A"
BATCHES = 20


def sent_symbols(link, user, slots):
    """Data symbol d = +-1 +- j of each slot, read back from the transmitted chips."""
    first = int(slots[0]) - user.offset // 32
    chips = link.user_chips(user, 16 * first, 16 * len(slots))[::16]
    index = (16 * (first + np.arange(len(slots)))) % params.CHIPS_PER_FRAME
    code = frame_code(user.code)[index]
    scrambling = code[:, 0] + 1j * code[:, 1]
    return np.rint(2 * chips / scrambling - (1 + 1j))


def snr_db(soft, sent):
    """Per-component SNR of soft symbols against the sent symbols, in dB."""
    values = np.concatenate([soft[:, 0] * sent.real, soft[:, 1] * sent.imag])
    amplitude = values.mean()
    return 10 * math.log10(amplitude ** 2 / values.var())


def bit_errors(soft, sent):
    return int((np.sign(soft[:, 0]) != sent.real).sum() + (np.sign(soft[:, 1]) != sent.imag).sum())


def clipped(samples, low, high):
    return int(((samples <= low) | (samples >= high)).sum())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--users", type=int, default=4)
    parser.add_argument("--samples", type=int, default=2_000_000)
    parser.add_argument("--origin", type=int, default=300_000)
    parser.add_argument("--snr", type=float, default=-20.0, help="per-antenna chip SNR of every path, dB")
    parser.add_argument("--user-seed", type=int, default=5)
    parser.add_argument("--channel-seed", type=int, default=11)
    parser.add_argument("--settle", type=int, default=2_048, help="slots left out after every finger joins")
    parser.add_argument("--step", type=int, default=params.LMS_STEP_DEFAULT)
    args = parser.parse_args()

    commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"],
                            capture_output=True, text=True).stdout.strip()
    started = time.time()
    rng = np.random.default_rng(args.user_seed)
    users = [channel.random_user(rng, VARIANT, 3 * n, dict(paths=[4, 4])) for n in range(args.users)]
    link = channel.Channel(VARIANT, users, args.snr, 200.0, seed=args.channel_seed)
    filtered = chain.chip_filter(link.samples(args.origin, args.samples))
    narrow = chain.finger_samples(filtered)
    wide = spec.finger_samples(filtered, spec.WIDE)
    print(f"commit {commit}, {args.users} users of 4 paths at {args.snr} dB, user seed {args.user_seed},"
          f" channel seed {args.channel_seed}, samples {args.origin} + {args.samples}, LMS_STEP {args.step}")
    print(f"finger samples: 7-bit rms {narrow.std():.2f} LSB, |f| up to {np.abs(narrow).max()},"
          f" {clipped(narrow, -63, 63)} of {narrow.size} at +-63;"
          f" 10-bit rms {wide.std():.2f} LSB, |f| up to {np.abs(wide).max()},"
          f" {clipped(wide, -512, 511)} at -512 or 511")

    records = [r for user in users for r in spec.finger_records(user, args.origin)]
    table = {user.user: (user.code, user.offset) for user in users}
    result = finger.run_bank(narrow, args.origin, table, records, VARIANT, args.step)
    slots = result.first_slot + np.arange(result.soft.shape[1])

    rows = []
    for user in users:
        chips = frame_code(user.code).astype(np.int64)
        mine = [r for r in records if r.user == user.user]
        follow = [spec.reference_finger(samples, args.origin, range(8), chips, user.offset, r.delay,
                                        r.weights, slots, args.step, chain_spec)
                  for samples, chain_spec in ((narrow, spec.NARROW), (wide, spec.WIDE)) for r in mine]
        reference_narrow = spec.combine(sum(f.output for f in follow[:4]), spec.NARROW)
        soft_wide = spec.combine(sum(f.output for f in follow[4:]), spec.WIDE)
        soft_narrow = result.soft[user.user]
        exact = bool(np.array_equal(reference_narrow, soft_narrow))

        joined = np.flatnonzero(np.all([f.active for f in follow], axis=0))
        kept = joined[args.settle:]
        sent = sent_symbols(link, user, slots[kept])
        batches = np.array_split(np.arange(len(kept)), BATCHES)
        per_batch = np.array([[snr_db(soft_narrow[kept][b], sent[b]), snr_db(soft_wide[kept][b], sent[b])]
                              for b in batches])
        difference = per_batch[:, 0] - per_batch[:, 1]
        rows.append(dict(user=user.user, symbols=len(kept), exact=exact,
                         narrow=snr_db(soft_narrow[kept], sent), wide=snr_db(soft_wide[kept], sent),
                         difference_error=difference.std(ddof=1) / math.sqrt(BATCHES),
                         snr_error=per_batch[:, 1].std(ddof=1) / math.sqrt(BATCHES),
                         narrow_errors=bit_errors(soft_narrow[kept], sent),
                         wide_errors=bit_errors(soft_wide[kept], sent),
                         narrow_scale=np.abs(soft_narrow[kept]).mean(), wide_scale=np.abs(soft_wide[kept]).mean(),
                         saturated=(int((np.abs(soft_wide[kept]) >= 32767).sum()),
                                    int((np.abs(soft_narrow[kept]) >= 32767).sum()))))

    print()
    print("| user | symbols | 10-bit SNR dB | 7-bit SNR dB | 7-bit less 10-bit dB | 10-bit bit errors |"
          " 7-bit bit errors | mean abs q, 10-bit | mean abs q, 7-bit | model equals reference |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    for row in rows:
        print(f"| {row['user']} | {row['symbols']:,} | {row['wide']:.3f} +- {row['snr_error']:.3f} |"
              f" {row['narrow']:.3f} | {row['narrow'] - row['wide']:+.4f} +- {row['difference_error']:.4f} |"
              f" {row['wide_errors']:,} | {row['narrow_errors']:,} | {row['wide_scale']:.0f} |"
              f" {row['narrow_scale']:.0f} | {'yes' if row['exact'] else 'NO'} |")
    symbols = sum(row["symbols"] for row in rows)
    print(f"\nall users: {symbols:,} symbols, bit errors {sum(r['wide_errors'] for r in rows):,} (10-bit)"
          f" and {sum(r['narrow_errors'] for r in rows):,} (7-bit) of {2 * symbols:,},"
          f" soft components at the 16-bit rails {sum(r['saturated'][0] for r in rows)} (10-bit) and"
          f" {sum(r['saturated'][1] for r in rows)} (7-bit), {time.time() - started:.0f} s")
    return 0 if all(row["exact"] for row in rows) else 1


if __name__ == "__main__":
    sys.exit(main())
