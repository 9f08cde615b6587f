#!/usr/bin/env python3
"""Timing sign-off from nextpnr reports: Fmax per clock and seed, hold violations, utilization."""
import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from clock_plan import goal as plan_goal  # noqa: E402

HOLD = re.compile(r"(\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"Hold/min time violation for (clock|path) ")
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
UTIL = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL"]


def read_seed(report):
    log = report.with_name(report.name.replace(".report.json", ".log"))
    if not log.is_file():
        return None, f"{report.name}: no log"
    text = log.read_text(errors="replace")
    # nextpnr stops with an error when a constrained clock fails, after routing
    timing_stop = re.search(r"^ERROR: Max frequency for clock", text, re.M)
    if "Program finished normally" not in text and not timing_stop:
        return None, f"{report.name}: nextpnr did not finish"
    if not report.is_file():
        return None, f"{report.name}: no report"
    data = json.loads(report.read_text())
    # nextpnr prints the count and a line per path only when it finds a
    # violation. A path line without its count still fails the seed.
    hold = max(sum(int(m) for m in HOLD.findall(text)), len(HOLD_PATH.findall(text)))
    # keep the last (post-route) line for each clock
    fmax = {m[0]: (float(m[1]), m[2], float(m[3])) for m in FMAX.findall(text)}
    util = {k: data["utilization"][k]["used"] for k in UTIL if k in data["utilization"]}
    fallback = report.with_name(report.name.replace(".report.json", ".fallback.txt"))
    note = fallback.read_text().strip() if fallback.is_file() else ""
    return dict(fmax=fmax, hold=hold, util=util, json=data["fmax"], note=note), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="one report per seed, the committed seed first")
    parser.add_argument("--target", type=float, help="out-of-context goal in MHz for every clock")
    parser.add_argument("--lpf", help="constrained run: every clock must pass its own FREQUENCY")
    parser.add_argument("--any-seed", action="store_true",
                        help="pass when any seed meets (out-of-context units have no committed seed)")
    args = parser.parse_args()

    seeds = [pathlib.Path(name).name.split(".")[0] for name in args.reports]
    unread = False
    met = []
    for index, name in enumerate(args.reports):
        label = seeds[index] if index or args.any_seed else f"{seeds[index]} (committed)"
        result, error = read_seed(pathlib.Path(name))
        if error:
            print(f"FAIL {error}")
            unread = True
            continue
        seed_ok = result["hold"] == 0 and bool(result["fmax"])
        print(f"{label}: hold violations {result['hold']}, "
              + ", ".join(f"{k} {v}" for k, v in result["util"].items()))
        if result["note"]:
            print(f"  {result['note']}")
        for clock, (achieved, verdict, constraint) in sorted(result["fmax"].items()):
            if args.target:
                goal, ok = args.target, achieved >= args.target
                note = ""
            else:
                # A constrained run is judged against the clock plan, and a
                # clock that nextpnr timed at another frequency (its default
                # of 12 MHz where a constraint was lost) fails.
                goal = plan_goal(clock)
                if goal is None:
                    goal, ok, note = constraint, False, "  not in the clock plan"
                elif abs(constraint - goal) > 0.01:
                    ok, note = False, f"  timed at {constraint:.2f} MHz"
                else:
                    ok, note = achieved >= goal and verdict == "PASS", ""
            seed_ok &= ok
            print(f"  {clock:40s} {achieved:8.2f} MHz  goal {goal:7.2f}  {'met' if ok else 'MISSED'}{note}")
        if seed_ok:
            met.append(index)

    if args.any_seed:
        print(f"{len(met)} of {len(args.reports)} seeds meet every clock")
        if unread:
            return 2
        return 0 if met else 1

    # The committed seed and at least one of three others must meet every
    # clock with no hold violation, and all four must be reported.
    others = sum(1 for index in met if index > 0)
    print(f"committed {seeds[0]} {'met' if 0 in met else 'MISSED'}, {others} of {len(seeds) - 1} other seeds met")
    failures = []
    if len(seeds) < 4:
        failures.append(f"sign-off needs four seeds, {len(seeds)} given")
    if 0 not in met:
        failures.append(f"the committed seed ({seeds[0]}) misses")
    if not others:
        failures.append("no seed besides the committed one meets")
    if unread:
        failures.append("every seed must be reported")
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print("timing sign-off met")
    if unread:
        return 2
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
