#!/usr/bin/env python3
"""Detection statistics of the bit-exact search chain."""

import argparse
import json
import multiprocessing
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from stps import chain, channel, detect, params, schedule  # noqa: E402

DEFAULT_CASE = ROOT / "tests" / "cases" / "stats.json"
FOUND_TARGET = 0.95
FALSE_LIMIT = 1


def match(peaks, paths):
    """Pairs (peak index, path index) within one half-chip, each used at most once.

    A maximum bipartite matching, so a peak between two paths never takes a
    path that only it could have matched away from another peak.
    """
    options = [[j for j, path in enumerate(paths) if abs(peak.delay - path.peak) <= 1]
               for peak in peaks]
    owner = {}

    def augment(i, seen):
        for j in options[i]:
            if j in seen:
                continue
            seen.add(j)
            if j not in owner or augment(owner[j], seen):
                owner[j] = i
                return True
        return False

    for i in range(len(peaks)):
        augment(i, set())
    return sorted((i, j) for j, i in owner.items())


def run_grid(task):
    """Profile of one random grid and the paths that made it."""
    variant, index, settings = task
    rng = np.random.default_rng([settings["seed"], ord(variant), index])
    shape = params.VARIANTS[variant]
    engine = int(rng.integers(0, 2))
    per_engine = shape["users_per_engine"]
    user_index = engine * per_engine + int(rng.integers(0, per_engine))

    user = channel.random_user(rng, variant, user_index, settings)
    others = []
    for _ in range(settings.get("other_users", 0)):
        other = engine * per_engine + int(rng.integers(0, per_engine))
        others.append(channel.random_user(rng, variant, other, settings))
    link = channel.Channel(variant, [user] + others, settings["snr_db"], settings["noise_rms"],
                           seed=int(rng.integers(0, 1 << 31)))

    latency = params.LATENCY_DEFAULT
    boundary = int(rng.integers(params.SAMPLES_PER_FRAME, 9 * params.SAMPLES_PER_FRAME))
    jobs = schedule.grid_jobs(variant, user.user, user.offset, boundary, settings["accum_count"], latency)
    origin = jobs[0].delay0 - params.FILTER_TAPS
    count = jobs[-1].delay0 + schedule.window(variant) - origin
    antennas = chain.engine_antennas(variant, engine)
    x = link.samples(origin, count, antennas)
    r, _ = chain.filter_antennas(x, settings.get("filter_shift", params.FILTER_SHIFT_DEFAULT))
    weights = channel.steering_table(variant)[engine]
    grid = chain.search_grid(variant, r, origin, user.code, [(j.symbol, j.delay0) for j in jobs], weights)
    return dict(index=index, user=user, profile=grid.max(axis=1), beam=grid.argmax(axis=1))


def score(results, threshold):
    paths = found = false_total = false_worst = crowded = 0
    misses = []
    for result in results:
        detection = detect.detect_profile(result["profile"], result["beam"], threshold)
        user = result["user"]
        pairs = match(detection.peaks, user.paths)
        matched = {j for _, j in pairs}
        false = len(detection.peaks) - len(pairs)
        paths += len(user.paths)
        found += len(pairs)
        false_total += false
        false_worst = max(false_worst, false)
        crowded += false > FALSE_LIMIT
        for j, path in enumerate(user.paths):
            if j not in matched:
                misses.append((result, j, detection))
    return dict(threshold=threshold, grids=len(results), paths=paths, found=found,
                ratio=found / paths if paths else 0.0, false_total=false_total,
                false_worst=false_worst, crowded=crowded, misses=misses)


def passed(figures):
    return figures["ratio"] >= FOUND_TARGET and figures["false_worst"] <= FALSE_LIMIT


def miss_line(result, j, detection):
    user = result["user"]
    path = user.paths[j]
    ratio = result["profile"][int(round(path.peak))] / max(detection.floor, 1)
    nearest = min((abs(p.delay - path.peak) for p in detection.peaks), default=None)
    near_text = "none" if nearest is None else f"{nearest:.1f}"
    return (f"| {result['index']} | {user.user} | {len(user.paths)} | {path.peak:.2f} | {path.angle:.1f} "
            f"| {ratio:.2f} | {near_text} |")


