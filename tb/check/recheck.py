#!/usr/bin/env python3
"""Check the saved logs of earlier top-level runs again, without simulating."""

import argparse
import pathlib
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parents[2]


def check(folder):
    variant = folder.name.rsplit("-", 1)[1]
    command = [sys.executable, str(ROOT / "tb/check/check_log.py"), "--log", str(folder / "tb.log"),
               "--variant", variant, "--case", str(folder / "case.json"),
               "--script", str(folder / "script.txt"),
               "--stimulus", str(folder / "stimulus0.txt"), str(folder / "stimulus1.txt")]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = (result.stdout + result.stderr).strip().splitlines()
    first = next((l for l in lines if l.startswith("FAIL")), lines[-1] if lines else "no output")
    return result.returncode == 0, f"{'PASS' if result.returncode == 0 else 'FAIL'} {folder.name} {first[:200]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", help="run folders, by default every one under build/tb/runs")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    folders = [pathlib.Path(r) for r in args.runs] or sorted(
        f for f in (ROOT / "build/tb/runs").iterdir() if not f.name.endswith("-stub"))
    folders = [f for f in folders if (f / "tb.log").is_file()]
    if not folders:
        sys.exit("no saved run with a log")
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(check, folders))
    for _, line in results:
        print(line)
    failed = sum(1 for ok, _ in results if not ok)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
