#!/usr/bin/env python3
"""timing_report.py on sets of seed fixtures: good sets pass, every failed sign-off fails."""
import pathlib
import shutil
import subprocess
import sys

FIXTURES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "timing"
FULL = ["--lpf", "constraints/stps.lpf"]
OOC = ["--target", "160", "--any-seed"]

# set name, options, seed fixtures with the committed seed first, exit code, expected text
SETS = [
    ("good", FULL, ["met", "met", "missed", "hold"], 0, "timing sign-off met"),
    ("all_met", FULL, ["met", "met", "met", "met"], 0, "3 of 3 other seeds met"),
    ("committed_missed", FULL, ["missed", "met", "met", "met"], 1, "FAIL the committed seed (seed1) misses"),
    ("committed_hold", FULL, ["hold", "met", "met", "met"], 1, "hold violations 3"),
    ("committed_hold_bare", FULL, ["hold_bare", "met", "met", "met"], 1, "hold violations 1"),
    ("committed_lost_constraint", FULL, ["lost_constraint", "met", "met", "met"], 1, "timed at 12.00 MHz"),
    ("committed_only", FULL, ["met", "missed", "hold", "hold_bare"], 1, "FAIL no seed besides the committed one"),
    ("unfinished", FULL, ["met", "met", "met", "unfinished"], 2, "seed4.report.json: nextpnr did not finish"),
    ("three_seeds", FULL, ["met", "met", "met"], 1, "FAIL sign-off needs four seeds"),
    ("ooc_one_met", OOC, ["ooc_missed", "ooc_met"], 0, "1 of 2 seeds meet every clock"),
    ("ooc_none_met", OOC, ["ooc_missed", "ooc_missed"], 1, "0 of 2 seeds meet every clock"),
]


def main():
    folder = pathlib.Path(sys.argv[1])
    script = pathlib.Path(__file__).resolve().parent / "timing_report.py"
    failures = 0
    for name, options, fixtures, expected_code, expected_text in SETS:
        run = folder / name
        shutil.rmtree(run, ignore_errors=True)
        run.mkdir(parents=True)

        # each fixture becomes seed1, seed2, ... of the run
        for seed, fixture in enumerate(fixtures, 1):
            for source in FIXTURES.glob(f"{fixture}.*"):
                shutil.copy(source, run / source.name.replace(fixture, f"seed{seed}", 1))
        reports = [run / f"seed{seed}.report.json" for seed in range(1, len(fixtures) + 1)]

        result = subprocess.run([sys.executable, script, *options, *reports], capture_output=True, text=True)
        ok = result.returncode == expected_code and expected_text in result.stdout
        print(f"{name}: exit {result.returncode}, {'as expected' if ok else 'WRONG'}")
        if not ok:
            print(result.stdout + result.stderr)
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