def git_commit(case):
    """Short commit, marked when a file that shapes the figures differs from it."""
    sources = ["model/stats.py"] + [f"model/stps/{name}.py" for name in
                                    ("chain", "channel", "code", "detect", "schedule", "params", "chip_taps")]
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                              text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--", *sources, str(case.resolve())],
                                 cwd=ROOT, capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + (" with local changes" if changed else "")


def record(variant, figures, sweep, settings, command, seconds, case):
    low, high = settings.get("paths", [1, 4])
    power_text = ("each at" if settings.get("path_power", "each") == "each"
                  else "sharing equally a user signal at")
    lines = [f"# Detection statistics, variant {variant}", "",
             f"Made by `{command}` at commit {git_commit(case)} in {seconds:.0f} s.", "",
             f"Each grid is one user of {low} to {high} paths, {power_text} {settings['snr_db']} dB Ec/N0 per antenna, "
             f"with {settings.get('other_users', 0)} other users of the same sector, "
             f"accumulated over {settings['accum_count']} pilot symbols with the default shifts "
             f"and THRESHOLD {figures['threshold']}. A path is found when an accepted peak lies within "
             "one half-chip of its delay plus the chip filter's group delay.", "",
             "| grids | paths | found | found ratio | false peaks | most false in a grid | grids over one false | result |",
             "|---|---|---|---|---|---|---|---|",
             f"| {figures['grids']} | {figures['paths']} | {figures['found']} | {100 * figures['ratio']:.2f}% "
             f"| {figures['false_total']} | {figures['false_worst']} | {figures['crowded']} "
             f"| {'pass' if passed(figures) else 'FAIL'} |", ""]
    if sweep:
        lines += ["Other thresholds on the same grids:", "",
                  "| THRESHOLD | found ratio | false peaks | most false in a grid |", "|---|---|---|---|"]
        lines += [f"| {f['threshold']} | {100 * f['ratio']:.2f}% | {f['false_total']} | {f['false_worst']} |"
                  for f in sweep]
        lines.append("")
    lines += ["## Misses", ""]
    if figures["misses"]:
        lines += ["Peak ratio is the profile at the path's rounded delay over the floor.", "",
                  "| grid | user | paths | expected delay | angle | peak ratio | nearest peak |",
                  "|---|---|---|---|---|---|---|"]
        lines += [miss_line(*miss) for miss in figures["misses"]]
    else:
        lines.append("No path was missed.")
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", choices=sorted(params.VARIANTS), required=True)
    parser.add_argument("--grids", type=int, default=500)
    parser.add_argument("--case", type=Path, default=DEFAULT_CASE)
    parser.add_argument("--threshold", type=int, default=params.THRESHOLD_DEFAULT)
    parser.add_argument("--sweep", type=str, default="",
                        help="extra thresholds to score on the same grids, as first:last")
    parser.add_argument("--jobs", type=int, default=min(15, multiprocessing.cpu_count()))
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    settings = channel.load_case(args.case)
    begin = time.time()
    tasks = [(args.variant, i, settings) for i in range(args.grids)]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(run_grid, tasks, chunksize=4)
    seconds = time.time() - begin

    figures = score(results, args.threshold)
    sweep = []
    if args.sweep:
        first, last = (int(v) for v in args.sweep.split(":"))
        sweep = [score(results, t) for t in range(first, last + 1)]
    command = "python3 model/stats.py " + " ".join(sys.argv[1:])
    text = record(args.variant, figures, sweep, settings, command, seconds, args.case)
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)

    print(f"variant {args.variant}: {figures['found']}/{figures['paths']} paths found "
          f"({100 * figures['ratio']:.2f}%), {figures['false_total']} false peaks, "
          f"at most {figures['false_worst']} in a grid, THRESHOLD {args.threshold}: "
          f"{'pass' if passed(figures) else 'FAIL'}")
    for f in sweep:
        print(f"  THRESHOLD {f['threshold']}: {100 * f['ratio']:.2f}% found, "
              f"{f['false_total']} false, at most {f['false_worst']} in a grid")
    sys.exit(0 if passed(figures) else 1)


if __name__ == "__main__":
    main()
