#!/usr/bin/env python3
"""Fixtures for timing_report.py: a met seed passes, every kind of failed seed fails."""
import json
import pathlib
import subprocess
import sys

CLOCKS = {
    "$glbnet$base.clk_sdram": 100.0,
    "$glbnet$base.clk_sys": 125.0,
    "$glbnet$clk_core": 120.0,
    "$glbnet$clk_finger": 80.0,
    "$glbnet$lvds0_clk_p$TRELLIS_IO_IN": 120.0,
    "$glbnet$lvds1_clk_p$TRELLIS_IO_IN": 120.0,
    "$glbnet$rgmii_rxc$TRELLIS_IO_IN": 125.0,
}

HOLD_COUNT = ["Info: 3 Hold/min time violations (showing 10 worst paths):",
              "ERROR: Hold/min time violation for clock '$glbnet$clk_core':"]
HOLD_BARE = ["ERROR: Hold/min time violation for clock '$glbnet$clk_core':"]

# name, clk_core Fmax, extra log lines, finished, expected exit code, expected text
CASES = [
    ("met", 121.5, [], True, 0, "1 of 1 seeds meet every clock"),
    ("hold", 121.5, HOLD_COUNT, True, 1, "hold violations 3"),
    ("hold_bare", 121.5, HOLD_BARE, True, 1, "hold violations 1"),
    ("missed", 119.5, [], True, 1, "MISSED"),
    ("unfinished", 121.5, [], False, 2, "nextpnr did not finish"),
]


def write_seed(folder, name, core, extra, finished):
    achieved = {clock: core if clock.endswith("clk_core") else 1.2 * goal for clock, goal in CLOCKS.items()}
    lines = ["Info: Routing complete."]
    for clock, goal in CLOCKS.items():
        verdict = "PASS" if achieved[clock] >= goal else "FAIL"
        lines.append(f"Info: Max frequency for clock '{clock}': {achieved[clock]:.2f} MHz ({verdict} at {goal:.2f} MHz)")
    lines += extra
    if finished:
        lines.append("Info: Program finished normally.")
    (folder / f"{name}.log").write_text("\n".join(lines) + "\n")
    report = {
        "fmax": {clock: {"achieved": achieved[clock], "constraint": goal} for clock, goal in CLOCKS.items()},
        "utilization": {"TRELLIS_COMB": {"available": 83640, "used": 46000}},
    }
    (folder / f"{name}.report.json").write_text(json.dumps(report))


def main():
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    script = pathlib.Path(__file__).resolve().parent / "timing_report.py"
    failures = 0
    for name, core, extra, finished, expected_code, expected_text in CASES:
        write_seed(folder, name, core, extra, finished)
        result = subprocess.run([sys.executable, script, "--lpf", "constraints/stps.lpf",
                                 folder / f"{name}.report.json"], capture_output=True, text=True)
        ok = result.returncode == expected_code and expected_text in result.stdout
        print(f"{name}: exit {result.returncode}, {'as expected' if ok else 'WRONG'}")
        if not ok:
            print(result.stdout + result.stderr)
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
